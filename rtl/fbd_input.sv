// Pairs the hi and lo input streams into rows of up to 512 beats, or 1,024 in the 2,048-pixel derivative.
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
    WAIT_QUIET,   // after reset or a dropped beat, stray beats are dropped silently
    WAIT_ARMED,   // after the last beat of a full row, the first stray beat is an error
    IN_ROW
  } state_t;

`ifdef FBD_2048
  localparam int BEAT_BITS = 10;
`else
  localparam int BEAT_BITS = 9;
`endif

  state_t               state;
  state_t               state_next;
  logic [BEAT_BITS-1:0] column;   // column of the next beat handed on
  logic                 last_column;

  logic       valid_mismatch;
  logic       user_mismatch;
  logic       both_valid;
  logic       row_start;
  logic       plain_beat;
  logic       waiting;
  logic       accept;
  logic       pass;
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
  // A row start inside a row ends that row short and begins the next one in the same cycle.
  // A set is always pending once a row has been accepted.
  assign waiting = (state == WAIT_QUIET) | (state == WAIT_ARMED);
  assign accept = row_start & cfg_pending_valid;
  assign pass = accept | ((state == IN_ROW) & plain_beat);

  // Errors of two kinds in one cycle give one pulse.
  assign error = valid_mismatch | user_mismatch
               | ((state == IN_ROW) & row_start)
               | ((state == WAIT_ARMED) & plain_beat);

  always_comb begin
    state_next = state;
    if (accept) begin
      state_next = IN_ROW;
    end else if (waiting & both_valid) begin
      state_next = WAIT_QUIET;
    end else if ((state == IN_ROW) & pass & last_column) begin
      state_next = WAIT_ARMED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_QUIET;
      column <= '0;
    end else begin
      state <= state_next;
      if (accept) begin
        column <= BEAT_BITS'(1);
      end else if (pass) begin
        column <= column + BEAT_BITS'(1);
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
      beat_valid <= pass;
      beat_start <= accept;
      error_pulse <= error;
    end
  end

  // Pixels load in every cycle, as zero for idle cycles, so they need no enable.
  always_ff @(posedge clk) begin
    beat_hi <= hi_tdata & {24{pass}};
    beat_lo <= lo_tdata & {24{pass}};
  end

  // ROW CONFIGURATION
  // Co-registration holds a row's start beat until the row's fifth beat, or for a shorter row until after the next
  // row start, and every copy of the row's set is taken within 14 cycles after that. A new set is therefore taken only
  // 20 cycles or more after the previous row's fifth beat, so the row after a row of fewer than five beats keeps its set.
  logic [4:0] settle;       // cycles until a new set may be taken
  logic       fifth_seen;   // the previous row has five beats
  logic       fifth_beat;
  logic       take;

  assign fifth_beat = pass & ~accept & (column == BEAT_BITS'(4));
  assign take = accept & fifth_seen & (settle == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      fifth_seen <= 1'b1;
    end else begin
      if (accept) begin
        fifth_seen <= 1'b0;
      end else if (fifth_beat) begin
        fifth_seen <= 1'b1;
      end
      if (fifth_beat) begin
        settle <= 5'd19;
      end else if (settle != 5'd0) begin
        settle <= settle - 5'd1;
      end
    end
  end

  fbd_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_row <= cfg_pending;
  end

endmodule
