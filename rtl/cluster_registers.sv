module cluster_registers
  import sequencer_pkg::*;
#(
  localparam int INDEX_BITS = 5,
  localparam int LIVE_BITS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // crossing from the front end
  input  logic                     request,
  input  logic                     ahb_ready,
  input  logic [INDEX_BITS-1:0]    request_index,
  input  logic                     request_write,
  input  logic [31:0]              request_write_data,
  output logic                     acknowledge,
  output logic [31:0]              read_data,

  // configuration and program broadcast
  output logic                     config_enable,
  output logic [POINTER_BITS-1:0]  config_start_pointer,
  output logic [COUNT_BITS-1:0]    config_action_limit,
  output logic                     program_write,
  output logic [POINTER_BITS-1:0]  program_write_address,
  output logic [WORD_BITS-1:0]     program_write_data,

  // traffic events
  input  logic                     first_beat_accepted,
  input  logic                     vector_accepted,
  input  logic                     vector_departed,
  input  logic                     vector_dispatched,
  input  logic [ENGINES-1:0]       unload_request,

  // engine status
  input  logic [ENGINES-1:0][4:0]  status_threads_live,
  input  logic [ENGINES-1:0][1:0]  status_actions,
  input  logic [ENGINES-1:0]       status_limit_event
);

  localparam logic [INDEX_BITS-1:0] INDEX_ID = REG_ID[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_CONTROL = REG_CONTROL[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_START_POINTER = REG_START_POINTER[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_ACTION_LIMIT = REG_ACTION_LIMIT[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_STATUS = REG_STATUS[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_PROGRAM_ADDRESS = REG_PROGRAM_ADDRESS[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_PROGRAM_DATA_LOW = REG_PROGRAM_DATA_LOW[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_PROGRAM_DATA_HIGH = REG_PROGRAM_DATA_HIGH[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_VECTORS_IN = REG_VECTORS_IN[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_VECTORS_OUT = REG_VECTORS_OUT[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_LIMIT_EVENTS = REG_LIMIT_EVENTS[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_ACTIONS_ENGINE = REG_ACTIONS_ENGINE[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] INDEX_THREADS_ENGINE = REG_THREADS_ENGINE[INDEX_BITS+1:2];
  localparam int ENGINE_INDEX_BITS = $clog2(ENGINES);
  localparam int WAIT_BITS = $clog2(PROGRAM_WRITE_CYCLES);

  logic                          access;
  logic                          access_done;
  logic                          write_now;
  logic [WAIT_BITS-1:0]          program_wait;
  logic                          limit_seen;
  logic [POINTER_BITS-1:0]       program_address;
  logic [31:0]                   program_data_low;
  logic [31:0]                   program_data_high;
  logic [31:0]                   vectors_in;
  logic [31:0]                   vectors_out;
  logic [31:0]                   limit_events;
  logic [31:0]                   engine_actions [ENGINES];
  logic [LIVE_BITS-1:0]          vectors_inside;
  logic [LIVE_BITS-1:0]          vectors_inside_next;
  logic [LIVE_BITS-1:0]          live_count;
  logic [3:0]                    limit_event_sum;
  logic [3:0]                    request_sum;
  logic                          busy;
  logic [31:0]                   status_word;
  logic [31:0]                   read_value;
  logic                          program_word_write;
  logic                          data_low_write;
  logic                          data_high_write;
  logic                          program_word_clk;
  logic                          data_low_clk;
  logic                          data_high_clk;
  logic                          read_clk;
  logic [ENGINE_INDEX_BITS-1:0]  engine_index;

  // handshake: access, then acknowledge a cycle later so read data is settled;
  // a program word write is acknowledged only once every action store holds the
  // word, and a core reset before then clears the count, so it is never acknowledged
  assign access = request & ahb_ready & !access_done & !acknowledge;
  assign write_now = access & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      acknowledge <= 1'b0;
      program_wait <= '0;
    end else if (!request) begin
      access_done <= 1'b0;
      acknowledge <= 1'b0;
      program_wait <= '0;
    end else begin
      if (access)
        access_done <= 1'b1;
      if (program_word_write)
        program_wait <= WAIT_BITS'(PROGRAM_WRITE_CYCLES - 1);
      else if (program_wait != '0)
        program_wait <= program_wait - 1'b1;
      if (access_done && program_wait == '0)
        acknowledge <= 1'b1;
    end
  end

  // event sums
  always_comb begin
    limit_event_sum = '0;
    request_sum = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      limit_event_sum = limit_event_sum + 4'(status_limit_event[engine]);
      request_sum = request_sum + 4'(unload_request[engine]);
    end
  end

  // busy is exact in the cycle after the link edge that moves the beat
  assign vectors_inside_next = vectors_inside + LIVE_BITS'(first_beat_accepted) - LIVE_BITS'(vector_departed);
  assign busy = (vectors_inside_next != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vectors_inside <= '0;
      live_count <= '0;
    end else begin
      vectors_inside <= vectors_inside_next;
      live_count <= live_count + LIVE_BITS'(vector_dispatched) - LIVE_BITS'(request_sum);
    end
  end

  // counters
  cluster_counter #(.STEP_BITS(1)) u_vectors_in (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (vector_accepted),
    .value   (vectors_in)
  );

  cluster_counter #(.STEP_BITS(1)) u_vectors_out (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (vector_departed),
    .value   (vectors_out)
  );

  cluster_counter #(.STEP_BITS(4)) u_limit_events (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (limit_event_sum),
    .value   (limit_events)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_actions
    cluster_counter #(.STEP_BITS(2)) u_actions (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .step    (status_actions[engine]),
      .value   (engine_actions[engine])
    );
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_enable <= 1'b0;
      config_start_pointer <= '0;
      config_action_limit <= '0;
      limit_seen <= 1'b0;
      program_address <= '0;
      program_write <= 1'b0;
    end else begin
      program_write <= program_word_write;
      if (write_now && request_index == INDEX_CONTROL)
        config_enable <= request_write_data[0];
      if (write_now && request_index == INDEX_START_POINTER)
        config_start_pointer <= request_write_data[POINTER_BITS-1:0];
      if (write_now && request_index == INDEX_ACTION_LIMIT)
        config_action_limit <= request_write_data[COUNT_BITS-1:0];
      // a new limit event wins over a clear in the same cycle
      if (status_limit_event != '0)
        limit_seen <= 1'b1;
      else if (write_now && request_index == INDEX_STATUS && request_write_data[STATUS_LIMIT_SEEN])
        limit_seen <= 1'b0;
      if (write_now && request_index == INDEX_PROGRAM_ADDRESS)
        program_address <= request_write_data[POINTER_BITS-1:0];
      else if (write_now && request_index == INDEX_PROGRAM_DATA_HIGH)
        program_address <= program_address + 1'b1;
    end
  end

  // program data words
  assign data_low_write = !rst_n | (write_now & (request_index == INDEX_PROGRAM_DATA_LOW));
  assign data_high_write = !rst_n | (write_now & (request_index == INDEX_PROGRAM_DATA_HIGH));

  sequencer_clock_gate u_data_low_gate (
    .clk         (clk),
    .enable      (data_low_write),
    .test_enable (scan_en),
    .gated_clk   (data_low_clk)
  );

  sequencer_clock_gate u_data_high_gate (
    .clk         (clk),
    .enable      (data_high_write),
    .test_enable (scan_en),
    .gated_clk   (data_high_clk)
  );

  always_ff @(posedge data_low_clk) begin
    if (!rst_n)
      program_data_low <= '0;
    else
      program_data_low <= request_write_data;
  end

  always_ff @(posedge data_high_clk) begin
    if (!rst_n)
      program_data_high <= '0;
    else
      program_data_high <= request_write_data;
  end

  // broadcast word
  assign program_word_write = write_now & (request_index == INDEX_PROGRAM_DATA_HIGH);

  sequencer_clock_gate u_program_word_gate (
    .clk         (clk),
    .enable      (program_word_write),
    .test_enable (scan_en),
    .gated_clk   (program_word_clk)
  );

  always_ff @(posedge program_word_clk) begin
    program_write_address <= program_address;
    program_write_data <= {request_write_data, program_data_low};
  end

  // read
  always_comb begin
    status_word = '0;
    status_word[STATUS_BUSY] = busy;
    status_word[STATUS_LIMIT_SEEN] = limit_seen;
    status_word[STATUS_LIVE] = (live_count != '0);
  end

  assign engine_index = request_index[ENGINE_INDEX_BITS-1:0];

  always_comb begin
    read_value = '0;
    if (request_index >= INDEX_THREADS_ENGINE) begin
      read_value = 32'(status_threads_live[engine_index]);
    end else if (request_index >= INDEX_ACTIONS_ENGINE) begin
      read_value = engine_actions[engine_index];
    end else begin
      case (request_index)
        INDEX_ID: read_value = ID_VALUE;
        INDEX_CONTROL: read_value = 32'(config_enable);
        INDEX_START_POINTER: read_value = 32'(config_start_pointer);
        INDEX_ACTION_LIMIT: read_value = 32'(config_action_limit);
        INDEX_STATUS: read_value = status_word;
        INDEX_PROGRAM_ADDRESS: read_value = 32'(program_address);
        INDEX_PROGRAM_DATA_LOW: read_value = program_data_low;
        INDEX_PROGRAM_DATA_HIGH: read_value = program_data_high;
        INDEX_VECTORS_IN: read_value = vectors_in;
        INDEX_VECTORS_OUT: read_value = vectors_out;
        INDEX_LIMIT_EVENTS: read_value = limit_events;
        default: read_value = '0;
      endcase
    end
  end

  sequencer_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
