tests/soft_reset/soft_reset_tb.sv
