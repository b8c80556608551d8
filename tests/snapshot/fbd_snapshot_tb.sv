`timescale 1ns/1ps

module fbd_snapshot_tb;

  localparam int PAIRS = 7;
  localparam int PHASED_RESETS = 400;
  localparam real PHASE_STEP_NS = 0.37;
  localparam int QUICK_PAIRS = 24;
  localparam int RING_RESETS = 16;
  localparam int RING_THEN_CORE = 96;
  localparam int RING_EDGE_THEN_CORE = 64;
  localparam int CORE_THEN_RING = 24;
  localparam int REPORT_LIMIT = 3;

  real core_periods [PAIRS] = '{7.69, 8.70, 8.70, 7.69, 8.70, 50.0, 8.70};   // ns
  real ring_periods [PAIRS] = '{50.0, 60.0, 40.0, 40.0, 160.0, 40.0, 3.0};   // ns

  // CLOCKS
  real core_period = 8.70;
  real ring_period = 40.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #(core_period / 2.0) clk = !clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(ring_period / 2.0) ring_clk = !ring_clk;
    end
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         core_rst_sync_n;
  logic         ring_rst_sync_n;
  logic         ring_so;
  logic [129:0] transfer;
  logic         cfg_request;
  logic         cfg_acknowledge;
  logic         cfg_need;
  logic [129:0] pending;
  logic         pending_valid;
  logic [47:0]  snapshot;
  logic         status_request;
  logic         status_acknowledge;
  logic         status_halt;
  logic         status_halted;

  fbd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  fbd_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_sync_n)
  );

  fbd_ring u_ring (
    .ring_clk           (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .scan_en            (1'b0),
    .ring_si            (1'b0),
    .ring_shift         (1'b0),
    .ring_update        (1'b0),
    .ring_capture       (1'b0),
    .ring_so            (ring_so),
    .transfer           (transfer),
    .cfg_request        (cfg_request),
    .cfg_acknowledge    (cfg_acknowledge),
    .cfg_need           (cfg_need),
    .snapshot           (snapshot),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_halt        (status_halt),
    .status_halted      (status_halted)
  );

  fbd_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (1'b0),
    .transfer           (transfer),
    .cfg_request        (cfg_request),
    .cfg_acknowledge    (cfg_acknowledge),
    .cfg_need           (cfg_need),
    .pending            (pending),
    .pending_valid      (pending_valid),
    .error_pulse        (1'b1),
    .lost_label_pulse   (1'b0),
    .record_pulse       (1'b0),
    .snapshot           (snapshot),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_halt        (status_halt),
    .status_halted      (status_halted)
  );

  // BOUNDS
  // Oldest snapshot that a capture can read while the handshake runs
  function automatic real age_bound();
    return 11.0 * ring_period + 6.0 * core_period;
  endfunction

  // Release of the later reset pin to the point from which every capture reads a snapshot loaded after that release
  // and no older than age_bound
  function automatic real valid_bound();
    real core_later;
    real ring_later;
    real ring_later_halted;
    core_later = 9.0 * core_period + 7.0 * ring_period;
    ring_later = 6.0 * core_period + 13.0 * ring_period;
    ring_later_halted = 7.0 * core_period + 12.0 * ring_period;
    if (ring_later_halted > ring_later) begin
      ring_later = ring_later_halted;
    end
    return (core_later > ring_later) ? core_later : ring_later;
  endfunction

  function automatic string clocks();
    return $sformatf("clocks %0.2f ns and %0.2f ns", core_period, ring_period);
  endfunction

  // FAILURES
  // The first few of each clock pair are printed
  int failures;
  int pair_failures;

  task automatic report_failure(input string message);
    failures++;
    pair_failures++;
    if (pair_failures <= REPORT_LIMIT) begin
      $display("SNAPSHOT FAIL at %0.3f ns, %s: %s", $realtime, clocks(), message);
    end
  endtask

  // TAKE ORDER
  // The copy must not start within one core period of a change, which is the crossing's own delay bound
  realtime change_time = -1.0e9;
  realtime load_time = -1.0e9;
  realtime take_time = -1.0e9;
  realtime closest;
  int      takes;

  always @(snapshot) begin
    change_time = $realtime;
    if (take_time == $realtime) begin
      report_failure("the snapshot changed at a take edge");
    end
  end

  always @(posedge u_config.snapshot_clk) begin
    load_time = $realtime;
  end

  always @(posedge u_ring.status_clk) begin
    realtime distance;
    takes++;
    take_time = $realtime;
    distance = $realtime - change_time;
    if (distance < closest) begin
      closest = distance;
    end
    if (distance < core_period) begin
      report_failure($sformatf("the ring side copied the snapshot %0.3f ns after it changed, within one core period",
                               distance));
    end
  end

  // LIVENESS AND AGE
  // A capture at a take edge still reads the copy that the take replaces, so the age is checked at every take
  realtime copy_load_time = -1.0e9;
  realtime release_time;
  realtime first_copy_time;
  realtime invalid_time;
  realtime longest_first_copy;
  realtime longest_core_only;
  realtime longest_invalid;
  realtime oldest;
  bit      waiting;
  bit      core_only;
  int      events;

  always @(negedge ring_rst_sync_n) begin
    copy_load_time = -1.0e9;
  end

  always @(posedge u_ring.status_clk) begin
    realtime age;
    age = $realtime - copy_load_time;
    if (copy_load_time <= release_time || age > age_bound()) begin
      invalid_time = $realtime;
    end
    if (copy_load_time > first_copy_time && age > oldest) begin
      oldest = age;
    end
    copy_load_time = load_time;
    if (waiting && load_time > release_time) begin
      first_copy_time = $realtime;
      if ($realtime - release_time > longest_first_copy) begin
        longest_first_copy = $realtime - release_time;
      end
      if (core_only && $realtime - release_time > longest_core_only) begin
        longest_core_only = $realtime - release_time;
      end
      waiting = 1'b0;
    end
  end

  // HALT ORDER
  // After a core reset the core may leave its halt only once the ring side has reported a sample of it
  bit ring_saw_halt;

  always @(negedge core_rst_sync_n) begin
    ring_saw_halt = (u_ring.status_halted === 1'b1);
  end

  always @(posedge u_ring.status_halted) begin
    ring_saw_halt = 1'b1;
  end

  always @(negedge u_config.status_halt) begin
    if (!ring_saw_halt) begin
      report_failure("the core left its halt before the ring side reported a sample of it");
    end
  end

  // RESETS
  int unsigned random_state = 32'd12345;

  function automatic real random_fraction();
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return real'(random_state[30:8]) / 8388608.0;
  endfunction

  task automatic begin_event(input bit core_alone);
    events++;
    core_only = core_alone;
    waiting = 1'b1;
    release_time = 1.0e18;
    first_copy_time = 1.0e18;
    invalid_time = -1.0e18;
  endtask

  // Waits one handshake past the bound, so that a late or old copy is seen
  task automatic wait_new_copy(input realtime release_at);
    release_time = release_at;
    #(valid_bound() + age_bound());
    if (waiting) begin
      report_failure($sformatf("no new snapshot copied within %0.3f ns of the release at %0.3f ns",
                               valid_bound() + age_bound(), release_at));
      waiting = 1'b0;
    end else if (first_copy_time - release_at > valid_bound()) begin
      report_failure($sformatf("first new snapshot copied %0.3f ns after the release at %0.3f ns, over %0.3f ns",
                               first_copy_time - release_at, release_at, valid_bound()));
    end
    if (invalid_time - release_at > valid_bound()) begin
      report_failure($sformatf("a capture at %0.3f ns, %0.3f ns after the release at %0.3f ns, read a snapshot from before it or older than the age bound",
                               invalid_time, invalid_time - release_at, release_at));
    end
    if (invalid_time - release_at > longest_invalid) begin
      longest_invalid = invalid_time - release_at;
    end
  endtask

  // A random wait of up to one handshake, then a start at a set phase after an edge of the slower clock
  task automatic align(input real phase);
    real reference;
    #(random_fraction() * age_bound());
    if (ring_period > core_period) begin
      reference = ring_period;
      @(posedge ring_clk);
    end else begin
      reference = core_period;
      @(posedge clk);
    end
    #(phase - reference * $floor(phase / reference));
  endtask

  task automatic align_ring();
    #(random_fraction() * age_bound());
    @(posedge ring_clk);
    #0.1;
  endtask

  task automatic core_pulse(output realtime release_at);
    rst_n = 1'b0;
    #(3.0 * core_period);
    rst_n = 1'b1;
    release_at = $realtime;
  endtask

  task automatic ring_pulse(output realtime release_at);
    ring_rst_n = 1'b0;
    #(3.0 * ring_period);
    ring_rst_n = 1'b1;
    release_at = $realtime;
  endtask

  task automatic core_reset();
    realtime release_at;
    begin_event(1'b1);
    core_pulse(release_at);
    wait_new_copy(release_at);
  endtask

  task automatic core_reset_twice(input realtime gap);
    realtime release_at;
    begin_event(1'b1);
    core_pulse(release_at);
    #(gap);
    core_pulse(release_at);
    wait_new_copy(release_at);
  endtask

  task automatic ring_reset();
    realtime release_at;
    begin_event(1'b0);
    ring_pulse(release_at);
    wait_new_copy(release_at);
  endtask

  // Both resets, the core's starting core_start after the ring's; a negative start puts the core's first
  task automatic both_resets(input realtime core_start);
    realtime core_release;
    realtime ring_release;
    begin_event(1'b0);
    fork
      begin
        if (core_start > 0.0) begin
          #(core_start);
        end
        core_pulse(core_release);
      end
      begin
        if (core_start < 0.0) begin
          #(-core_start);
        end
        ring_pulse(ring_release);
      end
    join
    wait_new_copy((core_release > ring_release) ? core_release : ring_release);
  endtask

  // CLOCK PAIRS
  initial begin
    realtime gap;
    failures = 0;
    $display("clocks | resets | takes | closest take after a change | release to first new copy | core resets alone",
             " | release to status valid | bound | oldest copy | age bound",
             " | violations");
    for (int pair = 0; pair < PAIRS; pair++) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(4.0 * ((core_period > ring_period) ? core_period : ring_period));
      core_period = core_periods[pair];
      ring_period = ring_periods[pair];
      #(4.0 * ((core_period > ring_period) ? core_period : ring_period));
      closest = 1.0e9;
      oldest = 0.0;
      longest_first_copy = 0.0;
      longest_invalid = 0.0;
      longest_core_only = 0.0;
      takes = 0;
      events = 0;
      pair_failures = 0;

      begin_event(1'b0);
      ring_rst_n = 1'b1;
      #(random_fraction() * 4.0 * ring_period);
      rst_n = 1'b1;
      wait_new_copy($realtime);

      for (int step = 0; step < PHASED_RESETS; step++) begin
        align(step * PHASE_STEP_NS);
        core_reset();
      end

      for (int step = 0; step < QUICK_PAIRS; step++) begin
        if (step < QUICK_PAIRS * 2 / 3) begin
          gap = (step + 1) * 0.9 * core_period + step * PHASE_STEP_NS;
        end else begin
          gap = (step - QUICK_PAIRS * 2 / 3 + 1) * valid_bound() / 8.0;
        end
        align(step * PHASE_STEP_NS);
        core_reset_twice(gap);
      end

      for (int step = 0; step < RING_RESETS; step++) begin
        align(step * PHASE_STEP_NS);
        ring_reset();
      end

      for (int step = 0; step < RING_THEN_CORE; step++) begin
        align(step * PHASE_STEP_NS);
        both_resets(step * 11.0 * ring_period / RING_THEN_CORE);
      end

      // The core reset falls just after the second ring edge that follows the ring reset's release
      for (int step = 0; step < RING_EDGE_THEN_CORE; step++) begin
        align_ring();
        both_resets(7.0 * ring_period - 0.1 + step * ring_period / RING_EDGE_THEN_CORE);
      end

      for (int step = 0; step < CORE_THEN_RING; step++) begin
        align(step * PHASE_STEP_NS);
        both_resets(-step * valid_bound() / CORE_THEN_RING);
      end

      $display("%0.2f/%0.2f ns | %0d | %0d | %0.3f | %0.3f | %0.3f | %0.3f | %0.3f | %0.3f | %0.3f | %0d",
               core_period, ring_period, events, takes, closest, longest_first_copy, longest_core_only, longest_invalid,
               valid_bound(), oldest, age_bound(), pair_failures);
    end

    if (failures == 0) begin
      $display("SNAPSHOT PASS");
    end else begin
      $display("SNAPSHOT FAIL: %0d violations", failures);
      $fatal(1, "snapshot order");
    end
    $finish;
  end

endmodule
