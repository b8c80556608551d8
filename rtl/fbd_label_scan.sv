// Background scan that sums each closed blob, queues its record and releases its labels.
module fbd_label_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pending_any,
  input  logic [7:0]   pending_label,
  output logic         select,          // clears the pending bit of group_label
  output logic [7:0]   group_label,
  input  logic         bank_busy,       // a merge owns the comparator bank this cycle
  input  logic [255:0] group_hit,
  output logic [7:0]   scan_operand,
  output logic         release_valid,
  output logic [7:0]   release_label,
  output logic         release_group,
  input  logic         port_busy,       // a pixel-side read, or the member being written
  output logic         read_valid,
  output logic         read_pending,    // a member waits for a read slot
  output logic [7:0]   read_label,
`ifdef FBD_2048
  input  logic [33:0]  read_data,
`else
  input  logic [31:0]  read_data,
`endif
  input  logic [11:0]  min_area,
`ifdef FBD_2048
  input  logic [14:0]  row_number,
`else
  input  logic [15:0]  row_number,
`endif
  output logic         record_valid,
  output logic [63:0]  record_data,
  input  logic         record_ready,
  output logic         record_pulse,
  output logic         idle             // no closed label, search, read, sum or record in progress
);

`ifdef FBD_2048
  localparam int COLUMN_BITS = 11;
  localparam int ROW_BITS = 15;
`else
  localparam int COLUMN_BITS = 10;
  localparam int ROW_BITS = 16;
