tests/scan_shift/scan_shift_tb.sv
