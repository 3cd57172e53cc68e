Event registers behind the root gates
=====================================

Each root gate in ``acq_clocks`` passes an edge of ``clk_core`` when its root enable register was
set on the edge before. The sequencer drives the enables combinationally from its state, so a gate
closes one edge after the enable falls. The last edge that a gated unit sees therefore already
carries the sequencer's new state, in which the unit's own enable is low. A register that is cleared
under that state, or whose set condition needs the enable, is clear when the clock stops. A register
that is set on that last edge, or that the unit does not clear there, stays set until the clock
starts again, and the unit's first edge then comes two core edges after the enable rises.

The root gates and their enables are:

==============  ===============  ===========================================================================
Root gate       Clock            Enable from the sequencer
==============  ===============  ===========================================================================
capture         ``clk_capture``  ``CAPTURE``, ``ARMED`` while ``word_arriving``, ``BIST``, ``stream_active``
matched filter  ``clk_mf``       lead-in, pass, and the first ``MF_TAIL`` (8) drain cycles of a search
psum store      ``clk_psum``     ``search_active`` or ``BIST``
FFT             ``clk_fft``      ``search_active``
peak            ``clk_peak``     ``search_active``
BIST            ``clk_bist``     ``BIST``
==============  ===============  ===========================================================================

The code generators (``acq_code``) run on ``clk_mf`` with the matched filter.

Verdicts
--------

