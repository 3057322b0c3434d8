module engine_action_store
  import sequencer_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [HEADER_BANKS-1:0][ACTION_BANKS-1:0]    fetch_bank,
  input  logic [HEADER_BANKS-1:0][ACTION_ROW_BITS-1:0] fetch_row,
  input  logic                                         program_write,
  input  logic [POINTER_BITS-1:0]                      program_address,
  input  logic [WORD_BITS-1:0]                         program_data,
  output logic [ACTION_BANKS-1:0]                      bank_blocked,
  output logic [ACTION_BANKS-1:0][WORD_BITS-1:0]       bank_read_data
);

  logic                       buffer_valid;
  logic [ACTION_BANKS-1:0]    buffer_bank;
  logic [ACTION_ROW_BITS-1:0] buffer_row;
  logic [WORD_BITS-1:0]       buffer_data;

  // the pick masks the bank of a write that arrived this cycle
  always_comb begin
    for (int b = 0; b < ACTION_BANKS; b++) begin
      bank_blocked[b] = program_write & (program_address[1:0] == 2'(b));
    end
  end

  // one-word program write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= program_write;
    end
  end

  always_ff @(posedge clk) begin
    buffer_bank <= bank_blocked;
    buffer_row <= program_address[POINTER_BITS-1:2];
    buffer_data <= program_data;
  end

  // address crossbar and banks
  for (genvar b = 0; b < ACTION_BANKS; b++) begin : bank
    logic                       writing;
    logic                       enable;
    logic [ACTION_ROW_BITS-1:0] address;

    assign writing = buffer_valid & buffer_bank[b];
    assign enable = writing | fetch_bank[0][b] | fetch_bank[1][b];

    always_comb begin
      if (writing) begin
        address = buffer_row;
      end else if (fetch_bank[0][b]) begin
        address = fetch_row[0];
      end else begin
        address = fetch_row[1];
      end
    end

    action_store_bank u_bank (
      .clk(clk),
      .enable(enable),
      .write_enable(writing),
      .address(address),
      .write_data(buffer_data),
      .read_data(bank_read_data[b])
    );
  end

endmodule
