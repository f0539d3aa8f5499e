P1 detector
===========

``zo_p1`` finds the P1 symbol of DVB-T2 in the resampled stream of an
acquisition symbol. P1 is a 1K symbol A of 1,024 samples with a prefix C (the
first 542 samples of A) and a postfix B (the last 482 samples of A), sent in
the order C, A, B. C and B are shifted up in frequency by one 1K carrier
spacing, so the P1 sample at offset ``t`` from the start of C carries the
factor ``exp(+j 2 pi t / 1024)`` in C and in B. The detector correlates the
shifted prefix against A at a lag of 542 samples and A against the shifted
postfix at a lag of 482 samples, combines the two correlations at the same
sample and keeps the peak. The peak position gives coarse timing and the phase
of the combined value gives the coarse carrier offset.

The reference model is ``model/zurna/p1.py`` and the RTL is bit-exact with
it. Below, ``rhe(x, s)`` is ``round_half_even_shift`` of
``model/zurna/fixed.py``, ``sat(x, b)`` clamps to ``b`` bits, ``conj`` is the
complex conjugate, and ``a`` is the absolute sample address of a sample,
``a = sym_sample_base + n`` for sample ``n`` of the symbol.

Correlator samples
------------------

Every resampler output of the symbol (``rs_fire``) is rounded to 8 bits::

   x[a] = sat(rhe(rs, 8), 8)        for I and Q

The lag lines hold these unshifted samples.

Frequency shift
---------------

The shift phasor ``W(k)``, for ``k`` modulo 1,024, has 6 fractional bits. It
is built from a first-octant table of 129 entries, ``round(64 cos(2 pi j /
1024))`` and ``round(64 sin(2 pi j / 1024))`` for ``j`` from 0 to 128. For
``k = 256 q + r``, the first-quadrant value is the table entry ``j = r`` when
``r <= 128``, and the entry ``j = 256 - r`` with cosine and sine swapped
otherwise. It is then rotated by ``q`` quarter turns, which is exact. The
table is written by ``python3 -m zurna.p1 ../rtl/zo_p1_octant.sv``, run from
``model/``. It holds the versine ``64 - cos`` (0 to 19, 5 bits) and the sine
(0 to 45, 6 bits), and no entry lies within 0.004 of a rounding tie. With
this folding ``W(-k)`` is exactly ``conj(W(k))``.

Six fractional bits are what an 8-bit result needs. A coefficient is off by
at most 0.5/64, which moves a shifted sample of magnitude 45 (three times the
RMS of a P1 symbol at the nominal level) by at most half an output LSB. The
error is a fixed pattern over the 1,024 phases with an RMS of 0.6% and no mean
phase, so it costs the correlation less than 0.1 dB and adds no bias to the
frequency estimate. It is also identical on the entering and the leaving leg,
so it does not disturb the moving sums.

The shift is applied to the earlier sample of each correlator, after it is
read from its lag line. Its phase depends only on the address of that sample,
so the copy read for the entering term and the copy read for the leaving term
one window later are shifted identically::

   p[a] = sat(rhe(x[a] * W(-a), 6), 8)                prefix leg
   q[a] = sat(rhe(x[a] * W(a + 482), 6), 8)           postfix leg

The RTL multiplies the sample by the first-octant value, with the sine negated
past the octant, rounds, and then rotates the result by whole quadrants
(``x W = j conj(conj(x) O) = j (x conj(O))`` past the octant). Rotation only
swaps and negates, and round half to even is odd-symmetric, so this gives the
same integers as ``sat(rhe(x * W, 6), 8)``. The origin of ``W`` is address 0
for the prefix leg and address -482 for the postfix leg. With these origins
the position of the P1 symbol cancels in the combination below, and so does
the constant phase of the shift.

Correlators
-----------

Each correlator keeps a complex moving sum of its terms::

   prefix term   u[a] = x[a] * conj(p[a - 542])        window 542
   postfix term  v[a] = x[a] * conj(q[a - 482])        window 482

   P[a] = u[a - 541] + ... + u[a]
   Q[a] = v[a - 481] + ... + v[a]

A term is at most 2 x 128 x 128 = 32,768 in magnitude. The prefix sum is held
in 26 bits and the postfix sum in 25 bits, which never overflow. Each sum is
updated as ``S = S + (entering - leaving)``, where the leaving term is
recomputed from the lag lines (``x[a - 542] * conj(p[a - 1084])`` and
``x[a - 482] * conj(q[a - 964])``). Because the shift and its rounding depend
only on the sample address, the leaving term equals exactly the term that
entered one window earlier, and the sum is the exact window sum.

