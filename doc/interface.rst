Badalona-ACQ interface
======================

Badalona-ACQ captures an 8 ms snapshot of 2-bit I/Q samples and searches it for one GPS C/A PRN at a time.
The host controls it through a daisy-chained register ring and reads back the eight strongest
code-phase and Doppler cells of each search. This note specifies everything that can be seen at the
ports and registers. The testbench and the reference model in ``model/`` are written from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - 102.4 MHz core clock (25 MHz in scan shift and capture)
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low, asserts every domain asynchronously
   * - ``sample_clk``
     - in
     -
     - 4.096 MHz sample clock from the front-end. It may stop while no capture runs, and a trigger
       is taken only while it runs.
   * - ``sample_i[1:0]``, ``sample_q[1:0]``
     - in
     - ``sample_clk``
     - 2-bit samples, sampled on the rising edge
   * - ``capture_trigger``
     - in
     - async
     - Starts an armed capture on its rising edge
   * - ``ring_clk``
     - in
     -
     - 10 MHz ring clock, runs continuously while the part is in use
   * - ``ring_in``, ``ring_latch``
     - in
     - ``ring_clk``
     - Ring data and frame strobe, sampled on the rising edge
   * - ``ring_out``
     - out
     - ``ring_clk``
     - Ring data, changes after the rising edge
   * - ``done``
     - out
     - ``ring_clk``
     - High while a result set is ready and not released
   * - ``frontend_enable``
     - out
     - ``ring_clk``
     - Enable of the RF front-end, ``CONTROL.frontend_enable``
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - Test controls, both 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - ``core_clk``
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``core_clk``
     - Scan chain outputs, held at 0 while ``test_mode`` is 0

All inputs and outputs are timed at the pins. ``sample_i`` and ``sample_q`` are valid 110 ns after the
sample clock edge that launches them, ``ring_in`` and ``ring_latch`` 45 ns after the ring clock edge, and
``ring_out``, ``done`` and ``frontend_enable`` are valid at most 60 ns after the rising ring clock edge (an
output delay of 40 ns).

Samples
-------

Each 2-bit component is sign and magnitude: bit 1 is the sign (1 is negative) and bit 0 the magnitude
(1 is 3, 0 is 1).

===========  =====
bits [1:0]   value
===========  =====
``00``       +1
``01``       +3
``10``       -1
``11``       -3
===========  =====

A snapshot is 32,768 consecutive samples, numbered n = 0 to 32,767. It is stored as 2,048 words of 64
bits, word w holding samples 16w to 16w + 15, with sample 16w + j in bits [4j+3:4j] as
{``sample_i[1:0]``, ``sample_q[1:0]``}.

Capture
-------

The ``ARM`` command puts an idle part into the armed state. The capture starts on the first rising edge
of ``capture_trigger`` that comes while the part is armed. If t is the first rising ``sample_clk`` edge at
which ``capture_trigger`` is sampled high, sample 0 of the snapshot is the sample taken at edge t + 2, and
the capture takes the 32,768 samples from there on. The trigger must stay high for at least two sample
clock periods. A rising edge more than one sample clock period before the ``ARM`` frame is latched is
ignored, and one after that but less than 1 us after the latch edge may or may not be taken. A trigger
that is already high when the part is armed starts nothing until it falls and rises again. Trigger edges
during a capture are ignored.

When the last word is stored the part returns to idle with ``STATUS.snapshot_valid`` set. A capture ends
within one sample clock period and 1 us after the edge that takes its last sample (t + 32,769), which at
4.096 MHz is 8 ms plus at most 2 us after the trigger. The capture works with any sample clock of at
most a quarter of the core clock frequency, which the testbench uses to shorten runs.

Search
------

A search looks for the PRN in ``SEARCH_PRN`` at ``SEARCH_PASSES`` passes of ``LANES`` code offsets each,
starting at offset ``SEARCH_OFFSET``. ``LANES`` is 8 in the released grade and 16 in the 16-lane grade, and can be read from ``ID``. Offsets are in units of
two samples. Lane k of pass p delays the code by 2o samples, with

    o = SEARCH_OFFSET + LANES * p + k

and reports the offset o mod 2048. The delay itself does not wrap, so the lanes of a pass always see one
continuous code stream, also in a pass that crosses offset 2,047. At the nominal code rate an offset of
2,048 is one code period and equals offset 0 exactly. At any other rate it differs from offset 0 by
the code Doppler over 8,192 samples, a small fraction of a chip.

