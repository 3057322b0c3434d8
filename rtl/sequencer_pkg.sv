package sequencer_pkg;

  // vector and link
  localparam int VECTOR_BITS = 1024;
  localparam int WORD_BITS = 64;
  localparam int VECTOR_WORDS = VECTOR_BITS / WORD_BITS;
  localparam int BEAT_BITS = 256;
  localparam int BEATS = VECTOR_BITS / BEAT_BITS;
  localparam int TAG_BITS = 16;

  // engine sizes
  localparam int ENGINES = 8;
  localparam int COLUMNS = ENGINES / 2;
  localparam int POINTER_BITS = 10;
  localparam int ACTION_BANKS = 4;
  localparam int ACTION_ROW_BITS = 8;
  localparam int HEADER_BANKS = 2;
  localparam int HEADER_ROW_BITS = 7;
  localparam int COUNT_BITS = 10;
  localparam int FIELD_BITS = 32;

  // action word
  localparam int OPERATION_HIGH = 63;
  localparam int OPERATION_LOW = 62;
  localparam int NEXT_HIGH = 61;
  localparam int NEXT_LOW = 52;
  localparam int LAST_BIT = 51;
  localparam int OFFSET_HIGH = 50;
  localparam int OFFSET_LOW = 41;
  localparam int WIDTH_HIGH = 40;
  localparam int WIDTH_LOW = 36;
  localparam int IMMEDIATE_HIGH = 31;
  localparam int IMMEDIATE_LOW = 0;

  typedef enum logic [1:0] {
    OP_COMPARE = 2'd0,
    OP_MASK = 2'd1,
    OP_ADD = 2'd2,
    OP_SET = 2'd3
  } operation_t;

  // register map, byte offsets
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CONTROL = 16'h004;
  localparam logic [15:0] REG_START_POINTER = 16'h008;
  localparam logic [15:0] REG_ACTION_LIMIT = 16'h00C;
  localparam logic [15:0] REG_STATUS = 16'h010;
  localparam logic [15:0] REG_PROGRAM_ADDRESS = 16'h014;
  localparam logic [15:0] REG_PROGRAM_DATA_LOW = 16'h018;
  localparam logic [15:0] REG_PROGRAM_DATA_HIGH = 16'h01C;
  localparam logic [15:0] REG_VECTORS_IN = 16'h020;
  localparam logic [15:0] REG_VECTORS_OUT = 16'h024;
  localparam logic [15:0] REG_LIMIT_EVENTS = 16'h028;
  localparam logic [15:0] REG_ACTIONS_ENGINE = 16'h040;
  localparam logic [15:0] REG_THREADS_ENGINE = 16'h060;

  localparam logic [31:0] ID_VALUE = 32'h05EC_0001;

  // status register bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_LIMIT_SEEN = 1;
  localparam int STATUS_LIVE = 2;

  // core reset is held this many clk cycles after the synchronized rst_n rises
  localparam int RESET_STRETCH_CYCLES = 32;

  // the last column's action stores write a program word at the clk edge this many
  // cycles after the edge at which the register block's broadcast register takes
  // it: the spine register, the column stages, the engine's pin register, its
  // write buffer and the store's write
  localparam int PROGRAM_WRITE_CYCLES = COLUMNS + 4;

  // front end waits this many hclk cycles after hresetn rises before a new transfer
  localparam int AHB_RESET_HOLDOFF_CYCLES = 8;

endpackage
