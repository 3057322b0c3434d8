module engine_vector_port
  import sequencer_pkg::*;
(
  input  logic                       clk,
  input  logic                       slot_read_enable,
  input  logic [HEADER_ROW_BITS-1:0] slot_read_address,
  input  logic                       slot_write_enable,
  input  logic [HEADER_ROW_BITS-1:0] slot_write_address,
  input  logic [WORD_BITS-1:0]       slot_write_data,
  input  logic [WORD_BITS-1:0]       slot_write_mask,
  input  logic                       gearbox_read_request,
  input  logic [HEADER_ROW_BITS-1:0] gearbox_read_address,
  input  logic                       gearbox_write_request,
  input  logic [HEADER_ROW_BITS-1:0] gearbox_write_address,
  input  logic [WORD_BITS-1:0]       gearbox_write_data,
  output logic                       gearbox_read_grant,
  output logic                       gearbox_write_grant,
  output logic [WORD_BITS-1:0]       read_data
);

  // the gearboxes take a port only when the slot leaves it free
  logic                       read_enable;
  logic [HEADER_ROW_BITS-1:0] read_address;
  logic                       write_enable;
  logic [HEADER_ROW_BITS-1:0] write_address;
  logic [WORD_BITS-1:0]       write_data;
  logic [WORD_BITS-1:0]       write_mask;

  assign gearbox_read_grant = gearbox_read_request & ~slot_read_enable;
  assign gearbox_write_grant = gearbox_write_request & ~slot_write_enable;

  assign read_enable = slot_read_enable | gearbox_read_request;
  assign read_address = slot_read_enable ? slot_read_address : gearbox_read_address;
  assign write_enable = slot_write_enable | gearbox_write_request;
  assign write_address = slot_write_enable ? slot_write_address : gearbox_write_address;
  assign write_data = slot_write_enable ? slot_write_data : gearbox_write_data;
  assign write_mask = slot_write_enable ? slot_write_mask : {WORD_BITS{1'b1}};

  header_vector_bank u_bank (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

endmodule
