module cluster_reset
  import sequencer_pkg::*;
(
  input  logic clk,
  input  logic synchronized_reset_n,
  output logic core_reset_n
);

  localparam int STRETCH_BITS = $clog2(RESET_STRETCH_CYCLES);
  localparam logic [STRETCH_BITS-1:0] STRETCH_LAST = STRETCH_BITS'(RESET_STRETCH_CYCLES - 1);

  logic [STRETCH_BITS-1:0] stretch_count;

  // stretch
  always_ff @(posedge clk) begin
    if (!synchronized_reset_n) begin
      stretch_count <= '0;
      core_reset_n <= 1'b0;
    end else if (!core_reset_n) begin
      stretch_count <= stretch_count + 1'b1;
      core_reset_n <= (stretch_count == STRETCH_LAST);
    end
  end

endmodule
