{
  "top": "ibc_search",
  "files": [
    "rtl/ibc_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reference_store.sv",
    "rtl/difference_array.sv",
    "rtl/cost_decision.sv",
    "rtl/candidate_unit.sv",
    "rtl/vector_store.sv",
    "rtl/search_control.sv",
    "rtl/recon_writer.sv",
    "rtl/source_fifo.sv",
    "rtl/command_queue.sv",
    "rtl/result_queue.sv",
    "rtl/revision_tie.sv",
    "rtl/register_file.sv",
    "rtl/sensor_control.sv",
    "rtl/sensor_wrapper.sv",
    "rtl/ibc_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "sensor_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibc_search_tb",
    "files": [
      "tb/sensor_feed_pkg.sv",
      "views/thermal_droop_sensor.sv",
      "views/fakeram7_64x256.sv",
      "tb/ibc_bench_pkg.sv",
      "tb/register_master.sv",
      "tb/ibc_search_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flood",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=config",
      "+test=sensor",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=sensor_reset +reg_period_ns=40",
      "+test=idle_reset",
      "+test=paced"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ibc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "thermal_droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Power optimization for H.263/MPEG-4 VLSI video coding"
    ]
  }
}
