// Thickness and Zeff codes of one lane, seven stages from pixel pair to codes.
module fbd_decomp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_start,
  input  logic        [11:0] in_hi,
  input  logic        [11:0] in_lo,
  input  logic signed [11:0] c0,
  input  logic signed [11:0] c1,
  input  logic signed [11:0] a0,
  input  logic signed [11:0] a1,
  input  logic signed [11:0] a2,
  input  logic signed [11:0] b0,
  input  logic signed [11:0] b1,
  input  logic signed [11:0] b2,
  output logic               out_valid,
  output logic               out_start,
  output logic         [7:0] out_zeff,
  output logic         [7:0] out_thickness
);

  // STAGE 1 PRODUCTS

  logic               s1_clk;
  logic               s1_valid;
  logic               s1_start;
  logic signed [12:0] pixel_lo;
  logic signed [12:0] pixel_hi;
  logic signed [23:0] s1_numerator_lo;    // a0*L
  logic signed [23:0] s1_numerator_hi;    // a1*H
  logic signed [23:0] s1_denominator_lo;  // b0*L
  logic signed [23:0] s1_denominator_hi;  // b1*H
  logic signed [23:0] s1_thickness_lo;    // c0*L
  logic signed [23:0] s1_thickness_hi;    // c1*H
  logic signed [11:0] s1_a2;
  logic signed [11:0] s1_b2;

  assign pixel_lo = {1'b0, in_lo};
  assign pixel_hi = {1'b0, in_hi};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_start <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_start <= in_valid & in_start;
    end
  end

  fbd_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  // The constant terms wait for the sums of stage 2, which keeps the two stages even.
  always_ff @(posedge s1_clk) begin
    s1_numerator_lo   <= a0 * pixel_lo;
    s1_numerator_hi   <= a1 * pixel_hi;
    s1_denominator_lo <= b0 * pixel_lo;
    s1_denominator_hi <= b1 * pixel_hi;
    s1_thickness_lo   <= c0 * pixel_lo;
    s1_thickness_hi   <= c1 * pixel_hi;
    s1_a2             <= a2;
    s1_b2             <= b2;
  end

  // STAGE 2 SUMS AND RANGE CHECKS

  logic               s2_clk;
  logic               s2_valid;
  logic               s2_start;
  logic signed [24:0] numerator;
  logic signed [24:0] denominator;
  logic signed [24:0] thickness_sum;
  logic signed [34:0] full_margin;
  logic               code_zero;
  logic               code_full;
  logic         [7:0] thickness_code;
  logic        [23:0] s2_numerator;
  logic        [23:0] s2_denominator;
  logic               s2_code_zero;
  logic               s2_code_full;
  logic         [7:0] s2_thickness;

  assign numerator     = s1_numerator_lo + s1_numerator_hi + s1_a2;
  assign denominator   = s1_denominator_lo + s1_denominator_hi + s1_b2;
  assign thickness_sum = s1_thickness_lo + s1_thickness_hi + 25'sd512;

  assign code_zero = numerator[24] | denominator[24] | (denominator == 25'sd0);

  // saturation where 32*N + 2*D >= 1024*D, that is 16*N >= 511*D
  assign full_margin = 16 * numerator + denominator - 512 * denominator;
  assign code_full   = ~full_margin[34];

  always_comb begin
    if (thickness_sum[24])
      thickness_code = 8'd0;
    else if (|thickness_sum[23:18])
      thickness_code = 8'd255;
    else
      thickness_code = thickness_sum[17:10];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_start <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_start <= s1_start;
    end
  end

  fbd_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_numerator   <= numerator[23:0];
    s2_denominator <= denominator[23:0];
    s2_code_zero   <= code_zero;
    s2_code_full   <= code_full;
    s2_thickness   <= thickness_code;
  end

  // STAGES 3 TO 7 DIVISION

  fbd_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (s2_valid),
    .in_start      (s2_start),
    .in_dividend   (s2_numerator),
    .in_divisor    (s2_denominator),
    .in_code_zero  (s2_code_zero),
    .in_code_full  (s2_code_full),
    .in_thickness  (s2_thickness),
    .out_valid     (out_valid),
    .out_start     (out_start),
    .out_zeff      (out_zeff),
    .out_thickness (out_thickness)
  );

endmodule
