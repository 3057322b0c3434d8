module link_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_valid,
  input  logic [255:0] out_data,
  input  logic [15:0]  out_tag,
  output logic         out_ready,
  output logic         first_departed,
  output logic         vector_done,
  output logic [1023:0] vector_data,
  output logic [15:0]  vector_tag,
  output logic [1:0]   beat_position
);

  timeunit 1ns;
  timeprecision 1ps;

  int ready_percent = 100;
  bit hold = 1'b0;
  int random_state = 32'h6c07_8965;
  int beats_taken = 0;
  logic [1023:0] assembly;

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state & 32'h7fff_ffff;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    out_ready = 1'b0;
    first_departed = 1'b0;
    vector_done = 1'b0;
    vector_data = '0;
    vector_tag = '0;
    beat_position = '0;
    assembly = '0;
  end

  // the traffic manager shares rst_n and restarts at beat 0
  always @(negedge rst_n) begin
    out_ready <= 1'b0;
    beat_position <= '0;
  end

  always @(posedge clk) begin
    first_departed <= 1'b0;
    vector_done <= 1'b0;
    if (!rst_n) begin
      out_ready <= 1'b0;
      beat_position <= '0;
    end else begin
      if (out_valid && out_ready) begin
        beats_taken++;
        assembly[256 * beat_position +: 256] = out_data;
        if (beat_position == 2'd0)
          first_departed <= 1'b1;
        if (beat_position == 2'd3) begin
          vector_done <= 1'b1;
          vector_data <= assembly;
          vector_tag <= out_tag;
        end
        beat_position <= beat_position + 2'd1;
      end
      out_ready <= !hold && (ready_percent >= 100 || (next_random() % 100) < ready_percent);
    end
  end

endmodule
