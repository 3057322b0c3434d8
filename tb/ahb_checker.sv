module ahb_checker (
  input logic        hclk,
  input logic        hresetn,
  input logic        active,
  input logic        hsel,
  input logic [15:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [2:0]  hburst,
  input logic        hready,
  input logic        hreadyout,
  input logic [31:0] hrdata,
  input logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;
  localparam int HANG_LIMIT = 2000;

  int errors = 0;
  int transfers = 0;
  int error_responses = 0;
  int busy_cycles = 0;
  bit reset_seen = 1'b0;

  // address phase waiting for hready
  logic        pending;
  logic        pending_sel;
  logic [15:0] pending_addr;
  logic [1:0]  pending_trans;
  logic        pending_write;
  logic [2:0]  pending_size;
  logic [2:0]  pending_burst;

  // data phase
  logic data_ours;
  logic data_read;
  logic error_first;
  int waits;

  // burst
  logic        burst_active;
  logic        burst_errored;
  logic        burst_last_busy;
  int          burst_left;
  logic [15:0] burst_next;
  logic [15:0] burst_start;
  logic [2:0]  burst_kind;
  logic [2:0]  burst_size;
  logic        burst_write;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR ahb checker %0t: %s", $realtime, message);
  endfunction

  function automatic int burst_beats(input logic [2:0] kind);
    case (kind)
      3'd2, 3'd3: return 4;
      3'd4, 3'd5: return 8;
      3'd6, 3'd7: return 16;
      default: return 0;
    endcase
  endfunction

  function automatic logic [15:0] following(input logic [15:0] addr, input logic [2:0] kind, input logic [2:0] size);
    int bytes;
    int span;
    bytes = 1 << size;
    if (kind == 3'd2 || kind == 3'd4 || kind == 3'd6) begin
      span = bytes * burst_beats(kind);
      return (addr & ~16'(span - 1)) | ((addr + 16'(bytes)) & 16'(span - 1));
    end
    return addr + 16'(bytes);
  endfunction

  function automatic void reset_state();
    pending = 1'b0;
    data_ours = 1'b0;
    data_read = 1'b0;
    error_first = 1'b0;
    waits = 0;
    burst_active = 1'b0;
    burst_errored = 1'b0;
    burst_last_busy = 1'b0;
    burst_left = 0;
  endfunction

  initial reset_state();

  always @(posedge hclk) begin
    if (hresetn)
      reset_seen = 1'b0;
    if (!active) begin
      reset_state();
    end else if (!hresetn) begin
      // the first edge with hresetn low still shows the registered response
      if (reset_seen && hreadyout !== 1'b1)
        fail("hreadyout not high while hresetn is low");
      reset_seen = 1'b1;
      reset_state();
    end else begin
      // slave response
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
        fail("second cycle of the ERROR response missing");
      if (!error_first && hresp === 1'b1 && hreadyout === 1'b1)
        fail("one-cycle ERROR response");
      if (!data_ours && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("wait state or ERROR without a transfer to this slave (IDLE, BUSY or unselected)");
      if (data_ours && hready && !hresp && data_read && $isunknown(hrdata))
        fail("unknown read data");
      if (data_ours && hresp === 1'b1 && hreadyout === 1'b0)
        error_responses++;
      error_first <= data_ours && hresp === 1'b1 && hreadyout === 1'b0;
      waits = hready ? 0 : waits + 1;
      if (waits == HANG_LIMIT)
        fail("transfer held in wait states too long");

      // address phase held while hready is low
      if (pending && (pending_trans == NONSEQ || pending_trans == SEQ)) begin
        if (!(error_first === 1'b0 && hresp === 1'b1 && htrans == IDLE) &&
            !(hresp === 1'b1 && htrans == IDLE) &&
            (hsel !== pending_sel || haddr !== pending_addr || htrans !== pending_trans ||
             hwrite !== pending_write || hsize !== pending_size || hburst !== pending_burst))
          fail("address phase changed while hready was low");
      end

      if (htrans == NONSEQ || htrans == SEQ) begin
        if (hsize > 3'd2)
          fail($sformatf("size %0d wider than the data bus", hsize));
        else if ((haddr & 16'((1 << hsize) - 1)) != 0)
          fail($sformatf("address %h not aligned to size %0d", haddr, hsize));
      end
      if (htrans == SEQ || htrans == BUSY) begin
        if (!burst_active)
          fail("SEQ or BUSY outside a burst");
        else if (burst_errored && htrans == SEQ)
          fail("burst continued after an ERROR response");
        else if (haddr !== burst_next || hburst !== burst_kind || hsize !== burst_size || hwrite !== burst_write)
          fail($sformatf("burst beat at %h, expected %h", haddr, burst_next));
      end

      // accepted address phase
      if (hready) begin
        if (htrans == BUSY)
          busy_cycles++;
        if (htrans == NONSEQ || htrans == IDLE) begin
          if (burst_active && burst_left > 0 && !burst_errored)
            fail($sformatf("fixed-length burst ended with %0d beats left", burst_left));
          if (burst_active && burst_last_busy)
            fail("burst ended with BUSY");
          if (htrans == NONSEQ || htrans == IDLE)
            burst_active = 1'b0;
        end
        if (htrans == NONSEQ) begin
          transfers++;
          burst_active = (hburst != 3'd0);
          burst_errored = 1'b0;
          burst_last_busy = 1'b0;
          burst_left = burst_beats(hburst) - 1;
          burst_kind = hburst;
          burst_size = hsize;
          burst_write = hwrite;
          burst_start = haddr;
          burst_next = following(haddr, hburst, hsize);
        end else if (htrans == SEQ && burst_active) begin
          transfers++;
          burst_left--;
          burst_last_busy = 1'b0;
          if (hburst == 3'd1 && (burst_next[15:10] != burst_start[15:10]))
            fail("INCR burst crosses a 1KB boundary");
          burst_next = following(haddr, hburst, hsize);
        end else if (htrans == BUSY) begin
          burst_last_busy = 1'b1;
        end
        data_ours = hsel && (htrans == NONSEQ || htrans == SEQ);
        data_read = !hwrite;
      end
      if (hresp === 1'b1 && data_ours && burst_active)
        burst_errored = 1'b1;

      pending = !hready;
      pending_sel = hsel;
      pending_addr = haddr;
      pending_trans = htrans;
      pending_write = hwrite;
      pending_size = hsize;
      pending_burst = hburst;
    end
  end

endmodule
