+define+MSA_ASSERT
rtl/common/msa_pkg.sv
rtl/common/msa_clock_gate.sv
rtl/common/msa_reset_sync.sv
rtl/common/msa_rf_128x64.sv
rtl/common/msa_sram_256x64.sv
rtl/common/msa_sync2.sv
rtl/slice/msa_slice.sv
rtl/slice/msa_slice_cfg.sv
rtl/slice/msa_slice_copy_buffer.sv
rtl/slice/msa_slice_decide.sv
rtl/slice/msa_slice_init.sv
rtl/slice/msa_slice_issue.sv
rtl/slice/msa_slice_lane_counters.sv
rtl/slice/msa_slice_lane_fifo.sv
rtl/slice/msa_slice_lookup.sv
rtl/top/msa_bank.sv
rtl/top/msa_core_reset.sv
rtl/top/msa_enqueue_port.sv
rtl/top/msa_reg_core.sv
rtl/top/msa_reg_front.sv
rtl/top/msa_rr_arbiter.sv
rtl/top/msa_spine_fifo.sv
rtl/top/msa_sweep.sv
rtl/top/msa_top.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_128x64.sv
tb/msa_model.sv
tb/msa_tb.sv
