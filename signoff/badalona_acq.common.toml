# KIT VIEWS
# The kit's list holds no pad ring cells, so the I/O cells and bond pads are named here.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_1024x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_256x48_model.sv"]

# PINS BEYOND THEIR LIBERTY LIMITS
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, which no load meets, so the SDC holds these pins to 64 fF, the edge of their delay tables"

[[timing.macro_pin]]
name = ["u_pad_ring_out.u_cell/pad", "u_pad_done.u_cell/pad", "u_pad_frontend_enable.u_cell/pad", "g_scan_out*u_cell/pad"]
reason = "the 10 pF board load lies above the output pads' own limit of 2.1 pF but within their delay tables, which reach 15 pF"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["capture_trigger"]
stages = 2
reason = "board input with no clock, synchronized in two stages into the sample domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released in each domain by its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_ring.control"]
modes = ["func"]
reason = "the ring's core and sample reset bits assert those domains' resets, which their reset synchronizers release"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.word_req", "u_core.u_ring.cmd_request", "u_core.u_ring.cmd_seen",
        "u_core.u_ring.status_request", "u_core.u_ring.status_seen"]
stages = 2
reason = "request and acknowledge toggles of the sample word, command and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.arm_send"]
stages = 2
reason = "the capture enable, a level that a core register holds, synchronized in two stages into the sample domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.word_hold"]
reason = "the sample word stays still from its request toggle until the core's acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.command", "u_core.u_ring.code_nco", "u_core.u_ring.search_offset",
        "u_core.u_ring.search_passes", "u_core.u_ring.search_prn"]
reason = "configuration and command stay still from the ring's request toggle until the core's acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.status_send", "u_core.u_peak.result_valid", "u_core.u_peak.result_offset",
        "u_core.u_peak.result_mag", "u_core.u_peak.result_flip", "u_core.u_peak.result_bin"]
reason = "status and the result set go to the ring as one transfer and stay still until the ring's acknowledge returns"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives every reset pin directly"

# SCAN
[[inserted]]
hold = { scan_en = 0, "sg13g2_sdf*/SCE" = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after the first global placement, and every clock gate's test enable is moved onto scan_en there. The scan enable pins are also held, because the pad cell sits between the port and the flops"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# POWER
# Full search: from the end of pass 0 to the end of pass 7 of the workload, where every unit is busy.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
