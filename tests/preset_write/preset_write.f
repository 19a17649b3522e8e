tests/preset_write/preset_write_tb.sv
