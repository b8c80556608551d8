// Flags pixels whose Zeff and thickness stand above their thresholds and registers the results.
module fbd_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic        in_last,
  input  logic [31:0] in_codes,              // lane 1 Zeff, thickness, lane 0 Zeff, thickness
  input  logic [7:0]  median0,
  input  logic [7:0]  median1,
  input  logic [7:0]  zeff_threshold,        // of the result row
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

  // FLAGS
  logic [1:0]      flag_next;
  logic [1:0][7:0] median;

  assign median[0] = median0;
  assign median[1] = median1;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [7:0] zeff;
      logic [7:0] thickness;
      logic [8:0] background;
      thickness = in_codes[16*lane +: 8];
      zeff = in_codes[16*lane+8 +: 8];
      background = {1'b0, median[lane]} + {1'b0, zeff_threshold};
      flag_next[lane] = ({1'b0, zeff} > background) & (thickness > thickness_threshold);
    end
  end

  // RESULT REGISTERS
  // The thresholds and min_area arrive with every beat of their result row, so min_area
  // changes for labeling with the row's first result beat.
  logic        result_clk;
  logic [31:0] px_codes;
  logic [1:0]  px_flag;

  fbd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_start <= 1'b0;
      flag_last <= 1'b0;
    end else begin
      px_valid <= in_valid;
      px_start <= in_valid & in_start;
      flag_last <= in_valid & in_last;
    end
  end

  always_ff @(posedge result_clk) begin
    px_codes <= in_codes;
    px_flag <= flag_next;
    centre_min_area <= min_area;
  end

  assign px_data = {3'b000, px_flag[1], px_codes[31:16], 3'b000, px_flag[0], px_codes[15:0]};
  assign flag_valid = px_valid;
  assign flag_start = px_start;
  assign flag = px_flag;

endmodule
