// Generated from tb/fbd_tb.sv by scripts/bench_2048.py
`timescale 1ns/1ps

module fbd_2048_tb;

  localparam int CORE_DEPTH = 262144;
  localparam int RING_DEPTH = 65536;
  localparam int RECORD_DEPTH = 8192;
  localparam int STATUS_DEPTH = 1024;
  localparam int REPORT_LIMIT = 8;

  // CASE FILES
  logic [171:0] core_mem [0:CORE_DEPTH-1];
  logic [47:0] ring_mem [0:RING_DEPTH-1];
  logic [71:0] record_mem [0:RECORD_DEPTH];
  logic [95:0] status_mem [0:STATUS_DEPTH-1];
  logic [31:0] head_mem [0:15];

  string case_list;
  string case_names [$];
  string case_name;
  real period_ns;
  real period_plusarg;
  int core_lines;
  int core_cycles;
  int ring_lines;
  int ring_cycles;
  int status_count;
  int record_count;
  bit show_figure;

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RESULTS
  int failures = 0;
  int px_failures;
  int ring_failures;
  int status_failures;
  int record_failures;
  int px_checked;
  int ring_checked;
  int status_checked;
  bit core_done;
  bit ring_done;

  task automatic fail(input string message);
    failures++;
    if (failures <= 4 * REPORT_LIMIT) begin
      $display("%0t ns: %s", $realtime, message);
    end
  endtask

  // CLOCKS
  bit clocks_on = 1'b0;

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    #(period_ns / 2.0);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #23;
    forever begin
      #20 ring_clk = 1'b1;
      #20 ring_clk = 1'b0;
    end
  end

  // CASE LOADING
  function automatic bit load_case(input string name);
    real period;
    for (int index = 0; index < 16; index++) begin
      head_mem[index] = '0;
    end
    record_mem[0] = '1;
    $readmemh($sformatf("tests/cases_2048/%0s/head.hex", name), head_mem);
    $readmemh($sformatf("tests/cases_2048/%0s/core.hex", name), core_mem);
    $readmemh($sformatf("tests/cases_2048/%0s/ring.hex", name), ring_mem);
    $readmemh($sformatf("tests/cases_2048/%0s/records.hex", name), record_mem);
    $readmemh($sformatf("tests/cases_2048/%0s/status.hex", name), status_mem);
    core_lines = head_mem[0];
    core_cycles = head_mem[1];
    ring_lines = head_mem[2];
    ring_cycles = head_mem[3];
    status_count = head_mem[4];
    record_count = head_mem[5];
    show_figure = head_mem[6][0];
    period = real'(head_mem[7]) / 1000.0;
    if (core_lines <= 0 || core_lines > CORE_DEPTH || ring_lines <= 0 || ring_lines > RING_DEPTH ||
        record_count > RECORD_DEPTH || status_count > STATUS_DEPTH || record_mem[0] != 72'(record_count) ||
        period <= 0.0) begin
      $display("case %0s: case files missing or too large", name);
      return 1'b0;
    end
    // every case is timed for its own core period, so the cases of one run must share it
    if (clocks_on && period != period_ns) begin
      $display("case %0s: core period %0.2f ns, the run's is %0.2f ns", name, period, period_ns);
      return 1'b0;
    end
    period_ns = period;
    $display("case %0s: %0d core cycles of %0.2f ns, %0d ring cycles, %0d records, %0d status reads",
             name, core_cycles, period_ns, ring_cycles, record_count, status_count);
    return 1'b1;
  endfunction

  // WATCHDOG
  real deadline = 1.0e4;

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        $display("BENCH FAIL case %0s: watchdog (core done %0d, ring done %0d)", case_name, core_done, ring_done);
        $finish;
      end
    end
  end

  // CORE STIMULUS AND PIXEL CHECK
  logic [171:0] core_word;
  int core_cycle = 0;
  bit core_running = 1'b0;
  int epoch;
  int group_choice [0:255];
  int tuser_cycles;
  longint tuser_first;
  longint tuser_last;

  task automatic apply_core(input logic [171:0] word);
    hi_tdata = word[23:0];
    hi_tvalid = word[24];
    hi_tuser = word[25];
    lo_tdata = word[49:26];
    lo_tvalid = word[50];
    lo_tuser = word[51];
    blob_ready = word[52];
    if (rst_n && !word[53]) begin
      epoch++;
    end
    rst_n = word[53];
  endtask

  task automatic check_px(input logic [171:0] word, input int cycle);
    logic [39:0] expected;
    logic [39:0] alternative;
    int group;
    bit match;
    bit match_alternative;
    if (px_tvalid && px_tuser) begin
      if (tuser_cycles == 0) begin
        tuser_first = cycle;
      end
      tuser_last = cycle;
      tuser_cycles++;
    end
    if (!word[106]) begin
      return;
    end
    px_checked++;
    expected = word[103:64];
    alternative = word[171:132];
    group = int'(word[115:108]);
    if (px_tvalid !== word[104]) begin
      px_failures++;
      if (px_failures <= REPORT_LIMIT) begin
        fail($sformatf("cycle %0d: px_tvalid %b, expected %b", cycle, px_tvalid, word[104]));
      end
      return;
    end
    if (!word[104]) begin
      return;
    end
    match = px_tdata === expected;
    match_alternative = group != 0 && px_tdata === alternative;
    if (group != 0 && expected != alternative) begin
      if (group_choice[group] == 0 && match != match_alternative) begin
        group_choice[group] = match ? 1 : 2;
      end
      if (group_choice[group] == 1) begin
        match_alternative = 1'b0;
      end
      if (group_choice[group] == 2) begin
        match = 1'b0;
      end
    end
    if (px_tuser !== word[105] || !(match || match_alternative)) begin
      px_failures++;
      if (px_failures <= REPORT_LIMIT) begin
        if (group != 0) begin
          fail($sformatf("cycle %0d: px_tdata %h tuser %b, expected %h or %h (group %0d, choice %0d) tuser %b",
                         cycle, px_tdata, px_tuser, expected, alternative, group, group_choice[group], word[105]));
        end else begin
          fail($sformatf("cycle %0d: px_tdata %h tuser %b, expected %h tuser %b",
                         cycle, px_tdata, px_tuser, expected, word[105]));
        end
      end
    end
  endtask

  initial begin
    rst_n = 1'b1;
    hi_tdata = '0;
    hi_tvalid = 1'b0;
    hi_tuser = 1'b0;
    lo_tdata = '0;
    lo_tvalid = 1'b0;
    lo_tuser = 1'b0;
    blob_ready = 1'b0;
    scan_in = '0;
  end

  // Case time 0 is a core edge, so edge 0 of the case is the next one. Outputs are checked and the next inputs
  // applied in one step half a period after each edge, at the falling edge, because every extra time step per cycle
  // costs the simulator as much as the design does.
  task automatic run_core();
    int line;
    int repeat_count;
    #0.5;
    line = 0;
    core_word = core_mem[0];
    repeat_count = int'(core_word[131:116]);
    apply_core(core_word);
    core_running = 1'b1;
    for (core_cycle = 0; core_cycle < core_cycles; core_cycle++) begin
      @(posedge clk);
      #(period_ns / 2.0);
      check_px(core_word, core_cycle);
      check_outputs(core_cycle);
      if (core_cycle + 1 < core_cycles) begin
        if (repeat_count == 0) begin
          line++;
          core_word = core_mem[line];
          repeat_count = int'(core_word[131:116]);
        end else begin
          repeat_count--;
        end
        apply_core(core_word);
      end
      check_take(core_cycle);
    end
    core_running = 1'b0;
    core_done = 1'b1;
  endtask

  // RING STIMULUS AND SEGMENT CHECK
  logic [47:0] ring_word;
  logic [47:0] status_read;
  int ring_cycle;
  int status_index;

  task automatic check_ring(input logic [47:0] word, input int cycle);
    logic [95:0] bounds;
    logic [15:0] value;
    string names [3];
    names = '{"protocol_errors", "lost_labels", "records"};
    if (word[6]) begin
      ring_checked++;
      if (ring_so !== word[5]) begin
        ring_failures++;
        if (ring_failures <= REPORT_LIMIT) begin
          fail($sformatf("ring cycle %0d: ring_so %b, expected %b", cycle, ring_so, word[5]));
        end
      end
    end
    if (word[7]) begin
      status_read[word[21:16]] = ring_so;
    end
    if (word[8]) begin
      if (status_index >= status_count) begin
        fail($sformatf("ring cycle %0d: more status reads than listed", cycle));
        return;
      end
      bounds = status_mem[status_index];
      status_checked++;
      for (int field = 0; field < 3; field++) begin
        value = status_read[16 * field +: 16];
        if (value < bounds[32 * field +: 16] || value > bounds[32 * field + 16 +: 16]) begin
          status_failures++;
          if (status_failures <= REPORT_LIMIT) begin
            fail($sformatf("ring cycle %0d: status read %0d %s = %0d, expected %0d to %0d", cycle, status_index,
                           names[field], value, bounds[32 * field +: 16], bounds[32 * field + 16 +: 16]));
          end
        end
      end
      status_index++;
    end
  endtask

  task automatic apply_ring_controls(input logic [47:0] word);
    ring_shift = word[1];
    ring_update = word[2];
    ring_capture = word[3];
    ring_si = word[4];
  endtask

  initial begin
    ring_rst_n = 1'b1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_si = 1'b0;
  end

  // ring edge 0 of a case is 43 ns after its time 0; a later case starts 3 ns before a ring edge, which it skips
  task automatic run_ring(input bit later);
    int line;
    int repeat_count;
    int reset_delay;
    logic [47:0] next_word;
    status_index = 0;
    #0.5;
    line = 0;
    ring_word = ring_mem[0];
    repeat_count = int'(ring_word[47:32]);
    ring_rst_n = ring_word[0];
    apply_ring_controls(ring_word);
    if (later) begin
      @(posedge ring_clk);
    end
    // ring_so is checked just before the next inputs change, at the falling edge unless ring_rst_n changes earlier
    for (ring_cycle = 0; ring_cycle < ring_cycles; ring_cycle++) begin
      @(posedge ring_clk);
      next_word = ring_word;
      if (ring_cycle + 1 < ring_cycles) begin
        if (repeat_count == 0) begin
          line++;
          next_word = ring_mem[line];
          repeat_count = int'(next_word[47:32]);
        end else begin
          repeat_count--;
        end
      end
      reset_delay = int'(next_word[31:24]);
      if (reset_delay < 2 || reset_delay > 38) begin
        reset_delay = 20;
      end
      if (reset_delay < 20) begin
        #(reset_delay);
        check_ring(ring_word, ring_cycle);
        ring_rst_n = next_word[0];
        #(20 - reset_delay);
        apply_ring_controls(next_word);
      end else begin
        #20;
        check_ring(ring_word, ring_cycle);
        apply_ring_controls(next_word);
        #(reset_delay - 20);
        ring_rst_n = next_word[0];
      end
      ring_word = next_word;
    end
    ring_done = 1'b1;
  endtask

  // BLOB RECORDS
  logic [63:0] received [0:RECORD_DEPTH-1];
  int received_epoch [0:RECORD_DEPTH-1];
  int received_count;
  int sequence_expected;
  int sequence_epoch;
  bit held_valid;
  logic [63:0] held_data;
  real last_check = -1.0;

  // outputs after an edge, against rst_n as it was before that edge
  task automatic check_outputs(input int cycle);
    if (cycle < 2) begin
      return;
    end
    if (!rst_n) begin
      if (blob_valid !== 1'b0 || px_tvalid !== 1'b0) begin
        fail($sformatf("cycle %0d: blob_valid %b px_tvalid %b while rst_n is low", cycle, blob_valid, px_tvalid));
      end
      held_valid = 1'b0;
      return;
    end
    if (blob_valid === 1'bx) begin
      fail($sformatf("cycle %0d: blob_valid unknown", cycle));
    end
    if (held_valid && blob_valid && blob_data !== held_data) begin
      record_failures++;
      if (record_failures <= REPORT_LIMIT) begin
        fail($sformatf("cycle %0d: blob_data changed from %h to %h while blob_ready was low", cycle,
                       held_data, blob_data));
      end
    end
  endtask

  // a record is taken at the next edge when blob_valid is high now and the blob_ready just applied is high
  task automatic check_take(input int cycle);
    last_check = $realtime;
    if (cycle < 2 || !rst_n) begin
      held_valid = 1'b0;
      return;
    end
    held_valid = blob_valid && !blob_ready;
    held_data = blob_data;
    if (blob_valid && blob_ready) begin
      if (sequence_epoch != epoch) begin
        sequence_epoch = epoch;
        sequence_expected = 0;
      end
      if (blob_data[63:49] !== 15'(sequence_expected)) begin
        record_failures++;
        if (record_failures <= REPORT_LIMIT) begin
          fail($sformatf("cycle %0d: record %h has sequence number %0d, expected %0d", cycle, blob_data,
                         blob_data[63:49], sequence_expected));
        end
      end
      sequence_expected++;
      if (received_count < RECORD_DEPTH) begin
        received[received_count] = blob_data;
        received_epoch[received_count] = epoch;
      end
      received_count++;
    end
  endtask

  // between the cases of a run
  initial begin
    held_valid = 1'b0;
    forever begin
      @(posedge clk);
      #(period_ns / 2.0);
      if (!core_running && $realtime != last_check) begin
        check_outputs(core_cycle);
        check_take(core_cycle);
      end
    end
  end

  // END OF CASE
  function automatic bit record_fits(input logic [71:0] wanted, input logic [63:0] got, input int got_epoch);
    return wanted[33:0] == got[33:0] && int'(wanted[71:64]) == got_epoch &&
           got[48:34] >= wanted[48:34] && got[48:34] <= wanted[63:49];
  endfunction

  task automatic match_records();
    bit used [0:RECORD_DEPTH-1];
    bit found;
    int missing;
    for (int index = 0; index < RECORD_DEPTH; index++) begin
      used[index] = 1'b0;
    end
    missing = 0;
    if (received_count > RECORD_DEPTH) begin
      fail($sformatf("%0d records received, more than the bench keeps", received_count));
      return;
    end
    // most constrained first, so a record with a loose row bound does not take a tight one's match
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 1; index <= record_count; index++) begin
        if ((record_mem[index][63:49] == 15'h7fff) != (pass == 1)) begin
          continue;
        end
        found = 1'b0;
        for (int other = 0; other < received_count && !found; other++) begin
          if (!used[other] && record_fits(record_mem[index], received[other], received_epoch[other])) begin
            used[other] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) begin
          missing++;
          record_failures++;
          if (missing <= REPORT_LIMIT) begin
            fail($sformatf("record missing: area %0d columns %0d..%0d, row %0d..%0d, epoch %0d",
                           record_mem[index][11:0], record_mem[index][22:12], record_mem[index][33:23],
                           record_mem[index][48:34], record_mem[index][63:49], record_mem[index][71:64]));
          end
        end
      end
    end
    missing = 0;
    for (int other = 0; other < received_count; other++) begin
      if (!used[other]) begin
        missing++;
        record_failures++;
        if (missing <= REPORT_LIMIT) begin
          fail($sformatf("record not expected: %h (area %0d columns %0d..%0d row %0d sequence %0d) epoch %0d",
                         received[other], received[other][11:0], received[other][22:12], received[other][33:23],
                         received[other][48:34], received[other][63:49], received_epoch[other]));
        end
      end
    end
  endtask

  task automatic report_case(input int case_failures);
    real mean;
    match_records();
    if (status_index != status_count) begin
      fail($sformatf("%0d status reads compared, %0d listed", status_index, status_count));
    end
    $display("case %0s: %0d px cycles checked (%0d failed), %0d ring cycles checked (%0d failed), %0d status reads (%0d failed), %0d records received of %0d (%0d failed)",
             case_name, px_checked, px_failures, ring_checked, ring_failures, status_checked, status_failures,
             received_count, record_count, record_failures);
    if (show_figure) begin
      if (tuser_cycles < 2) begin
        fail("fewer than two result rows, no row_cycles figure");
      end else begin
        mean = real'(tuser_last - tuser_first) / real'(tuser_cycles - 1);
        if (mean == real'(int'(mean))) begin
          $display("FIGURE row_cycles %0d", int'(mean));
        end else begin
          $display("FIGURE row_cycles %0.2f", mean);
        end
      end
    end
    if (failures != case_failures) begin
      $display("case %0s: %0d mismatches", case_name, failures - case_failures);
    end
  endtask

  task automatic clear_case();
    core_done = 1'b0;
    ring_done = 1'b0;
    px_failures = 0;
    ring_failures = 0;
    status_failures = 0;
    record_failures = 0;
    px_checked = 0;
    ring_checked = 0;
    status_checked = 0;
    tuser_cycles = 0;
    received_count = 0;
    sequence_epoch = -1;
    epoch = -1;
    for (int group = 0; group < 256; group++) begin
      group_choice[group] = 0;
    end
  endtask

  // CASE SEQUENCE
  // A run lists cases separated by commas. A later case starts at a common edge of both clocks, so that it sees
  // the phases for which it was written.
  initial begin
    longint period_ps;
    longint common_ps;
    longint start_ps;
    int first;
    int case_failures;
    clear_case();
    if (!$value$plusargs("case=%s", case_list)) begin
      case_list = "workload";
    end
    first = 0;
    for (int index = 0; index <= case_list.len(); index++) begin
      if (index == case_list.len() || case_list[index] == ",") begin
        case_names.push_back(case_list.substr(first, index - 1));
        first = index + 1;
      end
    end
    for (int index = 0; index < case_names.size(); index++) begin
      case_name = case_names[index];
      if (!load_case(case_name)) begin
        failures++;
        break;
      end
      // records that leave between two cases count against the later one
      case_failures = failures;
      deadline = $realtime + (core_cycles + 200) * period_ns + (ring_cycles + 10) * 40.0 + 5000.0;
      if (index == 0) begin
        if ($value$plusargs("period_ns=%f", period_plusarg) && period_plusarg != period_ns) begin
          $display("note: the core clock runs at the cases' %0.2f ns, not at +period_ns=%0.2f", period_ns, period_plusarg);
        end
        clocks_on = 1'b1;
      end else begin
        period_ps = longint'(head_mem[7]);
        common_ps = period_ps;
        while (common_ps % 40000 != 0) begin
          common_ps += period_ps;
        end
        start_ps = (longint'($realtime * 1000.0) / common_ps + 1) * common_ps;
        #(real'(start_ps) / 1000.0 - $realtime);
      end
      fork
        run_core();
        run_ring(index > 0);
      join
      #1;
      report_case(case_failures);
      clear_case();
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL case %0s: %0d mismatches", case_list, failures);
    end
    $finish;
  end

endmodule
