-f tests/gate/cells.f
tests/gate/reset_x_tb.sv
