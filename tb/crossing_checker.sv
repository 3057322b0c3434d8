module crossing_checker (
  input logic        hclk,
  input logic        hresetn,
  input logic        request,
  input logic        acknowledge,
  input logic        load,
  input logic        loaded,
  input logic [4:0]  request_index,
  input logic        request_write,
  input logic [31:0] request_write_data
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [37:0] crossing;
  logic [37:0] last_crossing;
  logic        last_request;
  logic        last_acknowledge;
  logic        last_reset_n;
  logic        last_load;
  bit          sampled = 1'b0;

  assign crossing = {request_index, request_write, request_write_data};

  function automatic void fail(input string message);
    sequencer_cluster_tb.fail($sformatf("crossing checker %0t: %s", $realtime, message));
  endfunction

  // values before each edge, compared with those before the next
  always @(posedge hclk) begin
    if (sampled) begin
      if (crossing !== last_crossing) begin
        if (last_request || last_acknowledge)
          fail($sformatf("crossing registers changed with request %b acknowledge %b", last_request, last_acknowledge));
        if (!last_request && request)
          fail("crossing registers loaded at the edge at which the request rose");
        if (!last_reset_n && !last_load)
          fail("crossing registers changed while hresetn was low");
      end
    end

    // where the first edge of each reset falls
    if (!hresetn && (last_reset_n || !sampled)) begin
      if (load)
        $display("crossing checker: hresetn low at the edge that loads the crossing");
      else if (loaded && !request)
        $display("crossing checker: hresetn low at the edge at which the request would rise");
      else if (request)
        $display("crossing checker: hresetn low with the request up");
      else
        $display("crossing checker: hresetn low with no transfer in the crossing");
    end

    last_crossing <= crossing;
    last_request <= request;
    last_acknowledge <= acknowledge;
    last_reset_n <= hresetn;
    last_load <= load;
    sampled <= 1'b1;
  end

endmodule

// bound only when CROSSING_CHECK is defined, because the netlists of gate-level runs keep no front end
`ifdef CROSSING_CHECK
bind cluster_ahb_front crossing_checker u_crossing_checker (
  .hclk               (hclk),
  .hresetn            (hresetn),
  .request            (request),
  .acknowledge        (acknowledge),
  .load               (load_crossing),
  .loaded             (loaded),
  .request_index      (request_index),
  .request_write      (request_write),
  .request_write_data (request_write_data)
);
`endif
