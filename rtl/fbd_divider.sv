// Restoring division of 16*N by D over five stages, rounded to the Zeff code.
module fbd_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [23:0] in_dividend,   // N, below 2**24 when the code is not forced
  input  logic [23:0] in_divisor,    // D, at least 1 when the code is not forced
  input  logic        in_code_zero,
  input  logic        in_code_full,  // 16*N >= 511*D
  input  logic  [7:0] in_thickness,
  output logic        out_valid,
  output logic        out_start,
  output logic  [7:0] out_zeff,
  output logic  [7:0] out_thickness
);

  // Shift in one dividend bit and subtract the divisor where it fits. The remainder stays below the divisor.
  function automatic logic [24:0] divide_step(
    input logic [23:0] remainder,
    input logic        dividend_bit,
    input logic [23:0] divisor
  );
    logic [24:0] shifted;
    logic [25:0] difference;
    shifted    = {remainder, dividend_bit};
    difference = {1'b0, shifted} - {2'b00, divisor};
    if (difference[25])
      divide_step = {1'b0, shifted[23:0]};
    else
      divide_step = {1'b1, difference[23:0]};
  endfunction

  // VALID AND START

  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic s7_valid;
  logic s3_start;
  logic s4_start;
  logic s5_start;
  logic s6_start;
  logic s7_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s3_start <= 1'b0;
      s4_start <= 1'b0;
      s5_start <= 1'b0;
      s6_start <= 1'b0;
      s7_start <= 1'b0;
    end else begin
      s3_valid <= in_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s3_start <= in_start;
      s4_start <= s3_start;
      s5_start <= s4_start;
      s6_start <= s5_start;
      s7_start <= s6_start;
    end
  end

  assign out_valid = s7_valid;
  assign out_start = s7_start;

  // STAGE 3 QUOTIENT BITS 8 AND 7

  logic        s3_clk;
  logic [24:0] step8;
  logic [24:0] step7;
  logic [20:0] s3_remainder;  // at most N / 8
  logic [23:0] s3_divisor;
  logic  [2:0] s3_dividend;
  logic  [1:0] s3_quotient;
  logic        s3_code_zero;
  logic        s3_code_full;
  logic  [7:0] s3_thickness;

  assign step8 = divide_step({5'd0, in_dividend[23:5]}, in_dividend[4], in_divisor);
  assign step7 = divide_step(step8[23:0], in_dividend[3], in_divisor);

  fbd_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_remainder <= step7[20:0];
    s3_divisor   <= in_divisor;
    s3_dividend  <= in_dividend[2:0];
    s3_quotient  <= {step8[24], step7[24]};
    s3_code_zero <= in_code_zero;
    s3_code_full <= in_code_full;
    s3_thickness <= in_thickness;
  end

  // STAGE 4 QUOTIENT BITS 6 AND 5

  logic        s4_clk;
  logic [24:0] step6;
  logic [24:0] step5;
  logic [22:0] s4_remainder;  // at most N / 2
  logic [23:0] s4_divisor;
  logic        s4_dividend;
  logic  [3:0] s4_quotient;
  logic        s4_code_zero;
  logic        s4_code_full;
  logic  [7:0] s4_thickness;

  assign step6 = divide_step({3'd0, s3_remainder}, s3_dividend[2], s3_divisor);
  assign step5 = divide_step(step6[23:0], s3_dividend[1], s3_divisor);

  fbd_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_remainder <= step5[22:0];
    s4_divisor   <= s3_divisor;
    s4_dividend  <= s3_dividend[0];
    s4_quotient  <= {s3_quotient, step6[24], step5[24]};
    s4_code_zero <= s3_code_zero;
    s4_code_full <= s3_code_full;
    s4_thickness <= s3_thickness;
  end

  // STAGE 5 QUOTIENT BITS 4 AND 3

  logic        s5_clk;
  logic [24:0] step4;
  logic [24:0] step3;
  logic [23:0] s5_remainder;
  logic [23:0] s5_divisor;
  logic  [5:0] s5_quotient;
  logic        s5_code_zero;
  logic        s5_code_full;
  logic  [7:0] s5_thickness;

  assign step4 = divide_step({1'b0, s4_remainder}, s4_dividend, s4_divisor);
  assign step3 = divide_step(step4[23:0], 1'b0, s4_divisor);

  fbd_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_remainder <= step3[23:0];
    s5_divisor   <= s4_divisor;
    s5_quotient  <= {s4_quotient, step4[24], step3[24]};
    s5_code_zero <= s4_code_zero;
    s5_code_full <= s4_code_full;
    s5_thickness <= s4_thickness;
  end

  // STAGE 6 QUOTIENT BIT 2 AND LOW HALF OF BIT 1

  // The subtraction for bit 1 is split at bit 13 across stages 6 and 7, so that stage 7 is as deep as the others.
  logic        s6_clk;
  logic [24:0] step2;
  logic [13:0] low_difference;
  logic [23:0] s6_remainder;
  logic [23:0] s6_divisor;
  logic [12:0] s6_low_difference;
  logic        s6_low_borrow;
  logic  [6:0] s6_quotient;
  logic        s6_code_zero;
  logic        s6_code_full;
  logic  [7:0] s6_thickness;

  assign step2          = divide_step(s5_remainder, 1'b0, s5_divisor);
  assign low_difference = {1'b0, step2[11:0], 1'b0} - {1'b0, s5_divisor[12:0]};

  fbd_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_remainder      <= step2[23:0];
    s6_divisor        <= s5_divisor;
    s6_low_difference <= low_difference[12:0];
    s6_low_borrow     <= low_difference[13];
    s6_quotient       <= {s5_quotient, step2[24]};
    s6_code_zero      <= s5_code_zero;
    s6_code_full      <= s5_code_full;
    s6_thickness      <= s5_thickness;
  end

  // STAGE 7 HIGH HALF OF BIT 1, ROUNDING BIT AND SATURATION

  logic        s7_clk;
  logic [24:0] shifted1;
  logic [12:0] high_difference;
  logic        quotient1;
  logic [23:0] remainder1;
  logic        quotient0;
  logic  [7:0] rounded;
  logic  [7:0] zeff_code;
  logic  [7:0] s7_zeff;
  logic  [7:0] s7_thickness;

  assign shifted1        = {s6_remainder, 1'b0};
  assign high_difference = {1'b0, shifted1[24:13]} - {2'b00, s6_divisor[23:13]} - {12'd0, s6_low_borrow};
  assign quotient1       = ~high_difference[12];
  assign remainder1      = quotient1 ? {high_difference[10:0], s6_low_difference} : shifted1[23:0];
  assign quotient0       = {remainder1, 1'b0} >= {1'b0, s6_divisor};

  // floor((32*N + 2*D) / D) div 4 is (floor(16*N / D) + 1) div 2, so the last quotient bit rounds
  assign rounded = {s6_quotient, quotient1} + {7'd0, quotient0};

  always_comb begin
    if (s6_code_zero)
      zeff_code = 8'd0;
    else if (s6_code_full)
      zeff_code = 8'd255;
    else
      zeff_code = rounded;
  end

  fbd_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_zeff      <= zeff_code;
    s7_thickness <= s6_thickness;
  end

  assign out_zeff      = s7_zeff;
  assign out_thickness = s7_thickness;

endmodule
