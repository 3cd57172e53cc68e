# RELEASE 2.1
# Read after flow/settings.tcl by the placement and the checks of the banked 16-lane grade.
set core_utilization_lanes16 0.529    ;# the banked FFT's cells in the same outline, from the trial

# SCAN ENABLE TREE
# A balanced scan_en tree in place of placement's chains (flow/scan_enable_tree.tcl).
set scan_enable_tree 1
set scan_enable_fanout 8
set scan_enable_cell sg13g2_buf_8
set scan_enable_leaf_cell sg13g2_buf_4
set scan_enable_root_cell sg13g2_buf_16
