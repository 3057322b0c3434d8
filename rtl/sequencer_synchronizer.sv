module sequencer_synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_one;
  logic [WIDTH-1:0] stage_two;

  // a synchronizer for a reset gets rst_n tied high, so its flops have no reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_one <= '0;
      stage_two <= '0;
    end else begin
      stage_one <= d;
      stage_two <= stage_one;
    end
  end

  assign q = stage_two;

endmodule
