module engine_unload_gearbox
  import sequencer_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         unload_grant,
  input  logic [HEADER_BANKS-1:0][7:0]                 thread_finished,
  input  logic [HEADER_BANKS-1:0][7:0][TAG_BITS-1:0]   thread_tag,
  input  logic [HEADER_BANKS-1:0]                      read_grant,
  input  logic [HEADER_BANKS-1:0][WORD_BITS-1:0]       read_data,
  output logic [HEADER_BANKS-1:0]                      read_request,
  output logic [HEADER_BANKS-1:0][HEADER_ROW_BITS-1:0] read_address,
  output logic [HEADER_BANKS-1:0][7:0]                 take_thread,
  output logic [HEADER_BANKS-1:0][7:0]                 release_thread,
  output logic [HEADER_BANKS-1:0]                      slot_skip,
  output logic                                         request_next,
  output logic                                         beat_valid_next,
  output logic [BEAT_BITS-1:0]                         beat_data_next,
  output logic [TAG_BITS-1:0]                          beat_tag_next
);

  logic [HEADER_BANKS-1:0]                queued;
  logic                                   head;
  logic                                   send_active;
  logic                                   send_half;
  logic [1:0]                             send_beat;
  logic [1:0]                             pending_requests;
  logic [2:0]                             request_total;
  logic [HEADER_BANKS-1:0]                filled;
  logic [HEADER_BANKS-1:0]                popped;
  logic [HEADER_BANKS-1:0]                remaining;
  logic [HEADER_BANKS-1:0]                queued_next;
  logic [HEADER_BANKS-1:0]                send_done;
  logic                                   start;
  logic                                   current_half;
  logic [1:0]                             current_beat;
  logic [HEADER_BANKS-1:0][BEAT_BITS-1:0] beat_data;
  logic [HEADER_BANKS-1:0][TAG_BITS-1:0]  tag;

  for (genvar h = 0; h < HEADER_BANKS; h++) begin : half
    assign send_done[h] = send_active & (send_beat == 2'd3) & (send_half == 1'(h));

    engine_unload_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .thread_finished(thread_finished[h]),
      .thread_tag(thread_tag[h]),
      .read_grant(read_grant[h]),
      .read_data(read_data[h]),
      .read_request(read_request[h]),
      .read_address(read_address[h]),
      .take_thread(take_thread[h]),
      .release_thread(release_thread[h]),
      .filled(filled[h]),
      .send_done(send_done[h]),
      .send_beat(current_beat),
      .beat_data(beat_data[h]),
      .tag(tag[h]),
      .slot_skip(slot_skip[h])
    );
  end

  // grants are served in request order
  assign start = unload_grant & ~send_active;

  always_comb begin
    for (int h = 0; h < HEADER_BANKS; h++) begin
      popped[h] = start & (head == 1'(h));
    end
  end

  assign remaining = queued & ~popped;
  assign queued_next = remaining | filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      head <= 1'b0;
    end else begin
      queued <= queued_next;
      if (queued_next == 2'b01) begin
        head <= 1'b0;
      end else if (queued_next == 2'b10) begin
        head <= 1'b1;
      end else if (queued_next == 2'b11 && remaining != 2'b11) begin
        head <= (remaining == 2'b10);
      end
    end
  end

  // beat sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_half <= 1'b0;
      send_beat <= '0;
    end else if (start) begin
      send_active <= 1'b1;
      send_half <= head;
      send_beat <= 2'd1;
    end else if (send_active) begin
      send_beat <= send_beat + 1'b1;
      if (send_beat == 2'd3) begin
        send_active <= 1'b0;
      end
    end
  end

  assign current_half = send_active ? send_half : head;
  assign current_beat = send_active ? send_beat : 2'd0;
  assign beat_valid_next = start | send_active;
  assign beat_data_next = beat_data[current_half];
  assign beat_tag_next = tag[current_half];

  // one request pulse per filled buffer
  assign request_total = 3'(pending_requests) + 3'(filled[0]) + 3'(filled[1]);
  assign request_next = (request_total != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_requests <= '0;
    end else begin
      pending_requests <= 2'(request_total - 3'(request_next));
    end
  end

endmodule
