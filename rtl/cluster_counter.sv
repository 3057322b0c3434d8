module cluster_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          value
);

  logic [7:0] byte_0;
  logic [7:0] byte_1;
  logic [7:0] byte_2;
  logic [7:0] byte_3;
  logic [8:0] byte_0_sum;
  logic       byte_1_full;
  logic       byte_2_full;
  logic       upper_enable;
  logic       upper_clk;

  // low byte takes the step, which is below 256
  assign byte_0_sum = {1'b0, byte_0} + 9'(step);

  always_ff @(posedge clk) begin
    if (!rst_n)
      byte_0 <= '0;
    else
      byte_0 <= byte_0_sum[7:0];
  end

  // upper bytes move only on a carry out of the low byte. Their all-ones flags are
  // registers, so no carry ripples across more than one byte.
  assign upper_enable = byte_0_sum[8] | !rst_n;

  sequencer_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_enable),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (!rst_n) begin
      byte_1 <= '0;
      byte_2 <= '0;
      byte_3 <= '0;
      byte_1_full <= 1'b0;
      byte_2_full <= 1'b0;
    end else begin
      byte_1 <= byte_1 + 1'b1;
      byte_1_full <= (byte_1 == 8'hFE);
      if (byte_1_full) begin
        byte_2 <= byte_2 + 1'b1;
        byte_2_full <= (byte_2 == 8'hFE);
      end
      if (byte_1_full && byte_2_full)
        byte_3 <= byte_3 + 1'b1;
    end
  end

  assign value = {byte_3, byte_2, byte_1, byte_0};

endmodule
