// Three-row window of Zeff and thickness codes over two line buffers, feeding median and detection.
module fbd_background (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        code_valid,
  input  logic        code_start,
  input  logic        code_last,
  input  logic [7:0]  zeff0,
  input  logic [7:0]  thickness0,
  input  logic [7:0]  zeff1,
  input  logic [7:0]  thickness1,
  input  logic [7:0]  zeff_threshold,
  input  logic [7:0]  thickness_threshold,
  input  logic [11:0] min_area,
  output logic        px_valid,
  output logic        px_start,
  output logic [39:0] px_data,
  output logic        flag_valid,
  output logic        flag_start,
  output logic        flag_last,
  output logic [1:0]  flag,
  output logic [11:0] centre_min_area
);

  function automatic logic [7:0] minimum(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] maximum(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? b : a;
  endfunction

  // COLUMN AND ROW TRACKING
  // Rows alternate between the line buffers, so each row overwrites the one from two rows before.
  // A word at or beyond the length of the row that it belongs to still holds an older row.
`ifdef FBD_2048
  localparam int BEAT_BITS = 10;
`else
  localparam int BEAT_BITS = 9;
`endif

  logic [BEAT_BITS-1:0] next_column;
  logic [BEAT_BITS-1:0] read_column;
  logic                 row_parity;
  logic                 beat_parity;
  logic [2:0]           rows_seen;     // the current row and the two before it were accepted
  logic [BEAT_BITS-1:0] centre_last;   // last column of the centre row
  logic [BEAT_BITS-1:0] above_last;    // last column of the row above it
  logic                 beat_centre_valid;
  logic                 beat_above_valid;

  assign read_column = code_start ? BEAT_BITS'(0) : next_column;
  assign beat_parity = code_start ? ~row_parity : row_parity;
  assign beat_centre_valid = code_start ? rows_seen[0] : (rows_seen[1] & (next_column <= centre_last));
  assign beat_above_valid = code_start ? rows_seen[1] : (rows_seen[2] & (next_column <= above_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_column <= '0;
      row_parity <= 1'b1;
      rows_seen <= '0;
    end else if (code_valid) begin
      next_column <= read_column + BEAT_BITS'(1);
      row_parity <= beat_parity;
      if (code_start) begin
        rows_seen <= {rows_seen[1:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid & code_start) begin
      centre_last <= next_column - BEAT_BITS'(1);
      above_last <= centre_last;
    end
  end

  // ALIGN 1
  logic        align1_valid;
  logic        align1_start;
  logic [31:0] align1_codes;   // lane 1 Zeff, thickness, lane 0 Zeff, thickness
  logic [BEAT_BITS-1:0] align1_column;
  logic        align1_last;
  logic        align1_parity;
  logic        align1_centre_valid;
  logic        align1_above_valid;
  logic        align1_clk;

  fbd_clock_gate u_align1_gate (
    .clk         (clk),
    .enable      (code_valid),
    .test_enable (scan_en),
    .gated_clk   (align1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align1_valid <= 1'b0;
    end else begin
      align1_valid <= code_valid;
    end
  end

  always_ff @(posedge align1_clk) begin
    align1_start <= code_start;
    align1_codes <= {zeff1, thickness1, zeff0, thickness0};
    align1_column <= read_column;
    align1_last <= code_last;
    align1_parity <= beat_parity;
    align1_centre_valid <= beat_centre_valid;
    align1_above_valid <= beat_above_valid;
  end

  // LINE BUFFERS
  // Both are read at a beat's column, and the one holding the older row takes the beat
  // one cycle later. A read meets that write on one address only when the previous row
  // has one beat, and the wrapper then returns the write data. Rows alternate between
  // the two, so neither sees collisions in consecutive cycles.
  logic [31:0] line1_word;
  logic [31:0] line2_word;

`ifdef FBD_2048
  fbd_sram_1024x32 #(
`else
  fbd_sram_512x32 #(
`endif
    .BACK_TO_BACK (1'b0)
  ) u_line1_ram (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (align1_valid & ~align1_parity),
    .write_address (align1_column),
    .write_data    (align1_codes),
    .read_enable   (code_valid),
    .read_address  (read_column),
    .read_data     (line1_word)
  );

`ifdef FBD_2048
  fbd_sram_1024x32 #(
`else
  fbd_sram_512x32 #(
`endif
    .BACK_TO_BACK (1'b0)
  ) u_line2_ram (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (align1_valid & align1_parity),
    .write_address (align1_column),
    .write_data    (align1_codes),
    .read_enable   (code_valid),
    .read_address  (read_column),
    .read_data     (line2_word)
  );

  // ALIGN 2
  logic        align2_valid;
  logic        align2_start;
  logic [15:0] align2_zeff;    // lane 1, lane 0
  logic        align2_parity;
  logic        align2_centre_valid;
  logic        align2_above_valid;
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
    align2_zeff <= {align1_codes[31:24], align1_codes[15:8]};
    align2_parity <= align1_parity;
    align2_centre_valid <= align1_centre_valid;
    align2_above_valid <= align1_above_valid;
    align2_last <= align1_last;
  end

  // WINDOW
  // Slot 0 is the newest push and slot 1 the centre beat. Each column is sorted once as
  // it enters, so a slot holds the minimum, median and maximum of its three rows, with
  // entries outside their own row as 0. A beat without a centre column pushes an absent
  // slot, so the first row after reset gives no results and a centre row shorter than
  // the row below it ends early. After a row's last beat the window advances once more,
  // with a padding slot if no beat arrives.
  logic             push;
  logic             tail_pending;
  logic             fresh;
  logic             slot0_beat;      // a beat, not padding
  logic             slot0_present;   // a beat with a centre column
  logic [1:0]       slot_start;
  logic [2:0][15:0] slot_low;     // lane 1, lane 0
  logic [2:0][15:0] slot_mid;
  logic [2:0][15:0] slot_high;
  logic [1:0][31:0] slot_codes;   // centre row
  logic [31:0]      centre_word;
  logic [31:0]      above_word;
  logic [15:0]      sorted_low;
  logic [15:0]      sorted_mid;
  logic [15:0]      sorted_high;
  logic             window_clk;

  assign push = align2_valid | tail_pending;
  assign centre_word = align2_parity ? line1_word : line2_word;
  assign above_word = align2_parity ? line2_word : line1_word;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [7:0] above;
      logic [7:0] centre;
      logic [7:0] below;
      logic [7:0] first_low;
      logic [7:0] first_high;
      logic [7:0] second_low;
      above = above_word[16*lane+8 +: 8] & {8{align2_above_valid}};
      centre = centre_word[16*lane+8 +: 8] & {8{align2_centre_valid}};
      below = align2_zeff[8*lane +: 8];
      first_low = minimum(above, centre);
      first_high = maximum(above, centre);
      second_low = minimum(first_high, below);
      sorted_high[8*lane +: 8] = maximum(first_high, below);
      sorted_low[8*lane +: 8] = minimum(first_low, second_low);
      sorted_mid[8*lane +: 8] = maximum(first_low, second_low);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
      slot0_beat <= 1'b0;
      slot0_present <= 1'b0;
      fresh <= 1'b0;
    end else begin
      if (push) begin
        tail_pending <= align2_valid & align2_last;
        slot0_beat <= align2_valid;
        slot0_present <= align2_valid & align2_centre_valid;
      end
      fresh <= push & slot0_present;
    end
  end

  fbd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    slot_start <= {slot_start[0], align2_start};
    slot_low <= {slot_low[1:0], sorted_low};
    slot_mid <= {slot_mid[1:0], sorted_mid};
    slot_high <= {slot_high[1:0], sorted_high};
    slot_codes <= {slot_codes[0], centre_word};
  end

  // MEDIAN INPUTS
  // Columns of a neighbour beat from another row, or of a padding slot, count as Zeff 0.
  // A neighbour beat of the same row keeps its entries even where the centre row has ended.
  logic             left_in_row;
  logic             right_in_row;
  logic             result_last;
  logic [2:0][15:0] slot_mask;
  logic [47:0]      column_low;
  logic [47:0]      column_mid;
  logic [47:0]      column_high;

  assign left_in_row = ~slot_start[1];
  assign right_in_row = slot0_beat & ~slot_start[0];
  assign result_last = ~(slot0_present & ~slot_start[0]);
  assign slot_mask[0] = {16{right_in_row}};
  assign slot_mask[1] = 16'hffff;
  assign slot_mask[2] = {16{left_in_row}};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      column_low[16*(2-i) +: 16] = slot_low[i] & slot_mask[i];
      column_mid[16*(2-i) +: 16] = slot_mid[i] & slot_mask[i];
      column_high[16*(2-i) +: 16] = slot_high[i] & slot_mask[i];
    end
  end

  // ROW SETTINGS
  // Taken when a row's first beat enters the window as the current row, and handed to
  // the centre copy when the next row's first beat enters. The result copy takes the centre
  // copy as a result row's first beat leaves the window and holds it for the whole result
  // row, because the next row's first beat may enter the window in that same cycle.
  logic        settings_load;
  logic        settings_clk;
  logic        result_load;
  logic        result_clk;
  logic [7:0]  current_zeff_threshold;
  logic [7:0]  current_thickness_threshold;
  logic [11:0] current_min_area;
  logic [7:0]  centre_zeff_threshold;
  logic [7:0]  centre_thickness_threshold;
  logic [11:0] centre_row_min_area;
  logic [27:0] result_settings;   // min_area, thickness and Zeff thresholds

  assign settings_load = align2_valid & align2_start;
  assign result_load = push & slot0_present & slot_start[0];

  fbd_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    current_zeff_threshold <= zeff_threshold;
    current_thickness_threshold <= thickness_threshold;
    current_min_area <= min_area;
    centre_zeff_threshold <= current_zeff_threshold;
    centre_thickness_threshold <= current_thickness_threshold;
    centre_row_min_area <= current_min_area;
  end

  fbd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_settings <= {centre_row_min_area, centre_thickness_threshold, centre_zeff_threshold};
  end

  // MEDIAN AND DETECTION
  // The row settings travel through the median stages beside the beats, since result rows
  // can begin on consecutive cycles after short rows.
  logic        median_valid;
  logic        median_start;
  logic        median_last;
  logic [27:0] median_settings;
  logic [31:0] median_codes;
  logic [7:0]  median0;
  logic [7:0]  median1;

  fbd_median u_median (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (fresh),
    .in_start     (slot_start[1]),
    .in_last      (result_last),
    .in_settings  (result_settings),
    .in_codes     (slot_codes[1]),
    .column_low   (column_low),
    .column_mid   (column_mid),
    .column_high  (column_high),
    .out_valid    (median_valid),
    .out_start    (median_start),
    .out_last     (median_last),
    .out_settings (median_settings),
    .out_codes    (median_codes),
    .median0      (median0),
    .median1      (median1)
  );

  fbd_detect u_detect (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .in_valid            (median_valid),
    .in_start            (median_start),
    .in_last             (median_last),
    .in_codes            (median_codes),
    .median0             (median0),
    .median1             (median1),
    .zeff_threshold      (median_settings[7:0]),
    .thickness_threshold (median_settings[15:8]),
    .min_area            (median_settings[27:16]),
    .px_valid            (px_valid),
    .px_start            (px_start),
    .px_data             (px_data),
    .flag_valid          (flag_valid),
    .flag_start          (flag_start),
    .flag_last           (flag_last),
    .flag                (flag),
    .centre_min_area     (centre_min_area)
  );

endmodule