Code
~~~~

The code is the GPS C/A Gold code of the PRN (IS-GPS-200, section 3.3.2.3 and table 3-Ia), 1,023 chips
with chip 0 the first chip after both shift registers are loaded with all ones. A chip of value 0 counts
as +1 and a chip of value 1 as -1. The code rate is set by the 32-bit ``CODE_NCO`` word W, in chips per
sample times 2^32 (0x3FF00000 is the nominal 1.023 Mchip/s at 4.096 Msps). For offset o the code sample
that meets snapshot sample n is chip

    c(n, o) = floor((n - 2o) * W / 2^32) mod 1023

with exact integer arithmetic and a non-negative remainder.

Partial sums
~~~~~~~~~~~~

For lane k and sub-block s (0 to 127) the matched filter forms

    S[k][s] = sum over n = 256s .. 256s + 255 of x(n) * code(c(n, o_k))

separately for I and Q, where x is the sample value. Each sum lies within +/-768 and is kept as a 12-bit
two's complement value.

Doppler transform
~~~~~~~~~~~~~~~~~

Each lane is transformed twice, plain (flip 0) and with the sub-blocks from the flip point to 127
negated (flip 1), to allow for a data-bit edge within the snapshot. The flip point is the value of
``SEARCH_FLIP`` that the search took with its ``SEARCH`` command, so flip 1 takes S[k][s] for s below
the flip point and -S[k][s] for s from the flip point on. Releases up to 2.1 have no ``SEARCH_FLIP``
and negate sub-blocks 64 to 127. Release 2.2 resets the register to 64, so a host that never writes it
gets the transforms of release 2.1 bit for bit. The transform is the 128-point FFT of ``doc/fft.rst``
over the complex sums S_I + j S_Q, which gives the outputs X[b] for Doppler bins b = 0 to 127. Bin b is
the frequency b/8 kHz for b < 64 and (b - 128)/8 kHz otherwise. Its magnitude estimate is

    M = max(abs(Re X), abs(Im X)) + floor(min(abs(Re X), abs(Im X)) / 2)

which is an 18-bit unsigned value for any input.

Release 2.1 of the 16-lane grade builds the FFT's long delay lines from clock-gated banks
(``doc/fft.rst``). This changes nothing at the ports or in the registers. The transform's latency and
outputs, the timing of result sets and ``done``, and the register map, ``ID`` included, are those of
release 2.0. In test mode the scan chains also pass through the lines' phase and bank enable
registers, 28 in all.

Peak list
~~~~~~~~~

Every cell of the search is a candidate with magnitude M, offset o, bin b and flip f. The candidates
arrive in pass order, within a pass in lane order, for each lane flip 0 before flip 1, and within one
transform in the FFT's output order (``doc/fft.rst``). The part keeps the eight strongest in a list sorted
by decreasing M. A candidate is inserted below every entry whose M is greater than or equal to its own, so
that of equal magnitudes the earlier one ranks higher. A candidate that eight entries equal or exceed is
dropped.

When the last candidate of a search has been taken, the list becomes the search's result set and a new
empty list is started. The result set is sent to the ring, where it sets ``STATUS.result_ready`` and
``done``, and increments ``STATUS.result_seq``. If ``result_ready`` was still set, the new set replaces the
old one and ``STATUS.overrun`` is set. ``RELEASE`` clears ``result_ready``.

Pass timing
~~~~~~~~~~~

A matched-filter pass takes exactly 4,096 core clock cycles, numbered 0 to 4,095. The first pass of a
search follows a lead-in of 157 cycles, in which the code generator seeks its start phase. A search taken
from idle starts its first pass 158 cycles after the cycle in which the ``SEARCH`` command reaches the core.

The ``SEARCH`` command can also queue one search behind a running one. If the command reaches the core
by cycle 3,939 of the last pass of the running search, the queued search starts its first pass in the
cycle after that pass, so a sequence of searches costs 4,096 cycles a pass. A later command starts the
search 158 cycles after the last cycle of that pass, or 158 cycles after the command itself if it comes
when that pass has already ended.

