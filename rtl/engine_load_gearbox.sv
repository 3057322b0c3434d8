module engine_load_gearbox
  import sequencer_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       load_valid,
  input  logic [BEAT_BITS-1:0]                       load_data,
  input  logic [TAG_BITS-1:0]                        load_tag,
  input  logic [HEADER_BANKS-1:0][7:0]               thread_free,
  input  logic [HEADER_BANKS-1:0]                    write_grant,
  output logic [HEADER_BANKS-1:0]                    write_request,
  output logic [HEADER_BANKS-1:0][HEADER_ROW_BITS-1:0] write_address,
  output logic [HEADER_BANKS-1:0][WORD_BITS-1:0]     write_data,
  output logic [HEADER_BANKS-1:0][7:0]               allocate_thread,
  output logic [HEADER_BANKS-1:0][7:0]               loaded_thread,
  output logic [HEADER_BANKS-1:0][TAG_BITS-1:0]      loaded_tag,
  output logic [HEADER_BANKS-1:0]                    slot_skip,
  output logic                                       credit_next
);

  logic [1:0]                    beat;
  logic                          target_half;
  logic                          half_one_freer;
  logic [HEADER_BANKS-1:0]       buffer_free;
  logic                          chosen_half;
  logic                          beat_half;
  logic [HEADER_BANKS-1:0]       beat_valid;
  logic [1:0]                    pending_credits;
  logic [2:0]                    credit_total;
  logic [HEADER_BANKS-1:0][3:0]  free_count;

  // beat position within the vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (load_valid) begin
      beat <= beat + 1'b1;
    end
  end

  // buffer choice: the half with more free threads, tie to half 0
  always_comb begin
    for (int h = 0; h < HEADER_BANKS; h++) begin
      free_count[h] = '0;
      for (int i = 0; i < 8; i++) begin
        free_count[h] = free_count[h] + 4'(thread_free[h][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    half_one_freer <= (free_count[1] > free_count[0]);
  end

  always_comb begin
    if (buffer_free[0] && buffer_free[1]) begin
      chosen_half = half_one_freer;
    end else begin
      chosen_half = buffer_free[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid && beat == 2'd0) begin
      target_half <= chosen_half;
    end
  end

  assign beat_half = (beat == 2'd0) ? chosen_half : target_half;

  for (genvar h = 0; h < HEADER_BANKS; h++) begin : half
    assign beat_valid[h] = load_valid & (beat_half == 1'(h));

    engine_load_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid[h]),
      .beat_index(beat),
      .beat_data(load_data),
      .beat_tag(load_tag),
      .thread_free(thread_free[h]),
      .write_grant(write_grant[h]),
      .buffer_free(buffer_free[h]),
      .write_request(write_request[h]),
      .write_address(write_address[h]),
      .write_data(write_data[h]),
      .allocate_thread(allocate_thread[h]),
      .loaded_thread(loaded_thread[h]),
      .loaded_tag(loaded_tag[h]),
      .slot_skip(slot_skip[h])
    );
  end

  // one credit pulse per freed buffer, two after reset
  assign credit_total = 3'(pending_credits) + 3'(|loaded_thread[0]) + 3'(|loaded_thread[1]);
  assign credit_next = (credit_total != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_credits <= 2'd2;
    end else begin
      pending_credits <= 2'(credit_total - 3'(credit_next));
    end
  end

endmodule
