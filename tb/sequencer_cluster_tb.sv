module sequencer_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sequencer_pkg::*;
  import sequencer_reference::*;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  // clocks and resets
  real clk_period_ns = 1.111;
  real hclk_period_ns = 3.333;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic judge = 1'b0;
  longint cycle = 0;

  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [15:0]  in_tag;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [15:0]  out_tag;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [16:0]  scan_out;

  logic         first_accepted;
  logic         last_accepted;
  logic [1023:0] accepted_vector;
  logic [15:0]  accepted_tag;
  logic [1:0]   ingress_beat;
  logic         first_departed;
  logic         vector_done;
  logic [1023:0] departed_vector;
  logic [15:0]  departed_tag;
  logic [1:0]   egress_beat;

  sequencer_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (17'b0),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  link_source u_source (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_ready        (in_ready),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_tag          (in_tag),
    .first_accepted  (first_accepted),
    .last_accepted   (last_accepted),
    .accepted_vector (accepted_vector),
    .accepted_tag    (accepted_tag),
    .beat_position   (ingress_beat)
  );

  link_sink u_sink (
    .clk            (clk),
    .rst_n          (rst_n),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_tag        (out_tag),
    .out_ready      (out_ready),
    .first_departed (first_departed),
    .vector_done    (vector_done),
    .vector_data    (departed_vector),
    .vector_tag     (departed_tag),
    .beat_position  (egress_beat)
  );

  valid_ready_checker #(.NAME("ingress")) u_ingress_checker (
    .clk    (clk),
    .active (judge && rst_n),
    .valid  (in_valid),
    .ready  (in_ready),
    .data   (in_data),
    .tag    (in_tag)
  );

  valid_ready_checker #(.NAME("egress")) u_egress_checker (
    .clk    (clk),
    .active (judge && rst_n),
    .valid  (out_valid),
    .ready  (out_ready),
    .data   (out_data),
    .tag    (out_tag)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  ahb_checker u_ahb_checker (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .active    (judge),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int random_state = 32'h3c6e_f372;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state & 32'h7fff_ffff;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + (next_random() % (high - low + 1));
  endfunction

  // clocks, hclk with an odd phase offset
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      clk_period_ns = value;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // a run may stretch one low phase of hclk, to move its edges against clk
  real hclk_stretch_ns = 0.0;

  initial begin
    #0.417;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
      if (hclk_stretch_ns > 0.0) begin
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
    end
  end

  // expected vectors by tag
  logic [1023:0] expected_input [int];
  int expected_low [int];
  logic [9:0] expected_start [int];
  logic [9:0] expected_limit [int];

  // a limit lowered while the vector ran, so that it may end under either value
  int lowered_limit [int];

  logic [9:0] model_start = '0;
  logic [9:0] model_limit = '0;
  int variant_address = -1;
  logic [63:0] variant_words [$];
  int versions_completed = 0;
  int versions_issued = 0;
  int first_version = 0;

  // expected counters since the last core reset
  int vectors_in_count = 0;
  int vectors_out_count = 0;
  int limit_count = 0;
  logic [31:0] actions_count = '0;
  int measured_vectors = 0;
  longint measured_actions = 0;
  logic [15:0] tag_counter;

  // vectors between first accepted beat and last departing beat
  int vectors_inside = 0;
  realtime last_nonzero_time = 0;
  realtime last_zero_time = 0;
  int reset_low_cycles = 0;
  int since_rise = 1000;
  localparam int MINIMUM_RESET_CYCLES = 8;
  int first_ready_after_rise = -1;
  bit generator_enable = 1'b0;
  int generator_depth = 2;

  function automatic logic [1023:0] random_vector();
    logic [1023:0] vector;
    for (int i = 0; i < 32; i++)
      vector[32 * i +: 32] = next_random() ^ (next_random() << 16);
    return vector;
  endfunction

  // tags spread over all 16 bits, unique for 65,536 vectors
  logic [15:0] sent_tag;

  task automatic send(input logic [1023:0] vector);
    sent_tag = (tag_counter * 16'h9E3B) ^ 16'h5A3C;
    u_source.push(vector, sent_tag);
    tag_counter++;
  endtask

  function automatic void check_output(input logic [1023:0] data, input logic [15:0] tag);
    logic [1023:0] result;
    logic [1023:0] first_result;
    logic [15:0] result_tag;
    int actions;
    bit limit_event;
    bit last_at_limit;
    bit unprimed;
    bit matched;
    int high;
    int limit_low;

    if (!expected_input.exists(tag)) begin
      fail($sformatf("vector tagged %h left the cluster but is not expected (never sent, already out or dropped)", tag));
      return;
    end
    matched = 1'b0;
    high = (variant_address >= 0) ? versions_issued : expected_low[tag];
    limit_low = lowered_limit.exists(tag) ? lowered_limit[tag] : int'(expected_limit[tag]);
    for (int version = expected_low[tag]; version <= high && !matched; version++) begin
      if (variant_address >= 0)
        program_image[variant_address] = variant_words[version];
      for (int limit = limit_low; limit <= int'(expected_limit[tag]) && !matched; limit++) begin
        run(expected_input[tag], tag, expected_start[tag], 10'(limit), result, result_tag,
            actions, limit_event, last_at_limit, unprimed);
        if (version == expected_low[tag] && limit == limit_low)
          first_result = result;
        if (unprimed)
          fail($sformatf("tag %h: the program reads an action word that was never written", tag));
        if (last_at_limit)
          fail($sformatf("tag %h: last action coincides with the limit, which this bench avoids", tag));
        if (result === data) begin
          matched = 1'b1;
          actions_count += 32'(actions);
          limit_count += int'(limit_event);
          measured_vectors++;
          measured_actions += actions;
        end
      end
    end
    if (variant_address >= 0)
      program_image[variant_address] = variant_words[versions_completed];
    if (!matched) begin
      for (int word = 0; word < 16; word++)
        if (first_result[64 * word +: 64] !== data[64 * word +: 64]) begin
          fail($sformatf("tag %h word %0d: expected %h seen %h (versions %0d to %0d)", tag, word,
                         first_result[64 * word +: 64], data[64 * word +: 64], expected_low[tag], high));
          break;
        end
    end
    expected_input.delete(tag);
    expected_low.delete(tag);
    expected_start.delete(tag);
    expected_limit.delete(tag);
    vectors_out_count++;
  endfunction

  // departure order and cycle of every tag
  logic [15:0] departure_order [$];
  longint departure_cycle [int];

  // acceptance cycle of every tag, and the idle latency of the interface specification
  localparam int IDLE_LATENCY = 65;
  longint accept_cycle [int];

  always @(posedge clk)
    if (last_accepted)
      accept_cycle[accepted_tag] = cycle;

  // link bookkeeping
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (vector_done) begin
      check_output(departed_vector, departed_tag);
      departure_order.push_back(departed_tag);
      departure_cycle[departed_tag] = cycle;
    end
    if (first_accepted)
      first_version = versions_completed;
    if (last_accepted) begin
      if (expected_input.exists(accepted_tag))
        fail($sformatf("tag %h accepted twice", accepted_tag));
      expected_input[accepted_tag] = accepted_vector;
      expected_low[accepted_tag] = first_version;
      expected_start[accepted_tag] = model_start;
      expected_limit[accepted_tag] = model_limit;
      vectors_in_count++;
    end
    if (judge && rst_n && reset_low_cycles == 0 && out_valid === 1'b1 && vectors_inside == 0)
      fail("out_valid with no vector inside the cluster");
    if (in_valid && in_ready && ingress_beat == 2'd0)
      vectors_inside++;
    if (out_valid && out_ready && egress_beat == 2'd3)
      vectors_inside--;

    if (!rst_n) begin
      reset_low_cycles++;
      since_rise = 0;
      expected_input.delete();
      expected_low.delete();
      expected_start.delete();
      expected_limit.delete();
      vectors_inside = 0;
      vectors_in_count = 0;
      vectors_out_count = 0;
      limit_count = 0;
      actions_count = '0;
    end else begin
      reset_low_cycles = 0;
      if (since_rise < 1000)
        since_rise++;
      if (since_rise == 1)
        first_ready_after_rise = -1;
      if (in_ready === 1'b1 && first_ready_after_rise < 0)
        first_ready_after_rise = since_rise;
    end

    if (vectors_inside > 0)
      last_nonzero_time = $realtime;
    else
      last_zero_time = $realtime;

    // both links quiet through the core reset and its 32-cycle stretch
    if (judge && (reset_low_cycles >= 6 || (rst_n && since_rise <= RESET_STRETCH_CYCLES)) &&
        (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b out_valid %b during core reset (%0d cycles after rst_n rose)",
                     in_ready, out_valid, since_rise));
    if (judge && rst_n && $isunknown({in_ready, out_valid}))
      fail("in_ready or out_valid unknown after reset");

    if (generator_enable && rst_n && u_source.pending() < generator_depth)
      send(random_vector());
  end

  // register access
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic resp;
    u_ahb.write(addr, data, resp);
    if (resp !== 1'b0)
      fail($sformatf("write %h to %h: ERROR response", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic resp;
    u_ahb.read(addr, data, resp);
    if (resp !== 1'b0)
      fail($sformatf("read of %h: ERROR response", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s (%h): read %h, expected %h", what, addr, data, value));
  endtask

  // STATUS sampled somewhere between the address phase and the response
  function automatic void check_status(input logic [31:0] status, input realtime address_time,
                                       input realtime done_time);
    realtime earliest;
    earliest = address_time - 3.0 * clk_period_ns;
    if (status[31:3] !== '0)
      fail($sformatf("STATUS spare bits read %h", status));
    if (status[STATUS_BUSY] === 1'b1 && last_nonzero_time < earliest)
      fail($sformatf("STATUS busy set with no vector inside between %0t and %0t", address_time, done_time));
    if (status[STATUS_BUSY] === 1'b0 && last_zero_time < earliest)
      fail($sformatf("STATUS busy clear while a vector was inside from %0t to %0t", address_time, done_time));
    if (status[STATUS_LIVE] === 1'b1 && last_nonzero_time < earliest)
      fail("STATUS live set with no vector inside");
    if ($isunknown(status))
      fail($sformatf("STATUS unknown bits %b", status));
  endfunction

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
    check_status(status, u_ahb.item_address_time[0], u_ahb.item_done_time[0]);
  endtask

  // program broadcast, pipelined on the bus
  task automatic load_program(input int base, input logic [63:0] words [$]);
    int index;
    index = 0;
    while (index < words.size()) begin
      u_ahb.clear_items();
      u_ahb.add_write(REG_PROGRAM_ADDRESS, 32'(base + index));
      for (int i = 0; i < 1000 && index < words.size(); i++) begin
        u_ahb.add_write(REG_PROGRAM_DATA_LOW, words[index][31:0]);
        u_ahb.add_write(REG_PROGRAM_DATA_HIGH, words[index][63:32]);
        write_word(base + index, words[index]);
        index++;
      end
      u_ahb.run_items();
      for (int i = 0; i < u_ahb.item_count; i++)
        if (!u_ahb.item_done[i] || u_ahb.item_resp[i] !== 1'b0)
          fail($sformatf("program write %0d at %h not completed with OKAY", i, u_ahb.item_addr[i]));
    end
  endtask

  task automatic configure(input logic [9:0] start_pointer, input logic [9:0] limit, input bit enable);
    reg_write(REG_START_POINTER, 32'(start_pointer));
    reg_write(REG_ACTION_LIMIT, 32'(limit));
    reg_write(REG_CONTROL, 32'(enable));
    model_start = start_pointer;
    model_limit = limit;
  endtask

  // a straight program with data-dependent skips, ending on its last word or looping
  function automatic void make_program(input int base, input int length, input int skips,
                                       input bit loop_back, output logic [63:0] words [$]);
    bit skip_here [1024];
    words.delete();
    for (int i = 0; i < length; i++)
      skip_here[i] = 1'b0;
    for (int k = 0; k < skips; k++)
      skip_here[(k * (length - 3)) / skips + 1] = 1'b1;
    for (int i = 0; i < length; i++) begin
      int next_pointer;
      int kind;
      int offset;
      int width;
      logic [31:0] immediate;
      logic [1:0] operation;
      bit last;
      next_pointer = base + i + 1;
      last = (i == length - 1) && !loop_back;
      if (i == length - 1 && loop_back)
        next_pointer = base;
      offset = pick(0, 1023);
      width = pick(1, 32);
      immediate = next_random() ^ (next_random() << 16);
      kind = pick(0, 99);
      if (skip_here[i] && !last) begin
        operation = OP_COMPARE;
        next_pointer = base + i + 2;
        if (kind < 30) begin
          // bit 1 of this field lies above bit 63 and reads as one
          offset = (offset & 10'h3c0) | 63;
          width = 2;
          immediate = {30'(next_random()), 1'b1, 1'(next_random())};
        end else begin
          width = 1;
        end
      end else if (kind < 20 && !(loop_back && i == length - 1)) begin
        operation = OP_COMPARE;
      end else if (kind < 45) begin
        operation = OP_MASK;
      end else if (kind < 75) begin
        operation = OP_ADD;
      end else begin
        operation = OP_SET;
      end
      words.push_back(action_word(operation, next_pointer, last, offset, width, immediate));
    end
  endfunction

  // straight programs of one operation, or of compares and adds in turn, for rate
  // measurements. A compare goes on to the next word whether it is taken or not.
  function automatic void make_uniform_program(input int base, input int length, input string operations,
                                               output logic [63:0] words [$]);
    words.delete();
    for (int i = 0; i < length; i++) begin
      logic [1:0] operation;
      case (operations)
        "set": operation = OP_SET;
        "add": operation = OP_ADD;
        "compare": operation = OP_COMPARE;
        default: operation = (i % 2 == 0) ? OP_COMPARE : OP_ADD;
      endcase
      words.push_back(action_word(operation, base + i + 1, i == length - 1, pick(0, 1023), pick(1, 32),
                                  next_random() ^ (next_random() << 16)));
    end
  endfunction

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit_cycles);
    int waited;
    waited = 0;
    while ((expected_input.num() > 0 || u_source.pending() > 0 || vectors_inside > 0) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);
    if (expected_input.num() > 0 || u_source.pending() > 0)
      fail($sformatf("%0d vectors still inside and %0d not taken after %0d cycles",
                     expected_input.num(), u_source.pending(), limit_cycles));
  endtask

  task automatic read_engine_actions(output logic [31:0] actions [8], output realtime sample_time [8]);
    u_ahb.clear_items();
    for (int e = 0; e < 8; e++)
      u_ahb.add_item(1'b1, (e == 0) ? NONSEQ : SEQ, REG_ACTIONS_ENGINE + 16'(4 * e), 1'b0, 3'd2, 3'd5, '0);
    u_ahb.run_items();
    for (int e = 0; e < 8; e++) begin
      actions[e] = u_ahb.item_rdata[e];
      sample_time[e] = (u_ahb.item_address_time[e] + u_ahb.item_done_time[e]) / 2.0;
      if (!u_ahb.item_done[e] || u_ahb.item_resp[e] !== 1'b0)
        fail($sformatf("ACTIONS_ENGINE_%0d read failed", e));
    end
  endtask

  task automatic read_engine_threads(output logic [31:0] threads [8]);
    u_ahb.clear_items();
    for (int e = 0; e < 8; e++)
      u_ahb.add_item(1'b1, (e == 0) ? NONSEQ : SEQ, REG_THREADS_ENGINE + 16'(4 * e), 1'b0, 3'd2, 3'd5, '0);
    u_ahb.run_items();
    for (int e = 0; e < 8; e++) begin
      threads[e] = u_ahb.item_rdata[e];
      if (!u_ahb.item_done[e] || u_ahb.item_resp[e] !== 1'b0)
        fail($sformatf("THREADS_ENGINE_%0d read failed", e));
    end
  endtask

  // vectors dealt round robin over engines that all hold credits, CONTROL enable clear
  int dealt_engine [int];
  int dealt_round [int];

  localparam logic [7:0] SHORT_MARK = 8'hA5;

  // round marked_round of the deal gets SHORT_MARK in bits 7:0, the others never
  function automatic logic [1023:0] marked_vector(input bit marked);
    logic [1023:0] vector;
    vector = random_vector();
    if (marked)
      vector[7:0] = SHORT_MARK;
    else if (vector[7:0] == SHORT_MARK)
      vector[0] = ~vector[0];
    return vector;
  endfunction

  task automatic deal_vectors(input int per_engine, input int marked_round);
    logic [31:0] threads [8];
    int first_engine;
    int found;
    dealt_engine.delete();
    dealt_round.delete();
    send(marked_vector(marked_round == 0));
    dealt_round[sent_tag] = 0;
    wait_cycles(150);
    read_engine_threads(threads);
    first_engine = 0;
    found = 0;
    for (int e = 0; e < 8; e++) begin
      if (threads[e] === 32'd1) begin
        first_engine = e;
        found++;
      end else if (threads[e] !== 32'd0) begin
        found = 2;
      end
    end
    if (found != 1)
      fail($sformatf("one vector sent to an idle cluster: THREADS_ENGINE %0d %0d %0d %0d %0d %0d %0d %0d", threads[0],
                     threads[1], threads[2], threads[3], threads[4], threads[5], threads[6], threads[7]));
    dealt_engine[sent_tag] = first_engine;
    for (int i = 1; i < 8 * per_engine; i++) begin
      send(marked_vector(i / 8 == marked_round));
      dealt_engine[sent_tag] = (first_engine + i) % 8;
      dealt_round[sent_tag] = i / 8;
    end
    while (u_source.pending() > 0)
      @(posedge clk);
    wait_cycles(150);
    read_engine_threads(threads);
    for (int e = 0; e < 8; e++)
      if (threads[e] !== 32'(per_engine))
        fail($sformatf("THREADS_ENGINE_%0d %0d after %0d vectors dealt round robin from engine %0d, expected %0d", e,
                       threads[e], 8 * per_engine, first_engine, per_engine));
  endtask

  // counters, threads and status once the cluster is empty
  task automatic check_counters(input bit limit_seen);
    logic [31:0] actions [8];
    realtime sample_time [8];
    logic [31:0] total;
    logic [31:0] status;
    read_engine_actions(actions, sample_time);
    total = '0;
    for (int e = 0; e < 8; e++)
      total += actions[e];
    if (total !== actions_count)
      fail($sformatf("ACTIONS_ENGINE sum %0d, model %0d", total, actions_count));
    reg_expect(REG_VECTORS_IN, 32'(vectors_in_count), "VECTORS_IN");
    reg_expect(REG_VECTORS_OUT, 32'(vectors_out_count), "VECTORS_OUT");
    reg_expect(REG_LIMIT_EVENTS, 32'(limit_count), "LIMIT_EVENTS");
    for (int e = 0; e < 8; e++)
      reg_expect(REG_THREADS_ENGINE + 16'(4 * e), 32'd0, $sformatf("THREADS_ENGINE_%0d", e));
    read_status(status);
    if (status !== {29'b0, 1'b0, limit_seen, 1'b0})
      fail($sformatf("STATUS %h when empty, limit_seen expected %0d", status, limit_seen));
  endtask

  // first access actions_after a core reset: ERROR while the core is held, then OKAY
  task automatic access_after_core_reset(input realtime rise_time);
    logic [31:0] data;
    logic resp;
    realtime reset_end;
    realtime latest;
    bit done;
    reset_end = rise_time + (RESET_STRETCH_CYCLES - 2) * clk_period_ns;
    latest = rise_time + (RESET_STRETCH_CYCLES + 6) * clk_period_ns + 8.0 * hclk_period_ns;
    u_ahb.write(REG_START_POINTER, 32'h155, resp);
    if (u_ahb.item_address_time[0] < reset_end && resp !== 1'b1)
      fail("write during core reset did not end with ERROR");
    done = (resp === 1'b0);
    while (!done) begin
      u_ahb.read(REG_ID, data, resp);
      if (u_ahb.item_address_time[0] < reset_end && resp !== 1'b1)
        fail($sformatf("read %0.1f ns after rst_n rose, inside the core reset, ended with OKAY",
                       u_ahb.item_address_time[0] - rise_time));
      if (resp === 1'b1 && u_ahb.item_address_time[0] > latest)
        fail($sformatf("read %0.1f ns after rst_n rose still ended with ERROR",
                       u_ahb.item_address_time[0] - rise_time));
      if (resp === 1'b0 && data !== ID_VALUE)
        fail($sformatf("ID read %h after core reset", data));
      if (resp === 1'b1 && u_ahb.item_waits[0] == 0)
        fail("ERROR without its first cycle");
      done = (resp === 1'b0) || (u_ahb.item_address_time[0] > latest + 100.0);
    end
    reg_expect(REG_START_POINTER, 32'd0, "START_POINTER after a write refused in core reset");
    reg_expect(REG_CONTROL, 32'd0, "CONTROL after core reset");
    reg_expect(REG_ACTION_LIMIT, 32'd0, "ACTION_LIMIT after core reset");
  endtask

  task automatic start_bench();
    tag_counter = 16'(seed * 4099);
    clear_image();
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge clk);
    judge = 1'b1;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
    access_after_core_reset($realtime);
  endtask

  task automatic finish_bench();
    int total;
    total = errors + u_ahb.errors + u_ahb_checker.errors + u_ingress_checker.errors + u_egress_checker.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d vectors out, %0d actions, %0d AHB transfers, %0d AHB errors seen, %0d errors",
             measured_vectors, measured_actions, u_ahb_checker.transfers, u_ahb_checker.error_responses, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // reference workload
  task automatic test_workload();
    logic [63:0] words [$];
    logic [31:0] start_actions [8];
    logic [31:0] end_actions [8];
    realtime start_time [8];
    realtime end_time [8];
    int beats_before;
    int vectors;
    int worst;
    string operations;
    bit measuring;

    // +operations=set, add, compare or compare_add measures programs of those
    // operations alone, and +operations=reference the reference programs
    measuring = $value$plusargs("operations=%s", operations);
    if (measuring && operations != "set" && operations != "add" && operations != "compare" &&
        operations != "compare_add" && operations != "reference")
      fail($sformatf("no operations named %s", operations));
    if (measuring && operations != "reference") begin
      make_uniform_program(0, 45, operations, words);
      load_program(0, words);
      make_uniform_program(256, 60, operations, words);
      load_program(256, words);
    end else begin
      make_program(0, 49, 8, 1'b0, words);
      load_program(0, words);
      make_program(256, 64, 8, 1'b0, words);
      load_program(256, words);
    end
    configure(10'd0, 10'd0, 1'b1);

    // phase 1, 45 actions a vector, full link rate
    generator_depth = 3;
    generator_enable = 1'b1;
    wait_cycles(1200);
    measured_vectors = 0;
    measured_actions = 0;
    if (measuring)
      read_engine_actions(start_actions, start_time);
    beats_before = u_source.beats_accepted;
    wait_cycles(3000);
    vectors = (u_source.beats_accepted - beats_before) / 4;
    $display("workload phase 1: %0d vectors taken in 3000 cycles, %0.1f actions a vector",
             vectors, real'(measured_actions) / real'(measured_vectors > 0 ? measured_vectors : 1));
    if (measuring) begin
      read_engine_actions(end_actions, end_time);
      for (int e = 0; e < 8; e++)
        $display("workload phase 1, %s: engine %0d %0d actions per 1000 cycles", operations, e,
                 int'(1000.0 * real'(end_actions[e] - start_actions[e]) * clk_period_ns / (end_time[e] - start_time[e])));
      $display("workload phase 1, %s: %0.4f vectors a cycle", operations, real'(vectors) / 3000.0);
    end
    if (vectors < 3000 / 4 - 1)
      fail($sformatf("phase 1 took %0d vectors in 3000 cycles, less than one every four cycles", vectors));
    generator_enable = 1'b0;
    drain(20000);

    // phase 2, 60 actions a vector, every engine saturated
    configure(10'd256, 10'd0, 1'b1);
    generator_enable = 1'b1;
    wait_cycles(1500);
    measured_vectors = 0;
    measured_actions = 0;
    read_engine_actions(start_actions, start_time);
    wait_cycles(3000);
    read_engine_actions(end_actions, end_time);
    worst = 1 << 30;
    for (int e = 0; e < 8; e++) begin
      real window;
      int rate;
      window = (end_time[e] - start_time[e]) / clk_period_ns;
      rate = int'(1000.0 * real'(end_actions[e] - start_actions[e]) / window);
      $display("workload phase 2: engine %0d %0d actions per 1000 cycles", e, rate);
      if (rate < worst)
        worst = rate;
    end
    $display("workload phase 2: %0.1f actions a vector", real'(measured_actions) / real'(measured_vectors > 0 ? measured_vectors : 1));
    $display("FIGURE worst_engine_actions_per_kcycle %0d", worst);
    generator_enable = 1'b0;
    drain(20000);
    check_counters(1'b0);
  endtask

  // random gaps on ingress and random out_ready on egress
  task automatic test_backpressure();
    logic [63:0] words [$];
    logic [31:0] status;
    int ready_choices [6];
    ready_choices = '{5, 30, 50, 70, 95, 100};
    make_program(0, 24, 3, 1'b0, words);
    load_program(0, words);
    configure(10'd0, 10'd0, 1'b1);
    generator_depth = 2;
    generator_enable = 1'b1;
    for (int segment = 0; segment < 14; segment++) begin
      u_sink.ready_percent = ready_choices[pick(0, 5)];
      u_sink.hold = (segment % 5 == 3);
      u_source.gap_percent = pick(0, 60);
      wait_cycles(pick(120, 360));
      read_status(status);
    end
    u_sink.hold = 1'b0;
    generator_enable = 1'b0;
    u_sink.ready_percent = 60;
    drain(20000);
    u_sink.ready_percent = 100;
    check_counters(1'b0);
  endtask

  // one vector at a time, then one for every engine
  task automatic test_single();
    logic [63:0] words [$];
    logic [31:0] actions_before [8];
    logic [31:0] actions_after [8];
    realtime sample_time [8];
    make_program(0, 10, 0, 1'b0, words);
    load_program(0, words);
    configure(10'd0, 10'd0, 1'b1);
    for (int i = 0; i < 16; i++) begin
      send(random_vector());
      drain(3000);
      if (!departure_cycle.exists(sent_tag) || !accept_cycle.exists(sent_tag))
        fail($sformatf("single vector %0d: no departure or acceptance cycle recorded", i));
      else if (departure_cycle[sent_tag] - accept_cycle[sent_tag] != IDLE_LATENCY + 7 * 10)
        fail($sformatf("single vector %0d of 10 actions left %0d cycles after its last beat, expected %0d", i,
                       departure_cycle[sent_tag] - accept_cycle[sent_tag], IDLE_LATENCY + 7 * 10));
      wait_cycles(pick(20, 120));
    end

    // the same latency through half 1, while a thread of half 0 loops on bank 3
    // and the vector's own program stays on bank 1, so that the slots never meet
    words.delete();
    words.push_back(action_word(OP_ADD, 10'h183, 1'b0, pick(64, 1023), pick(1, 32), 32'(next_random())));
    load_program(10'h183, words);
    for (int i = 0; i < 10; i++) begin
      words.delete();
      words.push_back(action_word((i % 2 == 0) ? OP_ADD : OP_MASK, 10'h141 + 4 * (i + 1), i == 9, pick(64, 1023),
                                  pick(1, 32), (i % 2 == 0) ? 32'(next_random()) : ~(32'h1 << pick(0, 31))));
      load_program(10'h141 + 4 * i, words);
    end
    configure(10'h183, 10'd400, 1'b1);
    for (int i = 0; i < 8; i++)
      send(random_vector());
    while (u_source.pending() > 0)
      @(posedge clk);
    wait_cycles(100);
    configure(10'h141, 10'd400, 1'b1);
    for (int i = 0; i < 8; i++) begin
      int waited;
      send(random_vector());
      waited = 0;
      while (!departure_cycle.exists(sent_tag) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (!departure_cycle.exists(sent_tag) || !accept_cycle.exists(sent_tag))
        fail($sformatf("vector %0d beside a looping thread: no departure or acceptance cycle recorded", i));
      else if (departure_cycle[sent_tag] - accept_cycle[sent_tag] != IDLE_LATENCY + 7 * 10)
        fail($sformatf("vector %0d of 10 actions beside a looping thread left %0d cycles after its last beat, expected %0d",
                       i, departure_cycle[sent_tag] - accept_cycle[sent_tag], IDLE_LATENCY + 7 * 10));
    end
    drain(5000);
    reg_write(REG_STATUS, 32'h2);
    configure(10'd0, 10'd0, 1'b1);
    read_engine_actions(actions_before, sample_time);
    for (int i = 0; i < 8; i++)
      send(random_vector());
    drain(3000);
    read_engine_actions(actions_after, sample_time);
    for (int e = 0; e < 8; e++)
      if (actions_after[e] - actions_before[e] != 32'd10)
        fail($sformatf("engine %0d ran %0d actions for eight vectors sent to an idle cluster, expected 10",
                       e, actions_after[e] - actions_before[e]));
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4 * (round + 1); i++)
        send(random_vector());
      drain(5000);
      wait_cycles(pick(0, 40));
    end
    for (int i = 0; i < 64; i++)
      send(random_vector());
    drain(10000);
    wait_cycles(200);
    check_counters(1'b0);
  endtask

  // core reset alone at every beat position of both links
  task automatic test_core_reset();
    logic [63:0] words [$];
    realtime rise_time;
    make_program(0, 12, 2, 1'b0, words);
    load_program(0, words);
    configure(10'd0, 10'd0, 1'b1);
    generator_depth = 2;
    generator_enable = 1'b1;
    for (int position = 0; position < 8; position++) begin
      int beat;
      int waited;
      bit on_egress;
      bit found;
      beat = position % 4;
      on_egress = (position >= 4);
      u_sink.ready_percent = on_egress ? 70 : 100;
      wait_cycles(pick(60, 250));
      waited = 0;
      found = 1'b0;
      while (!found && waited < 5000) begin
        @(posedge clk);
        waited++;
        if (on_egress)
          found = out_valid && egress_beat == 2'(beat);
        else
          found = in_valid && ingress_beat == 2'(beat) && vectors_inside > 0;
      end
      if (!found)
        fail($sformatf("%s never reached beat %0d", on_egress ? "egress" : "ingress", beat));
      #(0.2 * clk_period_ns);
      $display("core reset at %s beat %0d, %0d vectors inside", on_egress ? "egress" : "ingress", beat, vectors_inside);
      generator_enable = 1'b0;
      rst_n = 1'b0;
      // half the resets are the shortest that the specification allows
      wait_cycles((position % 2 == 0) ? MINIMUM_RESET_CYCLES : pick(MINIMUM_RESET_CYCLES, 24));
      #(0.1 * pick(1, 9) * clk_period_ns);
      send(random_vector());
      rst_n = 1'b1;
      rise_time = $realtime;
      generator_enable = 1'b1;
      access_after_core_reset(rise_time);
      if (first_ready_after_rise < 0 || first_ready_after_rise > RESET_STRETCH_CYCLES + 12)
        fail($sformatf("in_ready not back %0d cycles after rst_n rose", first_ready_after_rise));
      load_program(0, words);
      configure(10'd0, 10'd0, 1'b1);
    end
    generator_enable = 1'b0;
    u_sink.ready_percent = 100;
    drain(10000);
    check_counters(1'b0);
    program_write_resets();
    check_counters(1'b1);
  endtask

  // a program write with rst_n falling 0 to 23 clk cycles after its address phase.
  // OKAY means that every engine's store holds the new word, and after ERROR each
  // engine may hold either word. Because hclk is three clk periods, the front end
  // would sample the core's acknowledge at one phase alone, so the sweep is repeated
  // with an hclk cycle after the request stretched by one and by two clk periods.
  localparam logic [9:0] CUT_ADDRESS = 10'd623;
  localparam int CUT_DELAYS = 24;
  localparam int CUT_PHASES = 3;

  task automatic program_write_resets();
    logic [63:0] words [$];
    logic [31:0] actions [8];
    realtime sample_time [8];
    int okay_count;
    int error_count;
    okay_count = 0;
    error_count = 0;
    for (int step = 0; step < CUT_PHASES * CUT_DELAYS; step++) begin
      int delay;
      int phase;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic resp;
      int offset;
      int errors_before;
      realtime rise_time;
      delay = step % CUT_DELAYS;
      phase = step / CUT_DELAYS;
      offset = 64 * pick(0, 15) + pick(0, 48);
      old_word = action_word(OP_SET, CUT_ADDRESS + 1, 1'b0, offset, 16, 32'hA000 + step);
      new_word = action_word(OP_SET, CUT_ADDRESS + 2, 1'b0, offset, 16, 32'h5000 + step);
      words.delete();
      words.push_back(old_word);
      load_program(CUT_ADDRESS, words);
      reg_write(REG_PROGRAM_ADDRESS, 32'(CUT_ADDRESS));
      reg_write(REG_PROGRAM_DATA_LOW, new_word[31:0]);
      fork
        u_ahb.write(REG_PROGRAM_DATA_HIGH, new_word[63:32], resp);
        begin
          do
            @(posedge hclk);
          while (!(ahb_hsel === 1'b1 && ahb_htrans == NONSEQ && ahb_hready === 1'b1));
          repeat (delay) @(posedge clk);
          #(0.2 * clk_period_ns);
          rst_n = 1'b0;
        end
        begin
          do
            @(posedge hclk);
          while (!(ahb_hsel === 1'b1 && ahb_htrans == NONSEQ && ahb_hready === 1'b1));
          // the request rises at the second edge after the address phase
          repeat (2) @(posedge hclk);
          #(0.1 * clk_period_ns);
          hclk_stretch_ns = phase * clk_period_ns;
        end
      join
      while (reset_low_cycles < MINIMUM_RESET_CYCLES)
        @(posedge clk);
      #(0.3 * clk_period_ns);
      rst_n = 1'b1;
      rise_time = $realtime;
      access_after_core_reset(rise_time);

      // one vector to each engine, one action each
      variant_address = CUT_ADDRESS;
      variant_words.delete();
      variant_words.push_back(old_word);
      variant_words.push_back(new_word);
      versions_issued = 1;
      versions_completed = (resp === 1'b0) ? 1 : 0;
      configure(CUT_ADDRESS, 10'd1, 1'b1);
      errors_before = errors;
      for (int i = 0; i < 8; i++)
        send(random_vector());
      drain(3000);
      read_engine_actions(actions, sample_time);
      for (int e = 0; e < 8; e++)
        if (actions[e] !== 32'd1)
          fail($sformatf("engine %0d ran %0d actions for eight vectors after a core reset, expected 1", e, actions[e]));
      $display("program write with rst_n falling %0d cycles after its address phase, hclk stretched by %0d: %s, %0d errors",
               delay, phase, (resp === 1'b0) ? "OKAY" : "ERROR", errors - errors_before);
      if (resp === 1'b0)
        okay_count++;
      else
        error_count++;
    end
    variant_address = -1;
    if (okay_count == 0 || error_count == 0)
      fail($sformatf("program writes cut by a core reset ended %0d times with OKAY and %0d times with ERROR, expected both",
                     okay_count, error_count));
  endtask

  // AHB reset alone during reads, with traffic running
  task automatic test_ahb_reset();
    logic [63:0] words [$];
    logic [31:0] data;
    logic [31:0] pattern;
    logic resp;
    int outs_before;
    make_program(0, 20, 3, 1'b0, words);
    load_program(0, words);
    configure(10'd0, 10'd0, 1'b1);
    generator_depth = 2;
    generator_enable = 1'b1;
    u_source.gap_percent = 10;
    u_sink.ready_percent = 80;
    wait_cycles(300);
    for (int i = 0; i < 10; i++) begin
      pattern = next_random() ^ (next_random() << 15);
      reg_write(REG_PROGRAM_DATA_LOW, pattern);
      reg_write(REG_PROGRAM_ADDRESS, 32'(i + 100));
      outs_before = vectors_out_count;
      fork
        begin
          u_ahb.read((i % 3 == 2) ? REG_ACTION_LIMIT : REG_ID, data, resp);
          if (!u_ahb.aborted && (resp !== 1'b0 || data !== ((i % 3 == 2) ? 32'd0 : ID_VALUE)))
            fail($sformatf("read before AHB reset returned %h", data));
        end
        begin
          repeat (i % 7) @(posedge hclk);
          #(0.37 * hclk_period_ns);
          hresetn = 1'b0;
        end
      join
      repeat (pick(2, 6)) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
      u_ahb.start_now = 1'b1;
      u_ahb.clear_items();
      if (i % 2 == 0) begin
        u_ahb.add_read(REG_PROGRAM_DATA_LOW);
      end else begin
        u_ahb.add_write(REG_PROGRAM_ADDRESS, 32'(i + 300));
        u_ahb.add_read(REG_PROGRAM_ADDRESS);
      end
      u_ahb.run_items();
      if (u_ahb.item_waits[0] < AHB_RESET_HOLDOFF_CYCLES - 2)
        fail($sformatf("first transfer after hresetn rose held only %0d wait states", u_ahb.item_waits[0]));
      if (i % 2 == 0) begin
        if (u_ahb.item_resp[0] !== 1'b0 || u_ahb.item_rdata[0] !== pattern)
          fail($sformatf("read of PROGRAM_DATA_LOW in the first cycle after hresetn rose: %h resp %b, expected %h",
                         u_ahb.item_rdata[0], u_ahb.item_resp[0], pattern));
      end else begin
        if (u_ahb.item_resp[0] !== 1'b0 || u_ahb.item_resp[1] !== 1'b0 || u_ahb.item_rdata[1] !== 32'(i + 300))
          fail($sformatf("write and read in the first cycle after hresetn rose: read %h, expected %h",
                         u_ahb.item_rdata[1], i + 300));
      end
      wait_cycles(pick(50, 150));
      if (vectors_out_count == outs_before)
        fail("traffic stopped across an AHB reset");
    end
    crossing_resets();
    generator_enable = 1'b0;
    u_sink.ready_percent = 100;
    drain(10000);

    // the region written across the resets
    configure(10'h100, 10'd0, 1'b1);
    for (int i = 0; i < 16; i++)
      send(random_vector());
    drain(4000);
    check_counters(1'b0);
  endtask

  // AHB resets in the cycle that loads the crossing, the cycle in which its request rises and the one after
  task automatic crossing_resets();
    logic [63:0] old_words [$];
    logic [63:0] new_words [$];
    logic [31:0] data_high;
    logic [31:0] data;
    logic resp;
    int outs_before;
    int writes;
    int carried;
    make_program(10'h100, 16, 2, 1'b0, old_words);
    load_program(10'h100, old_words);
    make_program(10'h100, 16, 2, 1'b0, new_words);
    data_high = old_words[15][63:32];
    outs_before = vectors_out_count;
    writes = 0;
    carried = 0;
    for (int i = 0; i < 16; i++) begin
      logic [9:0] address;
      bit write;
      bit done;
      int phase;
      real fraction;
      string kind;
      string outcome;
      address = 10'h100 + 10'(i);
      write = (i % 4 != 3);
      phase = i % 3;
      fraction = (pick(3, 97) + 0.3) / 100.0;
      reg_write(REG_PROGRAM_ADDRESS, 32'(address));
      reg_write(REG_PROGRAM_DATA_LOW, new_words[i][31:0]);

      // with the old acknowledge gone, the crossing loads in the first data cycle
      repeat (6) @(posedge hclk);
      fork
        begin
          if (write)
            u_ahb.write(REG_PROGRAM_DATA_HIGH, new_words[i][63:32], resp);
          else
            u_ahb.read(REG_PROGRAM_ADDRESS, data, resp);
        end
        begin
          do
            @(posedge hclk);
          while (!(ahb_hsel === 1'b1 && ahb_htrans == NONSEQ && ahb_hready === 1'b1));
          repeat (phase) @(posedge hclk);
          #(fraction * hclk_period_ns);
          hresetn = 1'b0;
        end
      join
      repeat (pick(2, 6)) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;

      // program registers and configuration from the first cycle after the reset
      u_ahb.start_now = 1'b1;
      u_ahb.clear_items();
      u_ahb.add_read(REG_PROGRAM_ADDRESS);
      u_ahb.add_read(REG_PROGRAM_DATA_HIGH);
      u_ahb.add_read(REG_PROGRAM_DATA_LOW);
      u_ahb.add_read(REG_CONTROL);
      u_ahb.add_read(REG_START_POINTER);
      u_ahb.add_read(REG_ACTION_LIMIT);
      u_ahb.run_items();
      for (int k = 0; k < u_ahb.item_count; k++)
        if (!u_ahb.item_done[k] || u_ahb.item_resp[k] !== 1'b0)
          fail($sformatf("read of %h after an AHB reset not completed with OKAY", u_ahb.item_addr[k]));
      done = write && u_ahb.item_rdata[0] === 32'(address + 10'd1);
      kind = write ? "program write" : "read";
      outcome = done ? "carried out" : "not carried out";
      if (!done && u_ahb.item_rdata[0] !== 32'(address))
        fail($sformatf("PROGRAM_ADDRESS %h after an AHB reset during a %s at %h", u_ahb.item_rdata[0], kind, address));
      if (u_ahb.item_rdata[1] !== (done ? new_words[i][63:32] : data_high))
        fail($sformatf("PROGRAM_DATA_HIGH %h after an AHB reset, program write %s", u_ahb.item_rdata[1], outcome));
      if (u_ahb.item_rdata[2] !== new_words[i][31:0])
        fail($sformatf("PROGRAM_DATA_LOW %h after an AHB reset, expected %h", u_ahb.item_rdata[2], new_words[i][31:0]));
      if (u_ahb.item_rdata[3] !== 32'h1 || u_ahb.item_rdata[4] !== 32'h0 || u_ahb.item_rdata[5] !== 32'h0)
        fail($sformatf("CONTROL %h START_POINTER %h ACTION_LIMIT %h after an AHB reset", u_ahb.item_rdata[3],
                       u_ahb.item_rdata[4], u_ahb.item_rdata[5]));
      if (done) begin
        write_word(address, new_words[i]);
        data_high = new_words[i][63:32];
        carried++;
      end
      writes += int'(write);
      $display("AHB reset %0.3f into hclk cycle %0d of a %s at %h: %s", fraction, phase + 1, kind, address, outcome);
      wait_cycles(pick(10, 40));
    end
    if (vectors_out_count == outs_before)
      fail("traffic stopped across the AHB resets");
    $display("%0d of %0d program writes cut by an AHB reset carried out", carried, writes);
  endtask

  task automatic variant_write(input logic [63:0] word);
    logic resp;
    versions_issued = variant_words.size();
    variant_words.push_back(word);
    u_ahb.write(REG_PROGRAM_DATA_HIGH, word[63:32], resp);
    if (resp !== 1'b0)
      fail("program write ended with ERROR");
    versions_completed = versions_issued;
    write_word(variant_address, word);
  endtask

  // program writes against vectors, status, limit and loops
  task automatic test_program();
    logic [63:0] words [$];
    logic [63:0] loop_words [$];
    logic [31:0] status;
    logic [31:0] threads;
    logic [31:0] total;

    // status while loaded, waiting and empty
    make_program(10'h300, 12, 0, 1'b0, words);
    words[5] = action_word(OP_SET, 10'h306, 1'b0, 200, 16, 32'd0);
    load_program(10'h300, words);
    configure(10'h300, 10'd0, 1'b0);
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %h before any vector", status));
    send(random_vector());
    wait_cycles(150);
    read_status(status);
    if (status !== 32'h5)
      fail($sformatf("STATUS %h with a vector loaded and CONTROL enable clear, expected busy and live", status));
    total = '0;
    for (int e = 0; e < 8; e++) begin
      reg_read(REG_THREADS_ENGINE + 16'(4 * e), threads);
      total += threads;
    end
    if (total !== 32'd1)
      fail($sformatf("THREADS_ENGINE sum %0d with one vector waiting", total));
    u_sink.hold = 1'b1;
    reg_write(REG_CONTROL, 32'd1);
    wait_cycles(400);
    read_status(status);
    if (status !== 32'h1)
      fail($sformatf("STATUS %h with a finished vector held at egress, expected busy alone", status));
    // the held vector leaves one beat at a time: busy falls and VECTORS_OUT counts
    // at the edge at which its fourth beat moves, and not before. The sink's ready
    // is registered, so a hold released for one clk cycle lets exactly one beat move.
    for (int beat = 1; beat <= 4; beat++) begin
      int beats_before;
      beats_before = u_sink.beats_taken;
      @(negedge clk);
      u_sink.hold = 1'b0;
      @(negedge clk);
      u_sink.hold = 1'b1;
      wait_cycles(30);
      if (u_sink.beats_taken != beats_before + 1 || egress_beat !== 2'(beat))
        fail($sformatf("beat %0d of the held vector did not move alone", beat));
      read_status(status);
      if (status[STATUS_BUSY] !== (beat < 4))
        fail($sformatf("STATUS %h with %0d of the held vector's four beats sent, expected busy %0d",
                       status, beat, beat < 4));
      reg_expect(REG_VECTORS_OUT, 32'(vectors_out_count),
                 $sformatf("VECTORS_OUT with %0d of the held vector's four beats sent", beat));
    end
    u_sink.hold = 1'b0;
    drain(2000);
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %h after the vector left", status));

    // program writes around the first accepted and the last departing beat
    variant_address = 10'h305;
    variant_words.delete();
    variant_words.push_back(words[5]);
    versions_completed = 0;
    versions_issued = 0;
    for (int i = 0; i < 24; i++) begin
      logic [63:0] word;
      int offset;
      offset = 3 * (i % 12) - 18;
      word = action_word(OP_SET, 10'h306, 1'b0, 200, 16, 32'(i + 1));
      reg_write(REG_PROGRAM_ADDRESS, 32'h305);
      reg_write(REG_PROGRAM_DATA_LOW, word[31:0]);
      if (i < 12) begin
        fork
          begin
            wait_cycles(20 + offset);
            send(random_vector());
          end
          begin
            wait_cycles(2);
            variant_write(word);
            read_status(status);
          end
        join
      end else begin
        u_sink.hold = 1'b1;
        send(random_vector());
        wait_cycles(250);
        fork
          begin
            wait_cycles(20 + offset);
            u_sink.hold = 1'b0;
          end
          begin
            wait_cycles(2);
            variant_write(word);
            read_status(status);
          end
        join
      end
      drain(2000);
    end
    variant_address = -1;

    // a loop ended by the action limit
    make_program(10'h380, 5, 0, 1'b1, loop_words);
    load_program(10'h380, loop_words);
    configure(10'h380, 10'd37, 1'b1);
    for (int i = 0; i < 12; i++)
      send(random_vector());
    drain(4000);
    reg_expect(REG_LIMIT_EVENTS, 32'(limit_count), "LIMIT_EVENTS after looping programs");
    read_status(status);
    if (status !== 32'h2)
      fail($sformatf("STATUS %h after limit events, expected limit_seen", status));
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h2, "STATUS after writing zero");
    reg_write(REG_STATUS, 32'hFFFF_FFFD);
    reg_expect(REG_STATUS, 32'h2, "STATUS after writing ones beside limit_seen");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing limit_seen");

    // limit 0 stands for 1024
    configure(10'h380, 10'd0, 1'b1);
    for (int i = 0; i < 8; i++)
      send(random_vector());
    drain(12000);
    reg_expect(REG_STATUS, 32'h2, "STATUS after 1024-action loops");
    reg_write(REG_STATUS, 32'h2);

    // limit of one, and a limit past the last action
    configure(10'h300, 10'd1, 1'b1);
    for (int i = 0; i < 4; i++)
      send(random_vector());
    drain(2000);
    reg_write(REG_STATUS, 32'h2);
    configure(10'h300, 10'd13, 1'b1);
    for (int i = 0; i < 4; i++)
      send(random_vector());
    drain(2000);
    reg_expect(REG_STATUS, 32'h0, "STATUS after programs that end before the limit");
    reg_expect(REG_LIMIT_EVENTS, 32'(limit_count), "LIMIT_EVENTS");

    // program writes while threads are live, outside the running program
    configure(10'h380, 10'd300, 1'b1);
    for (int i = 0; i < 16; i++)
      send(random_vector());
    wait_cycles(200);
    read_status(status);
    if (status[STATUS_LIVE] !== 1'b1)
      fail($sformatf("STATUS %h while threads run, expected live", status));
    make_program(10'h200, 16, 2, 1'b0, words);
    load_program(10'h200, words);
    read_status(status);
    if (status[STATUS_LIVE] !== 1'b1)
      fail($sformatf("STATUS %h while threads run, expected live", status));
    drain(8000);
    configure(10'h200, 10'd0, 1'b1);
    for (int i = 0; i < 16; i++)
      send(random_vector());
    drain(4000);
    check_counters(1'b1);
  endtask

  // AHB-Lite transfers, bursts, errors and the register map
  task automatic test_ahb_rules();
    logic [63:0] words [$];
    logic [31:0] data;
    logic [31:0] single_reads [32];
    logic resp;
    logic [15:0] unmapped [10];
    logic [15:0] wrap_start;
    int plain_waits;
    int extra_waits;
    unmapped = '{16'h002C, 16'h0030, 16'h003C, 16'h0080, 16'h00A0, 16'h0100, 16'h0400, 16'h1000, 16'h8000, 16'hFFFC};

    // register map
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_write(REG_ID, ~ID_VALUE);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL");
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");
    for (int b = 0; b < 10; b++) begin
      reg_write(REG_START_POINTER, 32'h1 << b);
      reg_write(REG_ACTION_LIMIT, ~(32'h1 << b));
      reg_write(REG_PROGRAM_ADDRESS, 32'h3FF ^ (32'h1 << b));
      reg_expect(REG_START_POINTER, 32'h1 << b, "START_POINTER");
      reg_expect(REG_ACTION_LIMIT, 32'h3FF & ~(32'h1 << b), "ACTION_LIMIT");
      reg_expect(REG_PROGRAM_ADDRESS, 32'h3FF ^ (32'h1 << b), "PROGRAM_ADDRESS");
    end
    for (int b = 0; b < 32; b += 4) begin
      data = 32'h1111_1111 << (b % 4) ^ (32'hF << b);
      reg_write(REG_PROGRAM_DATA_LOW, data);
      reg_expect(REG_PROGRAM_DATA_LOW, data, "PROGRAM_DATA_LOW");
    end
    reg_write(REG_PROGRAM_ADDRESS, 32'h3FF);
    reg_write(REG_PROGRAM_DATA_LOW, 32'h0000_0001);
    plain_waits = u_ahb.item_waits[0];
    reg_write(REG_PROGRAM_DATA_HIGH, 32'hC00F_F000);
    write_word(1023, 64'hC00F_F000_0000_0001);

    // A program write is acknowledged PROGRAM_WRITE_CYCLES - 1 clk cycles after
    // a plain write would be, so it waits that many hclk cycles longer, rounded down.
    extra_waits = int'($floor((PROGRAM_WRITE_CYCLES - 1) * clk_period_ns / hclk_period_ns));
    if (u_ahb.item_waits[0] - plain_waits < extra_waits)
      fail($sformatf("program write acknowledged after %0d wait states, a plain write after %0d, expected %0d more",
                     u_ahb.item_waits[0], plain_waits, extra_waits));
    reg_expect(REG_PROGRAM_DATA_HIGH, 32'hC00F_F000, "PROGRAM_DATA_HIGH");
    reg_expect(REG_PROGRAM_ADDRESS, 32'h0, "PROGRAM_ADDRESS after a program write at 1023");
    for (int i = 0; i < 5; i++) begin
      logic [15:0] read_only;
      read_only = (i < 3) ? REG_VECTORS_IN + 16'(4 * i) : ((i == 3) ? REG_ACTIONS_ENGINE + 16'h8 : REG_THREADS_ENGINE + 16'h1C);
      reg_write(read_only, 32'hFFFF_FFFF);
      reg_expect(read_only, 32'h0, "read-only register after a write");
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after writing ones");
    reg_write(REG_START_POINTER, 32'h0);
    reg_write(REG_ACTION_LIMIT, 32'h0);

    // refused transfers: two-cycle ERROR, nothing written
    foreach (unmapped[i]) begin
      u_ahb.read(unmapped[i], data, resp);
      if (resp !== 1'b1)
        fail($sformatf("read of unmapped %h not refused", unmapped[i]));
      u_ahb.write(unmapped[i], 32'h1, resp);
      if (resp !== 1'b1)
        fail($sformatf("write to unmapped %h not refused", unmapped[i]));
    end
    for (int i = 0; i < 4; i++) begin
      logic [15:0] addr;
      logic [2:0] size;
      size = (i < 2) ? 3'd0 : 3'd1;
      addr = (i == 0) ? REG_CONTROL : ((i == 1) ? REG_CONTROL + 16'd1 : ((i == 2) ? REG_CONTROL : REG_START_POINTER + 16'd2));
      u_ahb.clear_items();
      u_ahb.add_item(1'b1, NONSEQ, addr, 1'b1, size, 3'd0, 32'hFFFF_FFFF);
      u_ahb.add_item(1'b1, NONSEQ, addr, 1'b0, size, 3'd0, '0);
      u_ahb.run_items();
      if (u_ahb.item_resp[0] !== 1'b1 || u_ahb.item_resp[1] !== 1'b1)
        fail($sformatf("size %0d access at %h not refused", size, addr));
    end
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after refused narrow writes");
    reg_expect(REG_START_POINTER, 32'h0, "START_POINTER after refused narrow writes");

    // unselected transfers to another slave, idle transfers with hsel high
    u_ahb.other_wait_percent = 60;
    u_ahb.clear_items();
    u_ahb.add_item(1'b0, NONSEQ, REG_CONTROL, 1'b1, 3'd2, 3'd0, 32'h1);
    u_ahb.add_item(1'b1, NONSEQ, REG_ID, 1'b0, 3'd2, 3'd0, '0);
    u_ahb.add_item(1'b1, IDLE, REG_START_POINTER, 1'b1, 3'd2, 3'd0, 32'h7);
    u_ahb.add_item(1'b0, NONSEQ, REG_START_POINTER, 1'b1, 3'd2, 3'd0, 32'h9);
    u_ahb.add_item(1'b0, NONSEQ, REG_START_POINTER, 1'b0, 3'd2, 3'd0, '0);
    u_ahb.add_item(1'b1, NONSEQ, REG_START_POINTER, 1'b0, 3'd2, 3'd0, '0);
    u_ahb.add_item(1'b0, NONSEQ, REG_PROGRAM_DATA_HIGH, 1'b1, 3'd2, 3'd0, 32'h5);
    u_ahb.add_item(1'b1, NONSEQ, REG_CONTROL, 1'b0, 3'd2, 3'd0, '0);
    u_ahb.add_item(1'b1, NONSEQ, REG_PROGRAM_ADDRESS, 1'b0, 3'd2, 3'd0, '0);
    u_ahb.run_items();
    if (u_ahb.item_rdata[1] !== ID_VALUE || u_ahb.item_rdata[5] !== 32'h0 || u_ahb.item_rdata[7] !== 32'h0 ||
        u_ahb.item_rdata[8] !== 32'h0)
      fail($sformatf("transfers beside unselected ones: ID %h START_POINTER %h CONTROL %h PROGRAM_ADDRESS %h",
                     u_ahb.item_rdata[1], u_ahb.item_rdata[5], u_ahb.item_rdata[7], u_ahb.item_rdata[8]));

    // a program written with INCR bursts holding BUSY cycles
    make_program(10'h040, 18, 3, 1'b0, words);
    for (int i = 0; i < words.size(); i++) begin
      u_ahb.clear_items();
      u_ahb.add_item(1'b1, NONSEQ, REG_PROGRAM_ADDRESS, 1'b1, 3'd2, 3'd1, 32'(10'h040 + i));
      if (i % 3 == 0)
        u_ahb.add_item(1'b1, BUSY, REG_PROGRAM_DATA_LOW, 1'b1, 3'd2, 3'd1, '0);
      u_ahb.add_item(1'b1, SEQ, REG_PROGRAM_DATA_LOW, 1'b1, 3'd2, 3'd1, words[i][31:0]);
      if (i % 2 == 0)
        u_ahb.add_item(1'b1, BUSY, REG_PROGRAM_DATA_HIGH, 1'b1, 3'd2, 3'd1, '0);
      u_ahb.add_item(1'b1, SEQ, REG_PROGRAM_DATA_HIGH, 1'b1, 3'd2, 3'd1, words[i][63:32]);
      u_ahb.run_items();
      for (int k = 0; k < u_ahb.item_count; k++)
        if (u_ahb.item_resp[k] !== 1'b0 || !u_ahb.item_done[k])
          fail($sformatf("burst program write %0d beat %0d failed", i, k));
      write_word(10'h040 + i, words[i]);
    end
    configure(10'h040, 10'd0, 1'b1);
    for (int i = 0; i < 24; i++)
      send(random_vector());
    drain(4000);

    // read bursts against single_reads reads
    for (int i = 0; i < 16; i++)
      reg_read(REG_ACTIONS_ENGINE + 16'(4 * i), single_reads[i]);
    for (int kind = 0; kind < 6; kind++) begin
      int beats;
      logic [2:0] burst;
      logic [15:0] addr;
      case (kind)
        0: begin burst = 3'd3; beats = 4; wrap_start = 16'h040; end
        1: begin burst = 3'd5; beats = 8; wrap_start = 16'h060; end
        2: begin burst = 3'd7; beats = 16; wrap_start = 16'h040; end
        3: begin burst = 3'd2; beats = 4; wrap_start = 16'h048; end
        4: begin burst = 3'd4; beats = 8; wrap_start = 16'h06C; end
        default: begin burst = 3'd6; beats = 16; wrap_start = 16'h050; end
      endcase
      u_ahb.clear_items();
      addr = wrap_start;
      for (int k = 0; k < beats; k++) begin
        if (k > 0 && pick(0, 3) == 0)
          u_ahb.add_item(1'b1, BUSY, addr, 1'b0, 3'd2, burst, '0);
        u_ahb.add_item(1'b1, (k == 0) ? NONSEQ : SEQ, addr, 1'b0, 3'd2, burst, '0);
        if (kind >= 3) begin
          int span;
          span = 4 * beats;
          addr = (addr & ~16'(span - 1)) | ((addr + 16'd4) & 16'(span - 1));
        end else begin
          addr = addr + 16'd4;
        end
      end
      u_ahb.run_items();
      for (int k = 0; k < u_ahb.item_count; k++)
        if (u_ahb.item_trans[k] != BUSY) begin
          int index;
          index = (u_ahb.item_addr[k] - REG_ACTIONS_ENGINE) / 4;
          if (u_ahb.item_resp[k] !== 1'b0 || u_ahb.item_rdata[k] !== single_reads[index])
            fail($sformatf("burst %0d read of %h: %h resp %b, single_reads read %h", burst, u_ahb.item_addr[k],
                           u_ahb.item_rdata[k], u_ahb.item_resp[k], single_reads[index]));
        end
    end

    // INCR bursts that run into an unmapped address are cut short
    for (int direction = 0; direction < 2; direction++) begin
      u_ahb.clear_items();
      for (int k = 0; k < 4; k++)
        u_ahb.add_item(1'b1, (k == 0) ? NONSEQ : SEQ, 16'h020 + 16'(4 * k), 1'(direction), 3'd2, 3'd3, 32'hFFFF_FFFF);
      u_ahb.run_items();
      if (u_ahb.item_resp[0] !== 1'b0 || u_ahb.item_resp[2] !== 1'b0 || u_ahb.item_resp[3] !== 1'b1)
        fail($sformatf("INCR4 from 020: responses %b %b %b %b", u_ahb.item_resp[0], u_ahb.item_resp[1],
                       u_ahb.item_resp[2], u_ahb.item_resp[3]));
      if (direction == 0 && (u_ahb.item_rdata[0] !== 32'(vectors_in_count) || u_ahb.item_rdata[1] !== 32'(vectors_out_count)))
        fail($sformatf("INCR4 from 020 read VECTORS_IN %h VECTORS_OUT %h", u_ahb.item_rdata[0], u_ahb.item_rdata[1]));
    end

    // undefined-length burst over the whole register block, with traffic
    generator_depth = 2;
    generator_enable = 1'b1;
    for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
      logic [31:0] status;
      u_ahb.clear_items();
      for (int k = 0; k < 11; k++) begin
        if (k > 0 && pick(0, 4) == 0)
          u_ahb.add_item(1'b1, BUSY, 16'(4 * k), 1'b0, 3'd2, 3'd1, '0);
        u_ahb.add_item(1'b1, (k == 0) ? NONSEQ : SEQ, 16'(4 * k), 1'b0, 3'd2, 3'd1, '0);
      end
      u_ahb.run_items();
      for (int k = 0; k < u_ahb.item_count; k++)
        if (u_ahb.item_trans[k] != BUSY) begin
          if (u_ahb.item_resp[k] !== 1'b0)
            fail($sformatf("INCR read of %h refused", u_ahb.item_addr[k]));
          if (u_ahb.item_addr[k] == REG_ID && u_ahb.item_rdata[k] !== ID_VALUE)
            fail($sformatf("INCR read of ID %h", u_ahb.item_rdata[k]));
          if (u_ahb.item_addr[k] == REG_CONTROL && u_ahb.item_rdata[k] !== 32'h1)
            fail($sformatf("INCR read of CONTROL %h", u_ahb.item_rdata[k]));
          if (u_ahb.item_addr[k] == REG_START_POINTER && u_ahb.item_rdata[k] !== 32'h040)
            fail($sformatf("INCR read of START_POINTER %h", u_ahb.item_rdata[k]));
          if (u_ahb.item_addr[k] == REG_STATUS)
            check_status(u_ahb.item_rdata[k], u_ahb.item_address_time[k], u_ahb.item_done_time[k]);
        end
      wait_cycles(pick(10, 100));
    end
    generator_enable = 1'b0;
    drain(4000);
    check_counters(1'b0);
  endtask

  // every action word and every header-vector row with its own contents
  task automatic test_priming();
    logic [63:0] words [$];
    logic [31:0] actions_before [8];
    logic [31:0] actions_after [8];
    realtime sample_time [8];
    logic [31:0] threads;
    bit full;
    int waited;
    for (int address = 0; address < 1024; address++) begin
      logic [1:0] operation;
      int position;
      int hash;
      int offset;
      int width;
      int next_pointer;
      hash = (address * 40503) ^ (address >> 3) ^ 32'h5bd1;
      position = address % 512;
      offset = (address * 37 + hash) % 1024;
      width = 1 + (hash >> 4) % 32;
      next_pointer = address + 1;
      operation = 2'((hash >> 9) % 4);
      if (operation == OP_COMPARE && position < 508 && (hash & 1)) begin
        width = 1;
        next_pointer = address + 2;
      end
      words.push_back(action_word(operation, next_pointer, position == 511, offset, width,
                                  {address[9:0], 22'(hash * 2654435761)}));
    end
    load_program(0, words);
    configure(10'd0, 10'd0, 1'b0);

    // fill every thread of every engine actions_before any program starts
    for (int i = 0; i < 144; i++) begin
      logic [1023:0] vector;
      vector = random_vector();
      for (int word = 0; word < 16; word++)
        vector[64 * word + 32 +: 32] = {tag_counter, 8'(word), 8'(i)};
      send(vector);
    end
    waited = 0;
    full = 1'b0;
    while (!full && waited < 20) begin
      wait_cycles(200);
      waited++;
      full = (u_source.pending() == 0);
      for (int e = 0; e < 8; e++) begin
        reg_read(REG_THREADS_ENGINE + 16'(4 * e), threads);
        if (threads !== 32'd16)
          full = 1'b0;
      end
    end
    if (!full)
      fail($sformatf("threads not all loaded with CONTROL enable clear, %0d vectors not taken", u_source.pending()));
    read_engine_actions(actions_before, sample_time);
    reg_write(REG_CONTROL, 32'd1);
    drain(40000);
    read_engine_actions(actions_after, sample_time);
    for (int e = 0; e < 8; e++)
      if (actions_after[e] == actions_before[e])
        fail($sformatf("engine %0d ran nothing", e));

    // the upper half of the store
    configure(10'd512, 10'd0, 1'b1);
    actions_before = actions_after;
    for (int i = 0; i < 32; i++)
      send(random_vector());
    drain(20000);
    read_engine_actions(actions_after, sample_time);
    for (int e = 0; e < 8; e++)
      if (actions_after[e] == actions_before[e])
        fail($sformatf("engine %0d ran nothing from the upper half", e));
    check_counters(1'b0);

    // A second image goes into the lower half only, after the upper half has run.
    // A lower write that also lands in the upper macro of its bank then shows in
    // the next upper run, which the ascending load above overwrites unseen.
    words.delete();
    for (int address = 0; address < 512; address++) begin
      logic [1:0] operation;
      int hash;
      int offset;
      int width;
      int next_pointer;
      hash = (address * 52711) ^ (address >> 2) ^ 32'h1e35;
      offset = (address * 53 + hash) % 1024;
      width = 1 + (hash >> 5) % 32;
      next_pointer = address + 1;
      operation = 2'((hash >> 7) % 4);
      if (operation == OP_COMPARE && address < 508 && (hash & 2)) begin
        width = 1;
        next_pointer = address + 2;
      end
      words.push_back(action_word(operation, next_pointer, address == 511, offset, width,
                                  {~address[9:0], 22'(hash * 2246822519)}));
    end
    load_program(0, words);

    // the upper half still runs the first image
    configure(10'd512, 10'd0, 1'b1);
    actions_before = actions_after;
    for (int i = 0; i < 32; i++)
      send(random_vector());
    drain(20000);
    read_engine_actions(actions_after, sample_time);
    for (int e = 0; e < 8; e++)
      if (actions_after[e] == actions_before[e])
        fail($sformatf("engine %0d ran nothing from the upper half after the lower half was rewritten", e));

    // the lower half runs the second
    configure(10'd0, 10'd0, 1'b1);
    actions_before = actions_after;
    for (int i = 0; i < 32; i++)
      send(random_vector());
    drain(20000);
    read_engine_actions(actions_after, sample_time);
    for (int e = 0; e < 8; e++)
      if (actions_after[e] == actions_before[e])
        fail($sformatf("engine %0d ran nothing from the rewritten lower half", e));
    check_counters(1'b0);
  endtask

  // grants in round-robin order once every request is counted
  task automatic test_egress_order();
    logic [63:0] words [$];
    make_program(10'h100, 12, 0, 1'b0, words);
    load_program(10'h100, words);
    configure(10'h100, 10'd0, 1'b0);
    for (int round = 0; round < 4; round++) begin
      int per_engine;
      string engines;

      // single vectors move both round robins on
      reg_write(REG_CONTROL, 32'd1);
      for (int i = 0; i < 3 * round; i++) begin
        send(random_vector());
        drain(2000);
      end
      reg_write(REG_CONTROL, 32'd0);

      per_engine = (round == 3) ? 1 : 2;
      deal_vectors(per_engine, -1);
      departure_order.delete();
      u_sink.hold = 1'b1;
      reg_write(REG_CONTROL, 32'd1);
      wait_cycles(pick(400, 700));
      u_sink.hold = 1'b0;
      drain(4000);
      reg_write(REG_CONTROL, 32'd0);
      engines = "";
      foreach (departure_order[i])
        engines = {engines, $sformatf(" %0d", dealt_engine.exists(departure_order[i]) ? dealt_engine[departure_order[i]] : -1)};
      $display("egress order round %0d, engines%s", round, engines);
      if (departure_order.size() != 8 * per_engine)
        fail($sformatf("%0d vectors left, %0d dealt", departure_order.size(), 8 * per_engine));

      // the egress buffer takes three vectors while out_ready is held low
      for (int i = 4; i < departure_order.size(); i++) begin
        int previous;
        int expected;
        previous = dealt_engine[departure_order[i - 1]];
        expected = -1;
        for (int step = 1; step <= 8 && expected < 0; step++)
          for (int k = i; k < departure_order.size(); k++)
            if (dealt_engine[departure_order[k]] == (previous + step) % 8)
              expected = (previous + step) % 8;
        if (dealt_engine[departure_order[i]] != expected)
          fail($sformatf("vector %0d left from engine %0d after engine %0d, round robin gives engine %0d", i,
                         dealt_engine[departure_order[i]], previous, expected));
      end
    end
    unload_fairness();
    check_counters(1'b0);
  endtask

  // out_ready high in one cycle of every four, set between edges
  bit quarter_ready = 1'b0;

  always @(negedge clk)
    if (quarter_ready)
      u_sink.hold = (cycle % 4 != 0);

  // A vector waits for at most 12 unloads of a half: two for the credits that
  // dispatch it, one for a free thread, the one in progress when it finishes and seven
  // other threads. An unload takes at most 192 cycles of reads, 16 of pipeline and 16
  // grants of 16 cycles. Add 22 cycles to load, 30 actions of at most 23 cycles and 75
  // cycles through the egress buffer.
  localparam logic [9:0] STEADY_START = 10'h180;
  localparam int STEADY_ACTIONS = 30;
  localparam int STEADY_CYCLES = 12000;
  localparam int UNLOAD_CYCLES = 192 + 16 + 16 * 16;
  localparam int STEADY_BOUND = 12 * UNLOAD_CYCLES + 22 + STEADY_ACTIONS * 23 + 75;

  task automatic unload_fairness();
    logic [63:0] words [$];
    logic [15:0] first_count;
    logic [15:0] end_count;
    longint worst;
    int vectors;
    int over;
    make_program(STEADY_START, STEADY_ACTIONS, 0, 1'b0, words);
    load_program(STEADY_START, words);
    configure(STEADY_START, 10'd0, 1'b1);
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    first_count = tag_counter;
    quarter_ready = 1'b1;
    generator_depth = 2;
    generator_enable = 1'b1;
    wait_cycles(STEADY_CYCLES);
    generator_enable = 1'b0;
    end_count = tag_counter;
    quarter_ready = 1'b0;
    u_sink.hold = 1'b0;
    drain(20000);

    worst = 0;
    vectors = 0;
    over = 0;
    for (logic [15:0] count = first_count; count != end_count; count++) begin
      logic [15:0] tag;
      longint waited;
      tag = (count * 16'h9E3B) ^ 16'h5A3C;
      if (!accept_cycle.exists(tag) || !departure_cycle.exists(tag)) begin
        fail($sformatf("vector %h offered under steady back-pressure was not taken or never left", tag));
        continue;
      end
      waited = departure_cycle[tag] - accept_cycle[tag];
      vectors++;
      if (waited > worst)
        worst = waited;
      if (waited > STEADY_BOUND) begin
        over++;
        fail($sformatf("vector %h left %0d cycles after its last beat under steady back-pressure, more than %0d",
                       tag, waited, STEADY_BOUND));
      end
    end
    $display("steady back-pressure: %0d vectors, worst %0d cycles from last beat to departure, bound %0d, %0d over",
             vectors, worst, STEADY_BOUND, over);
  endtask

  // pick fairness: seven looping threads and one short program in each slot,
  // then one slot on two banks against the other slot on one of them
  localparam logic [9:0] PICK_START = 10'h200;
  localparam int PICK_LIMIT = 320;
  localparam int PICK_PASSES = 8;
  localparam int COLLISION_PASSES = 2;
  localparam int PROBE_ACTIONS = 4;

  // looping bank and short-program bank of slots 0 and 1 in each pass
  int pick_banks [PICK_PASSES][4] = '{
    '{0, 0, 2, 3}, '{1, 1, 0, 3}, '{2, 2, 1, 3}, '{3, 3, 1, 2},
    '{2, 3, 0, 0}, '{0, 3, 1, 1}, '{1, 3, 2, 2}, '{1, 2, 3, 3}
  };

  // a chain of compares on bits 7:0 sends each thread to a loop or a short program
  task automatic load_pick_programs();
    logic [63:0] words [$];
    words.delete();
    for (int k = 0; k < 8; k++)
      words.push_back(action_word(OP_COMPARE, (k < 4) ? 10'h240 + k : 10'h260 + (k - 4), 1'b0, 0, 8, 32'h30 + k));
    load_program(PICK_START, words);

    // loops of seven adds and masks, every word in one bank
    for (int bank = 0; bank < 4; bank++)
      for (int j = 0; j < 7; j++) begin
        words.delete();
        words.push_back(action_word((j % 2 == 1) ? OP_MASK : OP_ADD, 10'h240 + 4 * ((j + 1) % 7) + bank, 1'b0,
                                    pick(64, 1023), pick(1, 32), (j % 2 == 1) ? ~(32'h1 << pick(0, 31)) : 32'(next_random())));
        load_program(10'h240 + 4 * j + bank, words);
      end

    // short programs, every word in one bank
    for (int bank = 0; bank < 4; bank++)
      for (int j = 0; j < PROBE_ACTIONS; j++) begin
        words.delete();
        words.push_back(action_word(OP_ADD, 10'h260 + 4 * (j + 1) + bank, j == PROBE_ACTIONS - 1, pick(64, 1023),
                                    pick(1, 32), 32'(next_random())));
        load_program(10'h260 + 4 * j + bank, words);
      end
  endtask

  function automatic logic [1023:0] pick_vector(input int bank, input bit short_program);
    logic [1023:0] vector;
    vector = random_vector();
    vector[7:0] = 8'h30 + 8'(short_program ? 4 + bank : bank);
    return vector;
  endfunction

  // round r of an engine lands in half r % 2 as thread r / 2 of that half. In the
  // collision passes the watched slot loops with three threads on bank 0 and five on
  // bank 3, and the other slot with all eight on bank 0.
  task automatic deal_pick(input int pass, output logic [15:0] watched_tags [$], output int watched_engine [$]);
    watched_tags.delete();
    watched_engine.delete();
    for (int i = 0; i < 128; i++) begin
      int round;
      int slot;
      round = i / 8;
      slot = round % 2;
      if (pass < PICK_PASSES) begin
        send(pick_vector(pick_banks[pass][2 * slot + int'(round >= 14)], round >= 14));
        if (round >= 14) begin
          watched_tags.push_back(sent_tag);
          watched_engine.push_back(i % 8);
        end
      end else if (slot == pass - PICK_PASSES) begin
        send(pick_vector((round / 2) < 3 ? 0 : 3, 1'b0));
        watched_tags.push_back(sent_tag);
        watched_engine.push_back(i % 8);
      end else begin
        send(pick_vector(0, 1'b0));
      end
    end
    while (u_source.pending() > 0)
      @(posedge clk);
    wait_cycles(150);
  endtask

  function automatic longint worst_latency(input logic [15:0] tags [$], input longint since, input bit from_accept);
    longint worst;
    worst = 0;
    foreach (tags[i]) begin
      longint took;
      if (!departure_cycle.exists(tags[i]) || (from_accept && !accept_cycle.exists(tags[i])))
        took = 1 << 30;
      else
        took = departure_cycle[tags[i]] - (from_accept ? accept_cycle[tags[i]] : since);
      if (took > worst)
        worst = took;
    end
    return worst;
  endfunction

  task automatic test_pick_fairness();
    logic [31:0] threads [8];
    logic [31:0] actions [8];
    realtime sample_time [8];
    load_pick_programs();
    for (int pass = 0; pass < PICK_PASSES + COLLISION_PASSES; pass++) begin
      logic [15:0] watched_tags [$];
      int watched_engine [$];
      logic [15:0] load_tags [$];
      longint enable_cycle;
      longint worst_short;
      longint worst_load;
      longint worst_slot;
      int short_bound;
      int load_bound;
      int slot_bound;
      int waited;
      bit all_out;
      configure(PICK_START, 10'(PICK_LIMIT), 1'b0);
      deal_pick(pass, watched_tags, watched_engine);
      read_engine_threads(threads);
      for (int e = 0; e < 8; e++)
        if (threads[e] !== 32'd16)
          fail($sformatf("pick pass %0d: THREADS_ENGINE_%0d %0d after the deal, expected 16", pass, e, threads[e]));
      reg_write(REG_CONTROL, 32'd1);
      enable_cycle = cycle;

      if (pass >= PICK_PASSES) begin
        longint first_out [8];
        drain(20000);
        // the watched slot picks every cycle, so its 8 threads of the limit's actions each
        // finish within 8 x limit cycles, and the first leaves after one last action, 16
        // unload reads of at most 12 cycles, 8 grants and 40 cycles of pipeline
        slot_bound = 8 * PICK_LIMIT + 7 + 192 + 8 * 4 + 40;
        for (int e = 0; e < 8; e++)
          first_out[e] = 1 << 30;
        foreach (watched_tags[i])
          if (departure_cycle.exists(watched_tags[i]) && departure_cycle[watched_tags[i]] - enable_cycle < first_out[watched_engine[i]])
            first_out[watched_engine[i]] = departure_cycle[watched_tags[i]] - enable_cycle;
        worst_slot = 0;
        for (int e = 0; e < 8; e++)
          if (first_out[e] > worst_slot)
            worst_slot = first_out[e];
        $display("pick pass %0d, slot %0d on banks 0 and 3 against slot %0d on bank 0: first of its vectors out of each engine by %0d cycles",
                 pass, pass - PICK_PASSES, 1 - (pass - PICK_PASSES), worst_slot);
        if (worst_slot > slot_bound)
          fail($sformatf("pick pass %0d: slot %0d on banks 0 and 3 sent its first vector after %0d cycles, more than %0d", pass,
                         pass - PICK_PASSES, worst_slot, slot_bound));
        continue;
      end

      // short programs leave while the loops run
      all_out = 1'b0;
      waited = 0;
      while (!all_out && waited < 1500) begin
        @(posedge clk);
        waited++;
        all_out = 1'b1;
        foreach (watched_tags[i])
          if (!departure_cycle.exists(watched_tags[i]))
            all_out = 1'b0;
      end

      // a vector loaded into each half while its slot writes every cycle
      load_tags.delete();
      for (int i = 0; i < 16; i++) begin
        send(pick_vector(pick_banks[pass][2 * (i / 8) + 1], 1'b1));
        load_tags.push_back(sent_tag);
      end
      drain(20000);

      // up to 12 actions of 7 cycles and 16 of waiting, 16 unload reads of at most
      // 12 cycles, 16 grants of 4 cycles and 40 cycles of pipeline
      short_bound = 12 * (7 + 16) + 192 + 64 + 40;
      // 16 writes of at most 15 cycles on top
      load_bound = short_bound + 16 * 15;
      worst_short = worst_latency(watched_tags, enable_cycle, 1'b0);
      worst_load = worst_latency(load_tags, 0, 1'b1);
      $display("pick pass %0d, banks %0d %0d %0d %0d: short programs out after %0d cycles, loaded ones after %0d",
               pass, pick_banks[pass][0], pick_banks[pass][1], pick_banks[pass][2], pick_banks[pass][3],
               worst_short, worst_load);
      if (worst_short > short_bound)
        fail($sformatf("pick pass %0d: a short program beside seven looping threads left after %0d cycles, more than %0d",
                       pass, worst_short, short_bound));
      if (worst_load > load_bound)
        fail($sformatf("pick pass %0d: a vector loaded beside seven looping threads left %0d cycles after its last beat, more than %0d",
                       pass, worst_load, load_bound));
    end

    // every engine's action counter has carried past 65,535
    read_engine_actions(actions, sample_time);
    for (int e = 0; e < 8; e++)
      if (actions[e] < 32'd65536)
        fail($sformatf("ACTIONS_ENGINE_%0d reads %0d, the run needs more than 65,535 in every engine", e, actions[e]));
  endtask

  // pick order from the reset state. Compares on bits 31:0 of the vector send each
  // thread down one of five paths of action banks.
  //   0: banks 0 1 2, then a loop on bank 3
  //   1: banks 0 1 2 2 1 3, six actions
  //   2: banks 0 1 0 1 1 1, six actions
  //   3: banks 0 1 0, then a loop on bank 3
  //   4: bank 0, then a loop on bank 2
  localparam logic [9:0] ORDER_START = 10'h300;
  localparam int ORDER_LIMIT = 20;

  // paths of threads 0 to 7 of slot 0, then of slot 1
  int order_paths [2][8] = '{'{1, 2, 0, 2, 3, 2, 1, 1}, '{4, 1, 1, 3, 4, 0, 1, 0}};

  task automatic load_order_programs();
    logic [63:0] words [$];
    words.delete();
    words.push_back(action_word(OP_COMPARE, 10'h306, 1'b0, 0, 8, 32'h51));
    words.push_back(action_word(OP_COMPARE, 10'h304, 1'b0, 8, 8, 32'h52));
    words.push_back(action_word(OP_COMPARE, 10'h30A, 1'b0, 16, 8, 32'h53));
    words.push_back(action_word(OP_SET, 10'h303, 1'b0, 64, 8, 32'h10));
    words.push_back(action_word(OP_COMPARE, 10'h307, 1'b0, 24, 8, 32'h54));
    words.push_back(action_word(OP_SET, 10'h309, 1'b0, 72, 8, 32'h11));
    words.push_back(action_word(OP_SET, 10'h306, 1'b0, 80, 8, 32'h12));
    words.push_back(action_word(OP_SET, 10'h307, 1'b0, 88, 8, 32'h13));
    load_program(10'h300, words);

    // ends of paths 1 and 2
    words.delete();
    words.push_back(action_word(OP_SET, 10'h30D, 1'b0, 96, 8, 32'h14));
    words.push_back(action_word(OP_SET, 10'h311, 1'b0, 104, 8, 32'h15));
    load_program(10'h309, words);
    words.delete();
    words.push_back(action_word(OP_SET, 10'h30E, 1'b1, 112, 8, 32'h16));
    load_program(10'h30D, words);
    words.delete();
    words.push_back(action_word(OP_SET, 10'h313, 1'b0, 120, 8, 32'h17));
    load_program(10'h311, words);
    words.delete();
    words.push_back(action_word(OP_SET, 10'h314, 1'b1, 128, 8, 32'h18));
    load_program(10'h313, words);
  endtask

  // an untaken compare reads its immediate with bit 7 inverted, which is never all ones
  function automatic logic [1023:0] order_vector(input int path);
    logic [1023:0] vector;
    vector = random_vector();
    vector[7:0] = (path == 4) ? 8'h51 : 8'hD1;
    vector[15:8] = (path == 2 || path == 3) ? 8'h52 : 8'hD2;
    vector[23:16] = (path == 1) ? 8'h53 : 8'hD3;
    vector[31:24] = (path == 3) ? 8'h54 : 8'hD4;
    return vector;
  endfunction

  // run first after a core reset, while slot 0 wins the first collision and no thread or
  // bank has been picked. Thread 0 of slot 0 then ends ahead of thread 1 by the rule of
  // the pick, and its vector leaves first.
  task automatic test_pick_order();
    logic [31:0] threads [8];
    logic [15:0] first_tags [8];
    logic [15:0] second_tags [8];
    longint enable_cycle;
    longint earliest_gap;
    longint latest_gap;
    load_order_programs();
    configure(ORDER_START, 10'(ORDER_LIMIT), 1'b0);

    // round r of an engine lands in half r % 2 as thread r / 2
    for (int i = 0; i < 128; i++) begin
      int round;
      round = i / 8;
      send(order_vector(order_paths[round % 2][round / 2]));
      if (round == 0)
        first_tags[i % 8] = sent_tag;
      if (round == 2)
        second_tags[i % 8] = sent_tag;
    end
    while (u_source.pending() > 0)
      @(posedge clk);
    wait_cycles(150);
    read_engine_threads(threads);
    for (int e = 0; e < 8; e++)
      if (threads[e] !== 32'd16)
        fail($sformatf("pick order: THREADS_ENGINE_%0d %0d after the deal, expected 16", e, threads[e]));
    reg_write(REG_CONTROL, 32'd1);
    enable_cycle = cycle;
    drain(20000);

    earliest_gap = 1 << 30;
    latest_gap = -(1 << 30);
    for (int k = 0; k < 8; k++) begin
      longint gap;
      if (!departure_cycle.exists(first_tags[k]) || !departure_cycle.exists(second_tags[k])) begin
        fail($sformatf("pick order: vector %0d of round 0 or 2 never left", k));
        continue;
      end
      gap = departure_cycle[second_tags[k]] - departure_cycle[first_tags[k]];
      if (gap < earliest_gap)
        earliest_gap = gap;
      if (gap > latest_gap)
        latest_gap = gap;
      if (gap <= 0)
        fail($sformatf("pick order: thread 1 of slot 0 left %0d cycles before thread 0, in the engine of vector %0d",
                       -gap, k));
    end
    $display("pick order: thread 0 of slot 0 out %0d to %0d cycles ahead of thread 1, all out %0d cycles after the enable",
             earliest_gap, latest_gap, cycle - enable_cycle);
  endtask

  // one-action loops that count their actions in a field of word 15
  localparam logic [9:0] COUNT_LOOP = 10'h3F0;
  localparam int COUNT_OFFSET = 960;
  localparam int COUNT_LIMIT = 200;
  localparam int LOWERED_LIMIT = 50;

  int counted_actions [int];

  always @(posedge clk)
    if (vector_done && lowered_limit.exists(departed_tag))
      counted_actions[departed_tag] = int'(departed_vector[COUNT_OFFSET +: 16]);

  // ACTION_LIMIT lowered from 200 to 50 once the loops have run about 100 actions.
  // A count compared for equality alone wraps round to the new limit after 1,074.
  task automatic lower_limit(input int vectors);
    logic [63:0] words [$];
    logic [15:0] tags [$];
    logic [31:0] events_before;
    logic [31:0] events_after;
    int fewest;
    int most;
    words.delete();
    words.push_back(action_word(OP_ADD, COUNT_LOOP, 1'b0, COUNT_OFFSET, 16, 32'h1));
    load_program(COUNT_LOOP, words);
    configure(COUNT_LOOP, 10'(COUNT_LIMIT), 1'b1);
    reg_read(REG_LIMIT_EVENTS, events_before);
    counted_actions.delete();
    for (int i = 0; i < vectors; i++) begin
      logic [1023:0] vector;
      vector = random_vector();
      vector[COUNT_OFFSET +: 16] = '0;
      send(vector);
      lowered_limit[sent_tag] = LOWERED_LIMIT;
      tags.push_back(sent_tag);
    end
    while (u_source.pending() > 0)
      @(posedge clk);
    wait_cycles(700);
    reg_write(REG_ACTION_LIMIT, 32'(LOWERED_LIMIT));
    model_limit = 10'(LOWERED_LIMIT);
    drain(12000);
    reg_read(REG_LIMIT_EVENTS, events_after);

    fewest = 1 << 30;
    most = 0;
    foreach (tags[i]) begin
      if (counted_actions.exists(tags[i])) begin
        fewest = (counted_actions[tags[i]] < fewest) ? counted_actions[tags[i]] : fewest;
        most = (counted_actions[tags[i]] > most) ? counted_actions[tags[i]] : most;
      end
      if (!counted_actions.exists(tags[i]))
        fail($sformatf("vector %0d under a lowered limit never left", i));
      else if (counted_actions[tags[i]] > COUNT_LIMIT || counted_actions[tags[i]] < LOWERED_LIMIT)
        fail($sformatf("vector %0d left after %0d actions with ACTION_LIMIT lowered from %0d to %0d, expected %0d to %0d",
                       i, counted_actions[tags[i]], COUNT_LIMIT, LOWERED_LIMIT, LOWERED_LIMIT, COUNT_LIMIT));
      lowered_limit.delete(tags[i]);
    end
    if (events_after - events_before != 32'(vectors))
      fail($sformatf("%0d limit events for %0d vectors under a lowered limit, expected one each",
                     events_after - events_before, vectors));
    $display("limit lowered from %0d to %0d: %0d vectors, actions %0d to %0d, %0d limit events", COUNT_LIMIT,
             LOWERED_LIMIT, vectors, fewest, most, events_after - events_before);
  endtask

  // programs ended on the action limit in every thread of every engine
  task automatic test_limits();
    logic [63:0] words [$];
    logic [9:0] limits [3];
    limits = '{10'd0, 10'h2AA, 10'h155};
    test_pick_order();

    // marked vectors end at once, the others loop on the header-vector ports
    words.delete();
    words.push_back(action_word(OP_COMPARE, 10'h1D0, 1'b0, 0, 8, 32'(SHORT_MARK)));
    for (int i = 0; i < 7; i++)
      words.push_back(action_word((i % 3 == 1) ? OP_MASK : OP_ADD, (i == 6) ? 10'h1C2 : 10'h1C3 + i, 1'b0,
                                  pick(0, 1023), pick(1, 32), (i % 3 == 1) ? ~(32'h1 << pick(0, 31)) : 32'(next_random())));
    load_program(10'h1C1, words);
    words.delete();
    words.push_back(action_word(OP_ADD, 10'h1D1, 1'b1, 64, 16, 32'h1));
    load_program(10'h1D0, words);

    for (int pass = 0; pass < 3; pass++) begin
      longint first_out [8];
      longint last_out [8];
      longint enable_cycle;
      longint short_out;
      configure(10'h1C1, limits[pass], 1'b0);
      deal_vectors(16, (pass == 0) ? 1 : -1);
      departure_order.delete();
      reg_write(REG_CONTROL, 32'd1);
      enable_cycle = cycle;
      drain(20000);
      for (int e = 0; e < 8; e++) begin
        first_out[e] = -1;
        last_out[e] = -1;
      end
      short_out = 0;
      foreach (departure_order[i]) begin
        int e;
        e = dealt_engine[departure_order[i]];
        if (pass == 0 && dealt_round[departure_order[i]] == 1 && departure_cycle[departure_order[i]] - enable_cycle > short_out)
          short_out = departure_cycle[departure_order[i]] - enable_cycle;
        if (first_out[e] < 0)
          first_out[e] = departure_cycle[departure_order[i]] - enable_cycle;
        last_out[e] = departure_cycle[departure_order[i]] - enable_cycle;
      end
      for (int e = 0; e < 8; e++)
        $display("limit %0d engine %0d: first vector out after %0d cycles, last after %0d", limits[pass], e,
                 first_out[e], last_out[e]);
      if (departure_order.size() != 128)
        fail($sformatf("%0d vectors left, 128 dealt", departure_order.size()));
      // two actions, 16 unload reads of at most 12 cycles, 8 grants and 40 cycles of pipeline
      if (pass == 0) begin
        $display("short programs beside looping threads: last out after %0d cycles", short_out);
        if (short_out > 280)
          fail($sformatf("a 2-action program beside looping threads left %0d cycles after CONTROL enable, more than 280",
                         short_out));
      end
    end
    test_pick_fairness();
    lower_limit(1);
    lower_limit(16);
    reg_expect(REG_LIMIT_EVENTS, 32'(limit_count), "LIMIT_EVENTS after limits in every thread");
    reg_write(REG_STATUS, 32'h2);
    check_counters(1'b0);
  endtask

  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h2c1b_3c6d);
    if (random_state == 0)
      random_state = 1;
    watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none
    $display("run %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period_ns, hclk_period_ns);
    start_bench();
    -> run_selected;
  end

  // each run in a process of its own, so that the simulator builds each body once
  event run_selected;
  bit run_known = 1'b0;

  initial begin
    @(run_selected);
    if (test_name == "workload") begin
      run_known = 1'b1;
      test_workload();
      finish_bench();
    end
  end

  initial begin
    @(run_selected);
    if (test_name == "backpressure") begin
      run_known = 1'b1;
      test_backpressure();
      finish_bench();
    end
  end

  initial begin
    @(run_selected);
    if (test_name == "single") begin
      run_known = 1'b1;
      test_single();
      finish_bench();
    end
  end

  initial begin
    @(run_selected);
    if (test_name == "core_reset") begin
      run_known = 1'b1;
      test_core_reset();
      finish_bench();
    end
  end

  initial begin
    @(run_selected);
    if (test_name == "ahb_reset") begin
      run_known = 1'b1;
      test_ahb_reset();
      finish_bench();
    end
  end

  initial begin
    @(run_selected);
    if (test_name == "program") begin
      run_known = 1'b1;
      test_program();
      finish_bench();
    end
  end

  initial begin
    @(run_selected);
    if (test_name == "ahb_rules") begin
      run_known = 1'b1;
      test_ahb_rules();
      finish_bench();
    end
  end

  initial begin
    @(run_selected);
    if (test_name == "priming") begin
      run_known = 1'b1;
      test_priming();
      finish_bench();
    end
  end

  initial begin
    @(run_selected);
    if (test_name == "egress_order") begin
      run_known = 1'b1;
      test_egress_order();
      finish_bench();
    end
  end

  initial begin
    @(run_selected);
    if (test_name == "limits") begin
      run_known = 1'b1;
      test_limits();
      finish_bench();
    end
  end

  initial begin
    @(run_selected);
    #1;
    if (!run_known) begin
      fail($sformatf("no run named %s", test_name));
      finish_bench();
    end
  end

endmodule
