// Configuration ring segment with its shadow, transfer and status copy.
module fbd_ring (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ring_si,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  output logic         ring_so,
  output logic [129:0] transfer,
  output logic         cfg_request,
  input  logic         cfg_acknowledge,     // clk domain
  input  logic         cfg_need,            // clk domain
  input  logic [47:0]  snapshot,            // clk domain, held while status_request is high
  input  logic         status_request,      // clk domain
  output logic         status_acknowledge,
  input  logic         status_halt,         // clk domain
  output logic         status_halted
);

  logic [177:0] segment;
  logic [129:0] shadow;
  logic [47:0]  status_copy;
  logic         dirty;
  logic         acknowledge_sync;
  logic         need_sync;
  logic         transfer_start;
  logic         status_request_sync;
  logic         status_halt_sync;
  logic         status_seen;
  logic         status_take;
  logic         segment_clk;
  logic         shadow_clk;
  logic         transfer_clk;
  logic         status_clk;

  // SEGMENT

  fbd_clock_gate u_segment_gate (
    .clk         (ring_clk),
    .enable      (ring_shift | ring_capture),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
    end else if (ring_capture) begin
      segment <= {status_copy, shadow};
    end else begin
      segment <= {ring_si, segment[177:1]};
    end
  end

  assign ring_so = segment[0];

  // SHADOW

  fbd_clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (ring_update),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= segment[129:0];
    end
  end

  // CONFIGURATION TRANSFER

  fbd_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (cfg_acknowledge),
    .q     (acknowledge_sync)
  );

  fbd_sync u_need_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (cfg_need),
    .q     (need_sync)
  );

  assign transfer_start = !cfg_request && !acknowledge_sync && (dirty || need_sync);

  // An update in the start cycle keeps dirty set and is sent next
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty       <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      dirty <= ring_update || (dirty && !transfer_start);
      if (transfer_start) begin
        cfg_request <= 1'b1;
      end else if (acknowledge_sync) begin
        cfg_request <= 1'b0;
      end
    end
  end

  fbd_clock_gate u_transfer_gate (
    .clk         (ring_clk),
    .enable      (transfer_start),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // Kept out of reset because a ring reset must not change a set that the core may be copying
  always_ff @(posedge transfer_clk) begin
    transfer <= shadow;
  end

  // STATUS COPY

  fbd_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  fbd_sync u_status_halt_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (status_halt),
    .q     (status_halt_sync)
  );

  // While the core's halt is seen nothing is taken and the handshake restarts, so a request left in the synchronizer
  // from before a core reset is dropped. status_copy keeps its value. A ring reset clears the synchronizer as well,
  // so after it the ring side takes requests until it samples a halt.
  assign status_take = !status_halt_sync && status_seen && status_request_sync;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_halted      <= 1'b0;
      status_seen        <= 1'b0;
      status_acknowledge <= 1'b0;
    end else begin
      status_halted <= status_halt_sync;
      status_seen   <= !status_halt_sync && status_request_sync && !status_acknowledge && !status_seen;
      if (status_halt_sync) begin
        status_acknowledge <= 1'b0;
      end else if (status_take) begin
        status_acknowledge <= 1'b1;
      end else if (!status_request_sync) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  fbd_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_take),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= snapshot;
    end
  end

endmodule
