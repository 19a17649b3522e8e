tb/fba_model_pkg.sv
tests/fclk_start/fclk_start_tb.sv
