module engine_scheduler
  import sequencer_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [HEADER_BANKS-1:0][7:0]                 thread_ready,
  input  logic [HEADER_BANKS-1:0][7:0][ACTION_BANKS-1:0] thread_bank,
  input  logic [ACTION_BANKS-1:0]                      bank_blocked,
  input  logic [HEADER_BANKS-1:0]                      slot_skip,
  output logic [HEADER_BANKS-1:0][7:0]                 pick_thread,
  output logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0]    pick_bank
);

  function automatic logic [7:0] first_of_eight(input logic [7:0] request);
    logic [7:0] grant;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      grant[i] = request[i] & ~seen;
      seen = seen | request[i];
    end
    return grant;
  endfunction

  function automatic logic [3:0] first_of_four(input logic [3:0] request);
    logic [3:0] grant;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      grant[i] = request[i] & ~seen;
      seen = seen | request[i];
    end
    return grant;
  endfunction

  function automatic logic [7:0] above_of_eight(input logic [7:0] grant);
    logic [7:0] above;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      above[i] = seen;
      seen = seen | grant[i];
    end
    return above;
  endfunction

  function automatic logic [3:0] above_of_four(input logic [3:0] grant);
    logic [3:0] above;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      above[i] = seen;
      seen = seen | grant[i];
    end
    return above;
  endfunction

  // round-robin state, thermometer of positions after the last grant
  logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0][7:0] thread_after;
  logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0]      bank_after;
  logic                                           slot_priority;
  logic [HEADER_BANKS-1:0]                        pick_valid;

  logic [HEADER_BANKS-1:0][7:0]                   eligible;
  logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0][7:0] request;
  logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0][7:0] candidate;
  logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0]      available;
  logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0]      first_bank;
  logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0]      second_bank;
  logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0]      chosen_bank;
  logic [HEADER_BANKS-1:0][7:0]                   chosen_thread;
  logic                                           collision;

  // candidates per slot and bank
  always_comb begin
    for (int s = 0; s < HEADER_BANKS; s++) begin
      eligible[s] = thread_ready[s] & ~pick_thread[s];
      for (int b = 0; b < ACTION_BANKS; b++) begin
        for (int i = 0; i < 8; i++) begin
          request[s][b][i] = eligible[s][i] & thread_bank[s][i][b];
        end
        if (|(request[s][b] & thread_after[s][b])) begin
          candidate[s][b] = first_of_eight(request[s][b] & thread_after[s][b]);
        end else begin
          candidate[s][b] = first_of_eight(request[s][b]);
        end
        available[s][b] = (|request[s][b]) & ~bank_blocked[b] & ~slot_skip[s];
      end
    end
  end

  // first and second bank choice per slot
  always_comb begin
    for (int s = 0; s < HEADER_BANKS; s++) begin
      if (|(available[s] & bank_after[s])) begin
        first_bank[s] = first_of_four(available[s] & bank_after[s]);
      end else begin
        first_bank[s] = first_of_four(available[s]);
      end
      if (|(available[s] & ~first_bank[s] & bank_after[s])) begin
        second_bank[s] = first_of_four(available[s] & ~first_bank[s] & bank_after[s]);
      end else begin
        second_bank[s] = first_of_four(available[s] & ~first_bank[s]);
      end
    end
  end

  // bank collision, priority alternates between the slots
  assign collision = |(first_bank[0] & first_bank[1]);

  always_comb begin
    chosen_bank[0] = first_bank[0];
    chosen_bank[1] = first_bank[1];
    if (collision && slot_priority) begin
      chosen_bank[0] = second_bank[0];
    end
    if (collision && !slot_priority) begin
      chosen_bank[1] = second_bank[1];
    end
  end

  always_comb begin
    for (int s = 0; s < HEADER_BANKS; s++) begin
      chosen_thread[s] = '0;
      for (int b = 0; b < ACTION_BANKS; b++) begin
        chosen_thread[s] = chosen_thread[s] | ({8{chosen_bank[s][b]}} & candidate[s][b]);
      end
    end
  end

  // pick registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
      pick_thread <= '0;
      pick_bank <= '0;
      slot_priority <= 1'b0;
    end else begin
      for (int s = 0; s < HEADER_BANKS; s++) begin
        pick_valid[s] <= |chosen_bank[s];
      end
      pick_thread <= chosen_thread;
      pick_bank <= chosen_bank;
      slot_priority <= slot_priority ^ collision;
    end
  end

  // round-robin update one cycle after the pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thread_after <= '0;
      bank_after <= '0;
    end else begin
      for (int s = 0; s < HEADER_BANKS; s++) begin
        if (pick_valid[s]) begin
          bank_after[s] <= above_of_four(pick_bank[s]);
        end
        for (int b = 0; b < ACTION_BANKS; b++) begin
          if (pick_bank[s][b]) begin
            thread_after[s][b] <= above_of_eight(pick_thread[s]);
          end
        end
      end
    end
  end

endmodule
