// ============================================================================
// lsw_power_ctl.sv : window mode switch, clamps, bank clock and reset
// ============================================================================

module lsw_power_ctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  // Configuration, clk copy
  input  logic       ctrl_window,
  input  logic       ctrl_loaded,

  // Window power pins
  output logic       win_off_ok,
  input  logic       win_rail_on,
  input  logic       win_pgood,

  // Block state
  input  logic       block_empty,
  input  logic       sweep_busy,

  // Bank power controls
  output logic       clamp_enable,
  output logic       bank_clock_enable,
  output logic       bank_rst_n,
  output logic       bank_reset,

  // Mode
  output logic       ingress_stop,
  output logic       line_accept,
  output logic       tex_accept,
  output logic       flush,
  output logic       sweep_start,

  // STATUS bits
  output logic [3:0] status
);

  localparam int OFF_CYCLES    = 256;
  localparam int SETTLE_CYCLES = 256;
  localparam int WAIT_CYCLES   = 64;
  localparam int RESET_CYCLES  = 16;
  localparam int OPEN_CYCLES   = 2;

  typedef enum logic [3:0] {
    OFF          = 4'd0,
    SETTLE       = 4'd1,
    WAIT_RAIL    = 4'd2,
    BANK_RESET   = 4'd3,
    OPENING      = 4'd4,
    DRAIN_BYPASS = 4'd5,
    WINDOW       = 4'd6,
    DRAIN_WINDOW = 4'd7,
    CLOSE        = 4'd8,
    STOP_CLOCK   = 4'd9,
    HOLD_RESET   = 4'd10,
    LOST         = 4'd11
  } state_t;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic rail_on_sync;
  logic pgood_sync;

  lsw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_rail_on_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (win_rail_on),
    .q     (rail_on_sync)
  );

  lsw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_pgood_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (win_pgood),
    .q     (pgood_sync)
  );

  // ==========================================================================
  // State machine
  // ==========================================================================

  state_t     state_q;
  state_t     state_next;
  logic [8:0] count_q;
  logic       clamp_q;
  logic [1:0] opened_q;
  logic       pgood_previous_q;
  logic       starting;
  logic       fall;
  logic       loss;
  logic       dip;
  logic       rail_good;

  // A rail loss is a power-good fall while the clamps are open, and a fall
  // before they open only sends the restart back to its count. A fall
  // reaches pgood_sync two cycles after the pin, so it is judged against
  // the clamp register of two cycles before, the cycle in which the pin
  // fell. Window mode waits for the judgement of the opening's cycle, so a
  // quad never enters the window ahead of a fall that is no rail loss.
  assign starting  = (state_q == BANK_RESET) || (state_q == OPENING) || (state_q == DRAIN_BYPASS);
  assign fall      = pgood_previous_q && !pgood_sync;
  assign loss      = fall && opened_q[1] && (state_q != LOST);
  assign dip       = fall && !opened_q[1] && starting;
  assign rail_good = rail_on_sync && pgood_sync;

  always_comb begin
    state_next = state_q;
    if (loss) begin
      state_next = LOST;
    end else if (dip) begin
      state_next = WAIT_RAIL;
    end else begin
      case (state_q)
        OFF: begin
          if (ctrl_loaded && ctrl_window && (count_q == 9'(OFF_CYCLES - 1))) begin
            state_next = SETTLE;
          end
        end
        SETTLE: begin
          if (!ctrl_window) begin
            state_next = OFF;
          end else if (count_q == 9'(SETTLE_CYCLES - 1)) begin
            state_next = WAIT_RAIL;
          end
        end
        WAIT_RAIL: begin
          if (!ctrl_window) begin
            state_next = OFF;
          end else if (rail_good && (count_q == 9'(WAIT_CYCLES - 1))) begin
            state_next = BANK_RESET;
          end
        end
        BANK_RESET: begin
          if (count_q == 9'(RESET_CYCLES - 1)) begin
            state_next = OPENING;
          end
        end
        OPENING: begin
          if (count_q == 9'(OPEN_CYCLES - 1)) begin
            state_next = DRAIN_BYPASS;
          end
        end
        DRAIN_BYPASS: begin
          if (block_empty && opened_q[0]) begin
            state_next = WINDOW;
          end
        end
        WINDOW: begin
          if (!ctrl_window) begin
            state_next = DRAIN_WINDOW;
          end
        end
        DRAIN_WINDOW: begin
          if (block_empty) begin
            state_next = CLOSE;
          end
        end
        CLOSE: begin
          state_next = STOP_CLOCK;
        end
        STOP_CLOCK: begin
          state_next = HOLD_RESET;
        end
        HOLD_RESET: begin
          state_next = OFF;
        end
        LOST: begin
          if (!sweep_busy) begin
            state_next = OFF;
          end
        end
        default: begin
          state_next = OFF;
        end
      endcase
    end
  end

  // Cycles with win_off_ok high, of settling, of good rail in the wait,
  // of bank reset and of opening. The count saturates in OFF.
  logic [8:0] count_next;

  always_comb begin
    count_next = '0;
    if (state_next == state_q) begin
      case (state_q)
        OFF: begin
          if (count_q != 9'(OFF_CYCLES - 1)) begin
            count_next = count_q + 1'b1;
          end else begin
            count_next = count_q;
          end
        end
        WAIT_RAIL: begin
          if (rail_good) begin
            count_next = count_q + 1'b1;
          end
        end
        SETTLE, BANK_RESET, OPENING: begin
          count_next = count_q + 1'b1;
        end
        default: begin
          count_next = '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= OFF;
      count_q <= '0;
    end else begin
      state_q <= state_next;
      count_q <= count_next;
    end
  end

  // ==========================================================================
  // Always-on control registers
  // ==========================================================================

  logic rail_lost_q;
  logic window_q;
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_q           <= 1'b1;
      opened_q          <= 2'b00;
      pgood_previous_q  <= 1'b0;
      bank_clock_enable <= 1'b0;
      bank_rst_n        <= 1'b0;
      win_off_ok        <= 1'b1;
      rail_lost_q       <= 1'b0;
      window_q          <= 1'b0;
      busy_q            <= 1'b0;
    end else begin
      clamp_q           <= !((state_next == DRAIN_BYPASS) || (state_next == WINDOW) || (state_next == DRAIN_WINDOW));
      opened_q          <= {opened_q[0], !clamp_q};
      pgood_previous_q  <= pgood_sync;
      bank_clock_enable <= (state_next == BANK_RESET) || (state_next == OPENING) || (state_next == DRAIN_BYPASS) || (state_next == WINDOW) || (state_next == DRAIN_WINDOW) || (state_next == CLOSE);
      bank_rst_n        <= (state_next == OPENING) || (state_next == DRAIN_BYPASS) || (state_next == WINDOW) || (state_next == DRAIN_WINDOW) || (state_next == CLOSE) || (state_next == STOP_CLOCK);
      win_off_ok        <= (state_next == OFF);
      // STATUS copies of line_accept and of 'switching', registered so
      // that the ring_clk synchronizers see one flop each, not a decode of
      // the state register (their values follow state_q in every cycle).
      window_q          <= (state_next == WINDOW) || (state_next == DRAIN_WINDOW);
      busy_q            <= (state_next != OFF) && (state_next != WINDOW);
      if (loss) begin
        rail_lost_q <= 1'b1;
      end
    end
  end

  // The raw pin closes the clamps in the cycle the rail fails.
  assign clamp_enable = (clamp_q || !win_pgood) && !scan_mode;
  assign bank_reset   = !bank_rst_n;

  // ==========================================================================
  // Mode
  // ==========================================================================

  assign line_accept  = (state_q == WINDOW) || (state_q == DRAIN_WINDOW);
  assign tex_accept   = line_accept && pgood_sync;
  assign flush        = (state_q == LOST);
  assign sweep_start  = loss;

  always_comb begin
    case (state_q)
      DRAIN_BYPASS, DRAIN_WINDOW, CLOSE, STOP_CLOCK, HOLD_RESET, LOST: ingress_stop = 1'b1;
      default:                                                          ingress_stop = 1'b0;
    endcase
  end

  assign status[0] = window_q;
  assign status[1] = win_off_ok;
  assign status[2] = rail_lost_q;
  assign status[3] = busy_q;

endmodule
