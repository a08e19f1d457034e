rtl/wpq_pkg.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/crc32_unit.sv
rtl/log_bank.sv
rtl/index_ctrl.sv
rtl/walk_engine.sv
rtl/merge_unit.sv
rtl/host_write_if.sv
rtl/lookup_if.sv
rtl/response_if.sv
rtl/append_seq.sv
rtl/mirror_buffer.sv
rtl/dram_write_arb.sv
rtl/drain_engine.sv
rtl/replay_engine.sv
rtl/pfail_ctrl.sv
rtl/reg_if.sv
rtl/reg_cdc.sv
rtl/csr.sv
rtl/wpq.sv
