module engine_thread_table
  import sequencer_pkg::*;
#(
  parameter int THREADS = 16
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           config_enable,
  input  logic [POINTER_BITS-1:0]                        config_start_pointer,

  input  logic [HEADER_BANKS-1:0][7:0]                   pick_thread,

  input  logic [HEADER_BANKS-1:0]                        writeback_valid,
  input  logic [HEADER_BANKS-1:0][7:0]                   writeback_thread,
  input  logic [HEADER_BANKS-1:0][POINTER_BITS-1:0]      writeback_pointer,
  input  logic [HEADER_BANKS-1:0][COUNT_BITS-1:0]        writeback_count,
  input  logic [HEADER_BANKS-1:0]                        writeback_end,

  input  logic [HEADER_BANKS-1:0][7:0]                   allocate_thread,
  input  logic [HEADER_BANKS-1:0][7:0]                   loaded_thread,
  input  logic [HEADER_BANKS-1:0][TAG_BITS-1:0]          loaded_tag,
  input  logic [HEADER_BANKS-1:0][7:0]                   take_thread,
  input  logic [HEADER_BANKS-1:0][7:0]                   release_thread,

  output logic [HEADER_BANKS-1:0][7:0]                   thread_ready,
  output logic [HEADER_BANKS-1:0][7:0]                   thread_free,
  output logic [HEADER_BANKS-1:0][7:0]                   thread_live,
  output logic [HEADER_BANKS-1:0][7:0]                   thread_finished,
  output logic [HEADER_BANKS-1:0][7:0][ACTION_BANKS-1:0] thread_bank,
  output logic [HEADER_BANKS-1:0][7:0][POINTER_BITS-1:0] thread_pointer,
  output logic [HEADER_BANKS-1:0][7:0][COUNT_BITS-1:0]   thread_count,
  output logic [HEADER_BANKS-1:0][7:0][TAG_BITS-1:0]     thread_tag
);

  // thread t = 2 * index + half
  for (genvar h = 0; h < HEADER_BANKS; h++) begin : half
    for (genvar i = 0; i < 8; i++) begin : thread
      if (2 * i + h < THREADS) begin : present
        logic live;
        logic waiting;
        logic ready;
        logic finished;
        logic [POINTER_BITS-1:0] pointer;
        logic [ACTION_BANKS-1:0] bank;
        logic [COUNT_BITS-1:0] count;
        logic [TAG_BITS-1:0] tag;
        logic picked;
        logic returned;

        assign picked = pick_thread[h][i];
        assign returned = writeback_valid[h] & writeback_thread[h][i];

        // state
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            live <= 1'b0;
            waiting <= 1'b0;
            ready <= 1'b0;
            finished <= 1'b0;
          end else begin
            if (allocate_thread[h][i]) begin
              live <= 1'b1;
            end else if (release_thread[h][i]) begin
              live <= 1'b0;
            end

            if (loaded_thread[h][i]) begin
              waiting <= 1'b1;
            end else if (picked) begin
              waiting <= 1'b0;
            end

            if (waiting) begin
              ready <= config_enable & ~picked;
            end else begin
              ready <= (ready & ~picked) | (returned & ~writeback_end[h]);
            end

            if (returned && writeback_end[h]) begin
              finished <= 1'b1;
            end else if (take_thread[h][i]) begin
              finished <= 1'b0;
            end
          end
        end

        // pointer, count and tag
        always_ff @(posedge clk) begin
          // action bank kept one-hot beside the pointer for the pick
          if (waiting && !ready) begin
            pointer <= config_start_pointer;
            bank <= ACTION_BANKS'(1) << config_start_pointer[1:0];
          end else if (returned) begin
            pointer <= writeback_pointer[h];
            bank <= ACTION_BANKS'(1) << writeback_pointer[h][1:0];
          end

          if (loaded_thread[h][i]) begin
            count <= '0;
          end else if (returned) begin
            count <= writeback_count[h];
          end

          if (loaded_thread[h][i]) begin
            tag <= loaded_tag[h];
          end
        end

        assign thread_ready[h][i] = ready;
        assign thread_free[h][i] = ~live;
        assign thread_live[h][i] = live;
        assign thread_finished[h][i] = finished;
        assign thread_bank[h][i] = bank;
        assign thread_pointer[h][i] = pointer;
        assign thread_count[h][i] = count;
        assign thread_tag[h][i] = tag;
      end else begin : absent
        assign thread_ready[h][i] = 1'b0;
        assign thread_free[h][i] = 1'b0;
        assign thread_live[h][i] = 1'b0;
        assign thread_finished[h][i] = 1'b0;
        assign thread_bank[h][i] = '0;
        assign thread_pointer[h][i] = '0;
        assign thread_count[h][i] = '0;
        assign thread_tag[h][i] = '0;
      end
    end
  end

endmodule
