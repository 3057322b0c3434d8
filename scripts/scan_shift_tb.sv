`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_expected.svh"

  localparam int WINDOW = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift clock, 10 ns
  always #5 clk = ~clk;

  // every other input floats: with scan_en high the flops ignore D
  `SCAN_TOP dut (
    .clk(clk),
`ifdef SCAN_HCLK
    .hclk(clk),
`endif
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // pattern, one xorshift stream a chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][cycle] = state[7];
      end
    end
  end

  function automatic bit fits(int chain, int length, bit inverted);
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // outputs are read on the falling edge, before the next bit goes in
  initial begin
    int measured_total;
    int failures;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    measured_total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      length = -1;
      for (int candidate = 0; candidate <= CYCLES - WINDOW && length < 0; candidate++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          if (fits(chain, candidate, polarity[0])) begin
            length = candidate;
            inverted = polarity[0];
          end
        end
      end
      if (length < 0) begin
        $display("chain %0d: FAIL, the pattern never arrives", chain);
        failures++;
      end else if (length != EXPECTED_LENGTH[chain] || inverted != EXPECTED_INVERSION[chain]) begin
        $display("chain %0d: FAIL, %0d flops %0s, expected %0d %0s", chain, length,
                 inverted ? "inverted" : "true", EXPECTED_LENGTH[chain],
                 EXPECTED_INVERSION[chain] ? "inverted" : "true");
        failures++;
      end else begin
        $display("chain %0d: %0d flops, data %0s, %0d bits compared", chain, length,
                 inverted ? "inverted" : "true", CYCLES - length);
      end
      if (length > 0) begin
        measured_total += length;
      end
    end

    if (measured_total != SCAN_FLOPS) begin
      $display("chains hold %0d flops of %0d", measured_total, SCAN_FLOPS);
      failures++;
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d faults", failures);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, measured_total);
    end
    $finish;
  end

endmodule
