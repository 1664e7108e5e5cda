{
  "top": "pe",
  "files": [
    "rtl/clock_gate.v",
    "rtl/mbist_collar.v",
    "rtl/pe.v",
    "rtl/pe_adder.v",
    "rtl/pe_carry_save.v",
    "rtl/pe_config.v",
    "rtl/pe_input_queue.v",
    "rtl/pe_lane.v",
    "rtl/pe_lsu.v",
    "rtl/pe_multiplier.v",
    "rtl/pe_output_queue.v",
    "rtl/pe_regfile.v",
    "rtl/pe_scheduler.v",
    "rtl/pe_zero_count.v",
    "rtl/sram_256x64.v",
    "rtl/sram_32x46.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "strip_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=u_pe0.u_field1.u_macro,19,37",
      "+test=mbist_fault +mbist_fault=u_macro,20,5",
      "+test=links",
      "+test=hazards",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "files": [
      "rtl/ahb_slave.v",
      "rtl/config_bridge.v",
      "rtl/east_column.v",
      "rtl/edge_rx_stage.v",
      "rtl/edge_tx_stage.v",
      "rtl/gap_inner.v",
      "rtl/gap_south_c.v",
      "rtl/gap_south_d.v",
      "rtl/jtag_tap.v",
      "rtl/link_stage.v",
      "rtl/mbist_controller.v",
      "rtl/north_stage.v",
      "rtl/reset_pipeline.v",
      "rtl/stream_rx_adapter.v",
      "rtl/stream_tx_adapter.v",
      "rtl/strip.v",
      "rtl/sync_2ff.v",
      "rtl/tap_reset_sync.v",
      "rtl/west_column.v",
      "tb/strip_tb.v"
    ],
    "instance": "dut.u_pe0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/wehrlite.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pe/config.mk",
    "sdc": [
      "sdc/pe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pipelining a Triggered Processing Element (Repetti et al., MICRO-50)"
    ]
  }
}
