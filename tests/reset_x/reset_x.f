tests/reset_x/reset_x_tb.sv
