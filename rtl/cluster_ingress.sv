module cluster_ingress
  import sequencer_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [TAG_BITS-1:0]  in_tag,
  output logic                 vector_ready,
  input  logic                 beat_read,
  output logic [BEAT_BITS-1:0] head_data,
  output logic [TAG_BITS-1:0]  head_tag,
  output logic                 first_beat_accepted,
  output logic                 last_beat_accepted
);

  localparam int VECTORS_HELD = 2;
  localparam int DEPTH = VECTORS_HELD * BEATS;
  localparam int ENTRY_BITS = $clog2(DEPTH);
  localparam int SLOT_BITS = $clog2(VECTORS_HELD);
  localparam int BEAT_INDEX_BITS = $clog2(BEATS);
  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(BEATS - 1);

  logic                    edge_valid;
  logic [BEAT_BITS-1:0]    edge_data;
  logic [TAG_BITS-1:0]     edge_tag;
  logic [BEAT_BITS-1:0]    beat_store [DEPTH];
  logic [TAG_BITS-1:0]     tag_store [VECTORS_HELD];
  logic [ENTRY_BITS-1:0]   write_pointer;
  logic [ENTRY_BITS-1:0]   read_pointer;
  logic [ENTRY_BITS:0]     beat_count;
  logic [ENTRY_BITS:0]     beat_count_next;
  logic [SLOT_BITS:0]      vector_count;
  logic                    vector_start;
  logic                    ready_next;

  // edge registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      edge_valid <= 1'b0;
    else
      edge_valid <= in_valid & in_ready;
  end

  always_ff @(posedge clk) begin
    edge_data <= in_data;
    edge_tag <= in_tag;
  end

  // vectors are four entries, aligned, so the low pointer bits give the beat
  assign first_beat_accepted = edge_valid & (write_pointer[BEAT_INDEX_BITS-1:0] == '0);
  assign last_beat_accepted = edge_valid & (write_pointer[BEAT_INDEX_BITS-1:0] == LAST_BEAT);
  assign vector_start = beat_read & (read_pointer[BEAT_INDEX_BITS-1:0] == '0);

  // buffer, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_beat
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] stored;

    sequencer_clock_gate u_gate (
      .clk         (clk),
      .enable      (edge_valid && write_pointer == ENTRY_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= edge_data;
    end

    assign beat_store[entry] = stored;
  end

  for (genvar slot = 0; slot < VECTORS_HELD; slot++) begin : g_tag
    logic                slot_clk;
    logic [TAG_BITS-1:0] stored;

    sequencer_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_beat_accepted && write_pointer[ENTRY_BITS-1 -: SLOT_BITS] == SLOT_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= edge_tag;
    end

    assign tag_store[slot] = stored;
  end

  assign head_data = beat_store[read_pointer];
  assign head_tag = tag_store[read_pointer[ENTRY_BITS-1 -: SLOT_BITS]];
  assign vector_ready = (vector_count != '0);

  // fill level
  // a beat may be taken at the pin in the cycle that in_ready is computed,
  // so the current in_ready counts as one more beat
  assign beat_count_next = beat_count + (ENTRY_BITS+1)'(edge_valid) - (ENTRY_BITS+1)'(beat_read);
  assign ready_next = (beat_count_next + (ENTRY_BITS+1)'(in_ready)) < (ENTRY_BITS+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      beat_count <= '0;
      vector_count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (edge_valid)
        write_pointer <= write_pointer + 1'b1;
      if (beat_read)
        read_pointer <= read_pointer + 1'b1;
      beat_count <= beat_count_next;
      vector_count <= vector_count + (SLOT_BITS+1)'(last_beat_accepted) - (SLOT_BITS+1)'(vector_start);
      in_ready <= ready_next;
    end
  end

endmodule
