`timescale 1ns/1ps

module bank_lockstep_tb;

  localparam int RANDOM_CYCLES = 20000;
  localparam int MINIMUM_CHECKS = 500;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic write_enable = 1'b0;
  logic [7:0] address = '0;
  logic [63:0] write_data = '0;
  wire [63:0] read_data;
  wire [63:0] expected_data;

  always #0.5555 clk = ~clk;

  action_store_bank dut (
    .clk(clk),
    .enable(enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  fakeram_256x64 u_reference (
    .clk(clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(expected_data)
  );

  int seed = 1;
  int cycle = 0;
  int random_state;
  int errors = 0;
  int writes = 0;
  int lower_reads = 0;
  int upper_reads = 0;
  int partner_reads = 0;
  int switched_reads = 0;
  int crossed_reads = 0;
  int lower_accesses = 0;
  int upper_accesses = 0;
  int lower_edges = 0;
  int upper_edges = 0;
  bit read_pending = 1'b0;
  bit partner_pending = 1'b0;
  bit switch_pending = 1'b0;
  logic [7:0] read_row;

  // recent accesses, for the choice of rows and the counts
  logic [7:0] last_row = '0;
  bit last_was_read = 1'b0;
  logic [7:0] last_write_row = '0;
  bit partner_written_last [256];

  // the macros' timing views charge clock power on every edge, so each macro's
  // clock must run on its own half's accesses alone
  always @(posedge dut.lower_clk)
    lower_edges++;

  always @(posedge dut.upper_clk)
    upper_edges++;

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state & 32'h7fff_ffff;
  endfunction

  function automatic logic [63:0] random_word();
    return {32'(next_random() ^ (next_random() << 16)), 32'(next_random() ^ (next_random() << 16))};
  endfunction

  // Read data is defined only in the cycle after a read. It is compared late in
  // that cycle, once the next access is on the inputs, as the fetch stage takes it.
  task automatic check_read(input logic [7:0] next_row);
    if (!read_pending)
      return;
    if ($isunknown(expected_data)) begin
      errors++;
      $display("ERROR: row %0d read unknown data from the reference", read_row);
    end else if (read_data !== expected_data) begin
      errors++;
      if (errors <= 20)
        $display("ERROR cycle %0d: row %0d (%s half) read %h, expected %h", cycle, read_row,
                 read_row[7] ? "upper" : "lower", read_data, expected_data);
    end
    if (read_row[7])
      upper_reads++;
    else
      lower_reads++;
    partner_reads += int'(partner_pending);
    switched_reads += int'(switch_pending);
    crossed_reads += int'(next_row[7] != read_row[7]);
  endtask

  // one access a cycle, driven on the falling edge
  task automatic access(input bit enable_value, input bit write_value, input logic [7:0] row,
                        input logic [63:0] data);
    @(negedge clk);
    cycle++;
    enable = enable_value;
    write_enable = write_value;
    address = row;
    write_data = data;
    #0.2;
    check_read(row);
    read_pending = enable_value && !write_value;
    read_row = row;
    partner_pending = read_pending && partner_written_last[row];
    switch_pending = read_pending && last_was_read && (last_row[7] != row[7]);
    if (enable_value && row[7])
      upper_accesses++;
    else if (enable_value)
      lower_accesses++;
    if (enable_value) begin
      last_was_read = !write_value;
      last_row = row;
    end
    if (enable_value && write_value) begin
      writes++;
      last_write_row = row;
      partner_written_last[row] = 1'b0;
      partner_written_last[row ^ 8'h80] = 1'b1;
    end
  endtask

  initial begin
    int order [256];
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    for (int row = 0; row < 256; row++)
      partner_written_last[row] = 1'b0;

    // every row written once, in a shuffled order
    for (int row = 0; row < 256; row++)
      order[row] = row;
    for (int i = 255; i > 0; i--) begin
      int j;
      int swap;
      j = next_random() % (i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 256; i++)
      access(1'b1, 1'b1, 8'(order[i]), random_word());

    // random reads and writes, both halves interleaved, often on the row of the other half
    repeat (RANDOM_CYCLES) begin
      int choice;
      logic [7:0] row;
      choice = next_random() % 100;
      if (choice < 40)
        row = 8'(next_random());
      else if (choice < 75)
        row = last_write_row ^ 8'h80;
      else
        row = last_row ^ {next_random() % 2 == 0, 7'b0};
      choice = next_random() % 100;
      if (choice < 10)
        access(1'b0, next_random() % 2 == 0, row, random_word());
      else if (choice < 50)
        access(1'b1, 1'b1, row, random_word());
      else
        access(1'b1, 1'b0, row, random_word());
    end
    access(1'b0, 1'b0, '0, '0);

    $display("lockstep: %0d writes, %0d reads of the lower half, %0d of the upper half", writes, lower_reads,
             upper_reads);
    $display("lockstep: %0d reads of a row whose partner in the other half was written after it", partner_reads);
    $display("lockstep: %0d reads after a read of the other half, %0d followed by an access to the other half",
             switched_reads, crossed_reads);
    if (lower_reads < MINIMUM_CHECKS || upper_reads < MINIMUM_CHECKS || partner_reads < MINIMUM_CHECKS ||
        switched_reads < MINIMUM_CHECKS || crossed_reads < MINIMUM_CHECKS) begin
      errors++;
      $display("ERROR: fewer than %0d reads of some kind", MINIMUM_CHECKS);
    end
    if (lower_edges != lower_accesses || upper_edges != upper_accesses) begin
      errors++;
      $display("ERROR: %0d lower and %0d upper macro clock edges for %0d and %0d accesses", lower_edges, upper_edges,
               lower_accesses, upper_accesses);
    end
    if (errors == 0)
      $display("LOCKSTEP PASS");
    else
      $error("LOCKSTEP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
