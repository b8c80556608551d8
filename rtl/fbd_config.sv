// Core side of the configuration transfer and of the status snapshots.
module fbd_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [129:0] transfer,            // ring_clk domain, held while cfg_request is high
  input  logic         cfg_request,         // ring_clk domain
  output logic         cfg_acknowledge,
  output logic         cfg_need,
  output logic [129:0] pending,
  output logic         pending_valid,
  input  logic         error_pulse,
  input  logic         lost_label_pulse,
  input  logic         record_pulse,
  output logic [47:0]  snapshot,
  output logic         status_request,
  input  logic         status_acknowledge,  // ring_clk domain
  output logic         status_halt,
  input  logic         status_halted        // ring_clk domain
);

  logic [129:0] holding;
  logic         holding_full;
  logic         holding_load;
  logic         commit;
  logic         discard;
  logic         request_seen_low;
  logic         request_sync;
  logic         holding_clk;
  logic         pending_clk;
  logic [15:0]  protocol_errors;
  logic [15:0]  lost_labels;
  logic [15:0]  records;
  logic [2:0]   settle_count;
  logic         snapshot_load;
  logic         status_acknowledge_sync;
  logic         status_halted_sync;
  logic         status_armed;
  logic         snapshot_clk;

  // CONFIGURATION TRANSFER

  fbd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_request),
    .q     (request_sync)
  );

  assign holding_load = request_sync && !cfg_acknowledge && !holding_full;

  // The copy is dropped when the request falls meanwhile, as it does at a ring reset
  assign commit = holding_full && request_sync && request_seen_low;

  // A request still open from before a core reset is acknowledged without a commit, so that the
  // ring side sends the shadow again and no row runs on a set taken before the reset
  assign discard = holding_full && request_sync && !request_seen_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count     <= '0;
      holding_full     <= 1'b0;
      request_seen_low <= 1'b0;
      cfg_acknowledge  <= 1'b0;
      cfg_need         <= 1'b1;
      pending_valid    <= 1'b0;
    end else begin
      holding_full <= holding_load;
      if (settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end
      if (settle_count == 3'd7 && !request_sync) begin
        request_seen_low <= 1'b1;
      end
      if (discard) begin
        cfg_acknowledge <= 1'b1;
      end else if (commit) begin
        cfg_acknowledge <= 1'b1;
        cfg_need        <= 1'b0;
        pending_valid   <= 1'b1;
      end else if (!request_sync) begin
        cfg_acknowledge <= 1'b0;
      end
    end
  end

  fbd_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_load),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= transfer;
  end

  fbd_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= holding;
    end
  end

  // STATUS COUNTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protocol_errors <= '0;
      lost_labels     <= '0;
      records         <= '0;
    end else begin
      if (error_pulse && protocol_errors != 16'hffff) begin
        protocol_errors <= protocol_errors + 16'd1;
      end
      if (lost_label_pulse && lost_labels != 16'hffff) begin
        lost_labels <= lost_labels + 16'd1;
      end
      if (record_pulse) begin
        records <= records + 16'd1;
      end
    end
  end

  // STATUS SNAPSHOT

  fbd_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  fbd_sync u_status_halted_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_halted),
    .q     (status_halted_sync)
  );

  // The ring side can still take the old snapshot up to two ring edges after a core reset. A core reset therefore
  // raises status_halt, and the first load waits until the ring side has reported a halted sample of it, which empties
  // its take pipeline, and then a sample of its release. Only a sample of the halt itself reports halted, never a
  // ring reset, so the report cannot come from before the core reset. Once armed, the core ignores status_halted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_halt  <= 1'b1;
      status_armed <= 1'b0;
    end else begin
      if (status_halted_sync) begin
        status_halt <= 1'b0;
      end
      if (!status_halt && !status_halted_sync) begin
        status_armed <= 1'b1;
      end
    end
  end

  assign snapshot_load = status_armed && !status_request && !status_acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else begin
      if (snapshot_load) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end
  end

  fbd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // Kept out of reset because a core reset must not change a snapshot that the ring side may be copying
  always_ff @(posedge snapshot_clk) begin
    snapshot <= {records, lost_labels, protocol_errors};
  end

endmodule
