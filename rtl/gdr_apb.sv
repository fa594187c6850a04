// ============================================================================
// gdr_apb.sv : APB slave with core-domain registers
// ============================================================================
module gdr_apb (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk,
  input  logic         rst_n_pin,
  input  logic         core_rst_n,
  output logic         control_enable,
  input  logic         status_busy,
  input  logic         status_link,
  input  logic         status_active_set,
  input  logic [1:0]   status_valid,
  input  logic [1:0]   status_dirty,
  input  logic         error_head,
  input  logic         error_overrun,
  input  logic         chunk_done,
  input  logic         header_taken,
  input  logic         swap_out_done,
  input  logic         swap_in_done,
  input  logic [15:0]  tag0,
  input  logic [15:0]  tag1
);

  logic        apb_rst_n;
  logic        apb_rst_n_core;
  logic        core_rst_n_apb;
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [3:0]  request_register;
  logic        request_write;
  logic [15:0] request_data;
  logic [3:0]  access_register;
  logic        access_write;
  logic [15:0] access_data;
  logic [31:0] response_data;
  logic [31:0] response_seen;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  gdr_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n_out   (apb_rst_n)
  );

  gdr_reset_sync u_apb_reset_core_sync (
    .clk         (clk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n_out   (apb_rst_n_core)
  );

  gdr_reset_sync u_core_reset_apb_sync (
    .clk         (pclk),
    .async_rst_n (rst_n_pin),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n_apb)
  );

  // --------------------------------------------------------------------------
  // Handshake synchronizers
  // --------------------------------------------------------------------------
  // Payload and read data are held while the handshake is up and cross in
  // synchronizers of their own beside the request and the acknowledge.
  gdr_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Write data bits 15:2 take the top of the payload, so that the bits
  // below keep their places in the routed synchronizer.
  gdr_sync #(.WIDTH(21)) u_payload_sync (
    .clk (clk),
    .d   ({request_data[15:2], request_register, request_write, request_data[1:0]}),
    .q   ({access_data[15:2], access_register, access_write, access_data[1:0]})
  );

  gdr_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  gdr_sync #(.WIDTH(32)) u_response_sync (
    .clk (pclk),
    .d   (response_data),
    .q   (response_seen)
  );

  // --------------------------------------------------------------------------
  // Domains
  // --------------------------------------------------------------------------
  gdr_apb_bridge u_bridge (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .core_rst_n       (core_rst_n_apb),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata[15:0]),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request          (request),
    .request_register (request_register),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge_seen (acknowledge_seen),
    .response_data    (response_seen)
  );

  gdr_apb_registers u_registers (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .apb_rst_n         (apb_rst_n_core),
    .request_seen      (request_seen),
    .access_register   (access_register),
    .access_write      (access_write),
    .access_data       (access_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .control_enable    (control_enable),
    .status_busy       (status_busy),
    .status_link       (status_link),
    .status_active_set (status_active_set),
    .status_valid      (status_valid),
    .status_dirty      (status_dirty),
    .error_head        (error_head),
    .error_overrun     (error_overrun),
    .chunk_done        (chunk_done),
    .header_taken      (header_taken),
    .swap_out_done     (swap_out_done),
    .swap_in_done      (swap_in_done),
    .tag0              (tag0),
    .tag1              (tag1)
  );

endmodule
