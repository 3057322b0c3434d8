module cluster_ahb_front
  import sequencer_pkg::*;
#(
  localparam int INDEX_BITS = 5
) (
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  scan_en,
  input  logic                  ahb_hsel,
  input  logic [15:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  input  logic                  core_ready,
  input  logic                  acknowledge,
  input  logic [31:0]           core_read_data,
  output logic                  request,
  output logic [INDEX_BITS-1:0] request_index,
  output logic                  request_write,
  output logic [31:0]           request_write_data
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    ERROR_FIRST = 2'd2,
    ERROR_SECOND = 2'd3
  } front_state_t;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [INDEX_BITS-1:0] LAST_SHARED_INDEX = REG_LIMIT_EVENTS[INDEX_BITS+1:2];
  localparam logic [INDEX_BITS-1:0] FIRST_ENGINE_INDEX = REG_ACTIONS_ENGINE[INDEX_BITS+1:2];
  localparam int HOLDOFF_BITS = $clog2(AHB_RESET_HOLDOFF_CYCLES + 1);
  localparam logic [HOLDOFF_BITS-1:0] HOLDOFF_LAST = HOLDOFF_BITS'(AHB_RESET_HOLDOFF_CYCLES);

  front_state_t              state;
  front_state_t              state_next;
  logic                      transfer;
  logic [INDEX_BITS-1:0]     address_index;
  logic                      address_valid;
  logic                      complete;
  logic                      load_crossing;
  logic                      loaded;
  logic [INDEX_BITS-1:0]     pending_index;
  logic                      pending_write;
  logic [HOLDOFF_BITS-1:0]   holdoff_count;
  logic                      holdoff_done;
  logic                      read_load;
  logic                      read_clk;
  logic                      crossing_clk;

  // address phase decode
  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ));
  assign address_index = ahb_haddr[INDEX_BITS+1:2];
  assign address_valid = (ahb_haddr[15:INDEX_BITS+2] == '0)
                       & (ahb_haddr[1:0] == 2'b00)
                       & (ahb_hsize == SIZE_WORD)
                       & ((address_index <= LAST_SHARED_INDEX) | (address_index >= FIRST_ENGINE_INDEX));

  assign complete = (state == WAIT) & request & acknowledge;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!transfer)
          state_next = IDLE;
        else if (address_valid && core_ready)
          state_next = WAIT;
        else
          state_next = ERROR_FIRST;
      end
      WAIT: begin
        if (!core_ready)
          state_next = ERROR_FIRST;
        else if (complete)
          state_next = IDLE;
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      ahb_hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && (state == IDLE || state == ERROR_SECOND)) begin
      pending_index <= address_index;
      pending_write <= ahb_hwrite;
    end
  end

  assign read_load = complete & core_ready;

  sequencer_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= core_read_data;
  end

  // after its own reset the front end waits for any old acknowledge to fall
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      holdoff_count <= '0;
      holdoff_done <= 1'b0;
    end else if (!holdoff_done) begin
      if (holdoff_count != HOLDOFF_LAST)
        holdoff_count <= holdoff_count + 1'b1;
      else if (!acknowledge)
        holdoff_done <= 1'b1;
    end
  end

  // crossing registers, loaded a cycle before the request rises and held until the acknowledge falls
  assign load_crossing = (state == WAIT) & core_ready & holdoff_done & !loaded & !request & !acknowledge;

  sequencer_clock_gate u_crossing_gate (
    .clk         (hclk),
    .enable      (load_crossing),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    request_index <= pending_index;
    request_write <= pending_write;
    request_write_data <= ahb_hwdata;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      loaded <= 1'b0;
      request <= 1'b0;
    end else if (state_next != WAIT) begin
      loaded <= 1'b0;
      request <= 1'b0;
    end else begin
      if (load_crossing)
        loaded <= 1'b1;
      if (loaded)
        request <= 1'b1;
    end
  end

endmodule
