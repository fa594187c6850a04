// ============================================================================
// gdr_egress.sv : output word assembly and queue
// ============================================================================
module gdr_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         piece_valid,
  input  logic [63:0]  piece_data,
  input  logic         drain_issue,
  output logic         drain_ok,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         word_sent
);

  localparam int DEPTH = 4;

  logic [1:0]       piece_count;
  logic [191:0]     assembly;
  logic             word_done;
  logic [255:0]     word;
  logic [255:0]     entry [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] last_occupied;
  logic [DEPTH-1:0] write_select;
  logic             pop;
  logic [2:0]       reserved;
  logic             sent;

  // --------------------------------------------------------------------------
  // Piece assembly
  // --------------------------------------------------------------------------
  // Pieces shift in from the top, so after three of them bits [63:0] hold
  // the first. The fourth goes straight into the queue with them.
  always_ff @(posedge clk) begin
    if (piece_valid) begin
      assembly <= {piece_data, assembly[191:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_count <= 2'd0;
    end else if (piece_valid) begin
      piece_count <= piece_count + 2'd1;
    end
  end

  assign word_done = piece_valid & (piece_count == 2'd3);
  assign word      = {piece_data, assembly};

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  // Entry 0 is the head and drives out_data from its flops. A pop shifts the
  // queue down, and a new word fills the lowest free entry after the shift.
  assign pop           = out_valid & out_ready;
  assign first_free    = ~occupied & {occupied[DEPTH-2:0], 1'b1};
  assign last_occupied = occupied & ~{1'b0, occupied[DEPTH-1:1]};
  assign write_select  = word_done ? (pop ? last_occupied : first_free) : '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH - 1; e++) begin
      if (write_select[e]) begin
        entry[e] <= word;
      end else if (pop) begin
        entry[e] <= entry[e + 1];
      end
    end
    if (write_select[DEPTH-1]) begin
      entry[DEPTH-1] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (word_done && !pop) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    end else if (pop && !word_done) begin
      occupied <= {1'b0, occupied[DEPTH-1:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Drain credit
  // --------------------------------------------------------------------------
  // A launched column holds its place until its word leaves, so words in
  // flight plus words queued never exceed the depth.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
      sent     <= 1'b0;
    end else begin
      sent <= pop;
      if (drain_issue && !pop) begin
        reserved <= reserved + 3'd1;
      end else if (pop && !drain_issue) begin
        reserved <= reserved - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign drain_ok  = (reserved != 3'(DEPTH));
  assign out_valid = occupied[0] & rst_n;
  assign out_data  = entry[0];
  assign word_sent = sent;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  drain_within_credit : assert property (@(posedge clk) disable iff (!rst_n) drain_issue |-> drain_ok);
  queue_never_overflows : assert property (@(posedge clk) disable iff (!rst_n) (word_done && !pop) |-> !occupied[DEPTH-1]);

endmodule
