// Two-port 1024x16 SRAM macro with its read data held in a capture register.
module fbd_sram_1024x16 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [15:0] read_data
);

  logic [15:0] macro_data;
  logic        read_done;
  logic        capture_clk;

  // MACRO
  // Port A only writes and port B only reads. BIST is off, every bit is written, and DLY is high as the datasheet asks.
  RM_IHPSG13_2P_1024x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // CAPTURE
  // The read data arrive late in the cycle after the read, so nothing but this register sees DOUT.
  always_ff @(posedge clk) begin
    read_done <= read_enable;
  end

  fbd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  // CONFLICT CHECK
  // The macro has no read-write collision logic.
  always_ff @(posedge clk) begin
    assert (!(write_enable && read_enable && write_address == read_address));
  end

endmodule