For one P1 symbol starting at address ``a0``, the prefix sum peaks at
``a0 + 1083`` and the postfix sum at ``a0 + 2047``, the last sample of B. The
two peaks are 964 samples apart.

Each sum is rounded to 12 bits for the alignment delay and the combination,
with a symmetric limit so that the product below fits 24 bits::

   P12[a] = min(max(rhe(P[a], 8), -2047), 2047)
   Q12[a] = min(max(rhe(Q[a], 8), -2047), 2047)

The limit is reached at a sum of 2^19, which leaves 8 dB of input level above
the nominal one (a P1 symbol of about +-8,000 at the resampler output). At
the nominal level the outputs are about 320, which resolves the phase to 0.2
degrees, far finer than a coarse frequency estimate needs. A step of 2^8 in
the sum is also well below the sum's own fluctuation from the random P1 data,
about 3,500 at that level. On 80 simulated P1 symbols from -8 to +6 dB of the
nominal level, the frequency estimate stayed within 0.01 carrier spacings of
the one from 16-bit outputs (sums rounded by 4 bits). The mean error of the
peak position grew from 1.4 to 2.9 samples at the lowest level and stayed
below 1.6 samples above it. An 11-bit output doubled that position error and,
like a 10-bit one, lost the frequency estimate at the lowest level.

Combination and peak
--------------------

The prefix output is delayed by 964 samples through ``u_align`` so that both
correlations peak at the last sample of B. The two are multiplied, because
their phases carry the P1 position with opposite signs and a sum would cancel
for some positions::

   c[a] = P12[a - 964] * Q12[a]        24-bit I and Q, exact
   metric[a] = |Re c[a]| + |Im c[a]|   24-bit unsigned

For a carrier offset of ``e`` cycles per sample, the phase of ``c`` at the
peak is ``2 pi x 1024 e``, independent of the P1 position. ``Re c`` and
``Im c`` stay within +-8,380,418 and the metric below 2^24.

The peak is the first sample of the symbol with the largest metric. The
outputs are:

==============  =========================================================
output          value
==============  =========================================================
``p1_found``    ``metric x 2^8 > cfg_p1_thresh`` at the peak, which is
                ``metric > cfg_p1_thresh[31:8]``, and this symbol reports
                the peak (see Reports across windows)
``p1_pos``      index of the peak sample in this symbol, from 0
``p1_corr_i``   ``rhe(Re c, 8)`` at the peak, never saturates
``p1_corr_q``   ``rhe(Im c, 8)`` at the peak, never saturates
``p1_done``     high from one cycle after the last peak update until the
                next ``sym_start``
==============  =========================================================

``c`` is ``2^16`` times smaller than the product of 16-bit outputs would be,
so the factor ``2^8`` in the threshold and the 8-bit shift of ``p1_corr`` keep
the units of ``cfg_p1_thresh`` and of ``p1_corr_i`` and ``p1_corr_q`` the
same as for a product of the sums rounded by 4 bits.

Without ``sym_acq``, ``p1_done`` rises one cycle after ``sym_start``,
``p1_found`` is 0, and ``p1_pos`` and ``p1_corr_*`` keep their last values.
With ``sym_acq``, ``p1_done`` rises at the 16th clock edge after the edge
that takes the last ``rs_fire``.

Reports across windows
----------------------

When the owner's acquisition windows follow each other, the metric runs on
across their boundaries. A P1 near a boundary can show its rising side in
one window and its peak or falling side in the next, so each symbol decides
whether its peak belongs to a P1 that ends in the symbol.

The undelayed prefix output leads the metric by 964 samples, because
``P12[a]`` enters the metric at ``a + 964``. The last 964 prefix outputs of a
symbol are therefore the prefix side of the first 964 metric samples after
it. Every acquisition symbol holds at least 1,032 samples (1K guard 1/128),
so all of these outputs belong to the symbol. The detector keeps the largest
of them, and with the peak it keeps the delayed prefix output that formed the
peak's metric::

   lead  = max(|Re P12[a]| + |Im P12[a]|)     over the last 964 samples
   level = |Re P12[p - 964]| + |Im P12[p - 964]|     p the address of the peak

``level`` is 0 when the fill count had masked the delayed output. A symbol
reports its peak when all of these hold:

