// ============================================================================
// gdr_apb_bridge.sv : APB end of the register handshake
// ============================================================================
module gdr_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [15:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [3:0]  request_register,
  output logic        request_write,
  output logic [15:0] request_data,
  input  logic        acknowledge_seen,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    BRIDGE_ARM,
    BRIDGE_IDLE,
    BRIDGE_WAIT
  } bridge_state_t;

  localparam logic [9:0] LAST_REGISTER = 10'd11;

  bridge_state_t state;
  logic          mapped;
  logic          start;
  logic          ready;
  logic          error;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  assign mapped = (apb_paddr[1:0] == 2'b00) & (apb_paddr[11:2] <= LAST_REGISTER);

  // A transfer is taken in its setup phase, or in its access phase when the
  // bridge was still busy, but never in the cycle that completes it.
  assign start = apb_psel & ~(apb_penable & ready) & (state == BRIDGE_IDLE);

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  // An unmapped address, or any access while the core is in reset, ends at
  // once with an error. A request that meets a core reset is dropped and
  // ends with an error too. After every request the bridge waits for the
  // acknowledge to fall, and it starts in that state, so a stale acknowledge
  // left by a reset on either side is never taken for a new one.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state   <= BRIDGE_ARM;
      request <= 1'b0;
      ready   <= 1'b0;
      error   <= 1'b0;
    end else begin
      ready <= 1'b0;
      error <= 1'b0;
      case (state)
        BRIDGE_ARM: begin
          if (!acknowledge_seen) begin
            state <= BRIDGE_IDLE;
          end
        end
        BRIDGE_IDLE: begin
          if (start && (!mapped || !core_rst_n)) begin
            ready <= 1'b1;
            error <= 1'b1;
          end else if (start) begin
            request <= 1'b1;
            state   <= BRIDGE_WAIT;
          end
        end
        BRIDGE_WAIT: begin
          if (!core_rst_n) begin
            request <= 1'b0;
            ready   <= 1'b1;
            error   <= 1'b1;
            state   <= BRIDGE_ARM;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            ready   <= 1'b1;
            state   <= BRIDGE_ARM;
          end
        end
        default: begin
          state <= BRIDGE_ARM;
        end
      endcase
    end
  end

  // Request payload, held while the request is high
  always_ff @(posedge pclk) begin
    if (start) begin
      request_register <= apb_paddr[5:2];
      request_write    <= apb_pwrite;
      request_data     <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // The read data settles in its synchronizer no later than the acknowledge,
  // because a pclk period is longer than the crossing bound.
  assign apb_prdata  = response_data;
  assign apb_pready  = ready;
  assign apb_pslverr = error;

endmodule
