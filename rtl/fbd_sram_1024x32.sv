// Two-port 1024x32 SRAM macro with its read data held in a capture register and collisions bypassed.
module fbd_sram_1024x32 #(
  parameter bit BACK_TO_BACK = 1'b1   // collisions can come in consecutive cycles
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic [31:0] macro_word;
  logic        read_done;
  logic        capture_clk;

  // MACRO
  // Port A only writes and port B only reads. BIST is off, every bit is written, and DLY is high as the datasheet asks.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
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
  end

  // COLLISION BYPASS
  // The macro has no read-write collision logic, so a read that meets a write on one address
  // returns the write data instead. Both are registered beside the capture register and
  // selected after it, which leaves the DOUT path bare. Where collisions can come in
  // consecutive cycles, the write data pass a second register with the capture.
  logic        collision;
  logic        collision_done;
  logic        collision_selected;
  logic        collision_clk;
  logic [31:0] collision_data;
  logic [31:0] collision_word;

  assign collision = write_enable & read_enable & (write_address == read_address);

  always_ff @(posedge clk) begin
    collision_done <= collision;
  end

  fbd_clock_gate u_collision_gate (
    .clk         (clk),
    .enable      (collision),
    .test_enable (test_enable),
    .gated_clk   (collision_clk)
  );

  always_ff @(posedge collision_clk) begin
    collision_data <= write_data;
  end

  always_ff @(posedge capture_clk) begin
    collision_selected <= collision_done;
  end

  if (BACK_TO_BACK) begin : g_second_stage
    always_ff @(posedge capture_clk) begin
      collision_word <= collision_data;
    end
  end else begin : g_one_stage
    assign collision_word = collision_data;
  end

  assign read_data = collision_selected ? collision_word : macro_word;

  // CONFLICT CHECK
  // One bypass register holds the write data only until the next collision.
  if (!BACK_TO_BACK) begin : g_spacing_check
    always_ff @(posedge clk) begin
      assert (!(collision && collision_done));
    end
  end

endmodule
