// -----------------------------------------------------------------------------
// tau_power_seq.sv : slice power sequencer and supply handshake
// -----------------------------------------------------------------------------

module tau_power_seq (
  input  logic clk_core,
  input  logic rst_n,
  input  logic port_rst_n,

  // regulator handshake
  input  logic pwr_sw_good,
  output logic power_request,

  // control
  input  logic want_on,
  input  logic drain_done,

  // slice state
  output logic slices_on,
  output logic slices_on_next,
  output logic aligning,
  output logic slice_clock_enable,
  output logic slice_reset_n,
  output logic fault
);

  typedef enum logic [2:0] {
    STATE_DOWN,
    STATE_OFF,
    STATE_UP,
    STATE_RESET,
    STATE_ON,
    STATE_DRAIN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [2:0] reset_cycles;
  logic [1:0] down_cycles;
  logic       good;
  logic       good_fresh;
  logic       supply_lost;

  // The synchronizer starts from high, so a power-good that is still high
  // from before the reset is waited out rather than missed.
  tau_sync #(
    .RESET_VALUE (1'b1)
  ) u_good_sync (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .async_in (pwr_sw_good),
    .sync_out (good)
  );

  // The synchronizer is two flops deep, so for the first two edges of DOWN
  // good still shows samples of pwr_sw_good taken before the request fell.
  // DOWN counts good low only from its third edge, the first that sees a
  // sample taken after the fall. UP needs no such wait: it is entered only
  // from OFF, which is reached only on such a fresh low, and the regulator
  // keeps good low until the request rises.
  assign good_fresh = down_cycles == 2'd2;

  // Power-good falling while the slices run is a supply fault.
  assign supply_lost = ~good & (state == STATE_RESET || state == STATE_ON || state == STATE_DRAIN);

  // next state
  always_comb begin
    state_next = state;
    case (state)
      STATE_DOWN: begin
        if (good_fresh && !good) begin
          state_next = STATE_OFF;
        end
      end
      STATE_OFF: begin
        if (want_on) begin
          state_next = STATE_UP;
        end
      end
      STATE_UP: begin
        if (!want_on) begin
          state_next = STATE_DOWN;
        end else if (good) begin
          state_next = STATE_RESET;
        end
      end
      STATE_RESET: begin
        if (supply_lost) begin
          state_next = STATE_DOWN;
        end else if (reset_cycles == 3'd7) begin
          state_next = STATE_ON;
        end
      end
      STATE_ON: begin
        if (supply_lost) begin
          state_next = STATE_DOWN;
        end else if (!want_on) begin
          state_next = STATE_DRAIN;
        end
      end
      // drain, and the unused codes
      default: begin
        if (supply_lost || drain_done) begin
          state_next = STATE_DOWN;
        end
      end
    endcase
  end

  // The request is low and the slices clamped after reset, and the state
  // starts in DOWN so that a power-good left high is waited out.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state              <= STATE_DOWN;
      reset_cycles       <= 3'd0;
      down_cycles        <= 2'd0;
      slices_on          <= 1'b0;
      slice_clock_enable <= 1'b0;
      slice_reset_n      <= 1'b0;
      fault              <= 1'b0;
    end else begin
      state              <= state_next;
      reset_cycles       <= (state == STATE_RESET) ? reset_cycles + 3'd1 : 3'd0;
      down_cycles        <= (state != STATE_DOWN) ? 2'd0 :
                            good_fresh             ? 2'd2 : down_cycles + 2'd1;
      slices_on          <= slices_on_next;
      slice_clock_enable <= state_next == STATE_RESET || state_next == STATE_ON ||
                            state_next == STATE_DRAIN;
      slice_reset_n      <= slices_on_next;
      fault              <= supply_lost;
    end
  end

  // The request is a port, so it also falls at the first edge that samples
  // the block reset pin low.
  always_ff @(posedge clk_core) begin
    if (!rst_n || !port_rst_n) begin
      power_request <= 1'b0;
    end else begin
      power_request <= state_next == STATE_UP || state_next == STATE_RESET ||
                       state_next == STATE_ON || state_next == STATE_DRAIN;
    end
  end

  assign slices_on_next = state_next == STATE_ON || state_next == STATE_DRAIN;
  assign aligning       = state == STATE_ON;

endmodule
