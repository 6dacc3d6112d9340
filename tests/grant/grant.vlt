`verilator_config
lint_off -file "*/sky130_sram_*"
