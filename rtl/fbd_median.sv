// Median of the 3 by 5 Zeff neighbourhood of both pixels of a beat, in four stages.
module fbd_median (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic        in_last,
  input  logic [27:0] in_settings,   // the result row's thresholds and min_area
  input  logic [31:0] in_codes,
  input  logic [47:0] column_low,    // sorted columns 2k-2 .. 2k+3, the first in bits 7:0
  input  logic [47:0] column_mid,
  input  logic [47:0] column_high,
  output logic        out_valid,
  output logic        out_start,
  output logic        out_last,
  output logic [27:0] out_settings,
  output logic [31:0] out_codes,
  output logic [7:0]  median0,
  output logic [7:0]  median1
);

  function automatic logic [7:0] minimum(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] maximum(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? b : a;
  endfunction

  // Lane 0 uses columns 0 to 4 and lane 1 columns 1 to 5. With every column sorted, the
  // median of 15 is the median of 7 candidates: the two largest column minima, the middle
  // three column medians and the two smallest column maxima. Columns 1 to 4 are ranked
  // once for both lanes, and each lane adds its own edge column.

  // STAGE 1: RANKS
  logic [7:0]      low_third;
  logic [7:0]      mid_second;
  logic [7:0]      mid_third;
  logic [7:0]      mid_largest;
  logic [7:0]      high_second;
  logic [1:0][7:0] low_upper;
  logic [1:0][7:0] low_lower;
  logic [1:0][7:0] high_lower;
  logic [1:0][7:0] high_upper;
  logic [1:0][7:0] mid_edge_raised;

  always_comb begin
    logic [1:0][7:0] low_min;
    logic [1:0][7:0] low_max;
    logic [1:0][7:0] mid_min;
    logic [1:0][7:0] mid_max;
    logic [1:0][7:0] high_min;
    logic [1:0][7:0] high_max;
    logic [7:0]      low_largest;
    logic [7:0]      mid_smallest;
    logic [7:0]      mid_inner_low;
    logic [7:0]      mid_inner_high;
    logic [7:0]      high_smallest;

    for (int p = 0; p < 2; p++) begin
      low_min[p] = minimum(column_low[16*p+8 +: 8], column_low[16*p+16 +: 8]);
      low_max[p] = maximum(column_low[16*p+8 +: 8], column_low[16*p+16 +: 8]);
      mid_min[p] = minimum(column_mid[16*p+8 +: 8], column_mid[16*p+16 +: 8]);
      mid_max[p] = maximum(column_mid[16*p+8 +: 8], column_mid[16*p+16 +: 8]);
      high_min[p] = minimum(column_high[16*p+8 +: 8], column_high[16*p+16 +: 8]);
      high_max[p] = maximum(column_high[16*p+8 +: 8], column_high[16*p+16 +: 8]);
    end

    low_largest = maximum(low_max[0], low_max[1]);
    low_third = maximum(minimum(low_max[0], low_max[1]), maximum(low_min[0], low_min[1]));

    mid_smallest = minimum(mid_min[0], mid_min[1]);
    mid_largest = maximum(mid_max[0], mid_max[1]);
    mid_inner_low = maximum(mid_min[0], mid_min[1]);
    mid_inner_high = minimum(mid_max[0], mid_max[1]);
    mid_second = minimum(mid_inner_low, mid_inner_high);
    mid_third = maximum(mid_inner_low, mid_inner_high);

    high_smallest = minimum(high_min[0], high_min[1]);
    high_second = minimum(minimum(high_max[0], high_max[1]), maximum(high_min[0], high_min[1]));

    for (int e = 0; e < 2; e++) begin
      low_upper[e] = maximum(low_largest, column_low[40*e +: 8]);
      low_lower[e] = minimum(low_largest, column_low[40*e +: 8]);
      high_lower[e] = minimum(high_smallest, column_high[40*e +: 8]);
      high_upper[e] = maximum(high_smallest, column_high[40*e +: 8]);
      mid_edge_raised[e] = maximum(column_mid[40*e +: 8], mid_smallest);
    end
  end

  logic            s1_valid;
  logic            s1_start;
  logic            s1_last;
  logic [27:0]     s1_settings;
  logic [31:0]     s1_codes;
  logic [7:0]      s1_low_third;
  logic [7:0]      s1_mid_second;
  logic [7:0]      s1_mid_third;
  logic [7:0]      s1_mid_largest;
  logic [7:0]      s1_high_second;
  logic [1:0][7:0] s1_low_upper;
  logic [1:0][7:0] s1_low_lower;
  logic [1:0][7:0] s1_high_lower;
  logic [1:0][7:0] s1_high_upper;
  logic [1:0][7:0] s1_mid_edge_raised;
  logic            s1_clk;

  fbd_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_start <= in_start;
    s1_last <= in_last;
    s1_settings <= in_settings;
    s1_codes <= in_codes;
    s1_low_third <= low_third;
    s1_mid_second <= mid_second;
    s1_mid_third <= mid_third;
    s1_mid_largest <= mid_largest;
    s1_high_second <= high_second;
    s1_low_upper <= low_upper;
    s1_low_lower <= low_lower;
    s1_high_lower <= high_lower;
    s1_high_upper <= high_upper;
    s1_mid_edge_raised <= mid_edge_raised;
  end

  // STAGE 2: CANDIDATES
  // Per lane the candidates are the two largest minima, the middle three medians and
  // the two smallest maxima. Their median is the median of three values derived from
  // floor, ceiling and the middle three.
  logic [1:0][7:0] floor_value;
  logic [1:0][7:0] ceiling_low;
  logic [1:0][7:0] ceiling_high;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [7:0] low_next;
      logic [7:0] high_next;
      logic [7:0] mid_edge;
      logic [7:0] ceiling_value;
      low_next = maximum(s1_low_third, s1_low_lower[e]);
      high_next = minimum(s1_high_second, s1_high_upper[e]);
      mid_edge = minimum(s1_mid_edge_raised[e], s1_mid_largest);
      floor_value[e] = maximum(low_next, s1_high_lower[e]);
      ceiling_value = minimum(s1_low_upper[e], high_next);
      ceiling_low[e] = minimum(ceiling_value, mid_edge);
      ceiling_high[e] = maximum(ceiling_value, mid_edge);
    end
  end

  logic            s2_valid;
  logic            s2_start;
  logic            s2_last;
  logic [27:0]     s2_settings;
  logic [31:0]     s2_codes;
  logic [7:0]      s2_mid_second;
  logic [7:0]      s2_mid_third;
  logic [1:0][7:0] s2_floor;
  logic [1:0][7:0] s2_ceiling_low;
  logic [1:0][7:0] s2_ceiling_high;
  logic            s2_clk;

  fbd_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_start <= s1_start;
    s2_last <= s1_last;
    s2_settings <= s1_settings;
    s2_codes <= s1_codes;
    s2_mid_second <= s1_mid_second;
    s2_mid_third <= s1_mid_third;
    s2_floor <= floor_value;
    s2_ceiling_low <= ceiling_low;
    s2_ceiling_high <= ceiling_high;
  end

  // STAGE 3: MEDIAN OF THREE, FIRST PART
  logic [1:0][7:0] three_low;
  logic [1:0][7:0] three_high;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [7:0] lower_middle;
      logic [7:0] upper_middle;
      lower_middle = maximum(s2_mid_second, s2_ceiling_low[e]);
      upper_middle = minimum(s2_mid_third, s2_ceiling_high[e]);
      three_low[e] = maximum(minimum(lower_middle, s2_floor[e]), upper_middle);
      three_high[e] = maximum(lower_middle, s2_floor[e]);
    end
  end

  logic            s3_valid;
  logic            s3_start;
  logic            s3_last;
  logic [27:0]     s3_settings;
  logic [31:0]     s3_codes;
  logic [1:0][7:0] s3_low;
  logic [1:0][7:0] s3_high;
  logic            s3_clk;

  fbd_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_start <= s2_start;
    s3_last <= s2_last;
    s3_settings <= s2_settings;
    s3_codes <= s2_codes;
    s3_low <= three_low;
    s3_high <= three_high;
  end

  // STAGE 4: RESULT
  logic s4_clk;

  fbd_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    out_start <= s3_start;
    out_last <= s3_last;
    out_settings <= s3_settings;
    out_codes <= s3_codes;
    median0 <= minimum(s3_low[0], s3_high[0]);
    median1 <= minimum(s3_low[1], s3_high[1]);
  end

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      out_valid <= s3_valid;
    end
  end

endmodule