* The peak is above the threshold.
* No larger prefix lies ahead, ``lead <= level + (level >> 4)``.
* The previous window reported no P1, or the peak lies at index 482 or
  later.

A P1 that ends in the symbol leaves only the falling side of its prefix
correlation in the last 964 outputs, so the symbol reports it whether or not
the next descriptor continues the stream. When the prefix ahead is larger,
the P1 of that prefix has its peak in the next window, and the symbol holds
its own peak for that window. Such a P1 does not lie in the symbol, and it
is not reported if the channel's next descriptor does not continue the
stream.

The look-ahead cannot tell the prefix of a P1 in the next window from that
of a second P1 later in the same symbol. When a second P1 starts at least 542
samples before the symbol's end and its prefix output within the symbol
exceeds the first P1's level by more than 1/16, the symbol holds the first
P1's peak. No window reports the first P1 then, and a continued window
reports the second. Two P1 symbols of equal level that start 3,100 samples
apart at 400 RMS noise can be enough for this.

The falling side of a P1 lasts 482 samples after its peak, so a peak within
the first 482 samples after a report is that side. It can also be the true
peak of a P1 that ends a few tens of samples after the boundary, where the
prefix ahead stays within 1/16 of the level. The earlier window then reports
that P1 at its own largest metric, before the P1's last sample, and the
later window does not report it again.

The previous window is the one whose sums the symbol continues (see Context
and restore). For a new stream it counts as a window that reported no P1.
The margin of 1/16 covers the steps and dips of the prefix output, where the
12-bit outputs, the ``|Re| + |Im|`` measure and the noise can leave a sample
below the one before.

The rule was checked on the model with a P1 of about +-8,000 at a carrier
offset of 0.30 spacings, at four noise levels (400, 1,200, 2,000 and 3,000
RMS on each of I and Q) and a threshold of 12,000 x 256 (4,000 x 256 at the
highest noise). At each noise level, 1,023 streams of three back-to-back 4K
guard 1/32 windows placed the P1's last sample from 481 samples before to
541 samples after the boundary of the second and third window. A report
within 600 samples of the P1's last sample counts as a report of the P1.
The metric's own peak lies up to 5 samples from the P1's last sample at the
lowest noise and up to 41 at the highest, and the report positions below
are given from the last sample:

=======  ===========  ===========  ===============  =============
noise    P1 reported  at the last  reports, from    other reports
         once         sample       the last sample
=======  ===========  ===========  ===============  =============
400      1,023        72%          -35 to +2        0
1,200    1,023        65%          -62 to +4        0
2,000    1,023        47%          -64 to +14       0
3,000    1,023        29%          -63 to +39       11
=======  ===========  ===========  ===============  =============

No P1 was lost or reported twice, and every P1 that ended before the
boundary was reported by the earlier window. The earlier window also
reported 31 to 34 P1 symbols at each level that ended up to 61 samples
after the boundary. At the highest noise the threshold lies within reach of
noise alone, and 11 reports fell more than 600 samples from the P1, 9 of
them in the first window, which holds only noise.

On single windows with restart, each holding a P1 that ended 0 to 20
samples before the window's last sample, 420 windows at 30 dB SNR and 420
at each of the four noise levels above, every P1 was reported. At 30 dB SNR
309 of them were reported at the last sample and the others within 4
samples of it, and at the highest noise all were within 27 samples. A
look-ahead margin of 1/32 lost 4 of these P1 symbols at the highest noise,
and one of 1/8 reported P1 symbols up to 98 samples before their last
sample.

The loops add the P1 term to F only at a report, so a P1 that is reported
once changes F once.

Memory schedule
---------------

The lag lines ``u_lag0`` and ``u_lag1`` (``zo_sram_256x64``) and the alignment
delay ``u_align`` (``zo_sram_256x128``) are addressed by sample address
modulo 1,024. A word holds four samples or four 24-bit prefix outputs, lane
``a mod 4`` in bits ``16(a mod 4) + 15`` down to ``16(a mod 4)`` (I low, Q
high) or the 24-bit equivalent. The top 32 bits of a ``u_align`` word are
written as zero and never read.

Every operation is started by a sample, in the slot given by the address of
that sample modulo 4, so a gap in ``rs_fire`` only delays the schedule and
never breaks it. Each line does at most one operation per cycle because at
most one sample is at each stage. Every SRAM input is driven from a register,
and a read word is loaded into the four-sample staging register of its tap
in the cycle after the read, with no logic in between.