`endif

  // group search
  logic         select_next;
  logic         group_next_valid;
  logic         group_next_fresh;
  logic [7:0]   group_next_label;
  logic         take;
  logic         search_active;
  logic [7:0]   search_label;
  logic [15:0]  above_high;       // groups of 16 labels above the last member's group
  logic [15:0]  at_high;          // the last member's group of 16 labels
  logic [15:0]  above_low;        // places in a group above the last member's place
  logic         search_first;
  logic [255:0] candidates;
  logic         above_clk;
  logic         candidate_more;
  logic [7:0]   candidate_label;
  logic         find;
  logic         search_done;

  // member waiting for a read slot
  logic         member_valid;
  logic [7:0]   member_label;
  logic         member_first;
  logic         member_final;
  logic         member_single;
  logic [2:0]   held;

  // reads in flight
  logic         flight_valid  [1:2];
  logic         flight_first  [1:2];
  logic         flight_final  [1:2];
  logic         flight_single [1:2];
  logic [7:0]   flight_label [1:2];

  // group sum
  logic         sum_complete;
  logic [7:0]   sum_label;
  logic         sum_single;
  logic [11:0]  sum_area;
  logic [COLUMN_BITS-1:0] sum_min;
  logic [COLUMN_BITS-1:0] sum_max;
  logic         arrive;
  logic [11:0]  arrive_area;
  logic [COLUMN_BITS-1:0] arrive_min;
  logic [COLUMN_BITS-1:0] arrive_max;
  logic [12:0]  area_total;
  logic [11:0]  combined_area;
  logic [COLUMN_BITS-1:0] combined_min;
  logic [COLUMN_BITS-1:0] combined_max;
  logic         sum_clk;

  // record
  logic         record_busy;
  logic         record_pushed;
  logic [7:0]   record_label;
  logic         record_single;
  logic [11:0]  record_area;
  logic [COLUMN_BITS-1:0] record_min;
  logic [COLUMN_BITS-1:0] record_max;
  logic [ROW_BITS-1:0]    sequence_number;
  logic         record_above;
  logic         release_ready;
  logic         release_owns_bank;
  logic         record_load;
  logic         push;
  logic         record_clk;

  // RELEASE
  // A group that was judged too small or whose record the queue took gives back all its labels at once.
  assign record_above  = record_area > min_area;
  assign record_valid  = record_busy && record_above && !record_pushed;
  assign push          = record_valid && record_ready;
  assign release_ready = record_busy && (!record_above || record_pushed || record_ready);
  assign release_valid = release_ready && (record_single || !bank_busy);
  assign release_label = record_label;
  assign release_group = !record_single;

  // GROUP SEARCH
  // The survivor is the lowest label of its group, so members come out in increasing order from a greater-than mask.
  // A group record that must release merged members keeps the comparator bank until it is released.
  assign release_owns_bank = record_busy && !record_single;
  assign scan_operand      = release_owns_bank ? record_label : search_label;

  // The last member found is held decoded by halves, so that each label's greater-than term is one gate away from
  // the registers and no register drives all 256 comparisons.
  always_comb begin
    candidates = '0;
    for (int i = 1; i < 256; i++) begin
      candidates[i] = (group_hit[i] || search_label == 8'(i)) && (above_high[i / 16] || (at_high[i / 16] && above_low[i % 16]));
    end
  end

  fbd_label_lowest u_member (
    .bits  (candidates),
    .any   (),
    .more  (candidate_more),
    .index (candidate_label)
  );

  assign find        = search_active && (!member_valid || read_valid) && !bank_busy && !release_owns_bank;
  assign search_done = find && !candidate_more;
  assign take        = (!search_active || search_done) && group_next_valid;

  // The next closed group is found a cycle ahead, away from the search's long path. Its pending bit is cleared in the
  // following cycle from the registered label, before the next search of the pending set.
  assign select_next = !group_next_valid && pending_any;
  assign select      = group_next_fresh;
  assign group_label = group_next_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_next_fresh <= 1'b0;
    end else begin
      group_next_fresh <= select_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_next_valid <= 1'b0;
      group_next_label <= '0;
    end else if (select_next) begin
      group_next_valid <= 1'b1;
      group_next_label <= pending_label;
    end else if (take) begin
      group_next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      search_label  <= '0;
      search_first  <= 1'b0;
    end else if (take) begin
      search_active <= 1'b1;
      search_label  <= group_next_label;
      search_first  <= 1'b1;
    end else if (search_done) begin
      search_active <= 1'b0;
    end else if (find) begin
      search_first <= 1'b0;
    end
  end

  // LAST MEMBER
  // A take starts above label 0. The gate opens only on a take or a find, so a find needs no hold multiplexer.
  fbd_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (take || find),
    .test_enable (scan_en),
    .gated_clk   (above_clk)
  );

  always_ff @(posedge above_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_high <= 16'hfffe;
      at_high    <= 16'h0001;
      above_low  <= 16'hfffe;
    end else if (take) begin
      above_high <= 16'hfffe;
      at_high    <= 16'h0001;
      above_low  <= 16'hfffe;
    end else begin
      for (int n = 0; n < 16; n++) begin
        above_high[n] <= 4'(n) > candidate_label[7:4];
        at_high[n]    <= 4'(n) == candidate_label[7:4];
        above_low[n]  <= 4'(n) > candidate_label[3:0];
      end
    end
  end

  // READ SLOT
  // A read is issued only while the sum and record stages can take every group that is complete or in flight.
  assign held       = 3'(record_busy) + 3'(sum_complete) + 3'(flight_valid[1] && flight_final[1])
                      + 3'(flight_valid[2] && flight_final[2]);
  assign read_valid   = member_valid && !port_busy && held <= 3'd1;
  assign read_pending = member_valid;
  assign read_label   = member_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_valid  <= 1'b0;
      member_label  <= '0;
      member_first  <= 1'b0;
      member_final  <= 1'b0;
      member_single <= 1'b0;
    end else if (find) begin
      member_valid  <= 1'b1;
      member_label  <= candidate_label;
      member_first  <= search_first;
      member_final  <= !candidate_more;
      member_single <= search_first && !candidate_more;
    end else if (read_valid) begin
      member_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid[1] <= 1'b0;
      flight_valid[2] <= 1'b0;
    end else begin
      flight_valid[1] <= read_valid;
      flight_valid[2] <= flight_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    flight_first[1]  <= member_first;
    flight_final[1]  <= member_final;
    flight_single[1] <= member_single;
    flight_label[1]  <= member_label;
    flight_first[2]  <= flight_first[1];
    flight_final[2]  <= flight_final[1];
    flight_single[2] <= flight_single[1];
    flight_label[2]  <= flight_label[1];
  end

  // GROUP SUM
  assign arrive      = flight_valid[2];
  assign arrive_area = read_data[11:0];
  assign arrive_min  = read_data[COLUMN_BITS+11:12];
  assign arrive_max  = read_data[2*COLUMN_BITS+11:COLUMN_BITS+12];

  assign area_total    = 13'(sum_area) + 13'(arrive_area);
  assign combined_area = flight_first[2] ? arrive_area : (area_total[12] ? 12'hfff : area_total[11:0]);
  assign combined_min  = (flight_first[2] || arrive_min < sum_min) ? arrive_min : sum_min;
  assign combined_max  = (flight_first[2] || arrive_max > sum_max) ? arrive_max : sum_max;

  assign record_load = (sum_complete || (arrive && flight_final[2])) && (!record_busy || release_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_complete <= 1'b0;
    end else begin
      sum_complete <= (sum_complete || (arrive && flight_final[2])) && !record_load;
    end
  end

  fbd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_area <= combined_area;
    sum_min  <= combined_min;
    sum_max  <= combined_max;
    if (flight_first[2]) begin
      sum_label  <= flight_label[2];
      sum_single <= flight_single[2];
    end
  end

  // RECORD
  fbd_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (sum_complete) begin
      record_label  <= sum_label;
      record_single <= sum_single;
      record_area   <= sum_area;
      record_min    <= sum_min;
      record_max    <= sum_max;
    end else begin
      record_label  <= flight_first[2] ? flight_label[2] : sum_label;
      record_single <= flight_first[2] ? flight_single[2] : sum_single;
      record_area   <= combined_area;
      record_min    <= combined_min;
      record_max    <= combined_max;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_busy     <= 1'b0;
      record_pushed   <= 1'b0;
      sequence_number <= '0;
      record_pulse    <= 1'b0;
    end else begin
      if (record_load) begin
        record_busy   <= 1'b1;
        record_pushed <= 1'b0;
      end else if (release_valid) begin
        record_busy   <= 1'b0;
        record_pushed <= 1'b0;
      end else if (push) begin
        record_pushed <= 1'b1;
      end
      if (push) begin
        sequence_number <= sequence_number + ROW_BITS'(1);
      end
      record_pulse <= push;
    end
  end

  assign record_data = {sequence_number, row_number, record_max, record_min, record_area};

  // IDLE
  assign idle = !pending_any && !group_next_valid && !search_active && !member_valid && !flight_valid[1]
                && !flight_valid[2] && !sum_complete && !record_busy;

  // The read-slot rule above keeps a finished sum from meeting new read data
  always_ff @(posedge clk) begin
    assert (!(sum_complete && arrive));
  end

endmodule
