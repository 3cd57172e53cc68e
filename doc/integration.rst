Integration notes
=================

Badalona-ACQ is delivered as a complete pad-ring die, ``badalona_acq``, 2,570.4 um square with its seal
ring and fill, in release 1.1. Release 1.1 is release 1.0 (the layout of the flow at commit b743a7f)
with straps from every core supply pad to its core ring drawn as a metal-only ECO
(``runs/pad_straps.rst``). These notes cover what the board and the chip integration need beyond
``doc/interface.rst``. Figures come from ``make signoff`` on a fresh clone (``runs/release_1_1.rst``)
unless a line says otherwise.

Pads and supplies
-----------------

The die has 52 pads: 32 signal pads and 20 supply pads. ``doc/pinout.rst`` gives each pad's side,
position counted counter-clockwise from the southwest corner, bond pad centre, pad cell and net. It is
written from the routed layout by ``make pinout``. In that order:

=====  =====================================================================================
side   pads
=====  =====================================================================================
south  core_clk, scan_out[0], VDD, VSS, scan_out[1], scan_out[2], IOVDD, IOVSS, scan_out[3],
       scan_out[4], scan_out[5], VDD, VSS, scan_out[6], scan_out[7]
east   scan_in[0], scan_in[1], scan_in[2], VDD, VSS, scan_in[3], scan_in[4], scan_in[5], IOVDD,
       IOVSS, scan_in[6], scan_in[7], scan_en, test_mode
north  frontend_enable, done, VSS, VDD, ring_out, IOVSS, IOVDD, ring_latch, VSS, VDD, ring_in,
       ring_clk
west   sample_q[1], sample_q[0], sample_i[1], IOVSS, IOVDD, sample_i[0], sample_clk, VSS, VDD,
       capture_trigger, rst_n
=====  =====================================================================================

==========  ======  ==========  ==============================================
supply      pads    voltage     pad cell
==========  ======  ==========  ==============================================
VDD, VSS    6 + 6   1.2 V       sg13g2_IOPadVdd, sg13g2_IOPadVss (core)
IOVDD,      4 + 4   3.3 V       sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss (pad ring)
IOVSS
==========  ======  ==========  ==============================================

Each core supply pad has a strap of its own from its core-side pin to its core ring, so the core
does not depend on the pad ring's rails for its current. All six core pairs should be bonded. With any
one pair left unbonded the static drop at 1.25 times full-search power stays at or below 0.571% on VDD
and 0.595% on VSS, against 2% (``make straps-unbonded``, ``doc/power.rst``), so a single unbonded pair,
or a single failed bond, is tolerated. Cases with two pairs unbonded were not run. Inputs use
sg13g2_IOPadIn. Outputs use sg13g2_IOPadOut16mA, whose delay tables cover the board load of up to
10 pF, above the cell's own capacitance limit of 2.1 pF. Total power is 54.83 mW in full search,
4.57 mW in capture and 2.95 mW armed at the typical corner (``doc/power.rst``).

Board
-----

- ``core_clk`` comes from a 102.4 MHz oscillator. ``sample_clk`` and ``ring_clk`` are asynchronous to it
  and to each other. ``ring_clk`` must run whenever the part is in use, because status and results reach
  the ring registers only through it.
- ``sample_i`` and ``sample_q`` must be valid at most 110 ns after the rising ``sample_clk`` edge that
  launches them. ``ring_in`` and ``ring_latch`` must be valid at most 45 ns after the rising ``ring_clk``
  edge, and ``ring_out``, ``done`` and ``frontend_enable`` change at most 40 ns after it, into up to
  10 pF.
- ``capture_trigger`` and ``rst_n`` are asynchronous. ``rst_n`` must stay low for at least 1 us with all
  three clocks running.
- ``test_mode`` and ``scan_en`` must be tied low on a production board. ``scan_out`` then stays low.
- The ring can be daisy-chained with the front-end's: ``ring_out`` of one part drives ``ring_in`` of
  the next, and ``ring_latch`` and ``ring_clk`` are shared.

Test access
-----------

