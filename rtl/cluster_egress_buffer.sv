module cluster_egress_buffer
  import sequencer_pkg::*;
#(
  parameter int BUFFER_BEATS = 15,
  localparam int ENTRY_BITS = $clog2(BUFFER_BEATS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 collect_valid,
  input  logic [BEAT_BITS-1:0] collect_data,
  input  logic [TAG_BITS-1:0]  collect_tag,
  output logic                 buffer_read,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [TAG_BITS-1:0]  out_tag,
  output logic                 vector_departed
);

  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(BUFFER_BEATS - 1);
  localparam int BEAT_INDEX_BITS = $clog2(BEATS);
  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(BEATS - 1);

  logic [BEAT_BITS-1:0]       beat_store [BUFFER_BEATS];
  logic [TAG_BITS-1:0]        tag_store [BUFFER_BEATS];
  logic [BEAT_BITS-1:0]       head_data;
  logic [TAG_BITS-1:0]        head_tag;
  logic [ENTRY_BITS-1:0]      write_pointer;
  logic [ENTRY_BITS-1:0]      read_pointer;
  logic [ENTRY_BITS-1:0]      read_pointer_advanced;
  logic [ENTRY_BITS-1:0]      read_pointer_if_ready;
  logic [ENTRY_BITS-1:0]      read_pointer_if_waiting;
  logic [ENTRY_BITS:0]        beat_count;
  logic                       read_pending;
  logic                       buffer_empty;
  logic                       read_if_ready;
  logic                       read_if_waiting;
  logic                       output_load;
  logic                       output_clk;
  logic [BEAT_INDEX_BITS-1:0] out_beat;
  logic [BEAT_INDEX_BITS-1:0] out_beat_if_ready;
  logic                       departure_if_ready;

  // buffer, one clock gate per entry
  for (genvar entry = 0; entry < BUFFER_BEATS; entry++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] stored_data;
    logic [TAG_BITS-1:0]  stored_tag;

    sequencer_clock_gate u_gate (
      .clk         (clk),
      .enable      (collect_valid && write_pointer == ENTRY_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= collect_data;
      stored_tag <= collect_tag;
    end

    assign beat_store[entry] = stored_data;
    assign tag_store[entry] = stored_tag;
  end

  // the depth is not a power of two, so the read is a plain select
  always_comb begin
    head_data = '0;
    head_tag = '0;
    for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
      if (read_pointer == ENTRY_BITS'(entry)) begin
        head_data = beat_store[entry];
        head_tag = tag_store[entry];
      end
    end
  end

  // out_ready is not registered at the pin, so it only selects between next states
  // formed from registers. The beat count takes each read a cycle late, so the buffer
  // holds beat_count minus read_pending beats.
  assign buffer_empty = (beat_count == '0) | ((beat_count == (ENTRY_BITS+1)'(1)) & read_pending);
  assign read_if_ready = !buffer_empty;
  assign read_if_waiting = !out_valid & !buffer_empty;

  assign read_pointer_advanced = (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
  assign read_pointer_if_ready = read_if_ready ? read_pointer_advanced : read_pointer;
  assign read_pointer_if_waiting = read_if_waiting ? read_pointer_advanced : read_pointer;

  assign out_beat_if_ready = out_valid ? out_beat + 1'b1 : out_beat;
  assign departure_if_ready = out_valid & (out_beat == LAST_BEAT);

  // same-cycle use of out_ready
  assign output_load = !out_valid | out_ready;
  assign buffer_read = out_ready ? read_if_ready : read_if_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      beat_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (collect_valid)
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      read_pointer <= out_ready ? read_pointer_if_ready : read_pointer_if_waiting;
      read_pending <= buffer_read;
      beat_count <= beat_count + (ENTRY_BITS+1)'(collect_valid) - (ENTRY_BITS+1)'(read_pending);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= out_ready ? !buffer_empty : (out_valid | !buffer_empty);
  end

  // loaded even when the buffer is empty, to keep out_ready off the data enable's logic
  sequencer_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= head_data;
    out_tag <= head_tag;
  end

  // departures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat <= '0;
      vector_departed <= 1'b0;
    end else begin
      if (out_ready)
        out_beat <= out_beat_if_ready;
      vector_departed <= out_ready & departure_if_ready;
    end
  end

endmodule
