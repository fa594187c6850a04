// ============================================================================
// gdr_prep.sv : chunk preparation from the Gram SRAM
// ============================================================================
module gdr_prep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         slot,
  output logic         busy,
  output logic         done,
  output logic         gram_ce,
  output logic         gram_we,
  output logic [5:0]   gram_addr,
  output logic [255:0] gram_wdata,
  input  logic [255:0] gram_rdata
);

  logic         gated_clk;
  logic         launch;
  logic [2:0]   load_step;
  logic         read_back;
  logic [255:0] read_word;

  logic         load_read;
  logic [5:0]   load_address;
  logic [1:0]   load;
  logic         begin_prefix;

  logic         decay_adding;
  logic [31:0]  decay_a;
  logic [31:0]  decay_b;
  logic [31:0]  solve_a;
  logic [31:0]  solve_b;
  logic [31:0]  add_a;
  logic [31:0]  add_b;
  logic [31:0]  sum;

  logic         stream_valid;
  logic [1:0]   stream_kind;
  logic [3:0]   stream_row;
  logic [3:0]   stream_column;
  logic [31:0]  stream_value;

  logic         request_read;
  logic         request_write;
  logic [5:0]   request_address;
  logic [255:0] request_data;
  logic         finished;

  // ----------------------------------------------------------------------------
  // Control on the ungated clock
  // ----------------------------------------------------------------------------
  // The top routes the port to the Gram SRAM of slot, so slot is not used here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      launch    <= 1'b0;
      done      <= 1'b0;
      gram_ce   <= 1'b0;
      gram_we   <= 1'b0;
      gram_addr <= 6'd0;
      read_back <= 1'b0;
    end else begin
      launch    <= start;
      done      <= finished;
      gram_ce   <= load_read | request_read | request_write;
      gram_we   <= request_write;
      gram_addr <= load_read ? load_address : request_address;
      read_back <= gram_ce & ~gram_we;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  gdr_clock_gate u_gate (
    .clk          (clk),
    .enable       (busy),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  // ----------------------------------------------------------------------------
  // Log-decay load
  // ----------------------------------------------------------------------------
  // Words 32 and 33 are read in the first two cycles and reach read_word
  // three cycles later.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      load_step <= 3'd0;
    end else if (launch) begin
      load_step <= 3'd1;
    end else if (load_step != 3'd0) begin
      load_step <= load_step + 3'd1;
    end
  end

  assign load_read    = launch || (load_step == 3'd1);
  assign load_address = {5'b10000, ~launch};
  assign load         = {load_step == 3'd4, load_step == 3'd3};
  assign begin_prefix = load_step == 3'd5;

  // ----------------------------------------------------------------------------
  // SRAM data
  // ----------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    gram_wdata <= request_data;
    if (read_back) begin
      read_word <= gram_rdata;
    end
  end

  // ----------------------------------------------------------------------------
  // Shared adder
  // ----------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    add_a <= decay_adding ? decay_a : solve_a;
    add_b <= decay_adding ? decay_b : solve_b;
  end

  gdr_fp32_add u_add (
    .clk (gated_clk),
    .a   (add_a),
    .b   (add_b),
    .sum (sum)
  );

  // ----------------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------------
  gdr_decay u_decay (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .load          (load),
    .read_word     (read_word),
    .begin_prefix  (begin_prefix),
    .adding        (decay_adding),
    .add_a         (decay_a),
    .add_b         (decay_b),
    .sum           (sum),
    .stream_valid  (stream_valid),
    .stream_kind   (stream_kind),
    .stream_row    (stream_row),
    .stream_column (stream_column),
    .stream_value  (stream_value)
  );

  gdr_gram_solve u_solve (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .stream_valid    (stream_valid),
    .stream_kind     (stream_kind),
    .stream_row      (stream_row),
    .stream_column   (stream_column),
    .stream_value    (stream_value),
    .read_word       (read_word),
    .add_a           (solve_a),
    .add_b           (solve_b),
    .sum             (sum),
    .request_read    (request_read),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .finished        (finished)
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  start_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> !busy);
  one_port_user : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(load_read && (request_read || request_write)));

endmodule
