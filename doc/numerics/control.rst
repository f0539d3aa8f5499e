Sequencer and loops
===================

``zo_seq`` runs one symbol at a time through the phases of :doc:`../units`,
and ``zo_loops`` turns the symbol's estimates into the channel's new timing
offset, frequency word and resampler step. The reference model is
``model/zurna/loops.py`` for the loops and ``model/zurna/top.py`` for the
whole symbol sequence. Both are bit-exact with the RTL.

Descriptor decode
-----------------

The descriptor is captured in the cycle that ``desc_valid`` and ``desc_ready``
are both high. In the next cycle the sequencer decodes the guard length as a
per-1K length shifted by the size code, so the products 19/256 and 19/128 of N
are exact integers.

==========  ========  ============  ===========================
guard code  fraction  Ng per 1K     Ng at 4K
==========  ========  ============  ===========================
0           1/128     8             32
1           1/32      32            128
2           1/16      64            256
3           19/256    76            304
4           1/8       128           512
5           19/128    152           608
6           1/4       256           1,024
==========  ========  ============  ===========================

A descriptor with size 6 or 7, guard code 7, or size 5 with guard code 6 is
invalid. It pulses neither ``ctx_load`` nor ``sym_start``, so no context
changes, and its status word carries only the channel, the tag and the error
bit.

Symbol phases
-------------

The sequencer moves through these states. Each row takes one cycle unless it
says otherwise.

============  ===============================================================
state         action
============  ===============================================================
``IDLE``      ``desc_ready`` is high when ``cfg_enable`` is 1, ``rd_draining``
              is 0 and no symbol is in flight
``DECODE``    guard length and validity are registered
``CHECK``     ``ctx_load`` is raised, or the error status word is loaded
``LOAD``      ``ctx_load`` is high, and every unit copies its bank entry
``OFFSET``    ``ld_offset`` is valid, and the sample base is computed
``START``     ``sym_start`` and ``ms_start`` are high
``RUN``       the done levels are collected, for the length of the symbol
``LOOPS``     ``loops_start`` has been sent, waiting for ``loops_done``
``SAVE``      ``ctx_save`` is high, and every unit writes its bank entry
``STATUS``    ``stat_valid`` is high until the word is taken
============  ===============================================================

The sample base is ``sym_sample_base = 8 x sample + ld_offset`` (23 bits,
wrapping), where ``ld_offset`` is the channel's offset minus ``8 x adj``,
17 bits signed, so that it never wraps. The main stream
starts one sample earlier, at ``ms_addr = sym_sample_base - 1``, because the
resampler needs ``x[-1]`` for its first output, and it runs for
``ms_count = Ng + N + 64`` samples.

The done inputs are levels from the previous symbol until each unit sees
``sym_start``, so the sequencer starts collecting them in the cycle after
``START``. ``rs_done``, ``g_done``, ``p1_done``, ``fft_done`` and ``pl_done``
are each latched once seen. ``wr_idle`` counts only from two cycles after
``fft_done`` was first seen, because the last carrier word enters the write
port queue one cycle after its handshake with the FFT and ``wr_idle`` would
otherwise report the empty queue before it. ``loops_start`` follows in the
cycle after the last condition is met.

Status word
-----------

The status word is loaded in ``SAVE`` from ``p1_found``, the ``st_*`` outputs
of ``zo_loops``, ``fft_sat_count`` and ``sym_drop_count``, with the fields of
:doc:`../interface`. ``stat_valid`` clears in the cycle that the word is
taken. One cycle later ``symbol_count`` increments and the sequencer returns
to ``IDLE``, and ``desc_ready`` rises one cycle after that. ``busy`` is high
from the edge that accepts the descriptor to the edge that takes the status
word.

``desc_ready`` and ``stat_valid`` are cleared by ``port_rst_n``, one cycle
before the rest of the sequencer is reset by ``rst_n``. A descriptor in flight
at a core reset returns no status word.

Fixed costs of a 4K symbol
--------------------------

