rtl/vnf_pkg.sv
rtl/vnf_clock_gate.sv
rtl/vnf_sync.sv
rtl/vnf_reset_sync.sv
rtl/vnf_divider.sv
rtl/vnf_sram_256x64.sv
rtl/vnf_sram_256x128.sv
rtl/vnf_line_stack.sv
rtl/vnf_input_sequencer.sv
rtl/vnf_filter_lane.sv
rtl/vnf_fusion.sv
rtl/vnf_chroma_rescaler.sv
rtl/vnf_apb_regs.sv
rtl/narooma_vnf.sv
