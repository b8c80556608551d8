// Single-pass 8-connected labeling of the flag stream into blob records.
module fbd_label (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flag_valid,
  input  logic        flag_start,
  input  logic        flag_last,
  input  logic [1:0]  flag,
  input  logic [11:0] min_area,
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_ready,
  output logic        lost_label_pulse,
  output logic        record_pulse
);

  // A result row shorter than this counts as empty for the next row. Word k is read at stage 1 of beat k - 1 of the next
  // row and written at the result stage of beat k, so at full rate a row of six beats or fewer would be read before it
  // is written; eight leaves one beat of margin.
  localparam int LINKED_ROW_BEATS = 8;

  // A run ends at the latest with its row, so its area fits RUN_BITS without saturating.
`ifdef FBD_2048
  localparam int BEAT_BITS = 10;
  localparam int RUN_BITS = 12;
  localparam int ROW_BITS = 15;
`else
  localparam int BEAT_BITS = 9;
  localparam int RUN_BITS = 11;
  localparam int ROW_BITS = 16;
`endif
  localparam int COLUMN_BITS = BEAT_BITS + 1;
  localparam int ENTRY_BITS = 12 + 2 * COLUMN_BITS;   // max column, min column, area
  localparam int UPDATE_BITS = 12;                     // a run, or a merged label's whole entry

  // input
  logic        started;
  logic        previous_row_valid;   // the previous result row is linked to this one
  logic [BEAT_BITS-1:0] previous_last;   // its last word
  logic        read_ok;
  logic [BEAT_BITS-1:0] beat_count;
  logic [ROW_BITS-1:0]  row_number;
  logic [11:0] end_min_area;
  logic [11:0] judge_min_area;
  logic        accept;
  logic [BEAT_BITS-1:0] beat_index;

  // beat pipeline, stage 5 decides the labels
  logic        stage_valid   [1:5];
  logic [1:0]  stage_flag    [1:5];
  logic [BEAT_BITS-1:0] stage_index [1:5];
  logic        stage_last    [1:5];
  logic        stage_read_ok [1:5];

  // previous row
  logic        label_read_enable;
  logic [BEAT_BITS-1:0] label_read_address;
  logic [15:0] label_read_data;
  logic [7:0]  lookup_label;
  logic [7:0]  lookup_forward;
  logic        lookup_merged;
  logic [7:0]  looked_label;
  logic [7:0]  looked_forward;
  logic        looked_merged;
  logic [1:0]  looked_present;
  logic [7:0]  resolved;
  logic [7:0]  resolved_older;
  logic [7:0]  resolved_recent;

  // window, one previous-row word a beat
  logic [7:0]  west_label;
  logic [7:0]  previous_label;
  logic        previous_high;
  logic [7:0]  current_label;
  logic [1:0]  current_present;
  logic [7:0]  next_label;
  logic [1:0]  next_present;
  logic        window_clk;

  // label decision
  logic        decide_first;
  logic        decide_last;
  logic        decide_any;
  logic [7:0]  west_column;
  logic [7:0]  northwest_column;
  logic [7:0]  north_low;
  logic [7:0]  north_high;
  logic [7:0]  northeast_column;
  logic [7:0]  left_label;
  logic [7:0]  right_label;
  logic        left_any;
  logic        right_any;
  logic        beat_merge;
  logic [7:0]  beat_survivor;
  logic [7:0]  beat_merged;
  logic        need_label;
  logic        allocate;
  logic        free_valid;
  logic [7:0]  free_label;
  logic [7:0]  beat_label;

  // decided beats and merges
  logic        result_valid;
  logic [7:0]  result_label;
  logic [1:0]  result_flag;
  logic [BEAT_BITS-1:0] result_index;
  logic        result_last;
  logic        merge_valid;
  logic [7:0]  merge_label;
  logic [7:0]  merge_survivor;
  logic        merge_older_valid;
  logic [7:0]  merge_older_label;
  logic [7:0]  merge_older_survivor;

  // run of one label along the row
  logic        run_valid;
  logic        run_ended;
  logic [7:0]  run_label;
  logic [RUN_BITS-1:0]    run_area;
  logic [COLUMN_BITS-1:0] run_min;
  logic [COLUMN_BITS-1:0] run_max;
  logic        beat_labeled;
  logic        beat_same;
  logic        flush;
  logic [1:0]  beat_pixels;
  logic [COLUMN_BITS-1:0] beat_min;
  logic [COLUMN_BITS-1:0] beat_max;
  logic        fresh_state;

  // table memory read-modify-write, stages issue, wait, update, write
  logic        issue_valid;
  logic        issue_fresh;
  logic        issue_forward;
  logic [7:0]  issue_label;
  logic [UPDATE_BITS-1:0] issue_area;
  logic [COLUMN_BITS-1:0] issue_min;
  logic [COLUMN_BITS-1:0] issue_max;
  logic        issue_clk;
  logic        wait_valid;
  logic        wait_fresh;
  logic        wait_forward;
  logic [7:0]  wait_label;
  logic [UPDATE_BITS-1:0] wait_area;
  logic [COLUMN_BITS-1:0] wait_min;
  logic [COLUMN_BITS-1:0] wait_max;
  logic        wait_clk;
  logic        update_valid;
  logic        update_fresh;
  logic        update_forward;
  logic [7:0]  update_label;
  logic [UPDATE_BITS-1:0] update_area;
  logic [COLUMN_BITS-1:0] update_min;
  logic [COLUMN_BITS-1:0] update_max;
  logic        update_clk;
  logic        write_valid;
  logic [7:0]  write_label;
  logic [ENTRY_BITS-1:0] write_data;
  logic        write_clk;
  logic        recent_valid;
  logic [7:0]  recent_label;
  logic [ENTRY_BITS-1:0] recent_data;
  logic        recent_clk;
  logic [ENTRY_BITS-1:0] older_data;
  logic        older_clk;
  logic        pixel_read;
  logic [ENTRY_BITS-1:0] table_read_data;
  logic [ENTRY_BITS-1:0] base;
  logic [11:0] base_area;
  logic [COLUMN_BITS-1:0] base_min;
  logic [COLUMN_BITS-1:0] base_max;
  logic [12:0] area_total;
  logic [11:0] updated_area;
  logic [COLUMN_BITS-1:0] updated_min;
  logic [COLUMN_BITS-1:0] updated_max;

  // merged label fold
  logic         fold_any;
  logic         fold_hit;
  logic [7:0]   fold_member;
  logic         fold_owns_bank;
  logic [7:0]   sweep_label;
  logic         sweep_step;
  logic         fold_start;
  logic         fold_active;
  logic [7:0]   fold_label;
  logic [7:0]   fold_target;
  logic         fold_busy;
  logic         fold_read;
  logic         fold_requested;
  logic         fold_flight [1:2];
  logic         fold_loaded;
  logic [11:0]  fold_area;
  logic [COLUMN_BITS-1:0] fold_min;
  logic [COLUMN_BITS-1:0] fold_max;
  logic         fold_inject;
  logic         entry_load;
  logic [7:0]   entry_label;

  // scan
  logic [7:0]   scan_operand;
  logic [7:0]   bank_operand;
  logic [255:0] group_hit;
  logic         select;
  logic [7:0]   select_label;
  logic         pending_any;
  logic [7:0]   pending_label;
  logic         release_valid;
  logic [7:0]   release_label;
  logic         release_group;
  logic         scan_read;
  logic         scan_pending;
  logic [7:0]   scan_read_label;
  logic         scan_blocked;
  logic         scan_idle;

  function automatic logic [7:0] rename(input logic [7:0] label, input logic valid, input logic [7:0] merged,
                                        input logic [7:0] survivor);
    return (valid && label == merged) ? survivor : label;
  endfunction

  // INPUT
  // Beats before the first row start after reset are ignored, so the first row sees an empty previous row.
  assign accept     = flag_valid && (flag_start || started);
  assign beat_index = flag_start ? BEAT_BITS'(0) : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started            <= 1'b0;
      previous_row_valid <= 1'b0;
      previous_last      <= '0;
      beat_count         <= '0;
      row_number         <= '1;  // the first row start brings it to 0
    end else if (accept) begin
      started    <= 1'b1;
      beat_count <= beat_index + BEAT_BITS'(1);
      if (flag_start) begin
        row_number <= row_number + ROW_BITS'(1);
      end
      if (flag_last) begin
        previous_row_valid <= beat_index >= BEAT_BITS'(LINKED_ROW_BEATS - 1);
        previous_last      <= beat_index;
      end
    end
  end

  // Minimum area carried by the row, taken with its last beat and judged from that row's end until the next row ends
  always_ff @(posedge clk) begin
    if (accept && flag_last) begin
      end_min_area <= min_area;
    end
    if (result_valid && result_last) begin
      judge_min_area <= end_min_area;
    end
  end

  // BEAT PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= 5; n++) begin
        stage_valid[n] <= 1'b0;
      end
      label_read_enable <= 1'b0;
    end else begin
      stage_valid[1] <= accept;
      for (int n = 2; n <= 5; n++) begin
        stage_valid[n] <= stage_valid[n-1];
      end
      label_read_enable <= accept && read_ok;
    end
  end

  // The last beat reads word 0 back for the next row, so it has no north-east neighbour. Words at or beyond the previous
  // row's length, and every word of a row too short to be linked, are not read and count as background.
  assign read_ok = flag_last ? beat_index >= BEAT_BITS'(LINKED_ROW_BEATS - 1) : previous_row_valid && beat_index < previous_last;

  always_ff @(posedge clk) begin
    label_read_address <= flag_last ? BEAT_BITS'(0) : beat_index + BEAT_BITS'(1);
    stage_flag[1]      <= accept ? flag : 2'b00;
    stage_index[1]     <= beat_index;
    stage_last[1]      <= flag_last;
    stage_read_ok[1]   <= read_ok;
    for (int n = 2; n <= 5; n++) begin
      stage_flag[n]    <= stage_flag[n-1];
      stage_index[n]   <= stage_index[n-1];
      stage_last[n]    <= stage_last[n-1];
      stage_read_ok[n] <= stage_read_ok[n-1];
    end
  end

  // PREVIOUS ROW
`ifdef FBD_2048
  fbd_sram_1024x16 u_label_ram (
`else
  fbd_sram_512x16 u_label_ram (
`endif
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (result_valid),
    .write_address (result_index),
    .write_data    ({result_flag[1] ? result_label : 8'd0, result_flag[0] ? result_label : 8'd0}),
    .read_enable   (label_read_enable),
    .read_address  (label_read_address),
    .read_data     (label_read_data)
  );

  // Both labels of a word are equal where both are set, so one lookup serves the word. Words not written since reset
  // are masked through the presence bits alone, which keeps the mask off the lookup's select lines.
  assign lookup_label = label_read_data[7:0] | label_read_data[15:8];

  always_ff @(posedge clk) begin
    looked_label      <= lookup_label;
    looked_forward    <= lookup_forward;
    looked_merged     <= lookup_merged;
    looked_present[0] <= stage_read_ok[3] && label_read_data[7:0] != 8'd0;
    looked_present[1] <= stage_read_ok[3] && label_read_data[15:8] != 8'd0;
  end

  // Merges not yet in the table when it was read: the older one being written then, the one decided then, and this cycle's
  assign resolved        = looked_merged ? looked_forward : looked_label;
  assign resolved_older  = rename(resolved, merge_older_valid, merge_older_label, merge_older_survivor);
  assign resolved_recent = rename(resolved_older, merge_valid, merge_label, merge_survivor);

  always_ff @(posedge clk) begin
    next_label   <= rename(resolved_recent, beat_merge, beat_merged, beat_survivor);
    next_present <= looked_present;
  end

  // LABEL DECISION
  // The neighbours fall in a left group (west, north-west, north of lane 0) and a right group (north of lane 1, north-east).
  // Every set label within a group is the same, so an OR picks it, and a beat makes at most one merge or one new label.
  assign decide_first = stage_index[5] == BEAT_BITS'(0);
  assign decide_last  = stage_last[5];
  assign decide_any   = stage_flag[5][0] || stage_flag[5][1];

  assign west_column      = decide_first ? 8'd0 : west_label;
  assign northwest_column = (decide_first || !previous_high) ? 8'd0 : previous_label;
  assign north_low        = current_present[0] ? current_label : 8'd0;
  assign north_high       = current_present[1] ? current_label : 8'd0;
  assign northeast_column = (decide_last || !next_present[0]) ? 8'd0 : next_label;

  assign left_label  = (stage_flag[5][0] ? west_column | northwest_column : 8'd0) | (decide_any ? north_low : 8'd0);
  assign right_label = (decide_any ? north_high : 8'd0) | (stage_flag[5][1] ? northeast_column : 8'd0);
  assign left_any    = left_label != 8'd0;
  assign right_any   = right_label != 8'd0;

  assign beat_merge    = stage_valid[5] && left_any && right_any && left_label != right_label;
  assign beat_survivor = left_label < right_label ? left_label : right_label;
  assign beat_merged   = left_label < right_label ? right_label : left_label;

  assign need_label = stage_valid[5] && decide_any && !left_any && !right_any;
  assign allocate   = need_label && free_valid;

  always_comb begin
    if (need_label) begin
      beat_label = free_valid ? free_label : 8'd0;
    end else if (left_any && right_any) begin
      beat_label = beat_survivor;
    end else begin
      beat_label = left_label | right_label;
    end
  end

  // WINDOW
  // Labels of the two rows are neighbours only where both columns lie inside both rows, so the north-west label of the
  // next beat is dropped when that beat's own word lies beyond the previous row, which this beat did not read.
  fbd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    west_label     <= stage_flag[5][1] ? beat_label : 8'd0;
    previous_label <= rename(current_label, beat_merge, beat_merged, beat_survivor);
    previous_high  <= current_present[1] && stage_read_ok[5];
    current_label  <= rename(next_label, beat_merge, beat_merged, beat_survivor);
  end

  // Cleared by reset so that the first row after reset starts from an empty word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_present <= '0;
    end else if (stage_valid[5]) begin
      current_present <= next_present;
    end
  end

  // DECIDED BEATS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid      <= 1'b0;
      merge_valid       <= 1'b0;
      merge_older_valid <= 1'b0;
      lost_label_pulse  <= 1'b0;
    end else begin
      result_valid      <= stage_valid[5];
      merge_valid       <= beat_merge;
      merge_older_valid <= merge_valid;
      lost_label_pulse  <= need_label && !free_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_label         <= beat_label;
    result_flag          <= stage_flag[5];
    result_index         <= stage_index[5];
    result_last          <= decide_last;
    merge_label          <= beat_merged;
    merge_survivor       <= beat_survivor;
    merge_older_label    <= merge_label;
    merge_older_survivor <= merge_survivor;
  end

  // LABEL TABLE
  fbd_label_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_label   (lookup_label),
    .lookup_forward (lookup_forward),
    .lookup_merged  (lookup_merged),
    .merge_valid    (merge_valid),
    .merge_label    (merge_label),
    .merge_survivor (merge_survivor),
    .mark_valid     (beat_labeled),
    .mark_label     (result_label),
    .row_end        (result_valid && result_last),
    .allocate       (allocate),
    .free_valid     (free_valid),
    .free_label     (free_label),
    .fresh_label    (entry_label),
    .fresh_state    (fresh_state),
    .fresh_clear    (entry_load),
    .scan_operand   (bank_operand),
    .group_hit      (group_hit),
    .select         (select),
    .select_label   (select_label),
    .pending_any    (pending_any),
    .pending_label  (pending_label),
    .release_valid  (release_valid),
    .release_label  (release_label),
    .release_group  (release_group),
    .fold_any       (fold_any),
    .fold_hit       (fold_hit),
    .fold_member    (fold_member),
    .fold_label     (fold_label),
    .fold_release   (fold_inject)
  );

  // RUN ACCUMULATION
  // Pixels collect in registers while the label stays the same; a new label or the row end sends the run to the table memory.
  assign beat_labeled = result_valid && result_label != 8'd0;
  assign beat_same    = run_valid && !run_ended && run_label == result_label;
  assign flush        = run_valid && (run_ended || (beat_labeled && !beat_same));
  assign beat_pixels  = 2'(result_flag[0]) + 2'(result_flag[1]);
  assign beat_min     = {result_index, !result_flag[0]};
  assign beat_max     = {result_index, result_flag[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_ended <= 1'b0;
    end else begin
      run_valid <= beat_labeled || (run_valid && !flush);
      run_ended <= beat_labeled ? result_last : (result_valid && result_last) || (run_ended && !flush);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_labeled) begin
      run_max <= beat_max;
      if (beat_same) begin
        run_area <= run_area + RUN_BITS'(beat_pixels);
      end else begin
        run_label <= result_label;
        run_area  <= RUN_BITS'(beat_pixels);
        run_min   <= beat_min;
      end
    end
  end

  // TABLE MEMORY UPDATE
  // A run whose label still has an update in flight takes that update's result instead of reading, so no read meets a
  // write of the same word. The first run of a fresh label writes without reading.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      wait_valid    <= 1'b0;
      update_valid  <= 1'b0;
      write_valid   <= 1'b0;
      recent_valid  <= 1'b0;
    end else begin
      issue_valid   <= entry_load;
      wait_valid    <= issue_valid;
      update_valid  <= wait_valid;
      write_valid   <= update_valid;
      recent_valid  <= write_valid;
    end
  end

  // A merged label's fold enters the update in a cycle without a run, as an update of its survivor
  assign entry_load  = flush || fold_inject;
  assign entry_label = flush ? run_label : fold_target;

  fbd_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_label   <= entry_label;
    issue_area    <= flush ? UPDATE_BITS'(run_area) : fold_area;
    issue_min     <= flush ? run_min : fold_min;
    issue_max     <= flush ? run_max : fold_max;
    issue_fresh   <= fresh_state;
    issue_forward <= (issue_valid && issue_label == entry_label) || (wait_valid && wait_label == entry_label)
                     || (update_valid && update_label == entry_label);
  end

  assign pixel_read = issue_valid && !issue_fresh && !issue_forward;

  fbd_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_label   <= issue_label;
    wait_area    <= issue_area;
    wait_min     <= issue_min;
    wait_max     <= issue_max;
    wait_fresh   <= issue_fresh;
    wait_forward <= issue_forward;
  end

  fbd_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (wait_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_label   <= wait_label;
    update_area    <= wait_area;
    update_min     <= wait_min;
    update_max     <= wait_max;
    update_fresh   <= wait_fresh;
    update_forward <= wait_forward;
  end

  // Youngest earlier update of the same label
  always_comb begin
    if (write_valid && write_label == update_label) begin
      base = write_data;
    end else if (recent_valid && recent_label == update_label) begin
      base = recent_data;
    end else if (update_forward) begin
      base = older_data;
    end else begin
      base = table_read_data;
    end
  end

  assign base_area    = base[11:0];
  assign base_min     = base[COLUMN_BITS+11:12];
  assign base_max     = base[ENTRY_BITS-1:COLUMN_BITS+12];
  assign area_total   = 13'(base_area) + 13'(update_area);
  assign updated_area = (update_fresh && !update_forward) ? 12'(update_area) : (area_total[12] ? 12'hfff : area_total[11:0]);
  assign updated_min  = (update_fresh && !update_forward) || update_min < base_min ? update_min : base_min;
  assign updated_max  = (update_fresh && !update_forward) || update_max > base_max ? update_max : base_max;

  fbd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_label <= update_label;
    write_data  <= {updated_max, updated_min, updated_area};
  end

  fbd_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_label <= write_label;
    recent_data  <= write_data;
  end

  fbd_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (recent_valid),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_data <= recent_data;
  end

`ifdef FBD_2048
  fbd_sram_256x34 u_table_ram (
`else
  fbd_sram_256x32 u_table_ram (
`endif
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_valid),
    .write_address (write_label),
    .write_data    (write_data),
    .read_enable   (pixel_read || scan_read || fold_read),
    .read_address  (pixel_read ? issue_label : (scan_pending ? scan_read_label : fold_label)),
    .read_data     (table_read_data)
  );

  // SCAN
  // A group can close on the row end right after its last run, and the scan then reaches its first member in the cycle
  // in which that run is written, so the read waits a cycle. No earlier stage can still hold a member by then.
  assign scan_blocked = pixel_read || (write_valid && write_label == scan_read_label);

  fbd_label_scan u_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pending_any   (pending_any),
    .pending_label (pending_label),
    .select        (select),
    .group_label   (select_label),
    .bank_busy     (merge_valid),
    .group_hit     (group_hit),
    .scan_operand  (scan_operand),
    .release_valid (release_valid),
    .release_label (release_label),
    .release_group (release_group),
    .port_busy     (scan_blocked),
    .read_valid    (scan_read),
    .read_pending  (scan_pending),
    .read_label    (scan_read_label),
    .read_data     (table_read_data),
    .min_area      (judge_min_area),
    .row_number    (row_number),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_ready  (record_ready),
    .record_pulse  (record_pulse),
    .idle          (scan_idle)
  );

  // MERGED LABEL FOLD
  // A merged label that nothing names any more gives its entry to its survivor and is freed, so labels stay bound to
  // the blobs open in two rows rather than to the merges of a blob's life. While the scan is idle and labels are ready,
  // a sweep puts one survivor a cycle on the comparator bank and takes the lowest ready label that forwards to it.
  // That label's entry is read in a cycle that the pixel side leaves free and once its own updates have landed, then
  // sent down the update pipeline as an update of the survivor, which frees it. The sweep stays on a survivor until
  // none of its labels is ready. Any scan activity drops the fold in progress, so a group being summed never loses
  // or gains a member's entry halfway; the bank is back with the scan before the scan's first search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_owns_bank <= 1'b0;
    end else begin
      fold_owns_bank <= scan_idle && fold_any;
    end
  end

  assign bank_operand = fold_owns_bank ? sweep_label : scan_operand;
  assign sweep_step   = fold_owns_bank && scan_idle && !merge_valid && !fold_active;
  assign fold_start   = sweep_step && fold_hit;
  assign fold_busy    = (run_valid && run_label == fold_label) || (issue_valid && issue_label == fold_label)
                        || (wait_valid && wait_label == fold_label) || (update_valid && update_label == fold_label)
                        || (write_valid && write_label == fold_label);
  assign fold_read    = fold_active && !fold_requested && scan_idle && !pixel_read && !fold_busy;
  assign fold_inject  = fold_loaded && scan_idle && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_label <= 8'd1;
    end else if (sweep_step && !fold_hit) begin
      sweep_label <= (sweep_label == 8'd255) ? 8'd1 : sweep_label + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_active     <= 1'b0;
      fold_requested  <= 1'b0;
      fold_flight[1]  <= 1'b0;
      fold_flight[2]  <= 1'b0;
      fold_loaded     <= 1'b0;
      fold_label      <= '0;
      fold_target     <= '0;
    end else if (!scan_idle || fold_inject) begin
      fold_active     <= 1'b0;
      fold_requested  <= 1'b0;
      fold_flight[1]  <= 1'b0;
      fold_flight[2]  <= 1'b0;
      fold_loaded     <= 1'b0;
    end else begin
      if (fold_start) begin
        fold_active <= 1'b1;
        fold_label  <= fold_member;
        fold_target <= sweep_label;
      end
      if (fold_read) begin
        fold_requested <= 1'b1;
      end
      fold_flight[1] <= fold_read;
      fold_flight[2] <= fold_flight[1];
      if (fold_flight[2]) begin
        fold_loaded <= 1'b1;
      end
    end
  end

  // A merge of the survivor during the fold leaves the update on a label that has just merged, which stays a member
  always_ff @(posedge clk) begin
    if (fold_flight[2]) begin
      fold_area <= table_read_data[11:0];
      fold_min  <= table_read_data[COLUMN_BITS+11:12];
      fold_max  <= table_read_data[ENTRY_BITS-1:COLUMN_BITS+12];
    end
  end

  // No member is read while an update of it is in flight
  always_ff @(posedge clk) begin
    assert (!(scan_read && ((run_valid && run_label == scan_read_label) || (issue_valid && issue_label == scan_read_label)
                            || (wait_valid && wait_label == scan_read_label)
                            || (update_valid && update_label == scan_read_label))));
  end

endmodule
