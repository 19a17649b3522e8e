tests/mode_reset/mode_reset_tb.sv
