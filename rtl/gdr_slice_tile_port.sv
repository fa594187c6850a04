// ============================================================================
// gdr_slice_tile_port.sv : tile SRAM inputs with one deferred write
// ============================================================================
module gdr_slice_tile_port #(
  parameter int MAX_WAIT = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [5:0]   access_word,
  input  logic [255:0] access_data,
  input  logic         late_valid,
  input  logic [5:0]   late_word,
  input  logic [255:0] late_data,
  output logic         ce,
  output logic         we,
  output logic [5:0]   addr,
  output logic [255:0] wdata,
  output logic         pending
);

  logic [5:0] pending_word;
  logic       issue_late;

  // A late column write waits for a cycle without a read or port write.
  assign issue_late = (pending | late_valid) & !access_valid;

  // ----------------------------------------------------------------------------
  // Macro inputs
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce      <= 1'b0;
      we      <= 1'b0;
      pending <= 1'b0;
    end else begin
      ce      <= access_valid | issue_late;
      we      <= access_valid ? access_write : issue_late;
      pending <= (pending | late_valid) & access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      addr <= access_word;
    end else if (pending) begin
      addr <= pending_word;
    end else begin
      addr <= late_word;
    end
    if (late_valid) begin
      pending_word <= late_word;
    end
  end

  gdr_slice_hold #(
    .WIDTH (256)
  ) u_wdata (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((access_valid & access_write) | late_valid),
    .d       (late_valid ? late_data : access_data),
    .q       (wdata)
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  logic [3:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !pending) begin
      wait_count <= 4'd0;
    end else begin
      wait_count <= wait_count + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(late_valid && pending))
        else $error("tile port: late write while another one waits");
      assert (!(late_valid && access_valid && access_write))
        else $error("tile port: late write meets a port write");
      assert (!(pending && access_valid && access_write))
        else $error("tile port: port write while a late write waits");
      assert (!pending || wait_count < 4'(MAX_WAIT))
        else $error("tile port: late write waited more than %0d cycles", MAX_WAIT);
    end
  end

endmodule
