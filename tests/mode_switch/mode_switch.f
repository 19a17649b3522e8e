tb/fba_model_pkg.sv
tests/mode_switch/mode_switch_tb.sv
