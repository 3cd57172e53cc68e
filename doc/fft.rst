Badalona-ACQ Doppler FFT
========================

``acq_fft`` takes the 128 sub-block sums of one lane, one complex point a cycle in natural order, and
delivers their 128-point DFT, one bin a cycle in bit-reversed order. It is a radix-2^2 single-path
delay feedback (SDF) pipeline with integer arithmetic throughout. The sign convention is

    X[k] = sum over s = 0 .. 127 of x[s] exp(-j 2 pi s k / 128)

and the gain is one, so an output LSB equals an input LSB. The outputs are 19-bit two's complement
values, and the magnitude estimate of the peak detector fits 18 bits for any legal input. The bit-exact
model is ``fft128`` in ``model/fft.py``, with the latency as ``LATENCY``, and the unit test in
``tests/unit/fft`` compares the RTL with it.

Structure
---------

The 128 points are split as 128 = 2^2 x 2^2 x 2^2 x 2. Each radix-2^2 pair is a plain butterfly stage
(BF I) followed by one that also multiplies by -j (BF II), and a twiddle multiplier (rotator) follows each
pair. The rotator after the last pair needs only the twiddles of W8, so it multiplies by one constant. The
only radix-2 stage comes last.

=========  ==============  =====  ==================================  ==========  ===========
order      instance        delay  operation                           out bits    bound
=========  ==============  =====  ==================================  ==========  ===========
1          ``u_stage1``    64     BF I, with the negation before it   12          1,536
2          ``u_stage2``    32     BF II                               13          3,072
3          ``u_rotate1``   .      W128 rotator, m = 7                 14          4,347.6
4          ``u_stage3``    16     BF I                                15          8,695.3
5          ``u_stage4``    8      BF II                               16          17,390.5
6          ``u_rotate2``   .      W32 rotator, m = 5                  16          17,401.1
7          ``u_stage5``    4      BF I                                17          34,802.2
8          ``u_stage6``    2      BF II                               18          69,604.3
9          ``u_rotate3``   .      W8 rotator, m = 3                   18          69,605.0
10         ``u_stage7``    1      BF I                                19          139,210.1
=========  ==============  =====  ==================================  ==========  ===========

The bound column is the largest component for stages 1 and 2 and the largest magnitude from the first
rotator on.
It is derived below and shows that no stage can overflow its width.

Each stage has its own position counter (``u_count2`` to ``u_count10``) that restarts when the first
point of a frame reaches the stage and rests at 0 between frames. A butterfly at position 0 passes its
delay line through, so the last frame drains with no further input, and a frame can follow the previous
one after any gap, including none. The delay lines hold 127 complex words, 3,350 flops in all, and
delay every word by exactly D cycles of the running clock, as shift registers or in banks (below).
Only the control registers are reset.

Banked delay lines
~~~~~~~~~~~~~~~~~~

The parameter ``BANKED`` of ``acq_fft`` follows the define ``ACQ_FFT_BANKED`` (0 when it is not
defined). With ``BANKED`` = 0 every delay line is a shift register that is clocked at every edge.
With ``BANKED`` = 1 the lines of stages 1 to 3 are ``acq_fft_line`` instances, each split into k
banks of D/k words, and stages 4 to 7 keep their shift registers:

=============  =====  =========  ============
instance       delay  banks (k)  words a bank
=============  =====  =========  ============
``u_stage1``   64     8          8
``u_stage2``   32     8          4
``u_stage3``   16     4          4
=============  =====  =========  ============

Each banked line has a phase counter that runs modulo k and advances at every edge of ``clk``. Bank j
is a shift register behind a clock gate of its own (``acq_clock_gate``) and shifts only at the edge
that ends a cycle of phase j. A word written in cycle t therefore enters bank t mod k, shifts D/k - 1
more times, once in every k cycles, and is the last word of the bank from cycle t + D - k + 1 on. In
every cycle the read multiplexer passes the last word of the bank of the current phase to the
butterfly, before that bank shifts, so the word is read in cycle t + D, the next cycle of phase j,
as from the shift register. This holds for any phase at the start of a stream.

