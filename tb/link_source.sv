module link_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_ready,
  output logic         in_valid,
  output logic [255:0] in_data,
  output logic [15:0]  in_tag,
  output logic         first_accepted,
  output logic         last_accepted,
  output logic [1023:0] accepted_vector,
  output logic [15:0]  accepted_tag,
  output logic [1:0]   beat_position
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [1023:0] vector_queue [$];
  logic [15:0] tag_queue [$];
  int gap_percent = 0;
  int random_state = 32'h2545_f491;
  int vectors_offered = 0;
  int beats_accepted = 0;

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state & 32'h7fff_ffff;
  endfunction

  task automatic push(input logic [1023:0] vector, input logic [15:0] tag);
    vector_queue.push_back(vector);
    tag_queue.push_back(tag);
  endtask

  function automatic int pending();
    return vector_queue.size();
  endfunction

  function automatic void flush();
    vector_queue.delete();
    tag_queue.delete();
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    in_valid = 1'b0;
    in_data = '0;
    in_tag = '0;
    first_accepted = 1'b0;
    last_accepted = 1'b0;
    accepted_vector = '0;
    accepted_tag = '0;
    beat_position = '0;
  end

  // the parser shares rst_n, so it drops its vector and restarts at beat 0
  always @(negedge rst_n) begin
    in_valid <= 1'b0;
    beat_position <= '0;
    flush();
  end

  always @(posedge clk) begin
    logic [1:0] beat;
    beat = beat_position;
    first_accepted <= 1'b0;
    last_accepted <= 1'b0;
    if (!rst_n) begin
      in_valid <= 1'b0;
      beat_position <= '0;
    end else begin
      if (in_valid && in_ready) begin
        beats_accepted++;
        if (beat == 2'd0)
          first_accepted <= 1'b1;
        if (beat == 2'd3) begin
          last_accepted <= 1'b1;
          accepted_vector <= vector_queue[0];
          accepted_tag <= tag_queue[0];
          void'(vector_queue.pop_front());
          void'(tag_queue.pop_front());
        end
        beat = beat + 2'd1;
      end
      beat_position <= beat;
      if (in_valid && !in_ready) begin
        in_valid <= 1'b1;
      end else if (vector_queue.size() > 0 && (gap_percent == 0 || (next_random() % 100) >= gap_percent)) begin
        in_valid <= 1'b1;
        in_data <= vector_queue[0][256 * beat +: 256];
        in_tag <= tag_queue[0];
        if (beat == 2'd0)
          vectors_offered++;
      end else begin
        in_valid <= 1'b0;
        in_data <= {8{next_random()}};
        in_tag <= 16'(next_random());
      end
    end
  end

endmodule