A search's result set is ready one pass plus at most 200 core cycles after the end of its last
matched-filter pass, and ``done`` follows within four ring clock cycles. ``PASS_CYCLES`` holds the number
of core cycles between the ends of the last two passes. A search with none queued behind it stays in the
search state until 4,353 core cycles after the last cycle of its last pass, after its result set.

``pass_count`` clears when the first pass of a search starts. A pass counts once its last sums are
stored, 3 core cycles after its cycle 4,095 at 8 lanes and 4 at 16 lanes. A pass that ``ABORT`` or a
reset ends before then is left out of ``pass_count``, ``SIGNATURE``, ``SIGNATURE_TAG`` and
``PASS_CYCLES`` alike, and its end is not a pass end.

A command reaches the core at most four core cycles after its latch edge. A search of P passes taken
from idle therefore has its result set ready at most

    T = 4 + 158 + 4,096 (P + 1) + 200 core cycles

after the latch edge of its ``SEARCH`` frame, and ``done`` rises within four ring clock cycles after that.
For a whole search of 2,048 offsets, T is 1,053,030 core cycles (10.28 ms) at 8 lanes (P = 256) and
528,742 core cycles (5.16 ms) at 16 lanes (P = 128). In a sequence of queued searches, the first passes
of two searches of 2,048 offsets are 1,048,576 cycles apart at 8 lanes and 524,288 at 16.

Seek budget
~~~~~~~~~~~

Two code generators alternate by pass. While one serves the lanes, the other seeks the start phase of
the next pass and fills its code window. The window holds the code that lane 0 to lane ``LANES`` - 1
need in the first cycle of the pass, with group 1 one cycle behind group 0, so it is filled in

    F = floor((7 + 2 (LANES - 1) + 8 (LANES / 8 - 1)) / 8) + 1

cycles, ending in cycle 4,095 of the pass before. F is 3 at 8 lanes and 6 at 16, so the fill starts in
cycle 4,095 - F (4,092 or 4,089), and the seek must be done by then. The tightest seek is that of a
search queued at the deadline, or of a lead-in from idle, whose lead-in counts the same cycles. The
seek of a later pass of the same search starts in cycle 2 and has over 3,900 cycles to spare.

=====================================================  ===================  ===================
step                                                   cycles               ends in cycle
=====================================================  ===================  ===================
command reaches the core (queue deadline)              1                    3,939
search queued, seek requested                          2                    3,941
start phase: 3W, 5W, 7W and a 15-bit multiply          19                   3,960
step to start chip 1,022, 8 chips a cycle              128                  4,088
first free cycle                                                            4,089
window fill at 8 lanes (F = 3)                         3                    4,092 to 4,095
window fill at 16 lanes (F = 6)                        6                    4,089 to 4,095
=====================================================  ===================  ===================

At 8 lanes the seek ends three cycles before the fill starts. At 16 lanes it ends in the cycle before
the fill starts, with no cycle to spare, so the deadline of cycle 3,939 is also the latest that serves
16 lanes. A command one cycle later gets a lead-in of its own. A lead-in from idle enters cycle 3,939
of its count in the cycle after its command reaches the core and follows the same steps. Any other
start chip or ``CODE_NCO`` word seeks no longer, because the multiply takes a fixed 19 cycles and the
step count is the start chip.

Pass signature
~~~~~~~~~~~~~~

For test, each pass leaves a 32-bit signature of all its partial sums. The sums of a sub-block are
written in groups of eight lanes (g = 0 for lanes 0 to 7, and with 16 lanes g = 1 for lanes 8 to 15). Each group forms a
192-bit word D from four 48-bit bank words, bank 0 in the lowest bits, where bank m holds
{I[8g+m+4], Q[8g+m+4], I[8g+m], Q[8g+m]} with each sum in 12 bits and the first named in the highest bits.
With F the XOR of the six 32-bit slices of D, the signature starts at 0 for each pass and takes the
groups in the order they are written, for each s from 0 to 127 group 0 and then group 1, as

    sig = ((sig << 1) mod 2^32) XOR (0x04C11DB7 if bit 31 of sig was 1, else 0) XOR F

At the end of each pass the signature is copied to ``SIGNATURE``, with the pass number within its search
and the search number in ``SIGNATURE_TAG``. Searches are numbered mod 16 in the order in which their
first passes start, the first after reset being 0, so a search that ends in its lead-in takes no number.

Ring
----