=====  ==========================  ========================  ===================
slot   ``u_lag0`` (stage 1)        ``u_lag1`` (stage 1)      ``u_align``
=====  ==========================  ========================  ===================
0      read tap 964                read tap 1,084
1      read tap 542
2      read tap 482
3      write the word              write the tap 542 word    write the word
                                                             (stage 10), read
                                                             the delayed word
                                                             (stage 8)
=====  ==========================  ========================  ===================

The write register of each line is loaded lane by lane as the samples pass,
and the word is written in the cycle after its last lane is loaded, before
the next sample can change lane 0. Tap 542 is read by the last sample that
still needs the old word and taps 482, 964 and 1,084 by the first sample that
needs the new one. The lane of tap 542 is picked one stage earlier to match,
so every staging register changes between those two samples whatever the
gaps. The tap 542 staging register is also the write register of ``u_lag1``,
which therefore holds the same unshifted samples 542 addresses later and
serves tap 1,084. ``u_align`` is written from stage 10 and read from stage 8.
Both operations are started by a sample in slot 3, and the two samples are
at most two apart, so they never meet.

Context and restore
-------------------

The lag lines and the alignment delay hold the samples of one stream only, so
the unit keeps one context, for the channel that last ran P1. At ``ctx_save``
after an acquisition symbol it records that channel as the owner and the end
address ``sym_sample_base + n_in`` (23 bits, wrapping). The sums, the fill
count and the report flag (the last window reported a P1) stay in their own
registers between symbols, because nothing else changes them.

At ``ctx_load`` the unit compares ``ctx_chan`` with the owner. At
``sym_start`` with ``sym_acq`` it compares ``sym_sample_base`` with the saved
end and samples ``sym_restart``. When the channel is the owner, the stream
continues exactly where the lines end and ``sym_restart`` is 0, the sums, the
fill count, the report flag and the line contents carry on.
Otherwise they are cleared in the next cycle, before the first sample
reaches them, and the line contents are masked by the fill count.
The end address is formed at ``ctx_save`` from ``sym_sample_base`` and
``n_in``, which hold until the status word has gone.

The fill count beside the operand registers counts the samples of the stream
up to 1,084. It masks each term until every sample that the term reads
belongs to the stream:

================================  ===============
term                              used from fill
================================  ===============
prefix entering                   542
prefix leaving                    1,084
postfix entering                  482
postfix leaving                   964
delayed prefix in the product     964
================================  ===============

A masked term is cleared in the registers of both of its factors, so that an
unwritten line word never reaches a sum, not even as an unknown value in a
four-state simulation.

The moving sums form loop B. Each sum register feeds back to itself through
one adder, its operand register holds the masked entering minus leaving term,
and its only other leg is the clear at the start of a new stream. No SRAM or
context output reaches a sum register in the same cycle.

Pipeline
--------

Each stage holds at most one 8 x 8 or 12 x 6 product, or one carry-save step
and a single carry-propagate adder. A sum of several products or words is
formed as explicit carry-save rows followed by one two-input adder, because
the synthesis tool would otherwise build it with a ripple final adder.

=====  ====================================================================
stage  content
=====  ====================================================================
1      input rounded to 8 bits, SRAM operation of ``u_lag0`` and ``u_lag1``
4      staging registers, lane of tap 542, phase indices
5      lanes of taps 482, 964 and 1,084, octant phasors
6      shift products
7      shifted samples, masks
8      the 16 products of the four conjugate terms
9      operands
10     sums
11     12-bit outputs, delayed prefix output
12     half products of the combination (postfix split 6 + 6 bits),
       ``|Re| + |Im|`` of the undelayed and of the delayed prefix output
13     combined value, ``lead``
14     metric and rounded ``c``
15     peak with its ``level``
16     ``lead`` against ``level + (level >> 4)``, after the last sample
=====  ====================================================================

Notes for integration
---------------------

The model takes the channel and the restart flag as keyword arguments,
``run(rs16, base, ctx, thresh, channel, restart)``, and ``ctx`` is the single
unit context from ``empty_context()``, not a per-channel one. It holds the
owner, the end address, the fill count, the report flag (``reported``), both
sums, the last 1,084 samples and the last 964 12-bit prefix outputs.

``waveform(scale, seed)`` returns a P1 symbol of 2,048 samples at about
``+-scale`` for tests. Its 384 active carriers are a seeded random choice,
not the signalling pattern of the standard, which detection does not need.