The gate enables come from registers (``bank_enable``) that are loaded at every edge with the decode
of the next phase, so in a cycle of phase j only the enable of bank j is high. The assertions
``one_bank`` and ``phase_enable`` check this. The phase and the enables are reset with the other
control registers, and the banks are not. While ``scan_en`` is high every gate passes every edge, so
in shift every bank shifts like a shift register.

The banked lines keep the latency and every output of the table below. Their cost and the power they
save are estimated in ``doc/plan.rst`` (release 2.1).

Interface
---------

===============  ====  ========================================================================
port             dir   function
===============  ====  ========================================================================
``clk``          in    the FFT's gated root clock
``rst_n``        in    core-domain reset, asserted asynchronously, active low
``scan_en``      in    scan shift, opens every bank gate of the banked lines (unused when ``BANKED`` is 0)
``in_valid``     in    a point this cycle
``in_first``     in    point s = 0 of a frame
``in_negate``    in    the point is negated before the first butterfly
``in_re/im``     in    12-bit two's complement point, each component within +/-768
``in_tag``       in    frame tag, sampled with ``in_first``
``out_valid``    out   an output this cycle
``out_first``    out   first output of a frame (bin 0)
``out_last``     out   last output of a frame (bin 127)
``out_bin``      out   bin k of this output
``out_re/im``    out   19-bit two's complement output (``OUT_BITS``, a local parameter of acq_fft)
``out_tag``      out   tag of the frame, held from ``out_first`` to the next ``out_first``
===============  ====  ========================================================================

Every output is driven from a register. A frame is exactly 128 points. ``in_valid`` must be high on the
cycle of ``in_first`` and the 127 cycles after it and low otherwise, and ``in_first`` must not come
before the previous frame has had its 128 points. The RTL uses ``in_first`` for its timing and checks
both rules, and the input range, with assertions (``frame_points``, ``frame_start``, ``point_range``).
A flipped frame is the same lane with ``in_negate`` high on points 64 to 127, or, from release 2.2,
on the points from the search's ``SEARCH_FLIP`` to 127 (``doc/interface.rst``). The FFT itself does not
change: it negates wherever ``in_negate`` is high.

Arithmetic
----------

All values are integers, and every operation is exact except the rounding in the rotators. The input
stream is x[s], negated where ``in_negate`` is high. Each stage maps a stream y[p], p = 0 .. 127, to a
stream z[p] of the same frame.

BF I with delay D, for every block start b (a multiple of 2D) and i = 0 .. D-1:

    z[b + i] = y[b + i] + y[b + i + D]
    z[b + i + D] = y[b + i] - y[b + i + D]

BF II is the same after y[p] is replaced by -j y[p] wherever floor(p / D) mod 4 = 3. That is
re' = im and im' = -re, with no rounding.

A rotator with parameter m reads the low m bits of the position p as 2^(m-1) k1 + 2^(m-2) k2 + n, with
n < 2^(m-2), and multiplies y[p] by the ROM entry of exponent

    e = n (k1 + 2 k2) 2^(7-m)

so that z[p] = R(y[p] (C[e] + j S[e])), where R rounds each component of the exact product:

    R(v) = (v + 512) >> 10        (arithmetic shift, that is floor((v + 512) / 1024))

This is round half up. The first rotator uses 64 distinct exponents, the second 16 and the third only
0, 16, 32 and 48 (one, W8, -j and W8^3).

The output stream of stage 10 is the result. The output at position t = 0 .. 127 carries bin
k = bit-reverse7(t), so the bins leave in the order 0, 64, 32, 96, 16 and so on.

Twiddle ROM
~~~~~~~~~~~

The ROM holds W128^e = cos(2 pi e / 128) - j sin(2 pi e / 128) at 10 fraction bits:

    C[e] = round(1024 cos(2 pi e / 128))
    S[e] = round(-1024 sin(2 pi e / 128))