The table lists the cycles of a 4K symbol with guard 1/4 beyond the 5,120
front-end cycles and the 24,576 butterfly cycles, measured on the RTL with
ports that never stall and a read latency of 64 cycles. The guard search
tail and the pilot estimate finish while the butterflies run, so they add no
cycle.

======================  ======  ===============================================
item                    cycles  interval
======================  ======  ===============================================
context prefetch        5       acceptance to ``sym_start``
first read latency      73      ``sym_start`` to the first derotated sample
front-end pipeline      16      derotator and Farrow stages to ``rs_done``
guard search tail       0       128 samples past the symbol, under the FFT
stage drains            660     ``rs_done`` to ``fft_done``, less the
                                butterfly cycles (:doc:`fft`)
write tail              1       ``fft_done`` to the last carrier write taken
pilot estimate          0       ``pl_done`` one cycle after ``fft_done``
to the last carrier     755     acceptance to the last carrier write, 30,451
                                cycles in all
loop update             172     ``wr_idle`` settle, ``loops_start`` and 168
                                cycles of update
status                  5       ``ctx_save``, ``stat_valid``, the take and the
                                return of ``desc_ready``
per symbol              932     acceptance to acceptance, 30,628 in all
======================  ======  ===============================================

Loop update
-----------

``zo_loops`` keeps one context entry per channel. At ``ctx_load`` it copies
the entry for ``ctx_chan`` into its shadow registers and drives them on
``ld_offset``, ``ld_freq``, ``ld_delta`` and ``ld_dsize`` from the next cycle
until ``ctx_save``. An entry that has not been written since reset, or a symbol
with ``sym_restart`` set, loads as zero.

=========  =====  =============================================================
field      width  meaning
=========  =====  =============================================================
valid      1      the entry has been written since reset
offset     16     timing offset O in samples, signed
freq       32     frequency word F, NCO phase increment per sample,
                  2^32 is one turn, signed
delta      24     resampler step deviation D, step = 1 + D / 2^24, signed
dsize      3      size code of the symbol whose drift term last entered D
jump       1      the last update moved O by a guard correction
pending    2      direction of the last guard error outside the lock range
                  (late, early, or none)
=========  =====  =============================================================

At ``loops_start`` the unit registers the symbol's results (``rs_adv``,
``g_valid``, ``g_err``, ``p1_found``, ``p1_corr_i``, ``p1_corr_q``,
``pl_valid`` and the pilot sums) together with Ng + N, and computes the new
entry from these registers in the order below. Every shift rounds half to
even, as ``round_half_even_shift`` does, and saturation clamps to the given
width. ``N = 1024 << size`` and ``log2 N = 10 + size``.

#. Timing error. ``terr = g_err`` when ``g_valid`` is 1, else 0. Its
   direction is late when ``terr > 2``, early when ``terr < -2``, else none.
   The correction is applied only when this symbol's direction is late or
   early and equals the stored pending direction, so that a single outlier
   of the guard correlator does not move the window.
#. Offset. ``O' = sat16(ld_offset + rs_adv - (Ng + N) + c)`` with ``c = terr``
   when the correction is applied, else 0. The stored pending direction
   becomes none after a correction, else this symbol's direction. The jump
   bit records whether the correction was applied.
#. Pilot angles, only when ``pl_valid`` is 1 (else both are 0). With the
   CORDIC angle ``z(x, y)`` in units of 2 pi / 2^20,
   ``ferr = wrap16(round(z(A + B), 4))`` and
   ``drift = wrap12(round(wrap20(z(B) - z(A)), 8))``, where A and B are the
   lower and upper pilot sums of ``zo_pilot``. The drift is the angle of
   ``B x conj(A)`` taken as a difference of two angles, which saves a complex
   multiplier.
#. Frequency word. ``F' = wrap32(F + round(ferr x 2^16, log2 N + gain_f) + p)``
   with ``p = round(wrap16(round(z(P1), 4)) x 2^16, 10 + gain_f)`` when
   ``p1_found`` is 1, else 0, where P1 is ``(p1_corr_i, p1_corr_q)``. The
   pilot phase advances over ``Ng + N`` samples and the P1 correlation phase
   over 1,024, so at gain 0 the first term corrects slightly more than the
   measured error, by ``(Ng + N) / N`` at most.