"Stays set" is our reading of the RTL. "Held" is the number of gate closures, summed over the
twelve bench runs of a build, in which the register was high while its gate was closed. The count
was the same at 8 lanes, at 16 lanes with the banked FFT and on release 2.2's copy. "Not watched"
marks a register that we only read in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 13 17 10 14 9 7 30

   * - Module
     - Register
     - Clock
     - Reader
     - Stays set
     - Held
     - Verdict and reason
   * - ``acq_psum_store``
     - ``pass_end``, with the copies ``st_signature``, ``st_signature_tag``
     - ``clk_psum``
     - sequencer (ungated), own read-out
     - no (yes before the mend)
     - 0
     - Safe as mended. It is set only with ``search_active``, which is low on the last store edge of a
       search, and the store clock in BIST never sees it high.
   * - ``acq_psum_store``
     - ``frame_owed`` and the FFT input register (``fft_valid``, ``fft_first``)
     - ``clk_psum``
     - FFT (``clk_fft``)
     - yes, by design
     - 3
     - Held by design after an abort inside a frame. Safe as mended, because it counts only on edges
       where ``fft_running`` is high, so the FFT takes exactly the owed zeros when the search clock
       runs again, and BIST edges leave it alone.
   * - ``acq_psum_store``
     - ``write_valid``, ``read_active``, ``stage_valid``
     - ``clk_psum``
     - own unit
     - no
     - 0
     - Safe. Cleared when ``search_active`` is low, which it is on the last edge of every closure
       (the enable falls only when both ``search_active`` and ``BIST`` are low).
   * - ``acq_psum_store``
     - bank ``men``, ``wen``, ``ren``
     - ``clk_psum``
     - SRAM wrappers
     - no
     - 0
     - Safe. Issued only with ``search_active``, and the ``sram_idle`` assertion checks that they are
       0 in idle.
   * - ``acq_psum_store``
     - ``search_epoch`` (toggle), ``epoch_used``
     - ``clk_psum``
     - FFT tag, peak
     - toggles on the last edge
     - not watched
     - Safe as mended. The store keeps the one epoch, which the peak reads, and toggles it on the
       last edge of an abort only after a point of the current epoch went to the FFT (next
       section). Before the mend the store and the peak each kept a copy, toggled at every abort.
   * - ``acq_sram_256x48``, ``acq_sram_1024x64``
     - ``read_done``
     - ``clk_psum``, ``clk_capture``
     - own ``dout`` register
     - yes
     - 0 (bank 0 only)
     - Can stay set when a read is issued on the edge before an abort's last edge. Safe, because
       ``dout`` then reloads the same macro output on the first edge, and the read pipeline that
       would use it was cleared on the last edge.
   * - ``acq_capture``
     - ``capture_started``, ``capture_done``
     - ``clk_capture``
     - sequencer (ungated)
     - no
     - 0
     - Safe. Pulses cleared on the next edge. In ``ARMED`` the gate stays open for the edge after the
       word is taken, and after ``CAPTURE`` the last edge has ``capture_arm`` low, so ``word_take``
       cannot set them there.
   * - ``acq_capture``
     - ``men``, ``wen``, ``ren``
     - ``clk_capture``
     - capture SRAMs
     - no
     - 0
     - Safe. The last edge has ``stream_active`` and ``capture_arm`` low, and ``sram_idle`` checks it.
   * - ``acq_matched_filter``
     - ``valid_pipe``, ``last_pipe`` (so ``group_done``)
     - ``clk_mf``
     - psum store, which keeps running through the drain
     - no
     - 0
     - Safe. This is the only root that closes while ``search_active`` is still high. The 8 tail
       cycles leave 9 edges after the last pass cycle, and the pipe empties in 2 (8 lanes) or 3
       (16 lanes). An abort's last edge clears it with ``search_active`` low.
   * - ``acq_code``
     - ``busy``, ``armed``, ``running``
     - ``clk_mf``
     - own unit
     - no
     - 0
     - Safe. The last pass starts no seek, and its last cycle clears ``armed`` and the running bank.
       An abort's last edge clears them with ``search_active`` low. A search taken during the drain
       therefore restarts them clear.
   * - ``acq_fft``
     - ``out_valid``, ``out_first``, ``out_last``, ``input_active``, stage counters, rotator
       ``first_delay``, tag slots
     - ``clk_fft``
     - peak (``clk_peak``), own pipeline
     - yes, by design
     - 3
     - Held by design. The FFT freezes inside a frame at an abort and resumes at the next search, on
       the same edges as the store and the peak, and the peak drops the leftover frames by epoch.
       Harmful before the epoch mend, where two aborts could come close enough for the epoch to
       match again (next section). Safe as mended.
   * - ``acq_peak``
     - ``abs_valid``, ``candidate_valid``
     - ``clk_peak``
     - own list
     - yes, by design
     - 3
     - As for the FFT. Leftover candidates fail ``candidate_epoch == search_epoch`` and are dropped.
       Before the epoch mend they were taken in the case of the next section.
   * - ``acq_peak``
     - ``result_new``
     - ``clk_peak``
     - ring (``clk_core``, rising edge)
     - no
     - 0
     - Safe. An abort's last edge has ``peak_abort`` high, which blocks ``candidate_take`` and so
       ``search_end``. A normal end falls ``DRAIN_CYCLES`` (4,352) after the last pass, later than
       the result set (``result_latency``, 4,296). The ring also counts only a rising edge.
   * - ``acq_peak``
     - ``entry_valid``
     - ``clk_peak``
     - own list
     - no
     - not watched
     - Safe. Cleared by ``peak_abort`` on the last edge of an abort, and by ``search_end``.
   * - ``acq_mbist``
     - ``group_done`` (so ``bist_all_done``)
     - ``clk_bist``
     - sequencer (ungated)
     - yes, by design
     - 4
     - Held by design from one BIST to the next. Safe, because the sequencer waits for
       ``bist_guard == 3`` and so first reads it two core edges after the first BIST edge has cleared
       it with ``bist_start``.
   * - ``acq_mbist``
     - ``running``, ``op_men``, ``compare_delay``, ``compare``, ``final_pipe``
     - ``clk_bist``
     - SRAM wrappers (``bist_en``)
     - no
     - 0
     - Safe. ``search_abort`` arrives on the last edge and clears the pipe
       (``abort_releases_macros``). At a normal end the pipe is empty before ``bist_all_done``.
   * - ``acq_mbist``
     - ``fail``
     - ``clk_bist``
     - ring (``BIST`` register)
     - yes, by design
     - not watched
     - Safe. A status flag held by design and cleared by ``bist_start``.

Release 2.2 adds ``buffer_flip`` and ``stage_negate`` to the store. Both are data. ``buffer_flip``
is loaded under ``write_first`` and ``stage_negate`` is read under ``stage_valid``, so they add no
event register.

Stale frames after two close aborts
-----------------------------------

The FFT and peak rows rely on the one-bit epoch. Before the mend every abort toggled it (``peak_abort``), and
the frames left in the FFT need up to 127 owed points, the FFT's 143 cycles and two peak stages,
about 272 peak edges after the next search starts, to leave. If that next search ends sooner, the
epoch returns to the leftover frames' value, and the search after it takes them as its own
candidates.

