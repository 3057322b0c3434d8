module engine_load_buffer
  import sequencer_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       beat_valid,
  input  logic [1:0]                 beat_index,
  input  logic [BEAT_BITS-1:0]       beat_data,
  input  logic [TAG_BITS-1:0]        beat_tag,
  input  logic [7:0]                 thread_free,
  input  logic                       write_grant,
  output logic                       buffer_free,
  output logic                       write_request,
  output logic [HEADER_ROW_BITS-1:0] write_address,
  output logic [WORD_BITS-1:0]       write_data,
  output logic [7:0]                 allocate_thread,
  output logic [7:0]                 loaded_thread,
  output logic [TAG_BITS-1:0]        loaded_tag,
  output logic                       slot_skip
);

  typedef enum logic [1:0] {
    LOAD_FREE = 2'd0,
    LOAD_FILL = 2'd1,
    LOAD_FULL = 2'd2,
    LOAD_WRITE = 2'd3
  } load_state_t;

  load_state_t                    state;
  logic [7:0]                     thread;
  logic [2:0]                     thread_index;
  logic [3:0]                     word;
  logic [2:0]                     wait_count;
  logic [TAG_BITS-1:0]            tag;
  logic [BEATS-1:0][BEAT_BITS-1:0] storage;
  logic [VECTOR_WORDS-1:0][WORD_BITS-1:0] storage_words;
  logic                           last_write;

  // lowest free thread of the half
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      allocate_thread[i] = (state == LOAD_FULL) & thread_free[i] & ~seen;
      seen = seen | thread_free[i];
    end
  end

  assign buffer_free = (state == LOAD_FREE);
  assign write_request = (state == LOAD_WRITE);
  assign last_write = write_request & write_grant & (word == 4'd15);
  assign loaded_thread = {8{last_write}} & thread;
  assign loaded_tag = tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOAD_FREE;
      word <= '0;
    end else begin
      case (state)
        LOAD_FREE: begin
          if (beat_valid) begin
            state <= LOAD_FILL;
          end
        end
        LOAD_FILL: begin
          if (beat_valid && beat_index == 2'd3) begin
            state <= LOAD_FULL;
          end
        end
        LOAD_FULL: begin
          word <= '0;
          if (|allocate_thread) begin
            state <= LOAD_WRITE;
          end
        end
        default: begin
          if (write_grant) begin
            word <= word + 1'b1;
          end
          if (last_write) begin
            state <= LOAD_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD_FULL) begin
      thread <= allocate_thread;
    end
    if (beat_valid && beat_index == 2'd0) begin
      tag <= beat_tag;
    end
  end

  // port wait counter, skips one pick of the slot after 8 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      slot_skip <= 1'b0;
    end else begin
      slot_skip <= write_request & ~write_grant & (wait_count == 3'd7);
      if (write_request && !write_grant) begin
        wait_count <= wait_count + 1'b1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  // vector storage, one gated quarter per beat
  for (genvar q = 0; q < BEATS; q++) begin : quarter
    logic                 gated_clk;
    logic [BEAT_BITS-1:0] stored;

    sequencer_clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && beat_index == 2'(q)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= beat_data;
    end

    assign storage[q] = stored;
  end

  always_comb begin
    thread_index = '0;
    for (int i = 0; i < 8; i++) begin
      thread_index = thread_index | ({3{thread[i]}} & 3'(i));
    end
  end

  assign storage_words = storage;
  assign write_address = {thread_index, word};
  assign write_data = storage_words[word];

endmodule
