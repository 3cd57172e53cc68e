Integration notes
=================

Badalona-ACQ is delivered as a complete pad-ring die, ``badalona_acq``, with its seal ring and fill. These
notes cover what the board and the chip integration need beyond ``doc/interface.rst``.

Pinout
------

Pads are listed from the southwest corner: west and east sides from south to north, north and south sides
from west to east. ``VDD`` and ``VSS`` are the 1.2 V core supply, ``IOVDD`` and ``IOVSS`` the 3.3 V pad
supply.

=====  ======================================================================================
side   pads in order
=====  ======================================================================================
west   rst_n, capture_trigger, VDD, VSS, sample_clk, sample_i[0], IOVDD, IOVSS, sample_i[1],
       sample_q[0], sample_q[1]
north  ring_clk, ring_in, VDD, VSS, ring_latch, IOVDD, IOVSS, ring_out, VDD, VSS, done,
       frontend_enable
east   scan_in[0], scan_in[1], scan_in[2], VDD, VSS, scan_in[3], scan_in[4], scan_in[5], IOVDD,
       IOVSS, scan_in[6], scan_in[7], scan_en, test_mode
south  core_clk, scan_out[0], VDD, VSS, scan_out[1], scan_out[2], IOVDD, IOVSS, scan_out[3],
       scan_out[4], scan_out[5], VDD, VSS, scan_out[6], scan_out[7]
=====  ======================================================================================

The ``core_clk`` pad sits at the southwest corner, where the previous part had it. Inputs use
sg13g2_IOPadIn. Outputs use an sg13g2_IOPadOut cell whose delay tables cover the board load of up to
10 pF, which is above the cell's own capacitance limit but within its tables.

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

Test
----

In test mode all three domains run on ``core_clk`` at up to 25 MHz, and the eight scan chains run from
``scan_in[i]`` to ``scan_out[i]``. The reset synchronizers are bypassed, so ``rst_n`` resets every
register directly. The memory BIST is started through the ring in functional mode (command ``BIST``), and
its pass and done bits are read from the ``BIST`` register.

Hand-off views
--------------

``make gds`` builds the GDS with seal ring and fill (``build/flow/8_final.gds``) and the routed netlist
(``build/flow/7_route.v``). The SDC of each mode is in ``constraints/``, and a whole sign-off run writes
the SPEF of each corner under ``build/signoff/full/parasitics/``. A LEF abstract and Liberty timing views
of the die are not built yet. The pinout above is the one the floorplan places.
