`timescale 1ns/1ps

module four_state_engine_tb;

  localparam int RESET_CYCLES = 8;
  localparam int LIMIT_CYCLES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic load_valid = 1'b0;
  logic [255:0] load_data = '0;
  logic [15:0] load_tag = '0;
  logic unload_grant = 1'b0;
  logic program_write = 1'b0;
  logic [9:0] program_address = '0;
  logic [63:0] program_data = '0;
  logic config_enable = 1'b0;
  wire load_credit;
  wire unload_request;
  wire unload_valid;
  wire [255:0] unload_data;
  wire [15:0] unload_tag;
  wire [7:0] scan_out;
  wire [4:0] status_threads_live;
  wire [1:0] status_actions;
  wire status_limit_event;

  always #0.5555 clk = ~clk;

  sequencer_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .load_valid(load_valid),
    .load_data(load_data),
    .load_tag(load_tag),
    .load_credit(load_credit),
    .unload_request(unload_request),
    .unload_grant(unload_grant),
    .unload_valid(unload_valid),
    .unload_data(unload_data),
    .unload_tag(unload_tag),
    .program_write(program_write),
    .program_address(program_address),
    .program_data(program_data),
    .config_enable(config_enable),
    .config_start_pointer(10'd0),
    .config_action_limit(10'd0),
    .status_threads_live(status_threads_live),
    .status_actions(status_actions),
    .status_limit_event(status_limit_event)
  );

  // control outputs, sampled on every falling edge once reset has been released
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int cycle = 0;
  int credits = 0;
  int requests = 0;
  int beats_out = 0;
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({load_credit, unload_request, unload_valid, status_threads_live, status_actions,
                      status_limit_event})) begin
        if (unknown_cycles < 5) begin
          $display("cycle %0d: unknown control output: load_credit %b unload_request %b unload_valid %b threads_live %b actions %b limit_event %b",
                   cycle, load_credit, unload_request, unload_valid, status_threads_live, status_actions,
                   status_limit_event);
        end
        unknown_cycles++;
      end
      credits += load_credit === 1'b1;
      requests += unload_request === 1'b1;
      beats_out += unload_valid === 1'b1;
    end
  end

  // a one-action program: set bits 31:0 of word 0 and end
  task automatic write_program();
    @(negedge clk);
    program_write = 1'b1;
    program_address = 10'd0;
    program_data = {2'd3, 10'd0, 1'b1, 10'd0, 5'd31, 4'd0, 32'h5a5a_0f0f};
    @(negedge clk);
    program_write = 1'b0;
  endtask

  task automatic load_vector(input logic [15:0] tag);
    wait (credits > 0);
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      load_valid = 1'b1;
      load_data = {8{tag, 16'(beat)}};
      load_tag = tag;
    end
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (20) @(negedge clk);

    write_program();
    config_enable = 1'b1;
    load_vector(16'h0a01);

    // grant each request as it comes
    fork
      begin
        wait (requests > 0);
        @(negedge clk);
        unload_grant = 1'b1;
        @(negedge clk);
        unload_grant = 1'b0;
        wait (beats_out >= 4);
        repeat (20) @(negedge clk);
      end
      begin
        repeat (LIMIT_CYCLES) @(negedge clk);
        $display("no vector came back within %0d cycles", LIMIT_CYCLES);
      end
    join_any
    disable fork;

    $display("%0d cycles after reset, %0d credits, %0d requests, %0d beats out", cycle - RESET_CYCLES,
             credits, requests, beats_out);
    if (unknown_cycles != 0) begin
      $error("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end else if (beats_out != 4) begin
      $error("FOUR-STATE FAIL: %0d beats came back of 4", beats_out);
    end else begin
      $display("FOUR-STATE PASS: no unknown control output after reset");
    end
    $finish;
  end

endmodule
