`ifndef ACTIVITY_BENCH
`define ACTIVITY_BENCH fbd_tb
`endif

module fbd_activity_dump;

  string file;

  // The power tool matches a signal to a cell pin by its instance path, so the cells' own ports are dumped, one level
  // below the netlist's nets. The cells' insides and the testbench stay out of the file.
  initial begin
    if (!$value$plusargs("vcd=%s", file)) begin
      $fatal(1, "no +vcd= file given for the activity dump");
    end
    $dumpfile(file);
    $dumpvars(2, `ACTIVITY_BENCH.dut);
  end

endmodule