The ring is a 40-bit shift register clocked by ``ring_clk``. At each rising edge with ``ring_latch`` low
it shifts towards its most significant bit, taking ``ring_in`` into bit 0, and ``ring_out`` shows bit 39.
At a rising edge with ``ring_latch`` high it does not shift. It executes the frame that it holds and loads
the response in its place.

=========  ========================================
bits       frame
=========  ========================================
39         1 for a write, 0 for a read
38:32      register address
31:0       write data (ignored for a read)
=========  ========================================

The response holds bits 39 to 32 of the frame and, in bits 31 to 0, the value that the addressed
register had just before the latch edge. A host sends a frame in 41 ring clock cycles: 40 shifts, most
significant bit first, then one cycle with ``ring_latch`` high. It reads the previous frame's response on
``ring_out`` at the 40 shift edges, most significant bit first. Several parts can share the ring, with
``ring_out`` of one driving ``ring_in`` of the next and a common ``ring_latch``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xBA0C0vnn
     - [7:0] ``LANES``, [15:8] version v (1 up to release 2.1, 2 from release 2.2), [31:16] 0xBA0C
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``core_reset``, [1] ``sample_reset``, [2] ``frontend_enable``
   * - 0x02
     - ``SEARCH_PRN``
     - RW
     - 1
     - [5:0] PRN, 1 to 32
   * - 0x03
     - ``SEARCH_OFFSET``
     - RW
     - 0
     - [10:0] first offset
   * - 0x04
     - ``SEARCH_PASSES``
     - RW
     - 2048 / ``LANES``
     - [8:0] passes, 1 to 2048 / ``LANES``
   * - 0x05
     - ``CODE_NCO``
     - RW
     - 0x3FF00000
     - [31:0] code NCO word W
   * - 0x06
     - ``COMMAND``
     - WO
     -
     - [3:0] command code, reads as 0
   * - 0x07
     - ``SEARCH_FLIP``
     - RW
     - 64
     - [6:0] first sub-block that the flip 1 transform negates, 1 to 127 (release 2.2)
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x09
     - ``BIST``
     - RO
     - 0
     - [9:0] pass per macro, [25:16] done per macro
   * - 0x0A
     - ``SIGNATURE``
     - RO
     - 0
     - [31:0] signature of the last pass
   * - 0x0B
     - ``SIGNATURE_TAG``
     - RO
     - 0
     - [8:0] pass number p within its search (0 for the first pass), [15:12] search number
   * - 0x0C
     - ``PASS_CYCLES``
     - RO
     - 0
     - [15:0] cycles between the last two pass ends, 0 until two passes have ended, held at 65,535
       when they are further apart
   * - 0x10 + 2i
     - ``RESULT_MAG`` i
     - RO
     - 0
     - entry i (0 is the strongest): [17:0] M, [31] valid
   * - 0x11 + 2i
     - ``RESULT_CELL`` i
     - RO
     - 0
     - entry i: [10:0] offset, [22:16] bin, [24] flip

Unused bits read as 0. Writes to read-only or unmapped addresses are ignored, and unmapped addresses
read as 0. The writable registers take effect at the latch edge. ``SEARCH_FLIP`` exists from release
2.2, and a host can tell that it is there from ``ID`` [15:8] = 2. In releases up to 2.1 address 0x07 is
unmapped and reads 0, and ``ID`` [15:8] reads 1. The register takes any 7-bit value, and a flip point
of 0 is refused when a ``SEARCH`` takes it (see Commands).

``STATUS`` fields:

========  ===================  ===================================================================
bits      name                 meaning
========  ===================  ===================================================================
2:0       ``state``            0 idle, 1 armed, 2 capture, 3 search, 4 BIST
3         ``snapshot_valid``   a complete snapshot is stored
4         ``search_queued``    a search waits behind the running one
5         ``result_ready``     a result set is ready (also on ``done``)
6         ``overrun``          a result set was replaced before ``RELEASE`` (sticky)
7         ``cmd_refused``      the sequencer refused a command (sticky)
8         ``ring_refused``     the ring refused a command or write (sticky)
9         ``core_in_reset``    ``CONTROL.core_reset`` is set
10        ``sample_in_reset``  ``CONTROL.sample_reset`` is set
15:12     ``result_seq``       result sets received since reset, mod 16
24:16     ``pass_count``       passes counted in the running or last search (see Pass timing)
========  ===================  ===================================================================

