// Aligns the lo pixels of each row to its hi pixels by row delay and column shift.
module fbd_coreg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic [23:0] beat_hi,
  input  logic [23:0] beat_lo,
  input  logic        delay,
  input  logic [4:0]  shift,
  output logic        pair_valid,
  output logic        pair_start,
  output logic [23:0] pair_hi,
  output logic [23:0] pair_lo,
  output logic        pair_last
);

  localparam int SLOTS = 9;
  localparam int CENTRE = 4;
`ifdef FBD_2048
  localparam int BEAT_BITS = 10;
`else
  localparam int BEAT_BITS = 9;
`endif

  // COLUMN AND ROW TRACKING
  // M0 words at or beyond the previous row's length still hold an older row, so they read as zero.
  logic [BEAT_BITS-1:0] next_column;
  logic [BEAT_BITS-1:0] read_column;
  logic [1:0]           rows_seen;       // bit 1 set once the current row has a previous row
  logic [BEAT_BITS-1:0] previous_last;   // last column of the previous row
  logic                 beat_previous;

  assign read_column = beat_start ? BEAT_BITS'(0) : next_column;
  assign beat_previous = beat_start ? rows_seen[0] : (rows_seen[1] & (next_column <= previous_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_column <= '0;
      rows_seen <= '0;
    end else if (beat_valid) begin
      next_column <= read_column + BEAT_BITS'(1);
      if (beat_start) begin
        rows_seen <= {rows_seen[0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & beat_start) begin
      previous_last <= next_column - BEAT_BITS'(1);
    end
  end

  // ROW SETTINGS
  logic signed [4:0] shift_signed;
  logic [4:0]        shift_index;      // shift limited to -8 .. +8, plus 8
  logic              row_delay;
  logic              beat_delay;
  logic [4:0]        incoming_shift;
  logic [4:0]        active_shift;

  assign shift_signed = shift;
  assign beat_delay = beat_start ? delay : row_delay;

  always_comb begin
    if (shift_signed < -5'sd8) begin
      shift_index = 5'd0;
    end else if (shift_signed > 5'sd8) begin
      shift_index = 5'd16;
    end else begin
      shift_index = shift + 5'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & beat_start) begin
      row_delay <= delay;
      incoming_shift <= shift_index;
    end
  end

  // ALIGN 1
  logic        align1_valid;
  logic        align1_start;
  logic [23:0] align1_hi;
  logic [23:0] align1_lo;
  logic [BEAT_BITS-1:0] align1_column;
  logic        align1_delay;
  logic        align1_previous;
  logic        align1_clk;

  fbd_clock_gate u_align1_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (align1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align1_valid <= 1'b0;
    end else begin
      align1_valid <= beat_valid;
    end
  end

  always_ff @(posedge align1_clk) begin
    align1_start <= beat_start;
    align1_hi <= beat_hi;
    align1_lo <= beat_lo;
    align1_column <= read_column;
    align1_delay <= beat_delay;
    align1_previous <= beat_previous;
  end

  // PREVIOUS ROW MEMORY
  // Every beat is written, and read first only in rows with delay. A column is written one
  // cycle after it is read, so a read meets a write on one address only when the previous
  // row has one beat, and the wrapper then returns the write data.
  logic [31:0] previous_word;

`ifdef FBD_2048
  fbd_sram_1024x32 u_coreg_ram (
`else
  fbd_sram_512x32 u_coreg_ram (
`endif
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (align1_valid),
    .write_address (align1_column),
    .write_data    ({8'd0, align1_lo}),
    .read_enable   (beat_valid & beat_delay),
    .read_address  (read_column),
    .read_data     (previous_word)
  );

  // ALIGN 2
  logic        align2_valid;
  logic        align2_start;
  logic [23:0] align2_hi;
  logic [23:0] align2_lo;
  logic        align2_delay;
  logic        align2_previous;
  logic        align2_last;
  logic        align2_clk;

  fbd_clock_gate u_align2_gate (
    .clk         (clk),
    .enable      (align1_valid),
    .test_enable (scan_en),
    .gated_clk   (align2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align2_valid <= 1'b0;
    end else begin
      align2_valid <= align1_valid;
    end
  end

  always_ff @(posedge align2_clk) begin
    align2_start <= align1_start;
    align2_hi <= align1_hi;
    align2_lo <= align1_lo;
    align2_delay <= align1_delay;
    align2_previous <= align1_previous;
    align2_last <= &align1_column;
  end

  // WINDOW
  // Slot 0 is the newest push and slot CENTRE the beat being emitted. A beat enters with
  // the lo pixels of its own row's delay, and only slots of the centre's row are used, so
  // one window serves both delays across a change between rows. The window advances
  // in each of the four cycles after a row ends: after its last column, or from the push
  // of the next row start on. A padding slot then enters behind the beats of the newest
  // row, which hold, so that row's beats stay adjacent while older rows move on. At most
  // three such beats exist, in slots 0 to HEAD-1.
  localparam int HEAD = 3;

  logic                   push;
  logic                   pad_push;
  logic [2:0]             tail_count;
  logic                   row_open;   // the newest row has not reached its last column
  logic                   fresh;
  logic [CENTRE-1:0]      slot_present;
  logic [HEAD-1:0]        head;
  logic [HEAD-1:0]        slot_hold;
  logic                   window_clk;
  wire  [SLOTS-2:0]       slot_start;
  logic [23:0]            paired_lo;
  wire  [SLOTS-1:0][23:0] slot_lo;
  wire  [CENTRE:0][23:0]  slot_hi;
  wire  [SLOTS-2:0]       start_in;
  wire  [SLOTS-1:0][23:0] lo_in;
  wire  [CENTRE:0][23:0]  hi_in;

  assign paired_lo = align2_delay ? (previous_word[23:0] & {24{align2_previous}}) : align2_lo;
  assign push = align2_valid | (tail_count != 3'd0);
  assign pad_push = ~align2_valid & (tail_count != 3'd0);

  // The held slots run from slot 0 to the lowest slot holding a row start.
  always_comb begin
    logic searching;
    searching = 1'b1;
    for (int i = 0; i < HEAD; i++) begin
      head[i] = searching & slot_present[i];
      searching = searching & slot_present[i] & ~slot_start[i];
    end
    if (searching) begin
      head = '0;
    end
  end

  assign slot_hold = head & {HEAD{pad_push}};

  // A row start that ends a short row begins the tail with its own push.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= '0;
      row_open <= 1'b0;
      slot_present <= '0;
      fresh <= 1'b0;
    end else begin
      if (align2_valid & align2_last) begin
        tail_count <= 3'd4;
      end else if (align2_valid & align2_start & row_open) begin
        tail_count <= 3'd3;
      end else if (tail_count != 3'd0) begin
        tail_count <= tail_count - 3'd1;
      end
      if (align2_valid & align2_last) begin
        row_open <= 1'b0;
      end else if (align2_valid & align2_start) begin
        row_open <= 1'b1;
      end
      if (push) begin
        slot_present[0] <= slot_hold[0] | align2_valid;
        for (int i = 1; i < CENTRE; i++) begin
          if (i >= HEAD || !slot_hold[i]) begin
            slot_present[i] <= slot_present[i-1] & ~slot_hold[i-1];
          end
        end
      end
      fresh <= push & slot_present[CENTRE-1];
    end
  end

  fbd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  assign start_in = {slot_start[SLOTS-3:0], align2_start};
  assign lo_in = {slot_lo[SLOTS-2:0], paired_lo};
  assign hi_in = {slot_hi[CENTRE-1:0], align2_hi};

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        load_clk;
    logic [23:0] lo;

    if (i < HEAD) begin : g_head
      fbd_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & ~slot_hold[i]),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
      );
    end else begin : g_rest
      assign load_clk = window_clk;
    end

    always_ff @(posedge load_clk) begin
      lo <= lo_in[i];
    end

    assign slot_lo[i] = lo;

    if (i < SLOTS - 1) begin : g_start
      logic start;
      always_ff @(posedge load_clk) begin
        start <= start_in[i];
      end
      assign slot_start[i] = start;
    end

    if (i <= CENTRE) begin : g_hi
      logic [23:0] hi;
      always_ff @(posedge load_clk) begin
        hi <= hi_in[i];
      end
      assign slot_hi[i] = hi;
    end
  end

  // The shift switches when the row's first beat moves into the centre slot.
  always_ff @(posedge clk) begin
    if (push & slot_present[CENTRE-1] & slot_start[CENTRE-1]) begin
      active_shift <= incoming_shift;
    end
  end

  // PIXEL SELECT
  logic [SLOTS-1:0]         in_row;
  logic [SLOTS-1:0][23:0]   slot_source;
  logic [31:0][11:0]        window_pixel;   // indexed by the 5-bit shift; entries past the window read zero

  always_comb begin
    in_row[CENTRE] = 1'b1;
    for (int i = CENTRE - 1; i >= 0; i--) begin
      in_row[i] = in_row[i+1] & slot_present[i] & ~slot_start[i];
    end
    for (int i = CENTRE + 1; i < SLOTS; i++) begin
      in_row[i] = in_row[i-1] & ~slot_start[i-1];
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_source[i] = slot_lo[i] & {24{in_row[i]}};
    end
    window_pixel = '0;
    for (int j = 0; j < SLOTS; j++) begin
      window_pixel[2*j] = slot_source[SLOTS-1-j][11:0];
      window_pixel[2*j+1] = slot_source[SLOTS-1-j][23:12];
    end
  end

  // OUTPUT
  // The centre beat is its row's last when the slot behind it holds no beat of the same row.
  logic output_clk;

  fbd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (fresh),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_start <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= fresh;
      pair_start <= fresh & slot_start[CENTRE];
      pair_last <= fresh & ~(slot_present[CENTRE-1] & ~slot_start[CENTRE-1]);
    end
  end

  always_ff @(posedge output_clk) begin
    pair_hi <= slot_hi[CENTRE];
    pair_lo <= {window_pixel[active_shift + 5'd1], window_pixel[active_shift]};
  end

endmodule
