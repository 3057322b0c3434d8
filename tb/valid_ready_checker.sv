module valid_ready_checker #(
  parameter string NAME = "link"
) (
  input logic         clk,
  input logic         active,
  input logic         valid,
  input logic         ready,
  input logic [255:0] data,
  input logic [15:0]  tag
);

  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;
  int transfers = 0;
  logic held;
  logic [255:0] held_data;
  logic [15:0] held_tag;
  logic [15:0] vector_tag;
  logic [1:0] beat;

  initial begin
    held = 1'b0;
    held_data = '0;
    held_tag = '0;
    vector_tag = '0;
    beat = '0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %s %0t: %s", NAME, $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (!active) begin
      held <= 1'b0;
      beat <= '0;
    end else begin
      if ($isunknown(valid) || $isunknown(ready))
        fail($sformatf("valid %b ready %b unknown", valid, ready));
      if (held && !valid)
        fail("valid dropped before the beat was taken");
      if (held && valid && (data !== held_data || tag !== held_tag))
        fail($sformatf("beat changed while held: tag %h to %h", held_tag, tag));
      if (valid && $isunknown({data, tag}))
        fail("unknown data or tag on a valid beat");
      held <= valid && !ready;
      held_data <= data;
      held_tag <= tag;
      if (valid && ready) begin
        transfers++;
        if (beat != 2'd0 && tag !== vector_tag)
          fail($sformatf("tag %h on beat %0d of a vector tagged %h", tag, beat, vector_tag));
        if (beat == 2'd0)
          vector_tag <= tag;
        beat <= beat + 2'd1;
      end
    end
  end

endmodule
