`timescale 1ns/1ps

module four_state_cluster_tb;

  localparam int RESET_CYCLES = 10;
  localparam int LIMIT_CYCLES = 2000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic [15:0] in_tag = '0;
  logic out_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire in_ready;
  wire out_valid;
  wire [255:0] out_data;
  wire [15:0] out_tag;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [16:0] scan_out;

  always #0.5555 clk = ~clk;
  always #1.6665 hclk = ~hclk;

  // the cluster is the only slave, so the bus is ready when it is
  sequencer_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // control outputs, sampled on every falling edge of their clock once reset has been released
  bit checking = 1'b0;
  int unknown_core = 0;
  int unknown_bus = 0;
  int beats_out = 0;
  int core_cycle = 0;
  always @(negedge clk) begin
    core_cycle++;
    if (checking) begin
      if ($isunknown({in_ready, out_valid})) begin
        if (unknown_core < 5) begin
          $display("core cycle %0d: unknown control output: in_ready %b out_valid %b", core_cycle, in_ready,
                   out_valid);
        end
        unknown_core++;
      end
      beats_out += (out_valid === 1'b1) && (out_ready === 1'b1);
    end
  end
  always @(negedge hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      if (unknown_bus < 5) begin
        $display("%t: unknown control output: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
      unknown_bus++;
    end
  end

  // one single write, address phase then data phase
  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) begin
      $display("write of %h to %h ended with an error response", data, address);
    end
  endtask

  task automatic send_vector(input logic [15:0] tag);
    int beat = 0;
    while (beat < 4) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data = {8{tag, 16'(beat)}};
      in_tag = tag;
      @(posedge clk);
      if (in_ready === 1'b1) begin
        beat++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    checking = 1'b1;

    // the core leaves reset 32 cycles after its synchronizer
    repeat (20) @(posedge hclk);
    fork
      begin
        // a one-action program at pointer 0, then enable
        ahb_write(16'h014, 32'd0);
        ahb_write(16'h018, 32'h5a5a_0f0f);
        ahb_write(16'h01c, {2'd3, 10'd0, 1'b1, 10'd0, 5'd31, 4'd0});
        ahb_write(16'h004, 32'd1);
        send_vector(16'h0c01);
        wait (beats_out >= 4);
        repeat (20) @(negedge clk);
      end
      begin
        repeat (LIMIT_CYCLES) @(negedge clk);
        $display("no vector came back within %0d cycles", LIMIT_CYCLES);
      end
    join_any
    disable fork;

    $display("%0d core cycles after reset, %0d beats out", core_cycle, beats_out);
    if (unknown_core != 0 || unknown_bus != 0) begin
      $error("FOUR-STATE FAIL: %0d core and %0d bus cycles with an unknown control output", unknown_core,
             unknown_bus);
    end else if (beats_out != 4) begin
      $error("FOUR-STATE FAIL: %0d beats came back of 4", beats_out);
    end else begin
      $display("FOUR-STATE PASS: no unknown control output after reset");
    end
    $finish;
  end

endmodule
