module action_store_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        upper_selected;
  logic        lower_enable;
  logic        upper_enable;
  logic        lower_clk;
  logic        upper_clk;
  logic [63:0] lower_read_data;
  logic [63:0] upper_read_data;

  // row bit 7 picks the macro
  assign lower_enable = enable & ~address[7];
  assign upper_enable = enable & address[7];

  // Each macro's timing view charges clock power on every edge, so a macro
  // is clocked only when it is enabled. The layout joins the gates' test
  // enables to scan_en, since this wrapper has no scan port.
  sequencer_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_enable),
    .test_enable (1'b0),
    .gated_clk   (lower_clk)
  );

  sequencer_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_enable),
    .test_enable (1'b0),
    .gated_clk   (upper_clk)
  );

  fakeram7_128x64 u_lower_macro (
    .clk(lower_clk),
    .ce_in(lower_enable),
    .we_in(write_enable),
    .addr_in(address[6:0]),
    .wd_in(write_data),
    .rd_out(lower_read_data)
  );

  fakeram7_128x64 u_upper_macro (
    .clk(upper_clk),
    .ce_in(upper_enable),
    .we_in(write_enable),
    .addr_in(address[6:0]),
    .wd_in(write_data),
    .rd_out(upper_read_data)
  );

  // The select is loaded on every edge, so it names the macro of the last
  // access only in the cycle after a read. Read data is defined only then.
  always_ff @(posedge clk) begin
    upper_selected <= address[7];
  end

  assign read_data = upper_selected ? upper_read_data : lower_read_data;

endmodule
