module cluster_arbiter
  import sequencer_pkg::*;
#(
  parameter int BUFFER_BEATS = 15,
  localparam int ENGINE_BITS = $clog2(ENGINES),
  localparam int SPACE_BITS = $clog2(BUFFER_BEATS + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [ENGINES-1:0] unload_request,
  input  logic               buffer_read,
  output logic [ENGINES-1:0] unload_grant
);

  localparam logic [SPACE_BITS-1:0] FULL_SPACE = SPACE_BITS'(BUFFER_BEATS);
  localparam logic [SPACE_BITS-1:0] VECTOR_SPACE = SPACE_BITS'(BEATS);
  localparam int GAP_BITS = $clog2(BEATS);

  logic [1:0]             request_count [ENGINES];
  logic [ENGINES-1:0]     has_request;
  logic [ENGINE_BITS-1:0] last_engine;
  logic [ENGINE_BITS-1:0] chosen;
  logic [ENGINES-1:0]     after_last;
  logic                   found;
  logic                   grant;
  logic [GAP_BITS-1:0]    gap;
  logic [SPACE_BITS-1:0]  space;
  logic                   read_pending;
  logic                   space_for_vector;

  // request counters
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++)
      has_request[engine] = (request_count[engine] != 2'd0);
  end

  // a request is taken from the grant register a cycle after its grant, to keep the
  // round robin off the counters. The next grant comes four cycles later at the earliest.
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!rst_n)
        request_count[engine] <= 2'd0;
      else if (unload_request[engine] && !unload_grant[engine])
        request_count[engine] <= request_count[engine] + 2'd1;
      else if (!unload_request[engine] && unload_grant[engine])
        request_count[engine] <= request_count[engine] - 2'd1;
    end
  end

  // round robin
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++)
      after_last[engine] = has_request[engine] & (ENGINE_BITS'(engine) > last_engine);
  end

  // lowest engine after the last one served, else lowest of all
  always_comb begin
    chosen = last_engine;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (has_request[engine])
        chosen = ENGINE_BITS'(engine);
    end
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (after_last[engine])
        chosen = ENGINE_BITS'(engine);
    end
  end

  assign found = |has_request;

  // buffer_read carries the unregistered out_ready, so it is registered before it is
  // counted. The free space is space plus read_pending.
  assign space_for_vector = (space >= VECTOR_SPACE) | (read_pending & (space == VECTOR_SPACE - 1'b1));

  // one vector every four cycles, and only into reserved buffer space
  assign grant = found & (gap == '0) & space_for_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
      space <= FULL_SPACE;
      read_pending <= 1'b0;
      last_engine <= ENGINE_BITS'(ENGINES - 1);
      unload_grant <= '0;
    end else begin
      if (grant)
        gap <= GAP_BITS'(BEATS - 1);
      else if (gap != '0)
        gap <= gap - 1'b1;
      read_pending <= buffer_read;
      space <= space + SPACE_BITS'(read_pending) - (grant ? VECTOR_SPACE : '0);
      if (grant)
        last_engine <= chosen;
      for (int engine = 0; engine < ENGINES; engine++)
        unload_grant[engine] <= grant & (chosen == ENGINE_BITS'(engine));
    end
  end

endmodule
