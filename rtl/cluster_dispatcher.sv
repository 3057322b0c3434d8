module cluster_dispatcher
  import sequencer_pkg::*;
#(
  localparam int ENGINE_BITS = $clog2(ENGINES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      vector_ready,
  output logic                      beat_read,
  input  logic [BEAT_BITS-1:0]      head_data,
  input  logic [TAG_BITS-1:0]       head_tag,
  input  logic [ENGINES-1:0]        load_credit,
  output logic                      dispatched,
  input  logic                      program_write,
  input  logic [POINTER_BITS-1:0]   program_address,
  input  logic [WORD_BITS-1:0]      program_data,
  input  logic                      config_enable,
  input  logic [POINTER_BITS-1:0]   config_start_pointer,
  input  logic [COUNT_BITS-1:0]     config_action_limit,
  output logic                      spine_load_valid,
  output logic [ENGINE_BITS-1:0]    spine_load_destination,
  output logic [BEAT_BITS-1:0]      spine_load_data,
  output logic [TAG_BITS-1:0]       spine_load_tag,
  output logic                      spine_program_write,
  output logic [POINTER_BITS-1:0]   spine_program_address,
  output logic [WORD_BITS-1:0]      spine_program_data,
  output logic                      spine_config_enable,
  output logic [POINTER_BITS-1:0]   spine_config_start_pointer,
  output logic [COUNT_BITS-1:0]     spine_config_action_limit
);

  localparam int BEAT_INDEX_BITS = $clog2(BEATS);
  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(BEATS - 1);

  logic [1:0]                 credit_count [ENGINES];
  logic [1:0]                 credit_count_next [ENGINES];
  logic [ENGINES-1:0]         has_credit;
  logic [ENGINE_BITS-1:0]     last_engine;
  logic [ENGINE_BITS-1:0]     chosen;
  logic [ENGINES-1:0]         after_last;
  logic                       found;
  logic                       start;
  logic                       active;
  logic [BEAT_INDEX_BITS-1:0] beat_index;
  logic [ENGINE_BITS-1:0]     destination;

  // credit counters
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++)
      has_credit[engine] = (credit_count[engine] != 2'd0);
  end

  // a credit is taken a cycle after its start, to keep the round robin off the
  // counters. The next start comes four cycles later at the earliest.
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      credit_count_next[engine] = credit_count[engine];
      if (load_credit[engine] && !(dispatched && destination == ENGINE_BITS'(engine)))
        credit_count_next[engine] = credit_count[engine] + 2'd1;
      else if (!load_credit[engine] && dispatched && destination == ENGINE_BITS'(engine))
        credit_count_next[engine] = credit_count[engine] - 2'd1;
    end
  end

  // any credit, registered to keep the counters off the start of a vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < ENGINES; engine++)
        credit_count[engine] <= 2'd0;
      found <= 1'b0;
    end else begin
      found <= 1'b0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        credit_count[engine] <= credit_count_next[engine];
        if (credit_count_next[engine] != 2'd0)
          found <= 1'b1;
      end
    end
  end

  // round robin from the engine after the last one served
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++)
      after_last[engine] = has_credit[engine] & (ENGINE_BITS'(engine) > last_engine);
  end

  // lowest engine after the last one served, else lowest of all
  always_comb begin
    chosen = last_engine;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (has_credit[engine])
        chosen = ENGINE_BITS'(engine);
    end
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (after_last[engine])
        chosen = ENGINE_BITS'(engine);
    end
  end

  assign start = !active & vector_ready & found;
  assign beat_read = start | active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat_index <= '0;
      last_engine <= ENGINE_BITS'(ENGINES - 1);
      dispatched <= 1'b0;
    end else begin
      dispatched <= start;
      if (start) begin
        active <= 1'b1;
        beat_index <= BEAT_INDEX_BITS'(1);
        last_engine <= chosen;
      end else if (active) begin
        beat_index <= beat_index + 1'b1;
        if (beat_index == LAST_BEAT)
          active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      destination <= chosen;
  end

  // spine head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_load_valid <= 1'b0;
      spine_program_write <= 1'b0;
    end else begin
      spine_load_valid <= beat_read;
      spine_program_write <= program_write;
    end
  end

  always_ff @(posedge clk) begin
    spine_load_destination <= start ? chosen : destination;
    spine_load_data <= head_data;
    spine_load_tag <= head_tag;
    spine_program_address <= program_address;
    spine_program_data <= program_data;
    spine_config_enable <= config_enable;
    spine_config_start_pointer <= config_start_pointer;
    spine_config_action_limit <= config_action_limit;
  end

endmodule
