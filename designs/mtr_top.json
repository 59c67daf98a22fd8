{
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "spec": "doc/specification.rst",
  "model": "model/mtr_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "top": "mtr_top",
  "files": [
    "rtl/mtr_pkg.sv",
    "rtl/mtr_clock_gate.sv",
    "rtl/mtr_sram_256x128.sv",
    "rtl/mtr_sram_256x32.sv",
    "rtl/mtr_sram_256x64.sv",
    "rtl/mtr_sram_64x28.sv",
    "rtl/mtr_lookup.sv",
    "rtl/mtr_lookup_crc.sv",
    "rtl/mtr_meter.sv",
    "rtl/mtr_meter_adder.sv",
    "rtl/mtr_meter_compare.sv",
    "rtl/mtr_meter_conform.sv",
    "rtl/mtr_meter_elapsed.sv",
    "rtl/mtr_meter_entry.sv",
    "rtl/mtr_meter_loop.sv",
    "rtl/mtr_meter_lowest.sv",
    "rtl/mtr_meter_preloop.sv",
    "rtl/mtr_meter_refill.sv",
    "rtl/mtr_meter_window.sv",
    "rtl/mtr_meter_writeback.sv",
    "rtl/mtr_top.sv",
    "rtl/mtr_top_axi.sv",
    "rtl/mtr_top_dispatch.sv",
    "rtl/mtr_top_op.sv",
    "rtl/mtr_top_reset.sv",
    "rtl/mtr_top_rob.sv",
    "rtl/mtr_top_west.sv",
    "rtl/mtr_clock_divider.sv"
  ],
  "inc": [],
  "bench": {
    "top": "mtr_tb",
    "files": [
      "tb/mtr_tb_scoreboard.sv",
      "tb/mtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_meter +seed=2",
      "+test=low_rate +seed=3",
      "+test=ops_traffic +seed=4",
      "+test=window_fill +seed=5",
      "+test=powerup +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=rob_full +seed=9",
      "+test=long_idle +seed=10",
      "+test=review_cases +seed=11",
      "+test=window_credit +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "mtr_lookup",
    "mtr_meter"
  ],
  "flow": {
    "config": "flow/mtr_top.mk",
    "sdc": [
      "constraints/mtr_top.func.sdc"
    ]
  }
}
