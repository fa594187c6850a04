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

  // Each half of the bypass is kept as a net of its own, so the reset pin
  // meets test_mode in one AND gate, which case analysis cuts in functional
  // mode. Folded into the gates that use the reset, the pin kept timing arcs
  // to every register with a synchronous reset. Each synchronizer keeps its
  // own gates, so a bypass stands beside the domain that it resets.
  (* dont_touch *) logic bypass_term;
  (* dont_touch *) logic sync_term;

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

  assign bypass_term = test_mode & async_rst_n;
  assign sync_term = !test_mode & assert_stage[1];
  assign rst_n_out = bypass_term | sync_term;

endmodule
