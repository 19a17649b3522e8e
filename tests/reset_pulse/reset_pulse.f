tests/reset_pulse/reset_pulse_tb.sv
