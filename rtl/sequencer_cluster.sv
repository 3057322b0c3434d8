module sequencer_cluster
  import sequencer_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]          scan_out,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [TAG_BITS-1:0]  in_tag,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [TAG_BITS-1:0]  out_tag,

  input  logic                 ahb_hsel,
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int INDEX_BITS = 5;
  localparam int EGRESS_BEATS = 15;

  // resets
  logic synchronized_reset_n;
  logic core_reset_n;
  logic front_core_ready;
  logic core_ahb_ready;

  // ingress and dispatch
  logic                 vector_ready;
  logic                 beat_read;
  logic [BEAT_BITS-1:0] head_data;
  logic [TAG_BITS-1:0]  head_tag;
  logic                 first_beat_accepted;
  logic                 last_beat_accepted;
  logic                 vector_dispatched;

  // register block
  logic                    program_write;
  logic [POINTER_BITS-1:0] program_address;
  logic [WORD_BITS-1:0]    program_data;
  logic                    config_enable;
  logic [POINTER_BITS-1:0] config_start_pointer;
  logic [COUNT_BITS-1:0]   config_action_limit;

  // crossing
  logic                  front_request;
  logic                  core_request;
  logic                  core_acknowledge;
  logic                  front_acknowledge;
  logic [INDEX_BITS-1:0] crossing_index;
  logic                  crossing_write;
  logic [31:0]           crossing_write_data;
  logic [31:0]           crossing_read_data;

  // spine, index 0 is the dispatcher and index c + 1 is column c
  // verilator lint_off UNUSEDSIGNAL
  logic                    spine_engine_reset_n [COLUMNS+1];
  logic                    spine_load_valid [COLUMNS+1];
  logic [ENGINE_BITS-1:0]  spine_load_destination [COLUMNS+1];
  logic [BEAT_BITS-1:0]    spine_load_data [COLUMNS+1];
  logic [TAG_BITS-1:0]     spine_load_tag [COLUMNS+1];
  logic                    spine_program_write [COLUMNS+1];
  logic [POINTER_BITS-1:0] spine_program_address [COLUMNS+1];
  logic [WORD_BITS-1:0]    spine_program_data [COLUMNS+1];
  logic                    spine_config_enable [COLUMNS+1];
  logic [POINTER_BITS-1:0] spine_config_start_pointer [COLUMNS+1];
  logic [COUNT_BITS-1:0]   spine_config_action_limit [COLUMNS+1];
  logic [ENGINES-1:0]      credit_chain [COLUMNS+1];
  logic [ENGINES-1:0]      request_chain [COLUMNS+1];
  logic [ENGINES-1:0]      grant_chain [COLUMNS+1];
  // verilator lint_on UNUSEDSIGNAL
  logic                    collect_valid [COLUMNS+1];
  logic [BEAT_BITS-1:0]    collect_data [COLUMNS+1];
  logic [TAG_BITS-1:0]     collect_tag [COLUMNS+1];
  logic                    egress_read;
  logic                    vector_departed;

  // engine pins
  logic [ENGINES-1:0]                 engine_load_valid;
  logic [ENGINES-1:0]                 engine_load_credit;
  logic [ENGINES-1:0]                 engine_unload_request;
  logic [ENGINES-1:0]                 engine_unload_grant;
  logic [ENGINES-1:0]                 engine_unload_valid;
  logic [BEAT_BITS-1:0]               engine_unload_data [ENGINES];
  logic [TAG_BITS-1:0]                engine_unload_tag [ENGINES];
  logic [ENGINES-1:0][4:0]            engine_threads_live;
  logic [ENGINES-1:0][1:0]            engine_actions;
  logic [ENGINES-1:0]                 engine_limit_event;
  logic [ENGINES-1:0][4:0]            status_threads_live;
  logic [ENGINES-1:0][1:0]            status_actions;
  logic [ENGINES-1:0]                 status_limit_event;

  // scan chains are stitched later
  assign scan_out = '0;

  // resets
  sequencer_synchronizer #(.WIDTH(1)) u_sync_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (synchronized_reset_n)
  );

  cluster_reset u_reset (
    .clk                  (clk),
    .synchronized_reset_n (synchronized_reset_n),
    .core_reset_n         (core_reset_n)
  );

  sequencer_synchronizer #(.WIDTH(1)) u_sync_core_reset (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (front_core_ready)
  );

  sequencer_synchronizer #(.WIDTH(1)) u_sync_ahb_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (core_ahb_ready)
  );

  // register crossing
  sequencer_synchronizer #(.WIDTH(1)) u_sync_request (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (front_request),
    .q     (core_request)
  );

  // not cleared by hresetn, so an old acknowledge is still seen after an AHB reset
  sequencer_synchronizer #(.WIDTH(1)) u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_acknowledge),
    .q     (front_acknowledge)
  );

  cluster_ahb_front u_ahb_front (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .core_ready         (front_core_ready),
    .acknowledge        (front_acknowledge),
    .core_read_data     (crossing_read_data),
    .request            (front_request),
    .request_index      (crossing_index),
    .request_write      (crossing_write),
    .request_write_data (crossing_write_data)
  );

  cluster_registers u_registers (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .request               (core_request),
    .ahb_ready             (core_ahb_ready),
    .request_index         (crossing_index),
    .request_write         (crossing_write),
    .request_write_data    (crossing_write_data),
    .acknowledge           (core_acknowledge),
    .read_data             (crossing_read_data),
    .config_enable         (config_enable),
    .config_start_pointer  (config_start_pointer),
    .config_action_limit   (config_action_limit),
    .program_write         (program_write),
    .program_write_address (program_address),
    .program_write_data    (program_data),
    .first_beat_accepted   (first_beat_accepted),
    .vector_accepted       (last_beat_accepted),
    .vector_departed       (vector_departed),
    .vector_dispatched     (vector_dispatched),
    .unload_request        (request_chain[COLUMNS]),
    .status_threads_live   (status_threads_live),
    .status_actions        (status_actions),
    .status_limit_event    (status_limit_event)
  );

  // ingress
  cluster_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_tag              (in_tag),
    .vector_ready        (vector_ready),
    .beat_read           (beat_read),
    .head_data           (head_data),
    .head_tag            (head_tag),
    .first_beat_accepted (first_beat_accepted),
    .last_beat_accepted  (last_beat_accepted)
  );

  cluster_dispatcher u_dispatcher (
    .clk                        (clk),
    .rst_n                      (core_reset_n),
    .vector_ready               (vector_ready),
    .beat_read                  (beat_read),
    .head_data                  (head_data),
    .head_tag                   (head_tag),
    .load_credit                (credit_chain[0]),
    .dispatched                 (vector_dispatched),
    .program_write              (program_write),
    .program_address            (program_address),
    .program_data               (program_data),
    .config_enable              (config_enable),
    .config_start_pointer       (config_start_pointer),
    .config_action_limit        (config_action_limit),
    .spine_load_valid           (spine_load_valid[0]),
    .spine_load_destination     (spine_load_destination[0]),
    .spine_load_data            (spine_load_data[0]),
    .spine_load_tag             (spine_load_tag[0]),
    .spine_program_write        (spine_program_write[0]),
    .spine_program_address      (spine_program_address[0]),
    .spine_program_data         (spine_program_data[0]),
    .spine_config_enable        (spine_config_enable[0]),
    .spine_config_start_pointer (spine_config_start_pointer[0]),
    .spine_config_action_limit  (spine_config_action_limit[0])
  );

  // chain ends
  assign spine_engine_reset_n[0] = core_reset_n;
  assign credit_chain[COLUMNS] = '0;
  assign request_chain[0] = '0;
  assign collect_valid[0] = 1'b0;
  assign collect_data[0] = '0;
  assign collect_tag[0] = '0;

  // column stages
  cluster_column #(.COLUMN(0)) u_column_0 (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .west_engine_reset_n       (spine_engine_reset_n[0]),
    .west_load_valid           (spine_load_valid[0]),
    .west_load_destination     (spine_load_destination[0]),
    .west_load_data            (spine_load_data[0]),
    .west_load_tag             (spine_load_tag[0]),
    .west_program_write        (spine_program_write[0]),
    .west_program_address      (spine_program_address[0]),
    .west_program_data         (spine_program_data[0]),
    .west_config_enable        (spine_config_enable[0]),
    .west_config_start_pointer (spine_config_start_pointer[0]),
    .west_config_action_limit  (spine_config_action_limit[0]),
    .engine_reset_n            (spine_engine_reset_n[1]),
    .load_valid                (spine_load_valid[1]),
    .load_destination          (spine_load_destination[1]),
    .load_data                 (spine_load_data[1]),
    .load_tag                  (spine_load_tag[1]),
    .program_write             (spine_program_write[1]),
    .program_address           (spine_program_address[1]),
    .program_data              (spine_program_data[1]),
    .config_enable             (spine_config_enable[1]),
    .config_start_pointer      (spine_config_start_pointer[1]),
    .config_action_limit       (spine_config_action_limit[1]),
    .north_load_valid          (engine_load_valid[0]),
    .south_load_valid          (engine_load_valid[1]),
    .east_load_credit          (credit_chain[1]),
    .west_load_credit          (credit_chain[0]),
    .west_unload_request       (request_chain[0]),
    .east_unload_request       (request_chain[1]),
    .east_unload_grant         (grant_chain[1]),
    .west_unload_grant         (grant_chain[0]),
    .north_unload_grant        (engine_unload_grant[0]),
    .south_unload_grant        (engine_unload_grant[1]),
    .west_collect_valid        (collect_valid[0]),
    .west_collect_data         (collect_data[0]),
    .west_collect_tag          (collect_tag[0]),
    .east_collect_valid        (collect_valid[1]),
    .east_collect_data         (collect_data[1]),
    .east_collect_tag          (collect_tag[1]),
    .north_load_credit         (engine_load_credit[0]),
    .north_unload_request      (engine_unload_request[0]),
    .north_unload_valid        (engine_unload_valid[0]),
    .north_unload_data         (engine_unload_data[0]),
    .north_unload_tag          (engine_unload_tag[0]),
    .north_status_threads_live (engine_threads_live[0]),
    .north_status_actions      (engine_actions[0]),
    .north_status_limit_event  (engine_limit_event[0]),
    .south_load_credit         (engine_load_credit[1]),
    .south_unload_request      (engine_unload_request[1]),
    .south_unload_valid        (engine_unload_valid[1]),
    .south_unload_data         (engine_unload_data[1]),
    .south_unload_tag          (engine_unload_tag[1]),
    .south_status_threads_live (engine_threads_live[1]),
    .south_status_actions      (engine_actions[1]),
    .south_status_limit_event  (engine_limit_event[1]),
    .status_threads_live       (status_threads_live[1:0]),
    .status_actions            (status_actions[1:0]),
    .status_limit_event        (status_limit_event[1:0])
  );

  cluster_column #(.COLUMN(1)) u_column_1 (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .west_engine_reset_n       (spine_engine_reset_n[1]),
    .west_load_valid           (spine_load_valid[1]),
    .west_load_destination     (spine_load_destination[1]),
    .west_load_data            (spine_load_data[1]),
    .west_load_tag             (spine_load_tag[1]),
    .west_program_write        (spine_program_write[1]),
    .west_program_address      (spine_program_address[1]),
    .west_program_data         (spine_program_data[1]),
    .west_config_enable        (spine_config_enable[1]),
    .west_config_start_pointer (spine_config_start_pointer[1]),
    .west_config_action_limit  (spine_config_action_limit[1]),
    .engine_reset_n            (spine_engine_reset_n[2]),
    .load_valid                (spine_load_valid[2]),
    .load_destination          (spine_load_destination[2]),
    .load_data                 (spine_load_data[2]),
    .load_tag                  (spine_load_tag[2]),
    .program_write             (spine_program_write[2]),
    .program_address           (spine_program_address[2]),
    .program_data              (spine_program_data[2]),
    .config_enable             (spine_config_enable[2]),
    .config_start_pointer      (spine_config_start_pointer[2]),
    .config_action_limit       (spine_config_action_limit[2]),
    .north_load_valid          (engine_load_valid[2]),
    .south_load_valid          (engine_load_valid[3]),
    .east_load_credit          (credit_chain[2]),
    .west_load_credit          (credit_chain[1]),
    .west_unload_request       (request_chain[1]),
    .east_unload_request       (request_chain[2]),
    .east_unload_grant         (grant_chain[2]),
    .west_unload_grant         (grant_chain[1]),
    .north_unload_grant        (engine_unload_grant[2]),
    .south_unload_grant        (engine_unload_grant[3]),
    .west_collect_valid        (collect_valid[1]),
    .west_collect_data         (collect_data[1]),
    .west_collect_tag          (collect_tag[1]),
    .east_collect_valid        (collect_valid[2]),
    .east_collect_data         (collect_data[2]),
    .east_collect_tag          (collect_tag[2]),
    .north_load_credit         (engine_load_credit[2]),
    .north_unload_request      (engine_unload_request[2]),
    .north_unload_valid        (engine_unload_valid[2]),
    .north_unload_data         (engine_unload_data[2]),
    .north_unload_tag          (engine_unload_tag[2]),
    .north_status_threads_live (engine_threads_live[2]),
    .north_status_actions      (engine_actions[2]),
    .north_status_limit_event  (engine_limit_event[2]),
    .south_load_credit         (engine_load_credit[3]),
    .south_unload_request      (engine_unload_request[3]),
    .south_unload_valid        (engine_unload_valid[3]),
    .south_unload_data         (engine_unload_data[3]),
    .south_unload_tag          (engine_unload_tag[3]),
    .south_status_threads_live (engine_threads_live[3]),
    .south_status_actions      (engine_actions[3]),
    .south_status_limit_event  (engine_limit_event[3]),
    .status_threads_live       (status_threads_live[3:2]),
    .status_actions            (status_actions[3:2]),
    .status_limit_event        (status_limit_event[3:2])
  );

  cluster_column #(.COLUMN(2)) u_column_2 (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .west_engine_reset_n       (spine_engine_reset_n[2]),
    .west_load_valid           (spine_load_valid[2]),
    .west_load_destination     (spine_load_destination[2]),
    .west_load_data            (spine_load_data[2]),
    .west_load_tag             (spine_load_tag[2]),
    .west_program_write        (spine_program_write[2]),
    .west_program_address      (spine_program_address[2]),
    .west_program_data         (spine_program_data[2]),
    .west_config_enable        (spine_config_enable[2]),
    .west_config_start_pointer (spine_config_start_pointer[2]),
    .west_config_action_limit  (spine_config_action_limit[2]),
    .engine_reset_n            (spine_engine_reset_n[3]),
    .load_valid                (spine_load_valid[3]),
    .load_destination          (spine_load_destination[3]),
    .load_data                 (spine_load_data[3]),
    .load_tag                  (spine_load_tag[3]),
    .program_write             (spine_program_write[3]),
    .program_address           (spine_program_address[3]),
    .program_data              (spine_program_data[3]),
    .config_enable             (spine_config_enable[3]),
    .config_start_pointer      (spine_config_start_pointer[3]),
    .config_action_limit       (spine_config_action_limit[3]),
    .north_load_valid          (engine_load_valid[4]),
    .south_load_valid          (engine_load_valid[5]),
    .east_load_credit          (credit_chain[3]),
    .west_load_credit          (credit_chain[2]),
    .west_unload_request       (request_chain[2]),
    .east_unload_request       (request_chain[3]),
    .east_unload_grant         (grant_chain[3]),
    .west_unload_grant         (grant_chain[2]),
    .north_unload_grant        (engine_unload_grant[4]),
    .south_unload_grant        (engine_unload_grant[5]),
    .west_collect_valid        (collect_valid[2]),
    .west_collect_data         (collect_data[2]),
    .west_collect_tag          (collect_tag[2]),
    .east_collect_valid        (collect_valid[3]),
    .east_collect_data         (collect_data[3]),
    .east_collect_tag          (collect_tag[3]),
    .north_load_credit         (engine_load_credit[4]),
    .north_unload_request      (engine_unload_request[4]),
    .north_unload_valid        (engine_unload_valid[4]),
    .north_unload_data         (engine_unload_data[4]),
    .north_unload_tag          (engine_unload_tag[4]),
    .north_status_threads_live (engine_threads_live[4]),
    .north_status_actions      (engine_actions[4]),
    .north_status_limit_event  (engine_limit_event[4]),
    .south_load_credit         (engine_load_credit[5]),
    .south_unload_request      (engine_unload_request[5]),
    .south_unload_valid        (engine_unload_valid[5]),
    .south_unload_data         (engine_unload_data[5]),
    .south_unload_tag          (engine_unload_tag[5]),
    .south_status_threads_live (engine_threads_live[5]),
    .south_status_actions      (engine_actions[5]),
    .south_status_limit_event  (engine_limit_event[5]),
    .status_threads_live       (status_threads_live[5:4]),
    .status_actions            (status_actions[5:4]),
    .status_limit_event        (status_limit_event[5:4])
  );

  cluster_column #(.COLUMN(3)) u_column_3 (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .west_engine_reset_n       (spine_engine_reset_n[3]),
    .west_load_valid           (spine_load_valid[3]),
    .west_load_destination     (spine_load_destination[3]),
    .west_load_data            (spine_load_data[3]),
    .west_load_tag             (spine_load_tag[3]),
    .west_program_write        (spine_program_write[3]),
    .west_program_address      (spine_program_address[3]),
    .west_program_data         (spine_program_data[3]),
    .west_config_enable        (spine_config_enable[3]),
    .west_config_start_pointer (spine_config_start_pointer[3]),
    .west_config_action_limit  (spine_config_action_limit[3]),
    .engine_reset_n            (spine_engine_reset_n[4]),
    .load_valid                (spine_load_valid[4]),
    .load_destination          (spine_load_destination[4]),
    .load_data                 (spine_load_data[4]),
    .load_tag                  (spine_load_tag[4]),
    .program_write             (spine_program_write[4]),
    .program_address           (spine_program_address[4]),
    .program_data              (spine_program_data[4]),
    .config_enable             (spine_config_enable[4]),
    .config_start_pointer      (spine_config_start_pointer[4]),
    .config_action_limit       (spine_config_action_limit[4]),
    .north_load_valid          (engine_load_valid[6]),
    .south_load_valid          (engine_load_valid[7]),
    .east_load_credit          (credit_chain[4]),
    .west_load_credit          (credit_chain[3]),
    .west_unload_request       (request_chain[3]),
    .east_unload_request       (request_chain[4]),
    .east_unload_grant         (grant_chain[4]),
    .west_unload_grant         (grant_chain[3]),
    .north_unload_grant        (engine_unload_grant[6]),
    .south_unload_grant        (engine_unload_grant[7]),
    .west_collect_valid        (collect_valid[3]),
    .west_collect_data         (collect_data[3]),
    .west_collect_tag          (collect_tag[3]),
    .east_collect_valid        (collect_valid[4]),
    .east_collect_data         (collect_data[4]),
    .east_collect_tag          (collect_tag[4]),
    .north_load_credit         (engine_load_credit[6]),
    .north_unload_request      (engine_unload_request[6]),
    .north_unload_valid        (engine_unload_valid[6]),
    .north_unload_data         (engine_unload_data[6]),
    .north_unload_tag          (engine_unload_tag[6]),
    .north_status_threads_live (engine_threads_live[6]),
    .north_status_actions      (engine_actions[6]),
    .north_status_limit_event  (engine_limit_event[6]),
    .south_load_credit         (engine_load_credit[7]),
    .south_unload_request      (engine_unload_request[7]),
    .south_unload_valid        (engine_unload_valid[7]),
    .south_unload_data         (engine_unload_data[7]),
    .south_unload_tag          (engine_unload_tag[7]),
    .south_status_threads_live (engine_threads_live[7]),
    .south_status_actions      (engine_actions[7]),
    .south_status_limit_event  (engine_limit_event[7]),
    .status_threads_live       (status_threads_live[7:6]),
    .status_actions            (status_actions[7:6]),
    .status_limit_event        (status_limit_event[7:6])
  );

  // engines, north row even
  // verilator lint_off PINCONNECTEMPTY
  sequencer_engine u_engine_0 (
    .clk                  (clk),
    .rst_n                (spine_engine_reset_n[1]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (8'd0),
    .scan_out             (),
    .load_valid           (engine_load_valid[0]),
    .load_data            (spine_load_data[1]),
    .load_tag             (spine_load_tag[1]),
    .load_credit          (engine_load_credit[0]),
    .unload_request       (engine_unload_request[0]),
    .unload_grant         (engine_unload_grant[0]),
    .unload_valid         (engine_unload_valid[0]),
    .unload_data          (engine_unload_data[0]),
    .unload_tag           (engine_unload_tag[0]),
    .program_write        (spine_program_write[1]),
    .program_address      (spine_program_address[1]),
    .program_data         (spine_program_data[1]),
    .config_enable        (spine_config_enable[1]),
    .config_start_pointer (spine_config_start_pointer[1]),
    .config_action_limit  (spine_config_action_limit[1]),
    .status_threads_live  (engine_threads_live[0]),
    .status_actions       (engine_actions[0]),
    .status_limit_event   (engine_limit_event[0])
  );

  sequencer_engine u_engine_1 (
    .clk                  (clk),
    .rst_n                (spine_engine_reset_n[1]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (8'd0),
    .scan_out             (),
    .load_valid           (engine_load_valid[1]),
    .load_data            (spine_load_data[1]),
    .load_tag             (spine_load_tag[1]),
    .load_credit          (engine_load_credit[1]),
    .unload_request       (engine_unload_request[1]),
    .unload_grant         (engine_unload_grant[1]),
    .unload_valid         (engine_unload_valid[1]),
    .unload_data          (engine_unload_data[1]),
    .unload_tag           (engine_unload_tag[1]),
    .program_write        (spine_program_write[1]),
    .program_address      (spine_program_address[1]),
    .program_data         (spine_program_data[1]),
    .config_enable        (spine_config_enable[1]),
    .config_start_pointer (spine_config_start_pointer[1]),
    .config_action_limit  (spine_config_action_limit[1]),
    .status_threads_live  (engine_threads_live[1]),
    .status_actions       (engine_actions[1]),
    .status_limit_event   (engine_limit_event[1])
  );

  sequencer_engine u_engine_2 (
    .clk                  (clk),
    .rst_n                (spine_engine_reset_n[2]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (8'd0),
    .scan_out             (),
    .load_valid           (engine_load_valid[2]),
    .load_data            (spine_load_data[2]),
    .load_tag             (spine_load_tag[2]),
    .load_credit          (engine_load_credit[2]),
    .unload_request       (engine_unload_request[2]),
    .unload_grant         (engine_unload_grant[2]),
    .unload_valid         (engine_unload_valid[2]),
    .unload_data          (engine_unload_data[2]),
    .unload_tag           (engine_unload_tag[2]),
    .program_write        (spine_program_write[2]),
    .program_address      (spine_program_address[2]),
    .program_data         (spine_program_data[2]),
    .config_enable        (spine_config_enable[2]),
    .config_start_pointer (spine_config_start_pointer[2]),
    .config_action_limit  (spine_config_action_limit[2]),
    .status_threads_live  (engine_threads_live[2]),
    .status_actions       (engine_actions[2]),
    .status_limit_event   (engine_limit_event[2])
  );

  sequencer_engine u_engine_3 (
    .clk                  (clk),
    .rst_n                (spine_engine_reset_n[2]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (8'd0),
    .scan_out             (),
    .load_valid           (engine_load_valid[3]),
    .load_data            (spine_load_data[2]),
    .load_tag             (spine_load_tag[2]),
    .load_credit          (engine_load_credit[3]),
    .unload_request       (engine_unload_request[3]),
    .unload_grant         (engine_unload_grant[3]),
    .unload_valid         (engine_unload_valid[3]),
    .unload_data          (engine_unload_data[3]),
    .unload_tag           (engine_unload_tag[3]),
    .program_write        (spine_program_write[2]),
    .program_address      (spine_program_address[2]),
    .program_data         (spine_program_data[2]),
    .config_enable        (spine_config_enable[2]),
    .config_start_pointer (spine_config_start_pointer[2]),
    .config_action_limit  (spine_config_action_limit[2]),
    .status_threads_live  (engine_threads_live[3]),
    .status_actions       (engine_actions[3]),
    .status_limit_event   (engine_limit_event[3])
  );

  sequencer_engine u_engine_4 (
    .clk                  (clk),
    .rst_n                (spine_engine_reset_n[3]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (8'd0),
    .scan_out             (),
    .load_valid           (engine_load_valid[4]),
    .load_data            (spine_load_data[3]),
    .load_tag             (spine_load_tag[3]),
    .load_credit          (engine_load_credit[4]),
    .unload_request       (engine_unload_request[4]),
    .unload_grant         (engine_unload_grant[4]),
    .unload_valid         (engine_unload_valid[4]),
    .unload_data          (engine_unload_data[4]),
    .unload_tag           (engine_unload_tag[4]),
    .program_write        (spine_program_write[3]),
    .program_address      (spine_program_address[3]),
    .program_data         (spine_program_data[3]),
    .config_enable        (spine_config_enable[3]),
    .config_start_pointer (spine_config_start_pointer[3]),
    .config_action_limit  (spine_config_action_limit[3]),
    .status_threads_live  (engine_threads_live[4]),
    .status_actions       (engine_actions[4]),
    .status_limit_event   (engine_limit_event[4])
  );

  sequencer_engine u_engine_5 (
    .clk                  (clk),
    .rst_n                (spine_engine_reset_n[3]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (8'd0),
    .scan_out             (),
    .load_valid           (engine_load_valid[5]),
    .load_data            (spine_load_data[3]),
    .load_tag             (spine_load_tag[3]),
    .load_credit          (engine_load_credit[5]),
    .unload_request       (engine_unload_request[5]),
    .unload_grant         (engine_unload_grant[5]),
    .unload_valid         (engine_unload_valid[5]),
    .unload_data          (engine_unload_data[5]),
    .unload_tag           (engine_unload_tag[5]),
    .program_write        (spine_program_write[3]),
    .program_address      (spine_program_address[3]),
    .program_data         (spine_program_data[3]),
    .config_enable        (spine_config_enable[3]),
    .config_start_pointer (spine_config_start_pointer[3]),
    .config_action_limit  (spine_config_action_limit[3]),
    .status_threads_live  (engine_threads_live[5]),
    .status_actions       (engine_actions[5]),
    .status_limit_event   (engine_limit_event[5])
  );

  sequencer_engine u_engine_6 (
    .clk                  (clk),
    .rst_n                (spine_engine_reset_n[4]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (8'd0),
    .scan_out             (),
    .load_valid           (engine_load_valid[6]),
    .load_data            (spine_load_data[4]),
    .load_tag             (spine_load_tag[4]),
    .load_credit          (engine_load_credit[6]),
    .unload_request       (engine_unload_request[6]),
    .unload_grant         (engine_unload_grant[6]),
    .unload_valid         (engine_unload_valid[6]),
    .unload_data          (engine_unload_data[6]),
    .unload_tag           (engine_unload_tag[6]),
    .program_write        (spine_program_write[4]),
    .program_address      (spine_program_address[4]),
    .program_data         (spine_program_data[4]),
    .config_enable        (spine_config_enable[4]),
    .config_start_pointer (spine_config_start_pointer[4]),
    .config_action_limit  (spine_config_action_limit[4]),
    .status_threads_live  (engine_threads_live[6]),
    .status_actions       (engine_actions[6]),
    .status_limit_event   (engine_limit_event[6])
  );

  sequencer_engine u_engine_7 (
    .clk                  (clk),
    .rst_n                (spine_engine_reset_n[4]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (8'd0),
    .scan_out             (),
    .load_valid           (engine_load_valid[7]),
    .load_data            (spine_load_data[4]),
    .load_tag             (spine_load_tag[4]),
    .load_credit          (engine_load_credit[7]),
    .unload_request       (engine_unload_request[7]),
    .unload_grant         (engine_unload_grant[7]),
    .unload_valid         (engine_unload_valid[7]),
    .unload_data          (engine_unload_data[7]),
    .unload_tag           (engine_unload_tag[7]),
    .program_write        (spine_program_write[4]),
    .program_address      (spine_program_address[4]),
    .program_data         (spine_program_data[4]),
    .config_enable        (spine_config_enable[4]),
    .config_start_pointer (spine_config_start_pointer[4]),
    .config_action_limit  (spine_config_action_limit[4]),
    .status_threads_live  (engine_threads_live[7]),
    .status_actions       (engine_actions[7]),
    .status_limit_event   (engine_limit_event[7])
  );
  // verilator lint_on PINCONNECTEMPTY

  // egress
  cluster_arbiter #(.BUFFER_BEATS(EGRESS_BEATS)) u_arbiter (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .unload_request (request_chain[COLUMNS]),
    .buffer_read    (egress_read),
    .unload_grant   (grant_chain[COLUMNS])
  );

  cluster_egress_buffer #(.BUFFER_BEATS(EGRESS_BEATS)) u_egress (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .collect_valid   (collect_valid[COLUMNS]),
    .collect_data    (collect_data[COLUMNS]),
    .collect_tag     (collect_tag[COLUMNS]),
    .buffer_read     (egress_read),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_tag         (out_tag),
    .vector_departed (vector_departed)
  );

endmodule
