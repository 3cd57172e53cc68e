# RELEASE 2.1
# Read after flow/settings.tcl by the checks of the banked 16-lane grade.
set core_utilization_lanes16 0.529    ;# the banked FFT's cells in the same outline, from the trial
