// Generated from tb/scan/fbd_scan_tb.sv by scripts/bench_2048.py
`timescale 1ns/1ps

module fbd_2048_scan_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 256;
  localparam int REPORT_LIMIT = 4;
  localparam real PERIOD_NS = 40.0;
  // ring_clk rises a quarter period after clk, so a chain that crossed between the clocks would gain or lose a stage
  localparam real RING_DELAY_NS = 10.0;

  // PORTS
  logic clk;
  logic ring_clk;
  logic [8:0] scan_in;
  logic [8:0] scan_out;
  logic [39:0] px_tdata;
  logic px_tvalid;
  logic px_tuser;
  logic [63:0] blob_data;
  logic blob_valid;
  logic ring_so;

  fbd_2048 dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hi_tdata     (24'd0),
    .hi_tvalid    (1'b0),
    .hi_tuser     (1'b0),
    .lo_tdata     (24'd0),
    .lo_tvalid    (1'b0),
    .lo_tuser     (1'b0),
    .px_tdata     (px_tdata),
    .px_tvalid    (px_tvalid),
    .px_tuser     (px_tuser),
    .blob_data    (blob_data),
    .blob_valid   (blob_valid),
    .blob_ready   (1'b0),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_si      (1'b0),
    .ring_so      (ring_so),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_DELAY_NS);
    forever begin
      #(PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // CHAINS FROM THE NETLIST
  int chain_count;
  int length [CHAINS];
  int inverted [CHAINS];
  int clock_select [CHAINS];
  int longest;

  initial begin
    scan_in = '0;
    longest = 0;
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $fatal(1, "SCAN FAIL: the run needs +chains=%0d", CHAINS);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", index), length[index]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", index), inverted[index]) ||
          !$value$plusargs($sformatf("clock%0d=%%d", index), clock_select[index]) ||
          length[index] < 1 || clock_select[index] > 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has no length, polarity or clock", index);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end
  end

  // SHIFT
  task automatic rise(input int select);
    if (select == 0) begin
      @(posedge clk);
    end else begin
      @(posedge ring_clk);
    end
  endtask

  task automatic fall(input int select);
    if (select == 0) begin
      @(negedge clk);
    end else begin
      @(negedge ring_clk);
    end
  endtask

  int mismatches [CHAINS];
  int checked [CHAINS];

  // The pattern's bit e enters before edge e + 1 and must reach scan_out after edge e + length, seen at the falling edge after it
  task automatic shift_chain(input int index);
    logic pattern [];
    logic expected;
    int edges;

    edges = length[index] + PATTERN_BITS;
    pattern = new[edges];
    foreach (pattern[position]) begin
      pattern[position] = 1'($urandom_range(1));
    end

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      scan_in[index] = pattern[edge_index];
      rise(clock_select[index]);
      fall(clock_select[index]);
      if (edge_index + 1 >= length[index]) begin
        expected = pattern[edge_index + 1 - length[index]] ^ 1'(inverted[index]);
        checked[index]++;
        if (scan_out[index] !== expected) begin
          mismatches[index]++;
          if (mismatches[index] <= REPORT_LIMIT) begin
            $display("chain %0d, edge %0d: scan_out %b, expected %b", index, edge_index + 1, scan_out[index], expected);
          end
        end
      end
    end

    $display("chain %0d: %0d flops on %s, %0d bits checked, %0d wrong", index, length[index],
             clock_select[index] == 0 ? "clk" : "ring_clk", checked[index], mismatches[index]);
  endtask

  initial begin
    int failed;

    #1;
    for (int index = 0; index < CHAINS; index++) begin
      fork
        automatic int chain = index;
        shift_chain(chain);
      join_none
    end
    wait fork;

    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (mismatches[index] != 0 || checked[index] != PATTERN_BITS + 1) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #((longest + PATTERN_BITS + 4) * PERIOD_NS);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
