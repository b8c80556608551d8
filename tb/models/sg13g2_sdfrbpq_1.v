module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  reg Q;

  // Nonblocking, so that a flop behind a clock gate or a buffer still takes its neighbour's old value
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= SCE ? SCD : D;
    end
  end

endmodule
