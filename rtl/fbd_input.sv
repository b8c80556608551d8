// Pairs the hi and lo input streams into rows of exactly 512 beats.
module fbd_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  hi_tdata,
  input  logic         hi_tvalid,
  input  logic         hi_tuser,
  input  logic [23:0]  lo_tdata,
  input  logic         lo_tvalid,
  input  logic         lo_tuser,
  input  logic [129:0] cfg_pending,
  input  logic         cfg_pending_valid,
  output logic         beat_valid,
  output logic         beat_start,
  output logic [23:0]  beat_hi,
  output logic [23:0]  beat_lo,
  output logic [129:0] cfg_row,
  output logic         error_pulse
);

  typedef enum logic [1:0] {
    WAIT_QUIET,   // after reset or an error, stray beats are dropped
    WAIT_ARMED,   // after the 512th beat, a stray beat is an error
    IN_ROW,
    PADDING
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [8:0] column;   // column of the next beat handed on
  logic       last_column;

  logic       valid_mismatch;
  logic       user_mismatch;
  logic       both_valid;
  logic       row_start;
  logic       plain_beat;
  logic       waiting;
  logic       accept;
  logic       pass;
  logic       pad;
  logic       error;
  logic       cfg_clk;

  // INPUT DECODE
  assign valid_mismatch = hi_tvalid ^ lo_tvalid;
  assign both_valid = hi_tvalid & lo_tvalid;
  assign user_mismatch = both_valid & (hi_tuser ^ lo_tuser);
  assign row_start = both_valid & hi_tuser & lo_tuser;
  assign plain_beat = both_valid & ~hi_tuser & ~lo_tuser;
  assign last_column = &column;

  // ROW FRAMING
  assign waiting = (state == WAIT_QUIET) | (state == WAIT_ARMED);
  assign accept = waiting & row_start & cfg_pending_valid;
  assign pass = accept | ((state == IN_ROW) & plain_beat);
  assign pad = (state == PADDING) | ((state == IN_ROW) & (valid_mismatch | user_mismatch | row_start));

  // Errors of two kinds in one cycle give one pulse.
  assign error = valid_mismatch | user_mismatch
               | ((state == IN_ROW) & row_start)
               | ((state == WAIT_ARMED) & plain_beat);

  always_comb begin
    state_next = state;
    case (state)
      WAIT_QUIET,
      WAIT_ARMED: begin
        if (accept) begin
          state_next = IN_ROW;
        end else if (error | row_start) begin
          state_next = WAIT_QUIET;
        end
      end
      IN_ROW: begin
        if (pass & last_column) begin
          state_next = WAIT_ARMED;
        end else if (pad & last_column) begin
          state_next = WAIT_QUIET;
        end else if (pad) begin
          state_next = PADDING;
        end
      end
      default: begin
        if (last_column) begin
          state_next = WAIT_QUIET;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_QUIET;
      column <= '0;
    end else begin
      state <= state_next;
      if (accept) begin
        column <= 9'd1;
      end else if (pass | pad) begin
        column <= column + 9'd1;
      end
    end
  end

  // BEAT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      beat_valid <= pass | pad;
      beat_start <= accept;
      error_pulse <= error;
    end
  end

  // Pixels load in every cycle, as zero for padding and idle cycles, so they need no enable.
  always_ff @(posedge clk) begin
    beat_hi <= hi_tdata & {24{pass}};
    beat_lo <= lo_tdata & {24{pass}};
  end

  // ROW CONFIGURATION
  fbd_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_row <= cfg_pending;
  end

endmodule
