Trial synthesis and the lane count
==================================

We synthesized ``acq_core`` at both accepted lane counts to set ``LANES``. Both runs used the slow library,
a 9.766 ns period, registers kept with their polarity, clock gates inferred on register enables, pads,
scan flops and latches barred, and four threads. The RTL was commit 48915b9 with only ``LANES`` changed.

=======  ===========  ========  ================================  =========  ===========
LANES    all cells    buffers   logic cells (no buffers, SRAMs)   registers  cell area
=======  ===========  ========  ================================  =========  ===========
16       38,215       2,057     36,148                            8,394      0.694 mm2
8        33,767       1,862     31,895                            8,043      0.640 mm2
=======  ===========  ========  ================================  =========  ===========

Eight lanes come nearest the 30,000 cells of the estimate, so ``LANES`` is 8. The matched filter and the
partial-sum gather shrink, while the FFT (about 13,700 cells and 4,260 registers alone) and the two code
generators do not depend on the lane count. A 2,048-offset search now takes 256 passes (10.24 ms).

Against the unit estimates of the plan, the code unit is the largest overshoot (4,579 cells against 900).
Each of its two generators seeks its start chip with a serial multiply of the start sample by the NCO word
and then steps its shift registers eight chips a cycle, and each keeps its own code window. An earlier
version with four generators, needed while the code delay wrapped at offset 2,048, had 7,300 cells.

Not yet measured: timing after placement, and the counts after scan insertion and repair.