Fields 0 to 4, 7 and 24:16 come from the core clock domain, and the ring receives them in one transfer
with the result set, the signature and ``PASS_CYCLES``. The ring's copy follows the core within 84 core
clock cycles of the latch edge of a command that changes these fields at once, within 120 of the last cycle
of a pass that changes them, and within 80 of any other change. The other fields belong to the ring.

``BIST`` bits are numbered by macro: 0 ``u_cap0``, 1 ``u_cap1``, 2 to 5 ``u_ps0_b0`` to ``u_ps0_b3``, 6 to 9
``u_ps1_b0`` to ``u_ps1_b3``.

Commands
--------

A write to ``COMMAND`` issues one command. Codes other than these are ignored.

====  ===============  ========================================================================
code  name             action
====  ===============  ========================================================================
1     ``ARM``          from idle: arm a capture; clears ``snapshot_valid``
2     ``SEARCH``       start a search, or queue it behind the running one
3     ``ABORT``        end any capture, search, queued search or BIST and return to idle
4     ``BIST``         from idle: run the memory BIST; clears ``snapshot_valid``
5     ``RELEASE``      clear ``result_ready`` (and ``done``)
6     ``CLEAR_FLAGS``  clear ``overrun``, ``cmd_refused`` and ``ring_refused``
====  ===============  ========================================================================

``SEARCH`` takes the values of ``SEARCH_PRN``, ``SEARCH_OFFSET``, ``SEARCH_PASSES``, ``CODE_NCO`` and, in
release 2.2, ``SEARCH_FLIP`` at its latch edge. Later writes to those registers change neither the
running nor the queued search.

The sequencer refuses a command that its state does not allow and sets ``cmd_refused``:

===========  =======  =====================  =======  =======
state        ARM      SEARCH                 ABORT    BIST
===========  =======  =====================  =======  =======
idle         taken    taken if valid (1)     taken    taken
armed        refused  refused                taken    refused
capture      refused  refused                taken    refused
search       refused  queued if none is (2)  taken    refused
BIST         refused  refused                taken    refused
===========  =======  =====================  =======  =======

(1) ``SEARCH`` needs ``snapshot_valid``, a PRN from 1 to 32, a pass count from 1 to 2048 / ``LANES``
and, in release 2.2, a flip point from 1 to 127.
(2) With a search already queued, or with an invalid search, it is refused.

A flip point of 0 is refused like PRN 0, and sets ``cmd_refused``. It would negate every sub-block,
and because the FFT rounds half up, the flip 1 transform would then not give the magnitudes of flip 0
exactly. Each strong cell would fill two entries of the peak list.

``ABORT`` drops the running and the queued search together and gives no result set for either. An
aborted capture leaves ``snapshot_valid`` clear. An aborted BIST leaves the done bits of the macros it had
not finished clear.

The ring itself refuses, and flags in ``ring_refused``, a command other than ``RELEASE`` and
``CLEAR_FLAGS`` while ``CONTROL.core_reset`` is set, an ``ARM`` while ``CONTROL.sample_reset`` is set, and
any command except ``RELEASE``, or a write to ``SEARCH_PRN``, ``SEARCH_OFFSET``, ``SEARCH_PASSES``,
``CODE_NCO`` or ``SEARCH_FLIP``, while the previous command is still on its way to the core. The last can
happen only if the core clock is stopped, because a command reaches the core within one frame. A refused
write leaves the register as it was, and a refused ``CLEAR_FLAGS`` clears no flag. ``RELEASE`` and
``CLEAR_FLAGS`` act in the ring at once, and ``CLEAR_FLAGS`` is also sent to the core for ``cmd_refused``
unless ``core_reset`` is set.

Memory BIST
-----------

``BIST`` runs March C- on all ten SRAMs at once: ascending write 0, ascending read 0 and write 1,
ascending read 1 and write 0, descending read 0 and write 1, descending read 1 and write 0, and a final
read 0, on whole words. The 1,024-word and 256-word macros set their done bits 10,240 and 2,560 core
cycles, plus at most 20, after the ``BIST`` command reaches the core. Each macro sets its pass bit if no
read differed. A ``BIST`` clears every done and pass bit when it starts, and they hold until the next
``BIST`` or a core reset. The part returns to idle when all ten are done. BIST destroys the snapshot.

Resets
------

