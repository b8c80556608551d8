// Foreign-body detection unit: dual-energy pixels in, pixel results and blob records out.
`ifdef FBD_2048
module fbd_2048 #(
`else
module fbd #(
`endif
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] hi_tdata,
  input  logic [23:0] lo_tdata,
  input  logic        hi_tvalid,
  input  logic        lo_tvalid,
  input  logic        hi_tuser,
  input  logic        lo_tuser,
  output logic [39:0] px_tdata,
  output logic        px_tvalid,
  output logic        px_tuser,
  output logic [63:0] blob_data,
  output logic        blob_valid,
  input  logic        blob_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,     // connected when the chains are stitched
  output logic [8:0]  scan_out
);

  // RESETS

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  fbd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  fbd_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // INPUT

  logic [129:0] cfg_pending;
  logic         cfg_pending_valid;
  logic [129:0] cfg_row;
  logic         beat_valid;
  logic         beat_start;
  logic [23:0]  beat_hi;
  logic [23:0]  beat_lo;
  logic         error_pulse;

  fbd_input u_input (
    .clk               (clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .hi_tdata          (hi_tdata),
    .hi_tvalid         (hi_tvalid),
    .hi_tuser          (hi_tuser),
    .lo_tdata          (lo_tdata),
    .lo_tvalid         (lo_tvalid),
    .lo_tuser          (lo_tuser),
    .cfg_pending       (cfg_pending),
    .cfg_pending_valid (cfg_pending_valid),
    .beat_valid        (beat_valid),
    .beat_start        (beat_start),
    .beat_hi           (beat_hi),
    .beat_lo           (beat_lo),
    .cfg_row           (cfg_row),
    .error_pulse       (error_pulse)
  );

  // CO-REGISTRATION

  logic        pair_valid;
  logic        pair_start;
  logic        pair_last;
  logic [23:0] pair_hi;
  logic [23:0] pair_lo;

  fbd_coreg u_coreg (
    .clk        (clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_start (beat_start),
    .beat_hi    (beat_hi),
    .beat_lo    (beat_lo),
    .delay      (cfg_row[0]),
    .shift      (cfg_row[5:1]),
    .pair_valid (pair_valid),
    .pair_start (pair_start),
    .pair_hi    (pair_hi),
    .pair_lo    (pair_lo),
    .pair_last  (pair_last)
  );

  // DECOMPOSITION COEFFICIENTS

  logic        coefficient_load;
  logic        coefficient_clk;
  logic [95:0] coefficient_bank;
  logic [95:0] coefficients;

  assign coefficient_load = pair_valid & pair_start;

  fbd_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_load),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient_bank <= cfg_row[101:6];
  end

  // S1 forms the start beat's products in the cycle before the bank loads, and that beat takes the row's set straight from cfg_row
  assign coefficients = coefficient_load ? cfg_row[101:6] : coefficient_bank;

  // DECOMPOSITION

  logic       code_valid;
  logic       code_start;
  logic       code_last;
  logic       lane1_valid;   // equal to lane 0's
  logic [7:0] zeff0;
  logic [7:0] thickness0;
  logic [7:0] zeff1;
  logic [7:0] thickness1;

  fbd_decomp u_decomp0 (
    .clk           (clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .in_valid      (pair_valid),
    .in_start      (pair_start),
    .in_hi         (pair_hi[11:0]),
    .in_lo         (pair_lo[11:0]),
    .c0            (coefficients[11:0]),
    .c1            (coefficients[23:12]),
    .a0            (coefficients[35:24]),
    .a1            (coefficients[47:36]),
    .a2            (coefficients[59:48]),
    .b0            (coefficients[71:60]),
    .b1            (coefficients[83:72]),
    .b2            (coefficients[95:84]),
    .out_valid     (code_valid),
    .out_start     (code_start),
    .out_zeff      (zeff0),
    .out_thickness (thickness0)
  );

  // Lane 1's start flag would repeat lane 0's, so it carries the row's last beat through the seven stages.
  fbd_decomp u_decomp1 (
    .clk           (clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .in_valid      (pair_valid),
    .in_start      (pair_last),
    .in_hi         (pair_hi[23:12]),
    .in_lo         (pair_lo[23:12]),
    .c0            (coefficients[11:0]),
    .c1            (coefficients[23:12]),
    .a0            (coefficients[35:24]),
    .a1            (coefficients[47:36]),
    .a2            (coefficients[59:48]),
    .b0            (coefficients[71:60]),
    .b1            (coefficients[83:72]),
    .b2            (coefficients[95:84]),
    .out_valid     (lane1_valid),
    .out_start     (code_last),
    .out_zeff      (zeff1),
    .out_thickness (thickness1)
  );

  // BACKGROUND AND DETECTION

  logic        flag_valid;
  logic        flag_start;
  logic        flag_last;
  logic [1:0]  flag;
  logic [11:0] centre_min_area;

  fbd_background u_background (
    .clk                 (clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .code_valid          (code_valid),
    .code_start          (code_start),
    .code_last           (code_last),
    .zeff0               (zeff0),
    .thickness0          (thickness0),
    .zeff1               (zeff1),
    .thickness1          (thickness1),
    .zeff_threshold      (cfg_row[109:102]),
    .thickness_threshold (cfg_row[117:110]),
    .min_area            (cfg_row[129:118]),
    .px_valid            (px_tvalid),
    .px_start            (px_tuser),
    .px_data             (px_tdata),
    .flag_valid          (flag_valid),
    .flag_start          (flag_start),
    .flag_last           (flag_last),
    .flag                (flag),
    .centre_min_area     (centre_min_area)
  );

  // LABELING AND RECORDS

  logic        record_valid;
  logic [63:0] record_data;
  logic        record_ready;
  logic        lost_label_pulse;
  logic        record_pulse;

  fbd_label u_label (
    .clk              (clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .flag_valid       (flag_valid),
    .flag_start       (flag_start),
    .flag_last        (flag_last),
    .flag             (flag),
    .min_area         (centre_min_area),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_ready     (record_ready),
    .lost_label_pulse (lost_label_pulse),
    .record_pulse     (record_pulse)
  );

  fbd_blob_queue u_queue (
    .clk          (clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .blob_valid   (blob_valid),
    .blob_data    (blob_data),
    .blob_ready   (blob_ready)
  );

  // CONFIGURATION RING

  logic [129:0] transfer;
  logic         cfg_request;
  logic         cfg_acknowledge;
  logic         cfg_need;
  logic [47:0]  snapshot;
  logic         status_request;
  logic         status_acknowledge;
  logic         status_halt;
  logic         status_halted;

  fbd_ring u_ring (
    .ring_clk           (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .scan_en            (scan_en),
    .ring_si            (ring_si),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .ring_capture       (ring_capture),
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
    .scan_en            (scan_en),
    .transfer           (transfer),
    .cfg_request        (cfg_request),
    .cfg_acknowledge    (cfg_acknowledge),
    .cfg_need           (cfg_need),
    .pending            (cfg_pending),
    .pending_valid      (cfg_pending_valid),
    .error_pulse        (error_pulse),
    .lost_label_pulse   (lost_label_pulse),
    .record_pulse       (record_pulse),
    .snapshot           (snapshot),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_halt        (status_halt),
    .status_halted      (status_halted)
  );

  // LANES CHECK

  // Only two lanes are built. Any other value instantiates a module that does not exist and stops elaboration.
  if (LANES != 2) begin : g_lanes_unsupported
    fbd_lanes_must_be_two u_lanes_check ();
  end

  // SCAN

  assign scan_out = '0;

endmodule
