module engine_unload_buffer
  import sequencer_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [7:0]                 thread_finished,
  input  logic [7:0][TAG_BITS-1:0]   thread_tag,
  input  logic                       read_grant,
  input  logic [WORD_BITS-1:0]       read_data,
  output logic                       read_request,
  output logic [HEADER_ROW_BITS-1:0] read_address,
  output logic [7:0]                 take_thread,
  output logic [7:0]                 release_thread,
  output logic                       filled,
  input  logic                       send_done,
  input  logic [1:0]                 send_beat,
  output logic [BEAT_BITS-1:0]       beat_data,
  output logic [TAG_BITS-1:0]        tag,
  output logic                       slot_skip
);

  typedef enum logic [1:0] {
    UNLOAD_FREE = 2'd0,
    UNLOAD_READ = 2'd1,
    UNLOAD_DRAIN = 2'd2,
    UNLOAD_FULL = 2'd3
  } unload_state_t;

  unload_state_t                          state;
  logic [7:0]                             thread;
  logic [2:0]                             thread_index;
  logic [3:0]                             word;
  logic                                   return_valid;
  logic [3:0]                             return_word;
  logic [2:0]                             wait_count;
  logic                                   last_read;
  logic [TAG_BITS-1:0]                    take_tag;
  logic [VECTOR_WORDS-1:0][WORD_BITS-1:0] storage;
  logic [BEATS-1:0][BEAT_BITS-1:0]        storage_beats;
  logic [2:0]                             last_thread;
  logic [7:0]                             finished_after_last;
  logic [7:0]                             first_after_last;
  logic [7:0]                             first_any;
  logic [7:0]                             chosen_thread;
  logic [2:0]                             chosen_index;

  // finished threads of the half in round-robin order, from the thread after the
  // one unloaded last; after a reset thread 7 counts as unloaded last
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      finished_after_last[i] = thread_finished[i] & (3'(i) > last_thread);
    end
  end

  always_comb begin
    logic seen_after_last;
    logic seen_any;
    seen_after_last = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first_after_last[i] = finished_after_last[i] & ~seen_after_last;
      first_any[i] = thread_finished[i] & ~seen_any;
      seen_after_last = seen_after_last | finished_after_last[i];
      seen_any = seen_any | thread_finished[i];
    end
  end

  assign chosen_thread = (finished_after_last != '0) ? first_after_last : first_any;

  always_comb begin
    take_tag = '0;
    chosen_index = '0;
    for (int i = 0; i < 8; i++) begin
      take_thread[i] = (state == UNLOAD_FREE) & chosen_thread[i];
      take_tag = take_tag | ({TAG_BITS{take_thread[i]}} & thread_tag[i]);
      chosen_index = chosen_index | ({3{chosen_thread[i]}} & 3'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_thread <= 3'd7;
    end else if (take_thread != '0) begin
      last_thread <= chosen_index;
    end
  end

  always_comb begin
    thread_index = '0;
    for (int i = 0; i < 8; i++) begin
      thread_index = thread_index | ({3{thread[i]}} & 3'(i));
    end
  end

  assign read_request = (state == UNLOAD_READ);
  assign read_address = {thread_index, word};
  assign last_read = read_request & read_grant & (word == 4'd15);
  assign release_thread = {8{last_read}} & thread;
  assign filled = (state == UNLOAD_DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= UNLOAD_FREE;
      word <= '0;
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_request & read_grant;
      case (state)
        UNLOAD_FREE: begin
          word <= '0;
          if (|take_thread) begin
            state <= UNLOAD_READ;
          end
        end
        UNLOAD_READ: begin
          if (read_grant) begin
            word <= word + 1'b1;
          end
          if (last_read) begin
            state <= UNLOAD_DRAIN;
          end
        end
        UNLOAD_DRAIN: begin
          state <= UNLOAD_FULL;
        end
        default: begin
          if (send_done) begin
            state <= UNLOAD_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    return_word <= word;
    if (state == UNLOAD_FREE) begin
      thread <= take_thread;
      tag <= take_tag;
    end
  end

  // port wait counter, skips one pick of the slot after 8 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      slot_skip <= 1'b0;
    end else begin
      slot_skip <= read_request & ~read_grant & (wait_count == 3'd7);
      if (read_request && !read_grant) begin
        wait_count <= wait_count + 1'b1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  // vector storage, one gated word per read
  for (genvar w = 0; w < VECTOR_WORDS; w++) begin : vector_word
    logic                 gated_clk;
    logic [WORD_BITS-1:0] stored;

    sequencer_clock_gate u_gate (
      .clk(clk),
      .enable(return_valid && return_word == 4'(w)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= read_data;
    end

    assign storage[w] = stored;
  end

  assign storage_beats = storage;
  assign beat_data = storage_beats[send_beat];

endmodule
