// ============================================================================
// gdr_slice_serializer.sv : 256-bit word to four 64-bit pieces
// ============================================================================
module gdr_slice_serializer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [255:0] word,
  output logic         valid,
  output logic [63:0]  data
);

  logic [1:0]   remaining;
  logic [191:0] held;
  logic         busy;
  logic         gated_clk;

  assign busy = remaining != 2'd0;

  // ----------------------------------------------------------------------------
  // Piece count
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= 1'b0;
      remaining <= 2'd0;
    end else begin
      valid     <= load | busy;
      remaining <= load ? 2'd3 : remaining - 2'(busy);
    end
  end

  // ----------------------------------------------------------------------------
  // Pieces
  // ----------------------------------------------------------------------------
  gdr_clock_gate u_gate (
    .clk          (clk),
    .enable       (load | busy),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  // Piece 0 goes straight from the macro to the output flops, so that it
  // leaves in the third cycle after the command.
  always_ff @(posedge gated_clk) begin
    if (load) begin
      data <= word[63:0];
      held <= word[255:64];
    end else begin
      data <= held[63:0];
      held <= {held[191:128], held[191:64]};
    end
  end

endmodule
