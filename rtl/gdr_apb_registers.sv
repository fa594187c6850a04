// ============================================================================
// gdr_apb_registers.sv : core end of the handshake and register file
// ============================================================================
module gdr_apb_registers (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,
  input  logic        request_seen,
  input  logic [3:0]  access_register,
  input  logic        access_write,
  input  logic [15:0] access_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        control_enable,
  input  logic        status_busy,
  input  logic        status_link,
  input  logic        status_active_set,
  input  logic [1:0]  status_valid,
  input  logic [1:0]  status_dirty,
  input  logic        error_head,
  input  logic        error_overrun,
  input  logic        chunk_done,
  input  logic        header_taken,
  input  logic        swap_out_done,
  input  logic        swap_in_done,
  input  logic [15:0] tag0,
  input  logic [15:0] tag1
);

  typedef enum logic [1:0] {
    CORE_ARM,
    CORE_IDLE,
    CORE_SETTLE,
    CORE_EXECUTE
  } core_state_t;

  localparam logic [31:0] ID_VALUE = 32'h4744_5201;

  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CONTROL     = 4'd1;
  localparam logic [3:0] REG_STATUS      = 4'd2;
  localparam logic [3:0] REG_ERRORS      = 4'd3;
  localparam logic [3:0] REG_CHUNKS      = 4'd4;
  localparam logic [3:0] REG_SWAPS_OUT   = 4'd5;
  localparam logic [3:0] REG_SWAPS_IN    = 4'd6;
  localparam logic [3:0] REG_TAG0        = 4'd7;
  localparam logic [3:0] REG_TAG1        = 4'd8;
  localparam logic [3:0] REG_CYCLES_LAST = 4'd9;
  localparam logic [3:0] REG_CYCLES_MAX  = 4'd10;
  localparam logic [3:0] REG_CYCLE_LIMIT = 4'd11;

  core_state_t state;
  logic        link_clear;
  logic        execute;
  logic        enable;
  logic [2:0]  errors;
  logic [2:0]  errors_cleared;
  logic        chunk_event;
  logic        swap_out_event;
  logic        swap_in_event;
  logic [31:0] chunks;
  logic [31:0] swaps_out;
  logic [31:0] swaps_in;
  logic [31:0] read_value;
  logic        limit_write;
  logic        max_clear;
  logic [15:0] cycles_last;
  logic [15:0] cycles_max;
  logic [15:0] cycle_limit;
  logic        slow_crossing;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // This end is held clear while either reset is asserted and then waits
  // for the request to fall, so a request still high from before the reset
  // is never executed twice. The payload is read one cycle after the
  // request is seen, when its own synchronizer has surely settled.
  assign link_clear = ~core_rst_n | ~apb_rst_n;
  assign execute    = (state == CORE_EXECUTE);

  always_ff @(posedge clk) begin
    if (link_clear) begin
      state       <= CORE_ARM;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        CORE_ARM: begin
          if (!request_seen) begin
            state       <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        CORE_IDLE: begin
          if (request_seen) begin
            state <= CORE_SETTLE;
          end
        end
        CORE_SETTLE: begin
          state <= CORE_EXECUTE;
        end
        CORE_EXECUTE: begin
          state       <= CORE_ARM;
          acknowledge <= 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  // A set pulse wins over a clear in the same cycle, so no event is lost.
  assign errors_cleared = (execute && access_write && access_register == REG_ERRORS) ? access_data[2:0] : 3'b000;

  // Counter pulses are registered first, so a whole cycle is left for the
  // 32-bit increment.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable         <= 1'b1;
      errors         <= 3'b000;
      chunk_event    <= 1'b0;
      swap_out_event <= 1'b0;
      swap_in_event  <= 1'b0;
      chunks         <= 32'd0;
      swaps_out      <= 32'd0;
      swaps_in       <= 32'd0;
    end else begin
      if (execute && access_write && access_register == REG_CONTROL) begin
        enable <= access_data[0];
      end
      errors         <= (errors & ~errors_cleared) | {slow_crossing, error_overrun, error_head};
      chunk_event    <= chunk_done;
      swap_out_event <= swap_out_done;
      swap_in_event  <= swap_in_done;
      if (chunk_event) begin
        chunks <= chunks + 32'd1;
      end
      if (swap_out_event) begin
        swaps_out <= swaps_out + 32'd1;
      end
      if (swap_in_event) begin
        swaps_in <= swaps_in + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chunk cycle monitor
  // --------------------------------------------------------------------------
  assign limit_write = execute && access_write && access_register == REG_CYCLE_LIMIT;
  assign max_clear   = execute && access_write && access_register == REG_CYCLES_MAX;

  gdr_chunk_monitor u_monitor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .header_taken  (header_taken),
    .chunk_done    (chunk_done),
    .limit_write   (limit_write),
    .max_clear     (max_clear),
    .write_data    (access_data),
    .cycles_last   (cycles_last),
    .cycles_max    (cycles_max),
    .cycle_limit   (cycle_limit),
    .slow_crossing (slow_crossing)
  );

  // Read
  always_comb begin
    case (access_register)
      REG_ID:          read_value = ID_VALUE;
      REG_CONTROL:     read_value = {31'd0, enable};
      REG_STATUS:      read_value = {25'd0, status_dirty, status_valid, status_active_set, status_link, status_busy};
      REG_ERRORS:      read_value = {29'd0, errors};
      REG_CHUNKS:      read_value = chunks;
      REG_SWAPS_OUT:   read_value = swaps_out;
      REG_SWAPS_IN:    read_value = swaps_in;
      REG_TAG0:        read_value = {16'd0, tag0};
      REG_TAG1:        read_value = {16'd0, tag1};
      REG_CYCLES_LAST: read_value = {16'd0, cycles_last};
      REG_CYCLES_MAX:  read_value = {16'd0, cycles_max};
      REG_CYCLE_LIMIT: read_value = {16'd0, cycle_limit};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      response_data <= read_value;
    end
  end

  assign control_enable = enable;

endmodule