In test mode all three domains run on ``core_clk`` at up to 25 MHz through ``acq_clock_mux``, and the
eight scan chains (1,017 to 1,024 flops) run from ``scan_in[i]`` to ``scan_out[i]``. The reset
synchronizers are bypassed, so ``rst_n`` resets every register directly, and every clock gate follows
``scan_en``. A lockup latch sits wherever a chain passes from one clock tree to another. The memory BIST
is started through the ring in functional mode (command ``BIST``), and its pass and done bits and the
failing macros are read from the ``BIST`` register.

Views
-----

``make handoff`` writes every view of the die into ``build/handoff/`` from the release 1.1 database
and GDS, and checks that they all name the same 52 pads and 32 signal ports with the same directions.
``make signoff`` runs it before the sign-off. ``runs/handoff_views.rst`` describes how each view is
made.

=========================  ======================================  ======================================
view                       file                                    contents
=========================  ======================================  ======================================
GDS                        ``badalona_acq.gds``                    layout with seal ring and fill
LEF abstract               ``badalona_acq.lef``                    outline, 52 bond pad pins on
                                                                   TopMetal2, obstructions elsewhere
netlist                    ``badalona_acq.v``                      routed netlist without supplies
netlist with supplies      ``badalona_acq_pg.v``                   adds VDD, VSS, IOVDD, IOVSS
Liberty, one per corner    ``badalona_acq_CORNER.lib``             func mode, one session per corner
SPEF, one per corner       ``badalona_acq_CORNER.spef``            capacitance scaled as the sign-off's
SDC, one per mode          ``func.sdc``, ``shift.sdc``,            as the sign-off reads them
                           ``capture.sdc``
SDC of the Liberty views   ``func_liberty.sdc``                    ``func.sdc`` without the board drivers
=========================  ======================================  ======================================

``make handoff-compare`` writes release 1.0's views again from its own database and compares each
with release 1.1's byte for byte:

- The netlists, ``badalona_acq.v`` and ``badalona_acq_pg.v``, the four SDC files and the LEF abstract
  are the same. The abstract does not change, because the new straps lie inside its obstructions.
- The GDS differs on TopMetal1, TopVia2 and TopMetal2 alone (``make gds-frozen``).
- The three SPEF files differ on three nets, the core-side inputs of the ``done``, ``scan_out[1]`` and
  ``scan_out[2]`` pads, which run beside the new straps and gain up to 0.53 fF (0.75%). The three
  Liberty views differ accordingly, by at most 2.7 ps at the slow corner, 1.5 ps typical and 0.8 ps
  fast.

Corners and modes
-----------------

==================  =======  =======  ============  ===================================
corner              VDD      IOVDD    temperature   RC (capacitance scale)
==================  =======  =======  ============  ===================================
slow_1p08V_125C     1.08 V   3.0 V    125 C         1.12
typ_1p20V_25C       1.20 V   3.3 V    25 C          1.00
fast_1p32V_m40C     1.32 V   3.6 V    -40 C         0.88
==================  =======  =======  ============  ===================================

=======  ===========================================  ==========================================
mode     clocks                                       use
=======  ===========================================  ==========================================
func     core_clk 9.765625 ns, sample_clk 244.14 ns,  normal operation
         ring_clk 100 ns
shift    core_clk 40 ns, all domains on it            scan shift, ``scan_en`` high
capture  core_clk 40 ns, all domains on it            scan capture, ``scan_en`` low
=======  ===========================================  ==========================================

Every mode has 0.3 ns of setup and 0.05 ns of hold uncertainty and a 5% early and late derate. The
crossings between the func clocks are bounded by ``set_max_delay 9.7 -ignore_clock_latency``, each with
its reason in ``constraints/func.sdc``.

Timing at hand-off
------------------

Worst slack of the sign-off's slack check in the closing run (``build/signoff/full/timing``), over
setup, recovery and latch checks for the setup column:

=======  ===========  ==========================================================  ======================================================
mode     corner       setup                                                       hold
=======  ===========  ==========================================================  ======================================================
func     slow         +0.800 ns, FFT rotator ``factor_sum[1]`` to                 +0.319 ns, capture ``din[52]`` to SRAM u_cap0
                      ``product_re[25]``                                          ``A_DIN[52]``