There are three resets. ``rst_n`` resets the whole part. ``CONTROL.core_reset`` and
``CONTROL.sample_reset`` hold the core clock domain or the sample clock domain in reset alone while they
are set. Each domain leaves reset on its own clock through a two-stage synchronizer.

=========================  ====================================================================
reset                      effect
=========================  ====================================================================
``rst_n`` low              every register to its reset value, ``ring_out``, ``done`` and
                           ``frontend_enable`` low
``core_reset`` set         capture, search, queued search and BIST end, the armed state ends,
                           ``snapshot_valid`` and the core's status clear. The ring keeps its
                           registers, its last copy of the core's status and its result set.
                           Commands other than ``RELEASE`` and ``CLEAR_FLAGS`` are refused by the
                           ring. After the release the part is idle.
                           After the release the ring's copy of the core's status, ``BIST``,
                           ``SIGNATURE``, ``SIGNATURE_TAG`` and ``PASS_CYCLES`` included, reads as
                           after ``rst_n``, and the next search is numbered 0.
``sample_reset`` set       the sample domain's capture state clears. The core ends any capture
                           or search as ``ABORT`` does, at most four core cycles after the latch
                           edge, and returns to idle, and ``snapshot_valid`` clears if a
                           capture was running. ``ARM`` is refused by the ring. A ``SEARCH``
                           while it stays set runs.
=========================  ====================================================================

A domain that is held in reset alone takes no transfer. A word or command on its way to it completes
its handshake and is dropped, so no handshake waits on a domain in reset and no stale transfer appears
when the reset ends.

Minimum lengths: ``rst_n`` must be low for at least 1 us with all three clocks running, which covers
two cycles of the slowest clock (the sample clock) and every handshake between domains.
``CONTROL.core_reset`` and ``CONTROL.sample_reset`` must be set for at least 2 us, which a host meets
because setting and clearing them takes two frames (8.2 us). The ring takes frames from the third
rising ``ring_clk`` edge after ``rst_n`` rises. The core and sample domains take transfers from the
third rising edge of their own clock after their reset ends.

Requests that meet
------------------

- A write to a search register during a search affects only the next ``SEARCH`` command.
- A command while busy is taken, queued or refused as the command table says.
- A trigger well before arming, or during a capture, is ignored, and one close to the ``ARM`` frame may
  or may not be taken (see Capture).
- ``BIST`` during a search is refused.
- A result read while a new result set arrives: each register read is a copy at the latch edge, and the
  whole result set changes in one ring cycle. A host that reads several registers reads
  ``STATUS.result_seq`` before and after, and reads again if it changed.
- A queued search behind an ``ABORT`` is dropped with the running one.
- When a queued search has another flip point, the last pass of the running search, which is
  transformed while the first pass of the queued search is filtered, keeps the running search's flip
  point. Every pass of the queued search uses its own.
- A new result set while ``result_ready`` is set replaces the old one and sets ``overrun``.
- ``RELEASE`` with no result set ready does nothing.

Test mode
---------

With ``test_mode`` high the sample and ring domains are clocked from ``core_clk``, the reset
synchronizers are bypassed so that ``rst_n`` resets every register directly, and every clock gate is
enabled while ``scan_en`` is high. There are eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.

Release 2.2 adds 36 scan flops for the flip point, clocked as the table gives.

================================  ======  ==========================  ======================================
flop                              bits    unit                        clock
================================  ======  ==========================  ======================================
``search_flip``                   7       ring (``u_ring``)           ring clock ``clk_ring``, no gate
``run_flip``, ``queue_flip``      7, 7    sequencer                   core clock, no gate, as for every
                                          (``u_sequencer``)           sequencer flop
``buffer_flip`` [0], [1]          7, 7    partial-sum store           the store's clock ``clk_psum``,
                                          (``u_psum``)                behind the root gate
                                                                      ``u_clocks.u_gate_psum``
``stage_negate``                  1       partial-sum store           the same
================================  ======  ==========================  ======================================

So 21 of the new flops have no clock gate. ``buffer_flip`` [b] takes the search's flip point with the
first write of each pass into buffer b, and ``stage_negate`` holds the compare for the FFT's input
register one stage ahead of ``fft_negate``. The flip point registers reset to 64 and
``stage_negate`` to 0. The chains are therefore 36 flops longer in all than in release 2.1.
