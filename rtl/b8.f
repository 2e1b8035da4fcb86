rtl/pool_pkg_b8.sv
rtl/clock_gate.sv
rtl/cluster.sv
rtl/cluster_bank.sv
rtl/completion_buffer.sv
rtl/epoch_tracker.sv
rtl/header_pipeline.sv
rtl/lookup_distribution.sv
rtl/lookup_input.sv
rtl/pool.sv
rtl/request_crossbar.sv
rtl/reset_distribution.sv
rtl/response_crossbar.sv
rtl/response_merge.sv
rtl/response_output.sv
rtl/retire_port.sv
rtl/retire_sequencer.sv
rtl/slot_allocator.sv
rtl/sram_bank.sv
rtl/sram_bitmap.sv
rtl/sram_staging.sv
rtl/staging_buffer.sv
rtl/update_engine.sv
rtl/update_port.sv
rtl/valid_planes.sv
rtl/write_scheduler.sv
rtl/write_window.sv