We reproduced this in test mode, where the ring runs on ``core_clk`` and a frame is 41 core cycles,
at 8 lanes and at 16 lanes with the banked FFT. Input sequence:

#. Capture the ``ties`` snapshot in functional mode, then raise ``test_mode`` with ``scan_en`` low.
#. ``SEARCH`` with the case's first search (PRN 9, offset 2046, 1 pass).
#. ``ABORT`` 4,996 core cycles after the ``SEARCH`` latch, with frames of the pass inside the FFT.
#. ``SEARCH`` in the next frame and ``ABORT`` in the frame after, so the second search runs 41 core
   cycles.
#. Program PRN 31, offset 1000, 1 pass, and ``SEARCH``.

The third search took 136 candidates (137 at 16 lanes) in its first peak edges. In both builds its
result set holds six cells of the first search (offset 0, bins 20, 3, 2, 4, 19 and 21) above its
own. With the second ``ABORT`` latched 442 core cycles after its ``SEARCH`` the same third search
gave only its own cells (offsets 1000 to 1007).

=====================  ==================================  ===================================
Second search length   Candidates taken in first 2,000     Result words 0 and 1
                       peak edges of the third search
=====================  ==================================  ===================================
41 peak edges          136 (137 at 16 lanes)               ``80004d7d``, ``01140000``
442 peak edges         0                                   ``80001ad6``, ``005803e8``
=====================  ==================================  ===================================

With the core clock running, a search in functional mode cannot end this soon. Its end needs
another ring frame (``ABORT``, or a ``CONTROL`` write for the sample reset) of at least 41 ring
cycles at 10 MHz, 420 core cycles at 102.4 MHz, against the 272 edges needed. In the bench the
latest leftover candidate came 264 peak edges after a restart. The margin is in core edges between
ring frames, though, and the core clock may stop. The testbench's check of the mend
(``mend_bench.rst``) reaches the same fault in functional mode by stopping the core clock between
the second ``SEARCH`` and its ``ABORT``, so that the second search runs about 20 core cycles.

The mend keeps one epoch in the store, read by the peak, and toggles it at an abort only when a
point of the current epoch has gone to the FFT. A search aborted before its first point leaves the
epoch as it was, so the leftover frames keep failing the compare. A search that has sent a point
has run its lead-in and a whole pass with the FFT clock running, long after any earlier frames
drained.

Method
------

We read ``acq_clocks``, the sequencer's enables and every register of the six root-gated units,
and worked out for each event register the edge on which its gate closes and what its reader does
with it afterwards. We then bound a probe module (kept in the build folder, not in the repository)
into the testbench. On every ``clk_core`` edge it counts the closures of each root gate, whether
each watched register is high while the gate is closed, and whether it is high at the first edge
after the gate opens. It also records how late after a peak restart a candidate with the old epoch
appears. The probe ran the twelve bench runs of ``design.json`` (8 lanes), ``design_lanes16_lp.json``
(16 lanes, banked FFT) and ``design_lanes16_flip.json`` (release 2.2's copy from ``make LANES=16
FFT_BANKED=1 flip-src``) with the RTL's assertions on, and all 36 runs passed. The gates closed 224
(capture), 33 (matched filter), 72 (store), 32 (FFT), 32 (peak) and 40 (BIST) times in each lane
build, and 231, 38, 77, 37, 37 and 40 times on the release 2.2 copy. The test-mode sequence ran
from a copy of the testbench with one added test.

What was not checked:

- ``read_done`` was watched on bank 0 of each store buffer only, and the FFT's stage counters,
  ``first_delay`` and tag slots only through ``out_valid`` and ``input_active``.
- Pulses that go into a gated unit (``seek_start``, ``bist_start``, ``peak_abort``,
  ``search_abort``) were checked by counting edges in the RTL, not by the probe.
- The leaf gates of the SRAM wrappers and of ``acq_fft_line``, scan shift (``scan_en`` opens every
  gate), the ungated ring, sequencer and sample domain, and release 2.0's unbanked 16-lane build
  were not covered.
- The test-mode sequence ran at the bench's 9.77 ns core period only, not on release 2.2's copy,
  and not on the mended RTL. The functional-mode check runs on both grades in the bench.
