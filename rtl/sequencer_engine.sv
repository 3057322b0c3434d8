module sequencer_engine
  import sequencer_pkg::*;
#(
  parameter int THREADS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out,

  input  logic                    load_valid,
  input  logic [BEAT_BITS-1:0]    load_data,
  input  logic [TAG_BITS-1:0]     load_tag,
  output logic                    load_credit,

  output logic                    unload_request,
  input  logic                    unload_grant,
  output logic                    unload_valid,
  output logic [BEAT_BITS-1:0]    unload_data,
  output logic [TAG_BITS-1:0]     unload_tag,

  input  logic                    program_write,
  input  logic [POINTER_BITS-1:0] program_address,
  input  logic [WORD_BITS-1:0]    program_data,

  input  logic                    config_enable,
  input  logic [POINTER_BITS-1:0] config_start_pointer,
  input  logic [COUNT_BITS-1:0]   config_action_limit,

  output logic [4:0]              status_threads_live,
  output logic [1:0]              status_actions,
  output logic                    status_limit_event
);

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = scan_mode ^ (^scan_in);
  assign scan_out = '0;

  // input pin registers
  logic                    reset_n_pin;
  logic                    load_valid_pin;
  logic [BEAT_BITS-1:0]    load_data_pin;
  logic [TAG_BITS-1:0]     load_tag_pin;
  logic                    unload_grant_pin;
  logic                    program_write_pin;
  logic [POINTER_BITS-1:0] program_address_pin;
  logic [WORD_BITS-1:0]    program_data_pin;
  logic                    config_enable_pin;
  logic [POINTER_BITS-1:0] config_start_pointer_pin;
  logic [COUNT_BITS-1:0]   config_action_limit_pin;

  always_ff @(posedge clk) begin
    reset_n_pin <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_pin) begin
      load_valid_pin <= 1'b0;
      unload_grant_pin <= 1'b0;
      program_write_pin <= 1'b0;
      config_enable_pin <= 1'b0;
      config_start_pointer_pin <= '0;
      config_action_limit_pin <= '0;
    end else begin
      load_valid_pin <= load_valid;
      unload_grant_pin <= unload_grant;
      program_write_pin <= program_write;
      config_enable_pin <= config_enable;
      config_start_pointer_pin <= config_start_pointer;
      config_action_limit_pin <= config_action_limit;
    end
  end

  always_ff @(posedge clk) begin
    load_data_pin <= load_data;
    load_tag_pin <= load_tag;
    program_address_pin <= program_address;
    program_data_pin <= program_data;
  end

  // thread table
  logic [HEADER_BANKS-1:0][7:0]                   thread_ready;
  logic [HEADER_BANKS-1:0][7:0]                   thread_free;
  logic [HEADER_BANKS-1:0][7:0]                   thread_live;
  logic [HEADER_BANKS-1:0][7:0]                   thread_finished;
  logic [HEADER_BANKS-1:0][7:0][ACTION_BANKS-1:0] thread_bank;
  logic [HEADER_BANKS-1:0][7:0][POINTER_BITS-1:0] thread_pointer;
  logic [HEADER_BANKS-1:0][7:0][COUNT_BITS-1:0]   thread_count;
  logic [HEADER_BANKS-1:0][7:0][TAG_BITS-1:0]     thread_tag;

  logic [HEADER_BANKS-1:0][7:0]                   pick_thread;
  logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0]      pick_bank;

  logic [HEADER_BANKS-1:0]                        writeback_valid;
  logic [HEADER_BANKS-1:0][7:0]                   writeback_thread;
  logic [HEADER_BANKS-1:0][POINTER_BITS-1:0]      writeback_pointer;
  logic [HEADER_BANKS-1:0][COUNT_BITS-1:0]        writeback_count;
  logic [HEADER_BANKS-1:0]                        writeback_end;
  logic [HEADER_BANKS-1:0]                        writeback_limit;

  logic [HEADER_BANKS-1:0][7:0]                   allocate_thread;
  logic [HEADER_BANKS-1:0][7:0]                   loaded_thread;
  logic [HEADER_BANKS-1:0][TAG_BITS-1:0]          loaded_tag;
  logic [HEADER_BANKS-1:0][7:0]                   take_thread;
  logic [HEADER_BANKS-1:0][7:0]                   release_thread;

  engine_thread_table #(
    .THREADS(THREADS)
  ) u_thread_table (
    .clk(clk),
    .rst_n(reset_n_pin),
    .config_enable(config_enable_pin),
    .config_start_pointer(config_start_pointer_pin),
    .pick_thread(pick_thread),
    .writeback_valid(writeback_valid),
    .writeback_thread(writeback_thread),
    .writeback_pointer(writeback_pointer),
    .writeback_count(writeback_count),
    .writeback_end(writeback_end),
    .allocate_thread(allocate_thread),
    .loaded_thread(loaded_thread),
    .loaded_tag(loaded_tag),
    .take_thread(take_thread),
    .release_thread(release_thread),
    .thread_ready(thread_ready),
    .thread_free(thread_free),
    .thread_live(thread_live),
    .thread_finished(thread_finished),
    .thread_bank(thread_bank),
    .thread_pointer(thread_pointer),
    .thread_count(thread_count),
    .thread_tag(thread_tag)
  );

  // scheduler
  logic [ACTION_BANKS-1:0]                        bank_blocked;
  logic [HEADER_BANKS-1:0]                        load_skip;
  logic [HEADER_BANKS-1:0]                        unload_skip;

  engine_scheduler u_scheduler (
    .clk(clk),
    .rst_n(reset_n_pin),
    .thread_ready(thread_ready),
    .thread_bank(thread_bank),
    .bank_blocked(bank_blocked),
    .slot_skip(load_skip | unload_skip),
    .pick_thread(pick_thread),
    .pick_bank(pick_bank)
  );

  // action store
  logic [HEADER_BANKS-1:0][ACTION_ROW_BITS-1:0]   fetch_row;
  logic [ACTION_BANKS-1:0][WORD_BITS-1:0]         bank_read_data;

  engine_action_store u_action_store (
    .clk(clk),
    .rst_n(reset_n_pin),
    .fetch_bank(pick_bank),
    .fetch_row(fetch_row),
    .program_write(program_write_pin),
    .program_address(program_address_pin),
    .program_data(program_data_pin),
    .bank_blocked(bank_blocked),
    .bank_read_data(bank_read_data)
  );

  // slots and header-vector ports
  logic [HEADER_BANKS-1:0]                        load_write_request;
  logic [HEADER_BANKS-1:0][HEADER_ROW_BITS-1:0]   load_write_address;
  logic [HEADER_BANKS-1:0][WORD_BITS-1:0]         load_write_data;
  logic [HEADER_BANKS-1:0]                        load_write_grant;
  logic [HEADER_BANKS-1:0]                        unload_read_request;
  logic [HEADER_BANKS-1:0][HEADER_ROW_BITS-1:0]   unload_read_address;
  logic [HEADER_BANKS-1:0]                        unload_read_grant;
  logic [HEADER_BANKS-1:0][WORD_BITS-1:0]         vector_read_data;
  logic [HEADER_BANKS-1:0][FIELD_BITS-1:0]        extracted_field;
  logic [HEADER_BANKS*FIELD_BITS-1:0]             unused_extracted_field;

  assign unused_extracted_field = extracted_field;

  for (genvar s = 0; s < HEADER_BANKS; s++) begin : slot
    logic                       read_enable;
    logic [HEADER_ROW_BITS-1:0] read_address;
    logic                       write_enable;
    logic [HEADER_ROW_BITS-1:0] write_address;
    logic [WORD_BITS-1:0]       write_data;
    logic [WORD_BITS-1:0]       write_mask;

    engine_slot u_slot (
      .clk(clk),
      .rst_n(reset_n_pin),
      .config_action_limit(config_action_limit_pin),
      .pick_thread(pick_thread[s]),
      .pick_bank(pick_bank[s]),
      .thread_pointer(thread_pointer[s]),
      .thread_count(thread_count[s]),
      .fetch_row(fetch_row[s]),
      .bank_read_data(bank_read_data),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(vector_read_data[s]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask(write_mask),
      .writeback_valid(writeback_valid[s]),
      .writeback_thread(writeback_thread[s]),
      .writeback_pointer(writeback_pointer[s]),
      .writeback_count(writeback_count[s]),
      .writeback_end(writeback_end[s]),
      .writeback_limit(writeback_limit[s]),
      .extracted_field(extracted_field[s])
    );

    engine_vector_port u_vector_port (
      .clk(clk),
      .slot_read_enable(read_enable),
      .slot_read_address(read_address),
      .slot_write_enable(write_enable),
      .slot_write_address(write_address),
      .slot_write_data(write_data),
      .slot_write_mask(write_mask),
      .gearbox_read_request(unload_read_request[s]),
      .gearbox_read_address(unload_read_address[s]),
      .gearbox_write_request(load_write_request[s]),
      .gearbox_write_address(load_write_address[s]),
      .gearbox_write_data(load_write_data[s]),
      .gearbox_read_grant(unload_read_grant[s]),
      .gearbox_write_grant(load_write_grant[s]),
      .read_data(vector_read_data[s])
    );
  end

  // load gearbox
  logic credit_next;

  engine_load_gearbox u_load_gearbox (
    .clk(clk),
    .rst_n(reset_n_pin),
    .scan_en(scan_en),
    .load_valid(load_valid_pin),
    .load_data(load_data_pin),
    .load_tag(load_tag_pin),
    .thread_free(thread_free),
    .write_grant(load_write_grant),
    .write_request(load_write_request),
    .write_address(load_write_address),
    .write_data(load_write_data),
    .allocate_thread(allocate_thread),
    .loaded_thread(loaded_thread),
    .loaded_tag(loaded_tag),
    .slot_skip(load_skip),
    .credit_next(credit_next)
  );

  // unload gearbox
  logic                 request_next;
  logic                 beat_valid_next;
  logic [BEAT_BITS-1:0] beat_data_next;
  logic [TAG_BITS-1:0]  beat_tag_next;

  engine_unload_gearbox u_unload_gearbox (
    .clk(clk),
    .rst_n(reset_n_pin),
    .scan_en(scan_en),
    .unload_grant(unload_grant_pin),
    .thread_finished(thread_finished),
    .thread_tag(thread_tag),
    .read_grant(unload_read_grant),
    .read_data(vector_read_data),
    .read_request(unload_read_request),
    .read_address(unload_read_address),
    .take_thread(take_thread),
    .release_thread(release_thread),
    .slot_skip(unload_skip),
    .request_next(request_next),
    .beat_valid_next(beat_valid_next),
    .beat_data_next(beat_data_next),
    .beat_tag_next(beat_tag_next)
  );

  // status
  logic [4:0] threads_live_next;
  logic [1:0] actions_next;
  logic       limit_event_next;

  engine_status u_status (
    .clk(clk),
    .rst_n(reset_n_pin),
    .thread_live(thread_live),
    .writeback_valid(writeback_valid),
    .writeback_limit(writeback_limit),
    .threads_live_next(threads_live_next),
    .actions_next(actions_next),
    .limit_event_next(limit_event_next)
  );

  // output pin registers
  logic                 load_credit_pin;
  logic                 unload_request_pin;
  logic                 unload_valid_pin;
  logic [BEAT_BITS-1:0] unload_data_pin;
  logic [TAG_BITS-1:0]  unload_tag_pin;
  logic [4:0]           status_threads_live_pin;
  logic [1:0]           status_actions_pin;
  logic                 status_limit_event_pin;
  logic                 unload_data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_pin) begin
      load_credit_pin <= 1'b0;
      unload_request_pin <= 1'b0;
      unload_valid_pin <= 1'b0;
      status_threads_live_pin <= '0;
      status_actions_pin <= '0;
      status_limit_event_pin <= 1'b0;
    end else begin
      load_credit_pin <= credit_next;
      unload_request_pin <= request_next;
      unload_valid_pin <= beat_valid_next;
      status_threads_live_pin <= threads_live_next;
      status_actions_pin <= actions_next;
      status_limit_event_pin <= limit_event_next;
    end
  end

  sequencer_clock_gate u_unload_data_gate (
    .clk(clk),
    .enable(beat_valid_next),
    .test_enable(scan_en),
    .gated_clk(unload_data_clk)
  );

  always_ff @(posedge unload_data_clk) begin
    unload_data_pin <= beat_data_next;
    unload_tag_pin <= beat_tag_next;
  end

  assign load_credit = load_credit_pin;
  assign unload_request = unload_request_pin;
  assign unload_valid = unload_valid_pin;
  assign unload_data = unload_data_pin;
  assign unload_tag = unload_tag_pin;
  assign status_threads_live = status_threads_live_pin;
  assign status_actions = status_actions_pin;
  assign status_limit_event = status_limit_event_pin;

endmodule
