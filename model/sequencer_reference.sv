package sequencer_reference;

  import sequencer_pkg::*;

  // program image, as broadcast to every action store
  logic [63:0] program_image [1024];
  bit image_written [1024];

  function automatic void clear_image();
    for (int address = 0; address < 1024; address++) begin
      program_image[address] = '0;
      image_written[address] = 1'b0;
    end
  endfunction

  function automatic void write_word(input int address, input logic [63:0] word);
    program_image[address % 1024] = word;
    image_written[address % 1024] = 1'b1;
  endfunction

  // action word fields
  function automatic logic [63:0] action_word(input logic [1:0] operation, input int next_pointer,
                                              input bit last, input int offset, input int width,
                                              input logic [31:0] immediate);
    logic [63:0] word;
    word = '0;
    word[OPERATION_HIGH:OPERATION_LOW] = operation;
    word[NEXT_HIGH:NEXT_LOW] = 10'(next_pointer);
    word[LAST_BIT] = last;
    word[OFFSET_HIGH:OFFSET_LOW] = 10'(offset);
    word[WIDTH_HIGH:WIDTH_LOW] = 5'(width - 1);
    word[IMMEDIATE_HIGH:IMMEDIATE_LOW] = immediate;
    return word;
  endfunction

  // ones at and above the field width
  function automatic logic [31:0] above_width(input int width);
    logic [63:0] ones;
    ones = 64'hFFFF_FFFF_FFFF_FFFF << width;
    return ones[31:0];
  endfunction

  function automatic logic [31:0] field_read(input logic [63:0] word, input int bit_offset, input int width);
    logic [127:0] shifted;
    shifted = {64'hFFFF_FFFF_FFFF_FFFF, word} >> bit_offset;
    return shifted[31:0] | above_width(width);
  endfunction

  // bits beyond 63 and at or above the width are not written
  function automatic logic [63:0] field_write(input logic [63:0] word, input int bit_offset, input int width,
                                              input logic [31:0] value);
    logic [127:0] mask;
    logic [127:0] data;
    mask = {96'b0, ~above_width(width)} << bit_offset;
    data = {96'b0, value} << bit_offset;
    return (word & ~mask[63:0]) | (data[63:0] & mask[63:0]);
  endfunction

  // one program on one vector
  function automatic void run(input logic [1023:0] vector_in, input logic [15:0] tag_in,
                              input logic [9:0] start_pointer, input logic [9:0] action_limit,
                              output logic [1023:0] vector_out, output logic [15:0] tag_out,
                              output int actions, output bit limit_event,
                              output bit last_at_limit, output bit unprimed);
    logic [9:0] pointer;
    logic [63:0] word;
    logic [63:0] header_word;
    logic [31:0] field;
    logic [31:0] immediate;
    logic [31:0] result;
    logic [1:0] operation;
    int limit;
    int word_index;
    int bit_offset;
    int width;
    bit taken;
    bit done;

    pointer = start_pointer;
    limit = (action_limit == 0) ? 1024 : int'(action_limit);
    vector_out = vector_in;
    tag_out = tag_in;
    actions = 0;
    limit_event = 1'b0;
    last_at_limit = 1'b0;
    unprimed = 1'b0;
    done = 1'b0;

    while (!done) begin
      if (!image_written[pointer])
        unprimed = 1'b1;
      word = program_image[pointer];
      operation = word[OPERATION_HIGH:OPERATION_LOW];
      word_index = int'(word[OFFSET_HIGH:OFFSET_LOW + 6]);
      bit_offset = int'(word[OFFSET_LOW + 5:OFFSET_LOW]);
      width = int'(word[WIDTH_HIGH:WIDTH_LOW]) + 1;
      immediate = word[IMMEDIATE_HIGH:IMMEDIATE_LOW] | above_width(width);
      header_word = vector_out[word_index * 64 +: 64];
      field = field_read(header_word, bit_offset, width);
      taken = 1'b1;

      case (operation)
        OP_COMPARE: taken = (field == immediate);
        OP_MASK: result = field & immediate;
        OP_ADD: result = field + immediate;
        default: result = immediate;
      endcase
      if (operation != OP_COMPARE)
        vector_out[word_index * 64 +: 64] = field_write(header_word, bit_offset, width, result);

      actions++;
      if (word[LAST_BIT]) begin
        done = 1'b1;
        last_at_limit = (actions == limit);
      end else if (actions == limit) begin
        done = 1'b1;
        limit_event = 1'b1;
      end
      pointer = taken ? word[NEXT_HIGH:NEXT_LOW] : pointer + 10'd1;
    end
  endfunction

endpackage
