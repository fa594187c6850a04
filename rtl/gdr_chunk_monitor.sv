// ============================================================================
// gdr_chunk_monitor.sv : chunk cycle count against a limit
// ============================================================================
module gdr_chunk_monitor
  import gdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        header_taken,
  input  logic        chunk_done,
  input  logic        limit_write,
  input  logic        max_clear,
  input  logic [15:0] write_data,
  output logic [15:0] cycles_last,
  output logic [15:0] cycles_max,
  output logic [15:0] cycle_limit,
  output logic        slow_crossing
);

  localparam logic [15:0] LIMIT_RESET = 16'(128000 / DOT_WIDTH);
  localparam logic [15:0] COUNT_FULL  = 16'hFFFF;

  logic        header_event;
  logic        running;
  logic [1:0]  waiting;
  logic [2:0]  headers;
  logic [15:0] count;
  logic        above;
  logic        over;

  // --------------------------------------------------------------------------
  // Event alignment
  // --------------------------------------------------------------------------
  // chunk_done rises two cycles after the edge at which the last output word
  // moved, and header_taken one cycle after the header edge. One more stage
  // on the header puts both events two cycles behind their port edges, so
  // the count equals the distance between the port edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_event <= 1'b0;
    end else begin
      header_event <= header_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Running count
  // --------------------------------------------------------------------------
  // Only the oldest open chunk counts. Headers behind it wait in a count, and
  // a completion hands the counter to the next one at once, since its start
  // is then the later of the two edges.
  assign headers       = {1'b0, waiting} + {2'b00, header_event};
  assign over          = running & ((count > cycle_limit) | (count == COUNT_FULL));
  assign slow_crossing = over & ~above;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      waiting <= 2'd0;
      count   <= 16'd0;
      above   <= 1'b0;
    end else if (chunk_done) begin
      running <= (headers != 3'd0);
      waiting <= (headers != 3'd0) ? 2'(headers - 3'd1) : 2'd0;
      count   <= 16'd1;
      above   <= 1'b0;
    end else if (running) begin
      waiting <= 2'(headers);
      count   <= (count == COUNT_FULL) ? COUNT_FULL : count + 16'd1;
      above   <= above | over;
    end else if (header_event) begin
      running <= 1'b1;
      count   <= 16'd1;
      above   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // A clear of the maximum that meets a completion is applied first, so the
  // maximum then holds the completed chunk's count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_last <= 16'd0;
      cycles_max  <= 16'd0;
      cycle_limit <= LIMIT_RESET;
    end else begin
      if (chunk_done) begin
        cycles_last <= count;
      end
      if (chunk_done && (max_clear || count > cycles_max)) begin
        cycles_max <= count;
      end else if (max_clear) begin
        cycles_max <= 16'd0;
      end
      if (limit_write) begin
        cycle_limit <= write_data;
      end
    end
  end

endmodule
