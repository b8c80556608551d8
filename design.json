{
  "top": "fbd",
  "files": [
    "rtl/fbd_clock_gate.sv",
    "rtl/fbd_sync.sv",
    "rtl/fbd_reset_sync.sv",
    "rtl/fbd_sram_512x32.sv",
    "rtl/fbd_sram_512x16.sv",
    "rtl/fbd_sram_256x32.sv",
    "rtl/fbd_input.sv",
    "rtl/fbd_coreg.sv",
    "rtl/fbd_divider.sv",
    "rtl/fbd_decomp.sv",
    "rtl/fbd_median.sv",
    "rtl/fbd_detect.sv",
    "rtl/fbd_background.sv",
    "rtl/fbd_label_lowest.sv",
    "rtl/fbd_label_table.sv",
    "rtl/fbd_label_scan.sv",
    "rtl/fbd_label.sv",
    "rtl/fbd_blob_queue.sv",
    "rtl/fbd_ring.sv",
    "rtl/fbd_config.sv",
    "rtl/fbd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbd_tb",
    "files": [
      "tb/fbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=workload_130",
      "+case=gaps,fold_reuse,merge_release,fold_timing",
      "+case=coreg,arith",
      "+case=labels,features",
      "+case=pressure,reuse,merges",
      "+case=config",
      "+case=protocol,status",
      "+case=short_rows,collisions,overhang",
      "+case=resets",
      "+case=random",
      "+case=ratio,handshake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fbd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fbd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
