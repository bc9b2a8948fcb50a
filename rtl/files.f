rtl/pearl_pkg.sv
rtl/pearl_clock_gate.sv
rtl/pearl_sram_256x128.sv
rtl/pearl_sram_256x64.sv
rtl/pearl_ring_rx.sv
rtl/pearl_parser.sv
rtl/pearl_decompress.sv
rtl/pearl_rule_matcher.sv
rtl/pearl_drop_fifo.sv
rtl/pearl_section_filter.sv
rtl/pearl_insert_port.sv
rtl/pearl_merge_buffer.sv
rtl/pearl_merge.sv
rtl/pearl_recompress.sv
rtl/pearl_packer.sv
rtl/pearl_direction.sv
rtl/pearl_wrap_stage.sv
rtl/pearl_egress.sv
rtl/pearl_axil_slave.sv
rtl/pearl_regs.sv
rtl/pearl_counters.sv
rtl/pearlite.sv
