// Two-port 256x34 SRAM of a 256x32 and a 256x8 macro on one address, with its read data held in a capture register.
module fbd_sram_256x34 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [33:0] write_data,   // max column 33:23, min column 22:12, area 11:0
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [33:0] read_data
);

  logic [31:0] macro_data;
  logic [7:0]  column_data;
  logic [31:0] macro_word;
  logic [1:0]  column_word;
  logic        read_done;
  logic        capture_clk;

  // MACROS
  // Port A only writes and port B only reads. BIST is off, every bit is written, and DLY is high as the datasheet asks.
  // The 256x32 macro holds the entry as the 256x32 wrapper does, with the low ten bits of each column. The top bit of
  // each column goes to bits 0 and 1 of the 256x8 macro, whose other bits are written as zero and never read.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       ({write_data[32:23], write_data[21:12], write_data[11:0]}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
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
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  RM_IHPSG13_2P_256x8_c2_bm_bist u_column_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       ({6'd0, write_data[33], write_data[22]}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({8{1'b1}}),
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
    .B_DOUT      (column_data),
    .B_BM        ({8{1'b1}}),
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
    macro_word <= macro_data;
    column_word <= column_data[1:0];
  end

  assign read_data = {column_word[1], macro_word[31:22], column_word[0], macro_word[21:0]};

  // CONFLICT CHECK
  // The macros have no read-write collision logic.
  always_ff @(posedge clk) begin
    assert (!(write_enable && read_enable && write_address == read_address));
  end

endmodule
