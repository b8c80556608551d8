// Per-label state of the labeling unit, its merge forwarding and the free-label search.
module fbd_label_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   lookup_label,
  output logic [7:0]   lookup_forward,
  output logic         lookup_merged,
  input  logic         merge_valid,
  input  logic [7:0]   merge_label,      // the higher label, which stops being live
  input  logic [7:0]   merge_survivor,
  input  logic         mark_valid,       // a pixel of the current row carries mark_label
  input  logic [7:0]   mark_label,
  input  logic         row_end,
  input  logic         allocate,
  output logic         free_valid,
  output logic [7:0]   free_label,
  input  logic [7:0]   fresh_label,
  output logic         fresh_state,
  input  logic         fresh_clear,
  input  logic [7:0]   scan_operand,
  output logic [255:0] group_hit,
  input  logic         select,
  input  logic [7:0]   select_label,
  output logic         pending_any,
  output logic [7:0]   pending_label,
  input  logic         release_valid,
  input  logic [7:0]   release_label,
  input  logic         release_group,    // release the merged members as well
  output logic         fold_any,         // a merged label that nothing names any more
  output logic         fold_hit,         // one of them forwards to scan_operand
  output logic [7:0]   fold_member,
  input  logic [7:0]   fold_label,
  input  logic         fold_release
);

  localparam logic [255:0] LABELS = {{255{1'b1}}, 1'b0};

  logic [255:0] allocated;
  logic [255:0] merged;
  logic [255:0] in_previous;
  logic [255:0] in_current;
  logic [255:0] pending_close;
  logic [255:0] fresh;
  logic [255:1][7:0] forward;
  logic [255:0][7:0] forward_read;

  logic [255:0] merge_onehot;
  logic [255:0] mark_onehot;
  logic [255:0] allocate_onehot;
  logic [255:0] candidate_onehot;
  logic [255:0] release_onehot;
  logic [255:0] select_onehot;
  logic [255:0] fresh_clear_onehot;
  logic [255:0] fold_ready;
  logic [7:0]   bank_operand;
  logic [255:0] bank_hit;
  logic [255:0] current_effective;
  logic [255:0] merged_effective;
  logic [255:0] closed;
  logic [255:0] release_set;
  logic [255:0] allocated_next;
  logic [255:0] merged_next;
  logic [255:0] current_next;
  logic [255:0] pending_next;
  logic [255:0] fresh_next;
  logic [255:0] free_map;
  logic         first_any;
  logic [7:0]   first_label;
  logic         second_any;
  logic [7:0]   second_label;

  function automatic logic [255:0] decode(input logic enable, input logic [7:0] label);
    logic [255:0] onehot;
    for (int i = 0; i < 256; i++) begin
      onehot[i] = enable && label == 8'(i);
    end
    return onehot;
  endfunction

  // DECODERS
  assign merge_onehot       = decode(merge_valid, merge_label);
  assign mark_onehot        = decode(mark_valid, mark_label);
  assign allocate_onehot    = decode(allocate, free_label);
  assign candidate_onehot   = decode(1'b1, free_label);
  assign release_onehot     = decode(release_valid || fold_release, release_valid ? release_label : fold_label);
  assign select_onehot      = decode(select, select_label);
  assign fresh_clear_onehot = decode(fresh_clear, fresh_label);

  // COMPARATOR BANK
  // A merge rewrites every label that forwards to the merged one; otherwise the scan uses the bank to find a group, and
  // the fold sweep while the scan is idle.
  assign bank_operand = merge_valid ? merge_label : scan_operand;

  always_comb begin
    bank_hit = '0;
    for (int i = 1; i < 256; i++) begin
      bank_hit[i] = merged[i] && forward[i] == bank_operand;
    end
  end

  assign group_hit = bank_hit;

  // ROW MARKS
  // The merging pixel marks the survivor in the current row, so a merged label never closes. The merge also marks the
  // merged label, and its marks then tell when the label memory and the pipeline stop naming it: both are clear once
  // the row after the merge row has ended, since that row read every word of the merge row and wrote only survivors.
  assign current_effective = in_current | mark_onehot | merge_onehot;
  assign merged_effective  = merged | merge_onehot;
  assign closed            = row_end ? allocated & in_previous & ~current_effective & ~merged_effective : '0;
  assign fold_ready        = merged & ~in_previous & ~in_current;

  // The scan releases only while no fold runs, so the two share the decoder
  assign release_set = release_onehot | (release_valid && release_group ? bank_hit : '0);

  assign allocated_next = (allocated | allocate_onehot) & ~release_set & LABELS;
  assign merged_next    = merged_effective & ~release_set & LABELS;
  assign current_next   = current_effective & LABELS;
  assign pending_next   = (pending_close | closed) & ~select_onehot & LABELS;
  assign fresh_next     = (fresh | allocate_onehot) & ~fresh_clear_onehot & LABELS;

  // STATE VECTORS
  // Each vector has a clock gate for every group of 16 labels. A group's gate opens only for the events that can
  // change one of its bits, so the state holds its clock still between labeling events.
  for (genvar g = 0; g < 16; g++) begin : g_state
    localparam logic [3:0] GROUP = 4'(g);

    logic release_hit;
    logic allocate_hit;
    logic [5:0] enable;
    logic [5:0] state_clk;

    assign release_hit  = (release_valid && (release_label[7:4] == GROUP || (release_group && |bank_hit[16*g +: 16])))
                          || (fold_release && fold_label[7:4] == GROUP);
    assign allocate_hit = allocate && free_label[7:4] == GROUP;

    assign enable[0] = allocate_hit || release_hit;
    assign enable[1] = (merge_valid && merge_label[7:4] == GROUP) || release_hit;
    assign enable[2] = row_end;
    assign enable[3] = row_end || (mark_valid && mark_label[7:4] == GROUP) || (merge_valid && merge_label[7:4] == GROUP);
    assign enable[4] = row_end || (select && select_label[7:4] == GROUP);
    assign enable[5] = allocate_hit || (fresh_clear && fresh_label[7:4] == GROUP);

    for (genvar v = 0; v < 6; v++) begin : g_vector
      fbd_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable[v]),
        .test_enable (scan_en),
        .gated_clk   (state_clk[v])
      );
    end

    always_ff @(posedge state_clk[0] or negedge rst_n) begin
      if (!rst_n) allocated[16*g +: 16] <= '0;
      else        allocated[16*g +: 16] <= allocated_next[16*g +: 16];
    end

    always_ff @(posedge state_clk[1] or negedge rst_n) begin
      if (!rst_n) merged[16*g +: 16] <= '0;
      else        merged[16*g +: 16] <= merged_next[16*g +: 16];
    end

    always_ff @(posedge state_clk[2] or negedge rst_n) begin
      if (!rst_n) in_previous[16*g +: 16] <= '0;
      else        in_previous[16*g +: 16] <= current_next[16*g +: 16];
    end

    always_ff @(posedge state_clk[3] or negedge rst_n) begin
      if (!rst_n)       in_current[16*g +: 16] <= '0;
      else if (row_end) in_current[16*g +: 16] <= '0;
      else              in_current[16*g +: 16] <= current_next[16*g +: 16];
    end

    always_ff @(posedge state_clk[4] or negedge rst_n) begin
      if (!rst_n) pending_close[16*g +: 16] <= '0;
      else        pending_close[16*g +: 16] <= pending_next[16*g +: 16];
    end

    always_ff @(posedge state_clk[5] or negedge rst_n) begin
      if (!rst_n) fresh[16*g +: 16] <= '0;
      else        fresh[16*g +: 16] <= fresh_next[16*g +: 16];
    end

    // A closed gate never holds back a change
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (enable[0] || allocated_next[16*g +: 16] == allocated[16*g +: 16]);
        assert (enable[1] || merged_next[16*g +: 16] == merged[16*g +: 16]);
        assert (enable[3] || current_next[16*g +: 16] == in_current[16*g +: 16]);
        assert (enable[4] || pending_next[16*g +: 16] == pending_close[16*g +: 16]);
        assert (enable[5] || fresh_next[16*g +: 16] == fresh[16*g +: 16]);
      end
    end
  end

  // FORWARD TABLE
  // Each entry has its own clock gate, opened by its write enable, in place of a hold multiplexer on every bit.
  for (genvar i = 1; i < 256; i++) begin : g_forward
    logic       entry_clk;
    logic [7:0] entry_survivor;

    fbd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (merge_valid && (bank_hit[i] || merge_onehot[i])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_survivor <= merge_survivor;
    end

    assign forward[i] = entry_survivor;
  end

  // LOOKUP
  assign forward_read   = {forward, 8'd0};
  assign lookup_forward = forward_read[lookup_label];
  assign lookup_merged = merged[lookup_label];
  assign fresh_state   = fresh[fresh_label];

  // FREE LABEL SEARCH
  // The next candidate is found a cycle ahead, both for the case that the current one is taken and for the case that it is not.
  assign free_map = ~allocated & LABELS;

  fbd_label_lowest u_first_free (
    .bits  (free_map),
    .any   (first_any),
    .more  (),
    .index (first_label)
  );

  fbd_label_lowest u_second_free (
    .bits  (free_map & ~candidate_onehot),
    .any   (second_any),
    .more  (),
    .index (second_label)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_label <= '0;
    end else begin
      free_valid <= allocate ? second_any : first_any;
      free_label <= allocate ? second_label : first_label;
    end
  end

  // FOLD SEARCH
  // The bank finds the ready labels that forward to the survivor being swept, so no read port on the forward table is needed
  assign fold_any = |fold_ready;

  fbd_label_lowest u_first_fold (
    .bits  (bank_hit & fold_ready),
    .any   (fold_hit),
    .more  (),
    .index (fold_member)
  );

  // PENDING SEARCH
  fbd_label_lowest u_first_pending (
    .bits  (pending_close),
    .any   (pending_any),
    .more  (),
    .index (pending_label)
  );

endmodule