#. Step deviation. ``D' = sat24(D + round(drift x 2^13, log2 N + gain_t))``.
   A window that moves late by one sample per symbol against the pilots gives
   a drift of about 1,720 units when the pilots span 83% of the band, so the
   step at gain 0 corrects between 85% (guard 1/128) and 105% (guard 1/4) of
   the rate error. The drift is unambiguous within +-2,048 units, about
   +-1.19 samples a symbol, so the loop follows a sampling clock offset ``e``
   only while ``|e| x (Ng + N)`` stays below that, which is about 36 ppm at
   32K with guard 1/128.
#. Hold. The pilot comparison is not usable when the loaded jump bit is set,
   because the previous symbol's window moved by a whole number of samples,
   and on a symbol with ``sym_acq``, because an acquisition window is not
   aligned with the signal's symbols. The ferr and drift terms are then left
   out of F' and D'. ferr and drift are still reported, and the P1 term p
   still enters F'.

Every wide addition is split into a low and a high half in consecutive
cycles, with the carry registered between them, so the update takes 168
cycles from ``loops_start`` to ``loops_done``.

==================  ======  ====================================================
step                cycles  content
==================  ======  ====================================================
capture             1       the ``loops_start`` cycle
offset              2       O' as two carry-save levels and a split sum
angles              152     four CORDIC runs of 38 cycles, operand to angle
A + B and drift     3       A + B and ``z(B) - z(A)`` in halves, drift rounded
loop terms          9       ferr, P1 and drift steps, each rounded, then added
                            in two halves
finish              1       ``loops_done``
==================  ======  ====================================================

The status outputs are ``st_terr = terr``, ``st_ferr = ferr``,
``st_drift = drift``, ``st_tlock = g_valid and |terr| <= 2``,
``st_flock = pl_valid and |ferr| < 256`` and ``st_restored``, which is 1 when
the loaded entry was valid and ``sym_restart`` was 0. ``ctx_save`` writes O',
F', D', the jump bit, the pending direction and valid = 1 for ``ctx_chan``.
dsize becomes the symbol's size code when ``pl_valid`` is 1 and the pilot
terms are not held (step 6), and keeps its loaded value otherwise.
``zo_guard`` forms its lag correction at the smaller of this size and the
symbol's own (:doc:`guard_pilot`, Lag).
On a symbol with ``sym_acq`` the guard error is reported but its direction
counts as none, and D is held (step 6). The window is therefore never moved
by a guard correction, and while D is 0, as it is after a restart, the next
acquisition window of the channel starts where this one ended.

CORDIC
------

``zo_cordic`` computes the angle of a 29-bit complex input in vectoring mode,
one rotation every two cycles. It takes 36 cycles from ``start`` to ``done``,
and the loop update runs it four times (A, B, A + B and the P1 correlation).
The input must hold in the cycle of ``start`` and the next one.

#. Normalize. The shift is ``s = max(0, L - 16)``, where L is the bit length
   of ``(x xor sign x) or (y xor sign y)``. It is registered in the cycle of
   ``start``, and in the next cycle both inputs are shifted right by s
   (floor), so they fit 17 bits.
#. Quarter turn. If ``y >= 0`` the vector is rotated by -90 degrees,
   ``(x, y) = (y, -x)`` and ``z = 2^18``. Otherwise it is rotated by
   +90 degrees, ``(x, y) = (-y, x)`` and ``z = -2^18``.
#. Iterate for i = 0 to 15. If ``y >= 0``:
   ``x = x + (y >> i)``, ``y = y - (x >> i)``, ``z = z + atan(i)``, else the
   opposite signs. Shifts are arithmetic (floor), and x and y are 19 bits,
   which holds the CORDIC gain of 1.647 without overflow. Each rotation,
   including the quarter turn, adds the low 10 bits of x, y and z in its first
   cycle and the high bits with the registered carries in its second. The
   high bits of the shifted terms and the sign of y depend only on the high
   halves, which change at the end of the second cycle.
#. The angle is z modulo 2^20. A zero input gives angle 0.