func     fast         +3.793 ns, capture ``din[10]`` to lockup latch              +0.109 ns, ring ``copy_mag[5][12]`` to the scan input
                      ``scan_lockup_2_5``                                         of ``copy_mag[4][14]``
shift    slow         +1.792 ns, recovery from ``rst_n`` at the partial-sum       +0.319 ns, as func
                      store
shift    fast         +6.322 ns, as slow                                          +0.109 ns, as func
capture  slow         +1.792 ns, as shift                                         +0.318 ns, as func
capture  fast         +6.322 ns, as shift                                         +0.109 ns, as func
=======  ===========  ==========================================================  ======================================================

The core clock tree has an insertion delay of 2.727 ns from the core_clk pad, against a limit of 3.5 ns,
from ``make clock-tree-signoff`` on release 1.1 (``build/eco_straps/9_straps``) with the slow SPEF of
its sign-off run (``build/signoff/straps``). Its skew is read in two ways. The project's check takes the late arrival of the
rising edge at every flop and SRAM clock pin of core_clk and finds 0.347 ns in each mode, against the
0.6 ns limit. The sign-off's ``clock_skew_ns`` takes the midpoint of the early and late arrival at each
register's active edge, over flops and latches but no SRAM pins, and reports the widest spread of any
one clock in any mode and corner. Its 0.728 ns comes from the seven scan lockup latches, which open on
the falling edge of ``GATE_N``. In shift the falling edge reaches every sink 0.47 to 0.70 ns after the
rising edge, most of it in the core_clk pad cell, while the latches' rising edge lies within the flops'
spread. The sign-off sets no limit on this figure, and its clock check passes in every mode and corner, with
a port register skew of at most 0.169 ns. Since the latches are core clock sinks too, the core clock's
skew by this measure is listed as open in ``signoff/pending`` (``core_clock_skew``). All rows read
release 1.1 with the sign-off's own slow SPEF, and ``make clock-skew-steps`` gives the steps between the
two measures, which ``runs/clock_tree.rst`` explains.

=================================  ==========================  ==========================  ==========  ===========  ===========  ========
run                                measure                     pins                        clocks      mode         corner       skew
=================================  ==========================  ==========================  ==========  ===========  ===========  ========
``make clock-tree-signoff``        late arrival of the         flops and SRAM clock pins   core_clk    each         slow         0.347 ns
                                   rising edge                 (7,495 in func)
sign-off run of release 1.1        midpoint of early and late  flops and lockup latches    each        all, widest  all, widest  0.728 ns
                                   at the active edge          (8,159 in shift)            (core_clk   in shift     in slow
                                                                                           widest)     and capture
sign-off run of release 1.1        as above                    flops and 3 lockup latches  core_clk    func         slow         0.684 ns
                                                               (7,478)
``make clock-skew-steps``          as above                    flops (7,475)               core_clk    func         slow         0.330 ns
=================================  ==========================  ==========================  ==========  ===========  ===========  ========

Port budgets
~~~~~~~~~~~~

``make handoff-budgets`` reads each corner's Liberty view in a top of its own and compares it with flat
timing of the routed die on that corner's SPEF, with that corner's cell, pad and SRAM libraries. Every
run has a session of its own, because with two corners loaded every cell takes its delays from the
library read last. Worst slack in ns, from that target on release 1.1 (``build/eco_straps/9_straps``).

Slow corner, ``slow_1p08V_125C``:

===============  ============  ==================  ========  ========  ===========  ===============
port             check         flat, board driver  flat      view      view - flat  view, no derate
===============  ============  ==================  ========  ========  ===========  ===============
ring_in          input setup   +51.372             +51.536   +51.536   +0.000       +51.536
ring_in          input hold    +1.453              +1.534    +1.534    +0.000       +1.534
ring_latch       input setup   +45.683             +45.848   +45.848   +0.000       +45.848
ring_latch       input hold    +0.933              +1.015    +1.015    +0.000       +1.015
sample_i[0]      input setup   +130.120            +130.286  +130.286  +0.000       +130.286
sample_i[0]      input hold    +2.005              +2.082    +2.082    +0.000       +2.082
sample_i[1]      input setup   +129.868            +130.035  +130.035  +0.000       +130.035
sample_i[1]      input hold    +2.334              +2.412    +2.412    +0.000       +2.412
sample_q[0]      input setup   +130.062            +130.230  +130.230  +0.000       +130.230
sample_q[0]      input hold    +2.162              +2.241    +2.241    +0.000       +2.241
sample_q[1]      input setup   +130.699            +130.864  +130.864  +0.000       +130.864
sample_q[1]      input hold    +1.704              +1.778    +1.778    +0.000       +1.778
capture_trigger  input setup   +8.221              +8.647    +9.835    +1.188       +9.835
capture_trigger  input hold    none                none      none      none         none
ring_out         output setup  +50.636             +50.980   +50.973   -0.007       +51.388
ring_out         output hold   +7.346              +7.087    +7.086    -0.001       +7.462
done             output setup  +50.571             +50.915   +50.908   -0.007       +51.327
done             output hold   +7.702              +7.443    +7.442    -0.001       +7.837
frontend_enable  output setup  +50.149             +50.492   +50.486   -0.006       +50.924
frontend_enable  output hold   +7.974              +7.714    +7.714    +0.000       +8.122
===============  ============  ==================  ========  ========  ===========  ===============

Typical corner, ``typ_1p20V_25C``:

===============  ============  ==================  ========  ========  ===========  ===============
port             check         flat, board driver  flat      view      view - flat  view, no derate
===============  ============  ==================  ========  ========  ===========  ===============
ring_in          input setup   +52.668             +52.782   +52.782   +0.000       +52.782
ring_in          input hold    +0.853              +0.903    +0.903    +0.000       +0.903
ring_latch       input setup   +49.168             +49.282   +49.282   +0.000       +49.282
ring_latch       input hold    +0.526              +0.577    +0.577    +0.000       +0.577
sample_i[0]      input setup   +131.537            +131.652  +131.652  +0.000       +131.652
sample_i[0]      input hold    +1.220              +1.270    +1.270    +0.000       +1.270
sample_i[1]      input setup   +131.426            +131.541  +131.541  +0.000       +131.541
sample_i[1]      input hold    +1.392              +1.442    +1.442    +0.000       +1.442
sample_q[0]      input setup   +131.546            +131.660  +131.660  +0.000       +131.660
sample_q[0]      input hold    +1.279              +1.330    +1.330    +0.000       +1.330
sample_q[1]      input setup   +131.940            +132.056  +132.056  +0.000       +132.056
sample_q[1]      input hold    +0.975              +1.023    +1.023    +0.000       +1.023
capture_trigger  input setup   +8.777              +9.050    +9.812    +0.762       +9.812
capture_trigger  input hold    none                none      none      none         none
ring_out         output setup  +54.130             +54.340   +54.338   -0.002       +54.593
ring_out         output hold   +4.316              +4.158    +4.158    +0.000       +4.379
done             output setup  +54.121             +54.330   +54.329   -0.001       +54.585
done             output hold   +4.512              +4.353    +4.353    +0.000       +4.585
frontend_enable  output setup  +53.850             +54.059   +54.058   -0.001       +54.327
frontend_enable  output hold   +4.684              +4.525    +4.525    +0.000       +4.766
===============  ============  ==================  ========  ========  ===========  ===============

Fast corner, ``fast_1p32V_m40C``:

===============  ============  ==================  ========  ========  ===========  ===============
port             check         flat, board driver  flat      view      view - flat  view, no derate
===============  ============  ==================  ========  ========  ===========  ===============
ring_in          input setup   +53.384             +53.480   +53.480   +0.000       +53.480
ring_in          input hold    +0.558              +0.589    +0.589    +0.000       +0.589
ring_latch       input setup   +51.065             +51.161   +51.161   +0.000       +51.161
ring_latch       input hold    +0.317              +0.348    +0.348    +0.000       +0.348
sample_i[0]      input setup   +132.321            +132.417  +132.417  +0.000       +132.417
sample_i[0]      input hold    +0.822              +0.853    +0.853    +0.000       +0.853
sample_i[1]      input setup   +132.269            +132.365  +132.365  +0.000       +132.365
sample_i[1]      input hold    +0.902              +0.934    +0.934    +0.000       +0.934
sample_q[0]      input setup   +132.343            +132.439  +132.439  +0.000       +132.439
sample_q[0]      input hold    +0.836              +0.867    +0.867    +0.000       +0.867
sample_q[1]      input setup   +132.622            +132.718  +132.718  +0.000       +132.718
sample_q[1]      input hold    +0.603              +0.634    +0.634    +0.000       +0.634
capture_trigger  input setup   +9.111              +9.309    +9.821    +0.512       +9.821
capture_trigger  input hold    none                none      none      none         none
ring_out         output setup  +55.963             +56.095   +56.095   +0.000       +56.267
ring_out         output hold   +2.832              +2.731    +2.731    +0.000       +2.878
done             output setup  +55.940             +56.073   +56.072   -0.001       +56.245
done             output hold   +2.945              +2.843    +2.843    +0.000       +2.995
frontend_enable  output setup  +55.775             +55.907   +55.906   -0.001       +56.087
frontend_enable  output hold   +3.052              +2.951    +2.950    -0.001       +3.108
===============  ============  ==================  ========  ========  ===========  ===============

At every corner the view gives the ring and sample inputs exactly their flat budgets, hold included,
and the outputs within 7 ps. At the top level, note that:

- ``capture_trigger`` has no input delay, and so no hold check, and is bounded by the 9.7 ns crossing
  bound. The view folds the sample_clk arrival at the first synchronizer stage into its setup arc, so
  it reads optimistic by that arrival (early arrival at the flop 1.19 ns slow, 0.76 ns typical and
  0.51 ns fast). Bound this input at 8.5 ns on the view, which covers the slow corner and is
  pessimistic at the other two, or leave it to the die's own sign-off. ``rst_n`` has the same kind of
  bound and was not compared.
- The view's input checks carry the 5% derates, but its clock-to-output arcs do not. Without derates
  the outputs gain 0.42 to 0.44 ns of setup and 0.38 to 0.41 ns of hold slack at the slow corner, and
  0.17 to 0.18 ns and 0.15 to 0.16 ns at the fast one, so the top must keep the derates on the die's
  cell.
- With the board's sg13g2_buf_4 on every input, at the slow corner inputs lose 0.16 to 0.17 ns of
  setup, outputs lose 0.34 ns of setup and gain 0.26 ns of hold, and ``capture_trigger`` loses
  0.43 ns. At the fast corner these shrink to 0.10, 0.13, 0.10 and 0.20 ns. The Liberty views are
  written without these drivers, so that the integration's own drivers are not counted twice.

Sign-off status
---------------

Both releases end ``SIGNOFF OPEN`` under their own configurations, release 1.0 under
``signoff/badalona_acq.toml`` and release 1.1 under ``signoff/badalona_acq_straps.toml``, which adds the
frozen check against release 1.0. Every check passes but the mutation score of the testbench, 83.3% of
30 mutants caught against 85% (``signoff/pending``, ``runs/r02_mutants.rst``). The core clock's skew by
the sign-off's measure, 0.728 ns with the scan lockup latches, is listed as open too. The project's own
checks (clock tree, gating share, power ratios, SRAMs in idle, scaled drop, pad straps, frozen GDS
layers, the unbonded cases, hold buffer area, scan shift and reset simulation) pass on release 1.1.
The design is therefore not signed off.

Not covered
-----------

- The Liberty views hold the func mode only. They were read back against flat timing at the ten ports
  of "Port budgets" alone, not at ``rst_n`` or the scan and test ports.
- The netlist with supplies has not been through LVS, and the abstract's obstructions were compared
  with the GDS only at the pin labels.
- The stricter antenna deck on the pad cells' core-side pins (``runs/signoff_closing.rst``) finds no
  marker on release 1.1's GDS either (``make antenna-strict``, 31 rules, 0 markers).
- The drop was not run with two or more pad pairs unbonded.
