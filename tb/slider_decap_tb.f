rtl/wrappers/clock_gate.sv
rtl/wrappers/clock_mux.sv
rtl/wrappers/reset_sync.sv
rtl/wrappers/sync_2ff.sv
rtl/wrappers/sram_1rw_256x64.sv
rtl/wrappers/sram_1rw_256x128.sv
rtl/wrappers/sram_1r1w_128x64.sv
rtl/ahb_slave.sv
rtl/cfg_regs.sv
rtl/ingress.sv
rtl/header_engine.sv
rtl/sid_lookup.sv
rtl/flood_pruner.sv
rtl/copy_sequencer.sv
rtl/repl_buffer.sv
rtl/strip_rewrite.sv
rtl/slider_decap.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/fakeregfile_128x64.sv
tb/decap_model_pkg.sv
tb/slider_decap_tb.sv