=====  ========  =====  ========  =====  ========  =====  ========
i      atan(i)   i      atan(i)   i      atan(i)   i      atan(i)
=====  ========  =====  ========  =====  ========  =====  ========
0      131,072   4      10,417    8      652       12     41
1      77,376    5      5,213     9      326       13     20
2      40,884    6      2,607     10     163       14     10
3      20,753    7      1,304     11     81        15     5
=====  ========  =====  ========  =====  ========  =====  ========

The table holds ``atan(2^-i) x 2^20 / (2 pi)``, rounded to the nearest
integer.

Context bank
------------

Each channel's O, F, D, dsize, jump and pending fields sit behind their own
``zo_clock_gate``, enabled by ``ctx_save`` for that channel. These fields have
no reset, because the valid bits, which are ordinary flops with reset, mask
them at load. No bank output reaches a register other than the shadow
registers.

Verification
------------

``tests/unit/control/run.sh`` builds three Verilator testbenches and prints
PASS or FAIL for each.

=================  ============================================================
testbench          checks
=================  ============================================================
``zo_seq_tb``      descriptor intake rules, invalid descriptors, phase order and
                   spacing, sample base and stream parameters, status fields,
                   ``busy``, ``symbol_count``, core reset in mid symbol and with
                   a status word offered, ENABLE cleared in mid symbol, with
                   behavioural units of random latency
``zo_cordic_tb``   2,015 angles against ``loops.cordic_angle``
``zo_loops_tb``    1,307 loads and updates against ``loops.load`` and
                   ``loops.update``, with restarts, adjustments, saturation of O
                   and D and every gain, and with the symbol results changed
                   in every cycle after ``loops_start``; 98 directed loads
                   against the O, F and D that this page gives, among them
                   acquisition symbols with pilots and P1 reports
=================  ============================================================

End-to-end cases
----------------

``python3 model/gen_cases.py --out tests/cases`` writes the cases of
:doc:`../verification` with fixed seeds. The signals are OFDM-like, with QPSK
data on the active carriers of DVB-T2 normal carrier mode, BPSK continual
pilots boosted to 4/3 at the positions of the case's CP table, a cyclic guard,
a timing delay, a sampling clock offset, a frequency offset and a little
noise, quantized to 12 bits at an RMS of 300. The CP table of each size holds
N/64 positions spread evenly over the active band with a small seeded jitter.
The pilots case is the exception, with a 16K table and samples of its own.
Add ``--trace`` to print the loop state after every symbol.

==============  ===================================================================
case            content
==============  ===================================================================
workload        eight channels of 4K with guard 1/4, two symbols each, interleaved
sizes           one symbol each of 1K to 32K on different channels, with
                INTER_BASE set
p1              a 2K acquisition symbol carrying a P1 symbol with a frequency
                offset, then a normal symbol
timing          a 1K channel 3 samples late and 20 ppm fast, with adj of +1 and -1
                and a restart, after three symbols of a 40 ppm slow clock that
                leave the resampler fraction just below 1, then two channels 5
                early and 6 late, and acquisition handed between two channels
inter           one 8K and one 16K symbol on channels 2 and 5
pilots          two 16K symbols on channel 0, each four full-scale samples a
                quarter symbol apart, and a 16K CP table on bins 0 and 1 modulo
                4 that makes the lower pilot sum exactly (2\ :sup:`22`, 0)
offset          34 1K guard 1/4 symbols on channel 2 with adj -128 after the
                first, so that the offset saturates and later loads ask for
                more than 16 bits
acquisition     six back-to-back 1K guard 1/4 acquisition windows on each of
                channels 1, 4 and 6, over 8K guard 1/8 streams each holding one
                P1 whose peak lies 5 samples after, 20 before and 130 after a
                window boundary
acquisition_cp  eight back-to-back 1K guard 1/4 acquisition windows on each of
                channels 0, 2, 3 and 5 with the CP tables loaded, over 8K guard
                1/8 streams each holding one P1 at least 200 samples inside a
                window, with carrier offsets of -0.28 to +0.23 1K spacings
==============  ===================================================================
