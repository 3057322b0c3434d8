module engine_status
  import sequencer_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [HEADER_BANKS-1:0][7:0] thread_live,
  input  logic [HEADER_BANKS-1:0]      writeback_valid,
  input  logic [HEADER_BANKS-1:0]      writeback_limit,
  output logic [4:0]                   threads_live_next,
  output logic [1:0]                   actions_next,
  output logic                         limit_event_next
);

  logic [4:0] pending_events;
  logic [5:0] event_total;

  always_comb begin
    threads_live_next = '0;
    for (int h = 0; h < HEADER_BANKS; h++) begin
      for (int i = 0; i < 8; i++) begin
        threads_live_next = threads_live_next + 5'(thread_live[h][i]);
      end
    end
  end

  assign actions_next = 2'(writeback_valid[0]) + 2'(writeback_valid[1]);

  // both slots can end on the limit in one cycle, so events queue
  assign event_total = 6'(pending_events) + 6'(writeback_valid[0] & writeback_limit[0]) + 6'(writeback_valid[1] & writeback_limit[1]);
  assign limit_event_next = (event_total != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_events <= '0;
    end else begin
      pending_events <= 5'(event_total - 6'(limit_event_next));
    end
  end

endmodule
