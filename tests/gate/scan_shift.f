-f tests/gate/cells.f
tests/gate/scan_shift_tb.sv
