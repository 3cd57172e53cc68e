Runs
====

Timing is at the slow corner with ideal clocks and placement wire estimates. Overflow is
the placer's density overflow and, after the slash, the final overflow of a trial global
route. Area is the placed cell and macro area. No run has been routed in detail, so no
DRC count exists yet.

=======================  =====================  ========  =======  ========  ===========  =====  ================
Run                      Stage reached          WNS (ns)  TNS      Hold      Overflow     DRC    Area (um2)
=======================  =====================  ========  =======  ========  ===========  =====  ================
lane count trial         synthesis              -         -        -         -            -      640,000 (cells)
grid bring-up            power grid             -         -        -         -            -      -
first placement          placement              +1.09     0        -0.60     0.099 / 0    -      not read
second placement         placement              +0.95     0        -0.57     0.098 / 0    -      1,967,343
third placement          placement, checks,     +1.04     0        -0.52     0.095 / 0    -      1,911,032
                         equivalence
synchronizer pairs       placement, checks,     +1.07     0        -0.57     0.099 / 0    -      1,911,598
                         equivalence
=======================  =====================  ========  =======  ========  ===========  =====  ================

Records:

- ``r01_lane_count.rst``: trial synthesis at 16 and 8 lanes.
- ``power_grid.rst``: Metal5 strap width and the core ring layers.
- ``scan_equivalence.rst``: the scan_out gates and the pads in the equivalence check.
- ``first_placement.rst``: worst paths, congestion and the clock entry corner.
- ``clock_gating.rst``: leaf clock gates that synthesis did not infer.
- ``crossings.rst``: crossing entries, scan chains that kept synchronizer pairs apart, and
  the one design fault left.
