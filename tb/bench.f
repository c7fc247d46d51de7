rtl/ibc_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/sram_64x256.sv
rtl/recon_writer.sv
rtl/source_fifo.sv
rtl/command_queue.sv
rtl/search_control.sv
rtl/candidate_unit.sv
rtl/vector_store.sv
rtl/reference_store.sv
rtl/difference_array.sv
rtl/cost_decision.sv
rtl/result_queue.sv
rtl/revision_tie.sv
rtl/register_file.sv
rtl/sensor_control.sv
rtl/sensor_wrapper.sv
rtl/ibc_search.sv
views/fakeram7_64x256.sv
tb/sensor_feed_pkg.sv
views/thermal_droop_sensor.sv
tb/ibc_bench_pkg.sv
tb/register_master.sv
tb/ibc_search_tb.sv
