// ============================================================================
// gdr_reset_sync.sv : reset synchronizer with synchronous assertion
// ============================================================================
module gdr_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  // Synchronizer
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Two plain flops make assertion synchronous too, so a running domain never
  // sees its reset change inside a setup window.
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
  end

  assign rst_n_out = test_mode ? async_rst_n : assert_stage[1];

endmodule
