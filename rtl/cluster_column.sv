module cluster_column
  import sequencer_pkg::*;
#(
  parameter int COLUMN = 0,
  localparam int ENGINE_BITS = $clog2(ENGINES),
  localparam int GRANT_DELAY = 2 * COLUMN
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // forward path from the west
  input  logic                          west_engine_reset_n,
  input  logic                          west_load_valid,
  input  logic [ENGINE_BITS-1:0]        west_load_destination,
  input  logic [BEAT_BITS-1:0]          west_load_data,
  input  logic [TAG_BITS-1:0]           west_load_tag,
  input  logic                          west_program_write,
  input  logic [POINTER_BITS-1:0]       west_program_address,
  input  logic [WORD_BITS-1:0]          west_program_data,
  input  logic                          west_config_enable,
  input  logic [POINTER_BITS-1:0]       west_config_start_pointer,
  input  logic [COUNT_BITS-1:0]         west_config_action_limit,

  // column stage, to the east and to both engines
  output logic                          engine_reset_n,
  output logic                          load_valid,
  output logic [ENGINE_BITS-1:0]        load_destination,
  output logic [BEAT_BITS-1:0]          load_data,
  output logic [TAG_BITS-1:0]           load_tag,
  output logic                          program_write,
  output logic [POINTER_BITS-1:0]       program_address,
  output logic [WORD_BITS-1:0]          program_data,
  output logic                          config_enable,
  output logic [POINTER_BITS-1:0]       config_start_pointer,
  output logic [COUNT_BITS-1:0]         config_action_limit,
  output logic                          north_load_valid,
  output logic                          south_load_valid,

  // credits travel west, requests east, grants west
  input  logic [ENGINES-1:0]            east_load_credit,
  output logic [ENGINES-1:0]            west_load_credit,
  input  logic [ENGINES-1:0]            west_unload_request,
  output logic [ENGINES-1:0]            east_unload_request,
  input  logic [ENGINES-1:0]            east_unload_grant,
  output logic [ENGINES-1:0]            west_unload_grant,
  output logic                          north_unload_grant,
  output logic                          south_unload_grant,

  // collection chain
  input  logic                          west_collect_valid,
  input  logic [BEAT_BITS-1:0]          west_collect_data,
  input  logic [TAG_BITS-1:0]           west_collect_tag,
  output logic                          east_collect_valid,
  output logic [BEAT_BITS-1:0]          east_collect_data,
  output logic [TAG_BITS-1:0]           east_collect_tag,

  // engine outputs
  input  logic                          north_load_credit,
  input  logic                          north_unload_request,
  input  logic                          north_unload_valid,
  input  logic [BEAT_BITS-1:0]          north_unload_data,
  input  logic [TAG_BITS-1:0]           north_unload_tag,
  input  logic [4:0]                    north_status_threads_live,
  input  logic [1:0]                    north_status_actions,
  input  logic                          north_status_limit_event,
  input  logic                          south_load_credit,
  input  logic                          south_unload_request,
  input  logic                          south_unload_valid,
  input  logic [BEAT_BITS-1:0]          south_unload_data,
  input  logic [TAG_BITS-1:0]           south_unload_tag,
  input  logic [4:0]                    south_status_threads_live,
  input  logic [1:0]                    south_status_actions,
  input  logic                          south_status_limit_event,

  // status registers, north first
  output logic [1:0][4:0]               status_threads_live,
  output logic [1:0][1:0]               status_actions,
  output logic [1:0]                    status_limit_event
);

  localparam int NORTH = 2 * COLUMN;
  localparam int SOUTH = 2 * COLUMN + 1;
  localparam logic [ENGINES-1:0] OWN_MASK = ENGINES'(3) << NORTH;

  logic [ENGINES-1:0] own_credit;
  logic [ENGINES-1:0] own_request;

  // forward stage
  always_ff @(posedge clk) begin
    engine_reset_n <= west_engine_reset_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      program_write <= 1'b0;
    end else begin
      load_valid <= west_load_valid;
      program_write <= west_program_write;
    end
  end

  always_ff @(posedge clk) begin
    load_destination <= west_load_destination;
    load_data <= west_load_data;
    load_tag <= west_load_tag;
    program_address <= west_program_address;
    program_data <= west_program_data;
    config_enable <= west_config_enable;
    config_start_pointer <= west_config_start_pointer;
    config_action_limit <= west_config_action_limit;
  end

  assign north_load_valid = load_valid & (load_destination == ENGINE_BITS'(NORTH));
  assign south_load_valid = load_valid & (load_destination == ENGINE_BITS'(SOUTH));

  // return pulses
  always_comb begin
    own_credit = '0;
    own_credit[NORTH] = north_load_credit;
    own_credit[SOUTH] = south_load_credit;
    own_request = '0;
    own_request[NORTH] = north_unload_request;
    own_request[SOUTH] = south_unload_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_load_credit <= '0;
      east_unload_request <= '0;
      west_unload_grant <= '0;
    end else begin
      west_load_credit <= east_load_credit | own_credit;
      east_unload_request <= west_unload_request | own_request;
      west_unload_grant <= east_unload_grant & ~OWN_MASK;
    end
  end

  // grant delay, longer for columns nearer the arbiter
  generate
    if (GRANT_DELAY == 0) begin : g_grant_direct
      assign north_unload_grant = east_unload_grant[NORTH];
      assign south_unload_grant = east_unload_grant[SOUTH];
    end else begin : g_grant_delay
      logic [1:0] grant_stage [GRANT_DELAY];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int stage = 0; stage < GRANT_DELAY; stage++)
            grant_stage[stage] <= 2'b00;
        end else begin
          grant_stage[0] <= east_unload_grant[SOUTH:NORTH];
          for (int stage = 1; stage < GRANT_DELAY; stage++)
            grant_stage[stage] <= grant_stage[stage-1];
        end
      end

      assign north_unload_grant = grant_stage[GRANT_DELAY-1][0];
      assign south_unload_grant = grant_stage[GRANT_DELAY-1][1];
    end
  endgenerate

  // collection stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      east_collect_valid <= 1'b0;
    else
      east_collect_valid <= north_unload_valid | south_unload_valid | west_collect_valid;
  end

  always_ff @(posedge clk) begin
    if (north_unload_valid) begin
      east_collect_data <= north_unload_data;
      east_collect_tag <= north_unload_tag;
    end else if (south_unload_valid) begin
      east_collect_data <= south_unload_data;
      east_collect_tag <= south_unload_tag;
    end else begin
      east_collect_data <= west_collect_data;
      east_collect_tag <= west_collect_tag;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_threads_live <= '0;
      status_actions <= '0;
      status_limit_event <= '0;
    end else begin
      status_threads_live <= {south_status_threads_live, north_status_threads_live};
      status_actions <= {south_status_actions, north_status_actions};
      status_limit_event <= {south_status_limit_event, north_status_limit_event};
    end
  end

endmodule
