// ============================================================================
// gdr_tile_bank.sv : value tile and partial tile SRAMs
// ============================================================================
module gdr_tile_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Value tile
  input  logic         value_access_valid,
  input  logic         value_access_write,
  input  logic [5:0]   value_access_word,
  input  logic [255:0] value_access_data,
  input  logic         value_late_valid,
  input  logic [5:0]   value_late_word,
  input  logic [255:0] value_late_data,
  output logic [255:0] value_rdata,
  output logic         value_pending,

  // Partial tile
  input  logic         partial_read_valid,
  input  logic [5:0]   partial_read_word,
  input  logic         partial_late_valid,
  input  logic [5:0]   partial_late_word,
  input  logic [255:0] partial_late_data,
  output logic [255:0] partial_rdata
);

  // ----------------------------------------------------------------------------
  // Value tile
  // ----------------------------------------------------------------------------
  logic         value_ce;
  logic         value_we;
  logic [5:0]   value_addr;
  logic [255:0] value_wdata;

  gdr_slice_tile_port #(
    .MAX_WAIT (5)
  ) u_value_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .access_valid (value_access_valid),
    .access_write (value_access_write),
    .access_word  (value_access_word),
    .access_data  (value_access_data),
    .late_valid   (value_late_valid),
    .late_word    (value_late_word),
    .late_data    (value_late_data),
    .ce           (value_ce),
    .we           (value_we),
    .addr         (value_addr),
    .wdata        (value_wdata),
    .pending      (value_pending)
  );

  gdr_sram_64x256 u_value_tile (
    .clk          (clk),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .ce           (value_ce),
    .we           (value_we),
    .addr         (value_addr),
    .wdata        (value_wdata),
    .rdata        (value_rdata)
  );

  // ----------------------------------------------------------------------------
  // Partial tile
  // ----------------------------------------------------------------------------
  logic         partial_ce;
  logic         partial_we;
  logic [5:0]   partial_addr;
  logic [255:0] partial_wdata;

  gdr_slice_tile_port #(
    .MAX_WAIT (2)
  ) u_partial_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .access_valid (partial_read_valid),
    .access_write (1'b0),
    .access_word  (partial_read_word),
    .access_data  (256'd0),
    .late_valid   (partial_late_valid),
    .late_word    (partial_late_word),
    .late_data    (partial_late_data),
    .ce           (partial_ce),
    .we           (partial_we),
    .addr         (partial_addr),
    .wdata        (partial_wdata),
    .pending      ()
  );

  gdr_sram_64x256 u_partial_tile (
    .clk          (clk),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .ce           (partial_ce),
    .we           (partial_we),
    .addr         (partial_addr),
    .wdata        (partial_wdata),
    .rdata        (partial_rdata)
  );

endmodule
