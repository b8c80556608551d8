// Generated from tb/xcheck/fbd_xcheck_tb.sv by scripts/bench_2048.py
`timescale 1ns/1ps

module fbd_2048_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.7;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int SETTLE_CYCLES = 100;
  localparam int DRAIN_CYCLES = 1000;
  localparam int RING_BITS = 178;
  localparam int BEATS = 1024;
  localparam int ROWS = 3;
  localparam int REPORT_LIMIT = 8;

  // PORTS
  logic clk;
  logic rst_n;
  logic [23:0] hi_tdata;
  logic hi_tvalid;
  logic hi_tuser;
  logic [23:0] lo_tdata;
  logic lo_tvalid;
  logic lo_tuser;
  logic [39:0] px_tdata;
  logic px_tvalid;
  logic px_tuser;
  logic [63:0] blob_data;
  logic blob_valid;
  logic blob_ready;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_si;
  logic ring_so;
  logic ring_shift;
  logic ring_update;
  logic ring_capture;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  fbd_2048 dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hi_tdata     (hi_tdata),
    .hi_tvalid    (hi_tvalid),
    .hi_tuser     (hi_tuser),
    .lo_tdata     (lo_tdata),
    .lo_tvalid    (lo_tvalid),
    .lo_tuser     (lo_tuser),
    .px_tdata     (px_tdata),
    .px_tvalid    (px_tvalid),
    .px_tuser     (px_tuser),
    .blob_data    (blob_data),
    .blob_valid   (blob_valid),
    .blob_ready   (blob_ready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.0;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // FAULT
  // A run with +define+UNDRIVEN=PORT leaves that input unknown throughout, to show that the check fails
`ifdef UNDRIVEN
  initial begin
    force `UNDRIVEN = 'x;
  end
`endif

  // CONTROL OUTPUTS
  // Sampled at the falling edges. Checking starts at the second rising edge of each clock with its reset low.
  bit core_checking;
  bit ring_checking;
  int core_samples;
  int ring_samples;
  int unknowns;
  int result_beats;
  int result_rows;
  int records;

  task automatic report_unknown(input string message);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("%0.1f ns: %s", $realtime, message);
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(px_tvalid) || $isunknown(px_tuser) || $isunknown(blob_valid)) begin
        report_unknown($sformatf("px_tvalid %b, px_tuser %b, blob_valid %b", px_tvalid, px_tuser, blob_valid));
      end
      if (px_tvalid === 1'b1) begin
        result_beats++;
      end
      if (px_tvalid === 1'b1 && px_tuser === 1'b1) begin
        result_rows++;
      end
      if (blob_valid === 1'b1 && blob_ready === 1'b1) begin
        records++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_so)) begin
        report_unknown($sformatf("ring_so %b", ring_so));
      end
    end
  end

  initial begin
    repeat (2) @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (2) @(posedge ring_clk);
    ring_checking = 1'b1;
  end

  // CONFIGURATION
  // Thickness is H / 4 and Zeff is 8 H / (L + 1), with low thresholds and no minimum area, so that random rows give flags and records
  function automatic logic [129:0] configuration();
    logic [129:0] fields;
    fields = '0;
    fields[0] = 1'b0;           // delay
    fields[5:1] = 5'sd0;        // shift
    fields[17:6] = 12'sd0;      // c0
    fields[29:18] = 12'sd256;   // c1
    fields[41:30] = 12'sd0;     // a0
    fields[53:42] = 12'sd1;     // a1
    fields[65:54] = 12'sd0;     // a2
    fields[77:66] = 12'sd1;     // b0
    fields[89:78] = 12'sd0;     // b1
    fields[101:90] = 12'sd1;    // b2
    fields[109:102] = 8'd4;     // zeff_threshold
    fields[117:110] = 8'd8;     // thickness_threshold
    fields[129:118] = 12'd0;    // min_area
    return fields;
  endfunction

  task automatic configure();
    logic [RING_BITS-1:0] segment;
    segment = {{(RING_BITS - 130){1'b0}}, configuration()};
    for (int position = 0; position < RING_BITS; position++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_si = segment[position];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // ROWS
  task automatic send_row();
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      hi_tvalid = 1'b1;
      lo_tvalid = 1'b1;
      hi_tuser = (beat == 0);
      lo_tuser = (beat == 0);
      hi_tdata = 24'($urandom);
      lo_tdata = 24'($urandom);
    end
    @(negedge clk);
    hi_tvalid = 1'b0;
    lo_tvalid = 1'b0;
    hi_tuser = 1'b0;
    lo_tuser = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hi_tdata = '0;
    hi_tvalid = 1'b0;
    hi_tuser = 1'b0;
    lo_tdata = '0;
    lo_tvalid = 1'b0;
    lo_tuser = 1'b0;
    blob_ready = 1'b1;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);
    configure();
    repeat (SETTLE_CYCLES) @(negedge clk);

    // The first row after a core reset gives no results, and blobs close only when a later result row misses them
    for (int row = 0; row < ROWS; row++) begin
      send_row();
      repeat (8) @(negedge clk);
    end
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("%0d core and %0d ring cycles sampled, %0d result beats in %0d rows, %0d records, %0d unknown",
             core_samples, ring_samples, result_beats, result_rows, records, unknowns);
    if (unknowns != 0) begin
      $error("XCHECK FAIL: a control output was unknown in %0d samples", unknowns);
    end else if (result_beats == 0) begin
      $error("XCHECK FAIL: no result beat left, so the run never reached the pixel outputs");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