where round is to the nearest integer with ties away from zero. No entry is a tie. The values lie within
+/-1024 and take 12 signed bits. The RTL stores the first quadrant (e = 0 .. 31) and forms the others by
the symmetry W128^(e + 32) = -j W128^e, which gives the same values as the formula for every e because the
rounding is odd-symmetric. For example C[16] = 724 and S[16] = -724, C[14] = 792 and S[14] = -650.

Complex product
~~~~~~~~~~~~~~~

The general rotators use three multipliers. With y = a + jb and the entry c + js:

    k1 = c (a + b),   k2 = a (s - c),   k3 = b (c + s)
    re = R(k1 - k3),  im = R(k1 + k2)

c + s and s - c lie within +/-1448 and take 12 bits. The products and sums are kept at full width, so
re and im equal R(ac - bs) and R(as + bc) exactly. The W8 rotator multiplies a + b and b - a by the
constant 724 and passes the entries 0 and 32 through as (a, b) and (b, -a), which again equals the
formula above. Each rotator registers the multiplier inputs, the products and the rounded result.

Latency
-------

If ``in_first`` is high in cycle c, ``out_first`` is high in cycle c + 143. The output at position t
follows in cycle c + 143 + t, so the frame ends in cycle c + 270. Frames that enter back to back leave
back to back. The latency is the sum over the stages:

=====================================  ======
block                                  cycles
=====================================  ======
stage 1 (D = 64)                       65
stage 2 (D = 32)                       33
rotator 1                              3
stage 3 (D = 16)                       17
stage 4 (D = 8)                        9
rotator 2                              3
stage 5 (D = 4)                        5
stage 6 (D = 2)                        3
rotator 3                              3
stage 7 (D = 1)                        2
total                                  143
=====================================  ======

A butterfly's first output is the sum of its points 0 and D, which it registers in the cycle that point D
arrives, so it takes D + 1 cycles. The latency is between one and two frames, so the tags of at most two
frames are in flight and ``acq_fft`` keeps them in two slots.

Magnitude bound
---------------

The peak detector forms M = max(abs(re), abs(im)) + floor(min(abs(re), abs(im)) / 2), which must fit
18 bits (M <= 262,143) for any input within +/-768.

- Stages 1 and 2 add or subtract input components, and -j only swaps and negates them, so a component is
  at most 2 x 768 = 1,536 after stage 1 and 4 x 768 = 3,072 after stage 2. The magnitude after stage 2
  is at most 4 x 768 sqrt(2) = 4,344.5.
- A butterfly at most doubles the largest magnitude, since abs(u +/- v) <= abs(u) + abs(v).
- A rotator multiplies by at most g = max abs(C[e] + j S[e]) / 1024 = 1.000566 (entry 14), and its
  rounding moves each component by at most 1/2, so abs(z) <= g abs(y) + sqrt(2) / 2. For the W8 rotator
  g = 1.
- Applying these in order gives the bound column of the structure table and, at the output,
  abs(X) <= 139,210.1. Without rounding and with exact twiddles the bound would be 128 x 768 sqrt(2) =
  139,022.7, so quantization adds at most 188.
- Each output component is therefore at most 139,210, which fits 19 bits (2^18 = 262,144).
- M <= 1.5 max(abs(re), abs(im)) <= 1.5 x 139,210 = 208,815, which is below 262,143 with 20% to spare.

The largest M reached in the unit test is 147,456, for a frame of 768 - 768j at every point (bin 0).

Accuracy
--------

Against a floating-point DFT of the same inputs the model's outputs differ by 2.4 LSB rms per component
for random full-scale frames and by 1.6 LSB rms for Gaussian frames with a standard deviation of 31, the
spread of a partial sum of noise. The noise floor of such a frame is about 350 per component, so the
error lies about 47 dB below it.

Size and timing
---------------

A trial synthesis of ``acq_fft`` alone at the slow corner (1.08 V, 125 C) gave 13,685 cells, of which
4,263 are flops, and 0.30 mm2 of cell area. The longest path runs through the multiplier of the first
rotator, 7.19 ns and 39 cells deep without wires, which leaves 2.06 ns of slack at 9.766 ns with 0.3 ns of
uncertainty and a 5% late derate. These figures have no placement or wire load and are estimates.
