// ============================================================================
// gdr_state_bank.sv : two state sets of four 256x64 SRAMs
// ============================================================================
module gdr_state_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Key block reads of phase A, all four SRAMs of a set
  input  logic         block_read_valid,
  input  logic         block_read_set,
  input  logic [7:0]   block_read_address,
  output logic [255:0] block_data,

  // Phase C read and write of one state word
  input  logic         word_read_valid,
  input  logic         word_read_set,
  input  logic [1:0]   word_read_sram,
  input  logic [7:0]   word_read_address,
  output logic [63:0]  word_data,
  input  logic         word_write_valid,
  input  logic         word_write_set,
  input  logic [1:0]   word_write_sram,
  input  logic [7:0]   word_write_address,
  input  logic [63:0]  word_write_data,

  // Swap-out reads and swap-in writes
  input  logic         swap_read_valid,
  input  logic         swap_read_set,
  input  logic [7:0]   swap_read_address,
  output logic [255:0] swap_data,
  input  logic         swap_write_valid,
  input  logic         swap_write_set,
  input  logic [1:0]   swap_write_sram,
  input  logic [7:0]   swap_write_address,
  input  logic [63:0]  swap_write_data
);

  logic        ce    [2][4];
  logic        we    [2][4];
  logic [7:0]  addr  [2][4];
  logic [63:0] wdata [2];
  logic [63:0] rdata [2][4];

  // ----------------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------------
  logic       read_block [2][4];
  logic       read_swap  [2][4];
  logic       read_word  [2][4];
  logic       write_swap [2][4];
  logic       taken      [2][4];
  logic       write_word [2][4];

  logic       deferred;
  logic       deferred_set;
  logic [1:0] deferred_sram;
  logic [7:0] deferred_address;

  logic       word_pending;
  logic       word_set;
  logic [1:0] word_sram;
  logic [7:0] word_address;

  // A phase C write waits one cycle when a phase C read takes its SRAM. Key
  // block and swap accesses never meet it, because they keep 24 cycles away
  // from the C steps of their set.
  assign word_pending = deferred | word_write_valid;
  assign word_set     = deferred ? deferred_set : word_write_set;
  assign word_sram    = deferred ? deferred_sram : word_write_sram;
  assign word_address = deferred ? deferred_address : word_write_address;

  for (genvar set = 0; set < 2; set++) begin : gen_set
    for (genvar sram = 0; sram < 4; sram++) begin : gen_sram
      assign read_block[set][sram] = block_read_valid & (block_read_set == 1'(set));
      assign read_swap[set][sram]  = swap_read_valid & (swap_read_set == 1'(set));
      assign read_word[set][sram]  = word_read_valid & (word_read_set == 1'(set)) & (word_read_sram == 2'(sram));
      assign write_swap[set][sram] = swap_write_valid & (swap_write_set == 1'(set)) & (swap_write_sram == 2'(sram));
      assign taken[set][sram]      = read_block[set][sram] | read_swap[set][sram] | read_word[set][sram] | write_swap[set][sram];
      assign write_word[set][sram] = word_pending & (word_set == 1'(set)) & (word_sram == 2'(sram)) & !taken[set][sram];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ce[set][sram] <= 1'b0;
          we[set][sram] <= 1'b0;
        end else begin
          ce[set][sram] <= taken[set][sram] | write_word[set][sram];
          we[set][sram] <= write_swap[set][sram] | write_word[set][sram];
        end
      end

      always_ff @(posedge clk) begin
        if (read_block[set][sram]) begin
          addr[set][sram] <= block_read_address;
        end else if (read_swap[set][sram]) begin
          addr[set][sram] <= swap_read_address;
        end else if (read_word[set][sram]) begin
          addr[set][sram] <= word_read_address;
        end else if (write_swap[set][sram]) begin
          addr[set][sram] <= swap_write_address;
        end else begin
          addr[set][sram] <= word_address;
        end
      end
    end

    logic swap_load;
    logic word_load;

    assign swap_load = swap_write_valid & (swap_write_set == 1'(set));
    assign word_load = word_write_valid & (word_write_set == 1'(set));

    gdr_slice_hold #(
      .WIDTH (64)
    ) u_wdata (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (swap_load | word_load),
      .d       (swap_load ? swap_write_data : word_write_data),
      .q       (wdata[set])
    );
  end

  // ----------------------------------------------------------------------------
  // Deferred phase C write
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= word_pending & word_read_valid & (word_read_set == word_set) & (word_read_sram == word_sram);
    end
  end

  always_ff @(posedge clk) begin
    if (word_write_valid) begin
      deferred_set     <= word_write_set;
      deferred_sram    <= word_write_sram;
      deferred_address <= word_write_address;
    end
  end

  // ----------------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------------
  gdr_sram_256x64 u_state_set0_sram0 (
    .clk          (clk),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .ce           (ce[0][0]),
    .we           (we[0][0]),
    .addr         (addr[0][0]),
    .wdata        (wdata[0]),
    .rdata        (rdata[0][0])
  );

  gdr_sram_256x64 u_state_set0_sram1 (
    .clk          (clk),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .ce           (ce[0][1]),
    .we           (we[0][1]),
    .addr         (addr[0][1]),
    .wdata        (wdata[0]),
    .rdata        (rdata[0][1])
  );

  gdr_sram_256x64 u_state_set0_sram2 (
    .clk          (clk),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .ce           (ce[0][2]),
    .we           (we[0][2]),
    .addr         (addr[0][2]),
    .wdata        (wdata[0]),
    .rdata        (rdata[0][2])
  );

  gdr_sram_256x64 u_state_set0_sram3 (
    .clk          (clk),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .ce           (ce[0][3]),
    .we           (we[0][3]),
    .addr         (addr[0][3]),
    .wdata        (wdata[0]),
    .rdata        (rdata[0][3])
  );

  gdr_sram_256x64 u_state_set1_sram0 (
    .clk          (clk),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .ce           (ce[1][0]),
    .we           (we[1][0]),
    .addr         (addr[1][0]),
    .wdata        (wdata[1]),
    .rdata        (rdata[1][0])
  );

  gdr_sram_256x64 u_state_set1_sram1 (
    .clk          (clk),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .ce           (ce[1][1]),
    .we           (we[1][1]),
    .addr         (addr[1][1]),
    .wdata        (wdata[1]),
    .rdata        (rdata[1][1])
  );

  gdr_sram_256x64 u_state_set1_sram2 (
    .clk          (clk),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .ce           (ce[1][2]),
    .we           (we[1][2]),
    .addr         (addr[1][2]),
    .wdata        (wdata[1]),
    .rdata        (rdata[1][2])
  );

  gdr_sram_256x64 u_state_set1_sram3 (
    .clk          (clk),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .ce           (ce[1][3]),
    .we           (we[1][3]),
    .addr         (addr[1][3]),
    .wdata        (wdata[1]),
    .rdata        (rdata[1][3])
  );

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------
  logic       block_set;
  logic       swap_set;
  logic       word_read_set_q;
  logic [1:0] word_read_sram_q;

  always_ff @(posedge clk) begin
    if (block_read_valid) begin
      block_set <= block_read_set;
    end
    if (swap_read_valid) begin
      swap_set <= swap_read_set;
    end
    if (word_read_valid) begin
      word_read_set_q  <= word_read_set;
      word_read_sram_q <= word_read_sram;
    end
  end

  assign block_data = {rdata[block_set][3], rdata[block_set][2], rdata[block_set][1], rdata[block_set][0]};
  assign swap_data  = {rdata[swap_set][3], rdata[swap_set][2], rdata[swap_set][1], rdata[swap_set][0]};
  assign word_data  = rdata[word_read_set_q][word_read_sram_q];

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  logic [1:0] word_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || !deferred) begin
      word_wait <= 2'd0;
    end else begin
      word_wait <= word_wait + 2'd1;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : gen_check_set
    for (genvar sram = 0; sram < 4; sram++) begin : gen_check_sram
      always @(posedge clk) begin
        if (rst_n) begin
          assert ($countones({read_block[set][sram], read_swap[set][sram], read_word[set][sram], write_swap[set][sram]}) <= 1)
            else $error("state bank: set %0d SRAM %0d has two accesses in one cycle", set, sram);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_pending && (block_read_valid && block_read_set == word_set || swap_read_valid && swap_read_set == word_set)))
        else $error("state bank: key block or swap read meets a phase C write");
      assert (!(deferred && word_write_valid))
        else $error("state bank: phase C write while another one waits");
      assert (!(word_pending && swap_write_valid && swap_write_set == word_set))
        else $error("state bank: swap-in write to the set of a phase C write");
      assert (!deferred || word_wait == 2'd0)
        else $error("state bank: phase C write waited more than one cycle");
    end
  end

endmodule
