module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;
  localparam int ITEMS = 2200;
  localparam int WAIT_LIMIT = 3000;

  // transfer list
  logic        item_sel [ITEMS];
  logic [1:0]  item_trans [ITEMS];
  logic [15:0] item_addr [ITEMS];
  logic        item_write [ITEMS];
  logic [2:0]  item_size [ITEMS];
  logic [2:0]  item_burst [ITEMS];
  logic [3:0]  item_prot [ITEMS];
  logic [31:0] item_wdata [ITEMS];
  logic [31:0] item_rdata [ITEMS];
  logic        item_resp [ITEMS];
  bit          item_done [ITEMS];
  int          item_waits [ITEMS];
  realtime     item_address_time [ITEMS];
  realtime     item_done_time [ITEMS];
  int item_count = 0;

  int other_wait_percent = 50;
  int errors = 0;
  bit aborted = 1'b0;
  bit start_now = 1'b0;
  int random_state = 32'h1b87_3593;
  logic data_other;
  logic other_ready;

  // data phase of an unselected transfer is answered by another slave
  assign hready = data_other ? other_ready : hreadyout;

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state & 32'h7fff_ffff;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (seed * 32'hc2b2_ae35);
    if (random_state == 0)
      random_state = 1;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    data_other = 1'b0;
    other_ready = 1'b1;
  end

  // every bus signal changes on the falling edge, away from the sampling edge
  always @(negedge hclk) begin
    if (!hresetn)
      other_ready = 1'b1;
    else
      other_ready = (next_random() % 100) >= other_wait_percent;
  end

  function automatic void clear_items();
    item_count = 0;
  endfunction

  function automatic void add_item(input logic sel, input logic [1:0] trans, input logic [15:0] addr,
                                   input logic write, input logic [2:0] size, input logic [2:0] burst,
                                   input logic [31:0] wdata);
    item_sel[item_count] = sel;
    item_trans[item_count] = trans;
    item_addr[item_count] = addr;
    item_write[item_count] = write;
    item_size[item_count] = size;
    item_burst[item_count] = burst;
    item_prot[item_count] = 4'(next_random());
    item_wdata[item_count] = wdata;
    item_count++;
  endfunction

  function automatic void add_write(input logic [15:0] addr, input logic [31:0] wdata);
    add_item(1'b1, NONSEQ, addr, 1'b1, 3'd2, 3'd0, wdata);
  endfunction

  function automatic void add_read(input logic [15:0] addr);
    add_item(1'b1, NONSEQ, addr, 1'b0, 3'd2, 3'd0, '0);
  endfunction

  task automatic drive_address(input int index);
    hsel = item_sel[index];
    haddr = item_addr[index];
    htrans = item_trans[index];
    hwrite = item_write[index];
    hsize = item_size[index];
    hburst = item_burst[index];
    hprot = item_prot[index];
  endtask

  // idle bus with random address and select, which the slave must ignore
  task automatic drive_idle();
    hsel = 1'(next_random());
    haddr = 16'(next_random());
    htrans = IDLE;
    hwrite = 1'(next_random());
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'(next_random());
  endtask

  // one process runs every list, so callers stay small
  bit request = 1'b0;

  task automatic run_items();
    request = 1'b1;
    wait (request == 1'b0);
  endtask

  initial begin
    forever begin
      wait (request == 1'b1);
      serve_items();
      request = 1'b0;
    end
  end

  // runs the list with the usual address and data phase overlap
  task automatic serve_items();
    int address_index;
    int data_index;
    int next_index;
    int waits;
    realtime edge_time;
    logic sampled_reset;
    logic sampled_ready;
    logic sampled_resp;
    logic [31:0] sampled_rdata;
    address_index = -1;
    data_index = -1;
    next_index = 0;
    waits = 0;
    aborted = 1'b0;
    for (int i = 0; i < item_count; i++) begin
      item_done[i] = 1'b0;
      item_resp[i] = 1'b0;
      item_rdata[i] = '0;
      item_waits[i] = 0;
      item_address_time[i] = 0;
      item_done_time[i] = 0;
    end

    // start_now puts the first address phase in the cycle that has just begun
    if (!start_now)
      @(negedge hclk);
    start_now = 1'b0;
    if (item_count > 0) begin
      drive_address(0);
      address_index = 0;
      next_index = 1;
    end

    forever begin
      @(posedge hclk);
      edge_time = $realtime;
      sampled_reset = !hresetn;
      sampled_ready = hready;
      sampled_resp = hresp;
      sampled_rdata = hrdata;
      @(negedge hclk);
      if (sampled_reset) begin
        aborted = 1'b1;
        drive_idle();
        data_other = 1'b0;
        break;
      end
      if (sampled_ready) begin
        if (data_index >= 0) begin
          item_done[data_index] = 1'b1;
          item_rdata[data_index] = sampled_rdata;
          item_resp[data_index] = sampled_resp;
          item_waits[data_index] = waits;
          item_done_time[data_index] = edge_time;
        end
        waits = 0;
        data_index = -1;
        data_other = 1'b0;
        if (address_index >= 0) begin
          item_address_time[address_index] = edge_time;
          if (item_trans[address_index] == NONSEQ || item_trans[address_index] == SEQ) begin
            data_index = address_index;
            hwdata = item_wdata[address_index];
            data_other = !item_sel[address_index];
          end else begin
            item_done[address_index] = 1'b1;
            item_done_time[address_index] = edge_time;
            hwdata = next_random();
          end
        end
        if (next_index < item_count) begin
          drive_address(next_index);
          address_index = next_index;
          next_index++;
        end else begin
          drive_idle();
          address_index = -1;
        end
        if (address_index < 0 && data_index < 0)
          break;
      end else begin
        waits++;
        // first error cycle: cancel what is left of the burst
        if (sampled_resp && address_index >= 0 && (item_trans[address_index] == SEQ || item_trans[address_index] == BUSY)) begin
          while (next_index < item_count && (item_trans[next_index] == SEQ || item_trans[next_index] == BUSY))
            next_index++;
          drive_idle();
          address_index = -1;
        end
        if (waits > WAIT_LIMIT) begin
          errors++;
          $display("ERROR ahb %0t: no response after %0d wait states", $realtime, waits);
          aborted = 1'b1;
          drive_idle();
          data_other = 1'b0;
          break;
        end
      end
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata, output logic resp);
    clear_items();
    add_write(addr, wdata);
    run_items();
    resp = aborted ? 1'b1 : item_resp[0];
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata, output logic resp);
    clear_items();
    add_read(addr);
    run_items();
    rdata = item_rdata[0];
    resp = aborted ? 1'b1 : item_resp[0];
  endtask

endmodule
