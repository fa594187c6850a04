// ============================================================================
// gdr_slice_serializer.sv : 256-bit word to four 64-bit pieces
// ============================================================================
module gdr_slice_serializer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [63:0]  first_piece,
  input  logic [191:0] held_pieces,
  output logic         valid,
  output logic [63:0]  data
);

  logic [1:0] remaining;
  logic       busy;
  logic       gated_clk;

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
  // Output piece
  // ----------------------------------------------------------------------------
  gdr_clock_gate u_gate (
    .clk          (clk),
    .enable       (load | busy),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  // Piece 0 goes from the macro straight to the output flops, so that it
  // leaves in the third cycle after the command. The others come from the
  // word's capture register.
  always_ff @(posedge gated_clk) begin
    if (load) begin
      data <= first_piece;
    end else begin
      case (remaining)
        2'd3:    data <= held_pieces[63:0];
        2'd2:    data <= held_pieces[127:64];
        default: data <= held_pieces[191:128];
      endcase
    end
  end

endmodule
