{
  "top": "ibc_search",
  "files": [
    "build/eco21/src/rtl/ibc_pkg.sv",
    "build/eco21/src/rtl/sram_256x64.sv",
    "build/eco21/src/rtl/sram_256x128.sv",
    "build/eco21/src/rtl/sram_64x256.sv",
    "build/eco21/src/rtl/clock_gate.sv",
    "build/eco21/src/rtl/sync_2ff.sv",
    "build/eco21/src/rtl/reset_sync.sv",
    "build/eco21/src/rtl/reference_store.sv",
    "build/eco21/src/rtl/difference_array.sv",
    "build/eco21/src/rtl/cost_decision.sv",
    "build/eco21/src/rtl/candidate_unit.sv",
    "build/eco21/src/rtl/vector_store.sv",
    "build/eco21/src/rtl/search_control.sv",
    "build/eco21/src/rtl/recon_writer.sv",
    "build/eco21/src/rtl/source_fifo.sv",
    "build/eco21/src/rtl/command_queue.sv",
    "build/eco21/src/rtl/result_queue.sv",
    "build/eco21/src/rtl/revision_tie.sv",
    "build/eco21/src/rtl/register_file.sv",
    "build/eco21/src/rtl/sensor_control.sv",
    "build/eco21/src/rtl/sensor_wrapper.sv",
    "build/eco21/src/rtl/ibc_search.sv"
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
      "build/eco21/src/tb/sensor_feed_pkg.sv",
      "views/thermal_droop_sensor.sv",
      "views/fakeram7_64x256.sv",
      "build/eco21/src/tb/ibc_bench_pkg.sv",
      "build/eco21/src/tb/register_master.sv",
      "build/eco21/src/tb/ibc_search_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco21/src/tests/cases"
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
  "model": "build/eco21/src/model/ibc_model.py",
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
