module engine_slot
  import sequencer_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [COUNT_BITS-1:0]                  config_action_limit,

  input  logic [7:0]                             pick_thread,
  input  logic [ACTION_BANKS-1:0]                pick_bank,
  input  logic [7:0][POINTER_BITS-1:0]           thread_pointer,
  input  logic [7:0][COUNT_BITS-1:0]             thread_count,
  output logic [ACTION_ROW_BITS-1:0]             fetch_row,
  input  logic [ACTION_BANKS-1:0][WORD_BITS-1:0] bank_read_data,

  output logic                                   read_enable,
  output logic [HEADER_ROW_BITS-1:0]             read_address,
  input  logic [WORD_BITS-1:0]                   read_data,
  output logic                                   write_enable,
  output logic [HEADER_ROW_BITS-1:0]             write_address,
  output logic [WORD_BITS-1:0]                   write_data,
  output logic [WORD_BITS-1:0]                   write_mask,

  output logic                                   writeback_valid,
  output logic [7:0]                             writeback_thread,
  output logic [POINTER_BITS-1:0]                writeback_pointer,
  output logic [COUNT_BITS-1:0]                  writeback_count,
  output logic                                   writeback_end,
  output logic                                   writeback_limit,
  output logic [FIELD_BITS-1:0]                  extracted_field
);

  localparam int OFFSET_BITS = OFFSET_HIGH - OFFSET_LOW + 1;
  localparam int WIDTH_BITS = WIDTH_HIGH - WIDTH_LOW + 1;
  localparam int SHIFT_BITS = 6;

  // bits at and above the field width
  function automatic logic [FIELD_BITS-1:0] fill_above(input logic [WIDTH_BITS-1:0] width_minus_one);
    logic [FIELD_BITS-1:0] fill;
    for (int i = 0; i < FIELD_BITS; i++) begin
      fill[i] = (i > int'(width_minus_one));
    end
    return fill;
  endfunction

  // fetch
  logic [POINTER_BITS-1:0] fetch_pointer;
  logic [COUNT_BITS-1:0]   fetch_count;
  logic [2:0]              fetch_index;

  always_comb begin
    fetch_pointer = '0;
    fetch_count = '0;
    fetch_index = '0;
    for (int i = 0; i < 8; i++) begin
      fetch_pointer = fetch_pointer | ({POINTER_BITS{pick_thread[i]}} & thread_pointer[i]);
      fetch_count = fetch_count | ({COUNT_BITS{pick_thread[i]}} & thread_count[i]);
      fetch_index = fetch_index | ({3{pick_thread[i]}} & 3'(i));
    end
  end

  assign fetch_row = fetch_pointer[POINTER_BITS-1:2];

  logic                    fetched_valid;
  logic [ACTION_BANKS-1:0] fetched_bank;
  logic [2:0]              fetched_index;
  logic [POINTER_BITS-1:0] fetched_pointer;
  logic [COUNT_BITS-1:0]   fetched_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      fetched_bank <= '0;
    end else begin
      fetched_valid <= |pick_bank;
      fetched_bank <= pick_bank;
    end
  end

  always_ff @(posedge clk) begin
    fetched_index <= fetch_index;
    fetched_pointer <= fetch_pointer;
    fetched_count <= fetch_count;
  end

  // action: bank output steered to the slot
  logic [WORD_BITS-1:0] steered_word;

  always_comb begin
    steered_word = '0;
    for (int b = 0; b < ACTION_BANKS; b++) begin
      steered_word = steered_word | ({WORD_BITS{fetched_bank[b]}} & bank_read_data[b]);
    end
  end

  logic                    action_valid;
  logic [1:0]              action_operation;
  logic [POINTER_BITS-1:0] action_next;
  logic                    action_last;
  logic [OFFSET_BITS-1:0]  action_offset;
  logic [WIDTH_BITS-1:0]   action_width;
  logic [FIELD_BITS-1:0]   action_immediate;
  logic [2:0]              action_index;
  logic [POINTER_BITS-1:0] action_pointer_next;
  logic [COUNT_BITS-1:0]   action_count_next;
  logic                    action_limit;
  logic [COUNT_BITS-1:0]   fetched_count_next;
  logic [3:0]              unused_reserved;

  assign unused_reserved = steered_word[IMMEDIATE_HIGH+4:IMMEDIATE_HIGH+1];
  assign fetched_count_next = fetched_count + 1'b1;

  // the action that brings the count to the limit or past it ends the program;
  // a limit of 0 stands for 1,024, and the count taken one bit wider cannot wrap
  logic [COUNT_BITS:0] fetched_count_wide;
  logic [COUNT_BITS:0] limit_wide;

  assign fetched_count_wide = {1'b0, fetched_count} + 1'b1;
  assign limit_wide = {(config_action_limit == '0), config_action_limit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_valid <= 1'b0;
    end else begin
      action_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    action_operation <= steered_word[OPERATION_HIGH:OPERATION_LOW];
    action_next <= steered_word[NEXT_HIGH:NEXT_LOW];
    action_last <= steered_word[LAST_BIT];
    action_offset <= steered_word[OFFSET_HIGH:OFFSET_LOW];
    action_width <= steered_word[WIDTH_HIGH:WIDTH_LOW];
    action_immediate <= steered_word[IMMEDIATE_HIGH:IMMEDIATE_LOW];
    action_index <= fetched_index;
    action_pointer_next <= fetched_pointer + 1'b1;
    action_count_next <= fetched_count_next;
    action_limit <= (fetched_count_wide >= limit_wide);
  end

  // decode
  logic [FIELD_BITS-1:0] action_fill;

  assign action_fill = fill_above(action_width);
  assign read_enable = action_valid & (action_operation != OP_SET);
  assign read_address = {action_index, action_offset[OFFSET_BITS-1:SHIFT_BITS]};

  logic                    decode_valid;
  logic [1:0]              decode_operation;
  logic [POINTER_BITS-1:0] decode_next;
  logic                    decode_end;
  logic                    decode_limit;
  logic [OFFSET_BITS-1:0]  decode_offset;
  logic [WIDTH_BITS-1:0]   decode_width;
  logic [FIELD_BITS-1:0]   decode_fill;
  logic [7:0]              decode_shift_coarse;
  logic [7:0]              decode_shift_fine;
  logic [FIELD_BITS-1:0]   decode_immediate;
  logic [2:0]              decode_index;
  logic [POINTER_BITS-1:0] decode_pointer_next;
  logic [COUNT_BITS-1:0]   decode_count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= action_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_operation <= action_operation;
    decode_next <= action_next;
    decode_end <= action_last | action_limit;
    decode_limit <= action_limit & ~action_last;
    decode_offset <= action_offset;
    decode_width <= action_width;
    decode_fill <= action_fill;
    decode_shift_coarse <= 8'(1) << action_offset[SHIFT_BITS-1:3];
    decode_shift_fine <= 8'(1) << action_offset[2:0];
    decode_immediate <= action_immediate | action_fill;
    decode_index <= action_index;
    decode_pointer_next <= action_pointer_next;
    decode_count_next <= action_count_next;
  end

  // extract: bits from above bit 63 read as ones
  // the shift runs as two one-hot selects, by eight and by one, to keep the stage after the register file short
  localparam int COARSE_BITS = FIELD_BITS + 7;

  logic [2*WORD_BITS-1:0] extended_word;
  logic [COARSE_BITS-1:0] coarse_shifted;
  logic [FIELD_BITS-1:0]  field;

  assign extended_word = {{WORD_BITS{1'b1}}, read_data};

  always_comb begin
    coarse_shifted = '0;
    for (int k = 0; k < 8; k++) begin
      coarse_shifted = coarse_shifted | ({COARSE_BITS{decode_shift_coarse[k]}} & extended_word[8*k +: COARSE_BITS]);
    end
  end

  always_comb begin
    field = decode_fill;
    for (int m = 0; m < 8; m++) begin
      field = field | ({FIELD_BITS{decode_shift_fine[m]}} & coarse_shifted[m +: FIELD_BITS]);
    end
  end

  logic                    extract_valid;
  logic [1:0]              extract_operation;
  logic [POINTER_BITS-1:0] extract_next;
  logic                    extract_end;
  logic                    extract_limit;
  logic [OFFSET_BITS-1:0]  extract_offset;
  logic [WIDTH_BITS-1:0]   extract_width;
  logic [FIELD_BITS-1:0]   extract_field;
  logic [FIELD_BITS-1:0]   extract_immediate;
  logic [2:0]              extract_index;
  logic [POINTER_BITS-1:0] extract_pointer_next;
  logic [COUNT_BITS-1:0]   extract_count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    extract_operation <= decode_operation;
    extract_next <= decode_next;
    extract_end <= decode_end;
    extract_limit <= decode_limit;
    extract_offset <= decode_offset;
    extract_width <= decode_width;
    extract_field <= field;
    extract_immediate <= decode_immediate;
    extract_index <= decode_index;
    extract_pointer_next <= decode_pointer_next;
    extract_count_next <= decode_count_next;
  end

  assign extracted_field = extract_field;

  // execute
  logic                    taken;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [FIELD_BITS-1:0]   result;

  assign taken = (extract_field == extract_immediate);

  always_comb begin
    if (extract_operation == OP_COMPARE && !taken) begin
      next_pointer = extract_pointer_next;
    end else begin
      next_pointer = extract_next;
    end
  end

  always_comb begin
    case (extract_operation)
      OP_MASK: result = extract_field & extract_immediate;
      OP_ADD: result = extract_field + extract_immediate;
      default: result = extract_immediate;
    endcase
  end

  logic                    execute_valid;
  logic                    execute_write;
  logic [POINTER_BITS-1:0] execute_pointer;
  logic                    execute_end;
  logic                    execute_limit;
  logic [OFFSET_BITS-1:0]  execute_offset;
  logic [WIDTH_BITS-1:0]   execute_width;
  logic [FIELD_BITS-1:0]   execute_result;
  logic [2:0]              execute_index;
  logic [COUNT_BITS-1:0]   execute_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= extract_valid;
    end
  end

  always_ff @(posedge clk) begin
    execute_write <= (extract_operation != OP_COMPARE);
    execute_pointer <= next_pointer;
    execute_end <= extract_end;
    execute_limit <= extract_limit;
    execute_offset <= extract_offset;
    execute_width <= extract_width;
    execute_result <= result;
    execute_index <= extract_index;
    execute_count <= extract_count_next;
  end

  // write: result and mask shifted back into the word
  logic [WORD_BITS-1:0] placed_data;
  logic [WORD_BITS-1:0] placed_mask;

  assign placed_data = {{(WORD_BITS-FIELD_BITS){1'b0}}, execute_result} << execute_offset[SHIFT_BITS-1:0];
  assign placed_mask = {{(WORD_BITS-FIELD_BITS){1'b0}}, ~fill_above(execute_width)} << execute_offset[SHIFT_BITS-1:0];

  assign write_enable = execute_valid & execute_write;
  assign write_address = {execute_index, execute_offset[OFFSET_BITS-1:SHIFT_BITS]};
  assign write_data = placed_data;
  assign write_mask = placed_mask;

  // pointer table update
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      writeback_thread[i] = (execute_index == 3'(i));
    end
  end

  assign writeback_valid = execute_valid;
  assign writeback_pointer = execute_pointer;
  assign writeback_count = execute_count;
  assign writeback_end = execute_end;
  assign writeback_limit = execute_limit;

endmodule
