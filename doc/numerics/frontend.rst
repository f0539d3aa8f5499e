Derotator and resampler
=======================

The derotator ``zo_derot`` removes the channel's carrier offset from the
12-bit samples of the main stream, and the resampler ``zo_resamp`` interpolates
the result at the channel's own sampling instants. Each unit keeps its part of
the channel context in a bank of eight entries beside its datapath. The
reference models are ``model/zurna/derot.py`` and ``model/zurna/resamp.py``,
and the RTL is bit-exact with them. In the formulas below, ``rhe(x, s)`` is
``round_half_even_shift`` of ``model/zurna/fixed.py``, which divides by
``2**s`` and rounds half to even.

Derotator
---------

Phase
~~~~~

The phase is 32 bits unsigned, in units of ``2**-32`` of a turn. At
``ctx_load`` the channel's phase is copied from the bank into the working
register, and at ``sym_start`` the frequency word ``ld_freq`` (signed, phase
increment per input sample) is sampled. Input sample ``m`` of the symbol
(``m = 0, 1, ...``) is rotated by the phase

.. code-block:: text

   theta(m) = (phase0 + m * freq) mod 2**32

At ``ctx_save`` the bank entry receives the phase after exactly ``n_save``
inputs, which is ``theta(n_save)``. If fewer inputs arrived in the symbol, it
receives the phase after the last one.

Sine table
~~~~~~~~~~

The table is indexed by the top 11 bits of the phase, ``k = theta[31:21]``,
and it holds the first octant at the centre of each bin:

.. code-block:: text

   C[n] = round(4095 * cos(2 * pi * (n + 0.5) / 2048))    n = 0 .. 255
   S[n] = round(4095 * sin(2 * pi * (n + 0.5) / 2048))

Because the bins are centred, the phase error lies within half a bin either
way, and the octant and quadrant folds are exact. The folds use
``q = k[10:9]``, ``u = k[8]`` and ``n = k[7:0]``, inverted when ``u`` is 1:

=====  =====  ==========  ==========
``q``  ``u``  cos(theta)  sin(theta)
=====  =====  ==========  ==========
0      0      ``C[n]``    ``S[n]``
0      1      ``S[n]``    ``C[n]``
1      0      ``-S[n]``   ``C[n]``
1      1      ``-C[n]``   ``S[n]``
2      0      ``-C[n]``   ``-S[n]``
2      1      ``-S[n]``   ``-C[n]``
3      0      ``S[n]``    ``-C[n]``
3      1      ``C[n]``    ``-S[n]``
=====  =====  ==========  ==========

``rtl/zo_derot_table.sv`` is generated from the model with
``python3 -m zurna.derot rtl/zo_derot_table.sv``, run in ``model``. The unit
test regenerates it and fails if the committed file differs. The generator
checks that no scaled value lies within ``1e-6`` of a rounding tie, so the
table does not depend on the platform's cosine. The worst phase error of half
a bin puts the largest spur of a pure tone about 62 dB below the carrier. The
index has 11 bits rather than 12 because every further index bit doubles the
table.

The phase error sets the accuracy of the rotation, so the values need only
12 bits of magnitude. The phase error is uniform within half a bin and has an
rms of ``pi / 2048 / sqrt(3)``, 61 dB below the signal. Rounding the values
to the amplitude 4095 adds an rms error of ``sqrt(2 / 12) / 4095``, 80 dB
below the signal, which changes the total by less than 0.1 dB. Wider values
would only lower the smaller term, at the cost of table, multiplier rows and
adder bits.

Rotation and rounding
~~~~~~~~~~~~~~~~~~~~~

With ``c`` and ``s`` the signed table values for ``theta(m)``, the output is
the exact product with ``exp(-j theta)`` shifted right by 9 bits:

.. code-block:: text

   dr_i = rhe(ms_i * c + ms_q * s, 9)
   dr_q = rhe(ms_q * c - ms_i * s, 9)

The gain is ``4095 / 512``, within 0.02% of 8, as before. The magnitude of
either sum is at most ``2048 * sqrt(2) * 4096``, so every output lies within
+-23,171 and the saturation to 16 bits never acts. The RTL therefore has no
clamp.

Each sum is one carry-save tree. The samples are recoded into six radix-4
Booth digits, and each digit selects 0, 1 or 2 times a first-octant
magnitude, so a sum has 12 product rows. The octant and quadrant folds act on
the magnitudes and on the digits: an odd quadrant swaps the two magnitudes,
and a negative cosine or sine, or the minus of ``ms_i * s``, only flips the
sign of the digits that multiply it. The products are therefore exact signed
terms, and no stage negates a result. The tree ends in two vectors that are
registered, and the carry-propagate add and the rounding follow in the next
stage.

=======  ===============================================================
stage    content
=======  ===============================================================
1        sample, octant table magnitudes, signs of cosine and sine
2        both sums plus half, carry-save (two 25-bit vectors each)
3        carry-propagate add, rounded half to even, ``dr_i`` and ``dr_q``
=======  ===============================================================

A sample accepted on one edge leaves on the third edge after it when
``dr_ready`` stays high. When ``dr_valid`` is high and ``dr_ready`` is low,
every stage holds and ``ms_ready`` is low.

Resampler
---------

Positions
~~~~~~~~~

Input ``i`` of the symbol is sample ``sym_sample_base - 1 + i``, so input 0 is
``x[-1]`` of the first output. The fraction ``mu0`` (24 bits unsigned) comes
from the bank, and the step deviation ``delta`` (24 bits signed) is sampled
from ``ld_delta`` at ``sym_start``. In units of ``2**-24`` input samples,
output ``j`` lies at

.. code-block:: text

   P(j) = mu0 + j * (2**24 + delta)          j = 0 .. n_out - 1

Output ``j`` interpolates inputs ``b`` to ``b + 3``, with ``b = P(j) >> 24``,
at the fraction ``mu = (P(j) mod 2**24) >> 12``, which keeps the top 12 bits.
After ``n_out`` outputs, ``rs_adv = P(n_out) >> 24`` and the fraction saved
at ``ctx_save`` is ``P(n_out) mod 2**24``. The accumulator, ``rs_adv`` and
the saved fraction keep all 24 bits, so the timing loop sees no loss.

Truncating the fraction to 12 bits moves each output by less than
``2**-12`` of an input sample. For a signal limited to ``|f| <= B``, the
slope is at most ``2 pi B`` times its peak (Bernstein's inequality), so the
error stays below ``2 pi (B / fs) 2**-12`` of the peak. For DVB-T2 the
occupied band ends at ``B / fs = 0.42`` (3.8 MHz at 64/7 MHz in an 8 MHz
channel), which gives 6.4e-4 of the peak in the worst case (-64 dB). The
mean part of the error is a fixed delay of ``2**-13`` sample, which the
timing loop absorbs. The varying part is uniform with an rms of
``2**-12 / sqrt(12)``, and for a flat OFDM spectrum it lies about 80 dB
below the signal. The 12-bit ADC input, scaled by 8 in the derotator, has a
step of 8 LSB at the 16-bit output and limits an OFDM signal at 12 dB
back-off to about 62 dB, so the 12-bit fraction adds less than 0.1 dB of
noise.

The stream carries 64 inputs more than ``n_out``. The last output needs input
``rs_adv + 2``, so the resampler works for ``|delta|`` up to about 1,500 ppm
at the longest symbol of 37,632 outputs. Inputs beyond those needed are
consumed and dropped.

Interpolation
~~~~~~~~~~~~~

The interpolator is a cubic Lagrange polynomial in Farrow form. With the taps
``x[-1]``, ``x[0]``, ``x[1]`` and ``x[2]`` it first forms six times the
polynomial coefficients, exactly:

.. code-block:: text

   d1 = -2 x[-1] - 3 x[0] + 6 x[1] - x[2]      20 bits
   d2 =  3 x[-1] - 6 x[0] + 3 x[1]              20 bits
   d3 =   -x[-1] + 3 x[0] - 3 x[1] + x[2]       19 bits

It then evaluates the polynomial by Horner's rule in ``mu`` (the 12-bit
integer above), adds ``6 x[0]`` before the last rounding and divides by six
with the constant ``K = 87381 = round(2**19 / 6)``. These are the rounding
points, in order:

.. code-block:: text

   s2 = rhe(d2 * 2**12 + d3 * mu, 14)                 18 bits
   s1 = rhe(d1 * 2**12 + 4 * s2 * mu, 14)             18 bits
   h  = rhe(6 x[0] * 2**10 + s1 * mu, 10)             19 bits
   rs = saturate(rhe(h * K, 19), 16)

Each rounding takes the whole sum, so no parity of a partial result is
needed. ``s2`` and ``s1`` are kept in units of 4. Their rounding errors of
at most 2 reach the output scaled by ``mu**2 / 6`` and ``mu / 6``, so they
add at most 2/3 LSB, and in return every Horner product is 18 bits by 12
instead of 20 by 16. ``h`` is six times the output, and its own rounding adds
at most 1/12 LSB. With the final rounding, the output stays within 1.25 LSB
of the exact cubic at the truncated fraction (1.21 LSB seen over all
full-scale tap patterns, 0.33 LSB rms on random taps).

The widths are bounds, not wraps, and the model asserts each of them. The
sum of the absolute Lagrange weights is at most 12 for ``s2``, 13.5 for
``s1`` and 1.25 for the output, so ``|h|`` stays within
``6 * 1.25 * 2**15`` plus a few units of rounding error, under ``2**18``. The division by six therefore never meets a tie, because
``K`` is odd, and it returns ``h / 6`` rounded to nearest, since
``|h| / (3 * 2**19)`` is below 1/6. The derotator keeps every input
within +-23,171 (Rotation and rounding), so the output stays within
about +-28,964 and the 16-bit saturation never acts.

Each multiply is a carry-save tree. The fraction is recoded into seven
radix-4 Booth digits, once per stage for both components, and each digit
selects 0, 1 or 2 times the multiplicand, so a product has seven rows instead
of twelve. The addend (``d2``, ``d1`` or ``6 x[0]``) and the offset row with
half enter the same tree. ``d2`` and ``d1`` stay in carry-save form from the
first stage, and only ``d3``, the first multiplicand, is added out. The
carry-propagate add of each tree and the rounding follow in the next stage.

=======  ===============================================================
stage    content
=======  ===============================================================
1        ``d3``, ``d2`` and ``d1`` in carry-save form, ``x[0]``, ``mu``
2        ``d2 * 2**12 + d3 * mu``, carry-save
3        ``s2``
4        ``d1 * 2**12 + 4 * s2 * mu``, carry-save
5        ``s1``
6        ``6 x[0] * 2**10 + s1 * mu``, carry-save
7        ``h``
8        ``h * K`` plus half, carry-save
9        ``rhe(h * K, 19)``
10       saturation, ``rs_i`` and ``rs_q``
=======  ===============================================================

An output issued on one edge leaves on the tenth edge after it when
``rs_ready`` stays high.

Timing accumulator
~~~~~~~~~~~~~~~~~~

The accumulator (loop A) holds the fraction ``mu``, the position of the next
output ``mu + 2**24 + delta`` and the count of inputs that the tap window
still owes before the next output. Its only other operand is the step
register ``2**24 + delta``, loaded at ``sym_start``. At ``sym_start`` the
fraction is restored from the shadow register that ``ctx_load`` filled from
the bank, and the window owes four inputs. Every cycle in which the pipeline
advances, the accumulator does one of these:

* With nothing owed, it issues an output at ``mu``, adds the step, and keeps
  the fractional part. The integer part (0, 1 or 2) becomes the number owed,
  and one input is consumed in the same cycle if one is buffered.
* With inputs owed, it consumes one if one is buffered, and issues nothing.

An integer part of 0 is a hold, so the next output uses the same taps. An
integer part of 2 occurs when the fraction wraps with a step above 1, and it
costs one cycle in which an input is consumed and no output is issued. A
step of +20 ppm from ``mu0 = 0.95`` meets this after about 2,500 outputs.
Downstream units count valid outputs only, so the extra cycle changes no
output.

Each consumed input shifts the tap window by one sample. The next position
is registered one step ahead, so the consume decision starts from its integer
bits, and the 26-bit add only feeds the position register again. At
``sym_start`` the position register takes the shadow fraction, and in the
cycle after it the register adds its first step like any other cycle. The
adder therefore has one operand source, and the restore select acts only at
the register input. Both paths close in one cycle, and no bank or buffer
output reaches the loop in the same cycle.

Handshakes
~~~~~~~~~~

A two-entry buffer takes the ``dr`` stream, and ``dr_ready`` is a flop that
is high while the buffer will have a free entry in the next cycle. When
``rs_valid`` is high and ``rs_ready`` is low, the accumulator and every
interpolator stage hold. ``rs_done`` rises once the last output has been
taken and the pipeline is empty, and it stays high until the next
``sym_start``. ``rs_adv`` is valid while ``rs_done`` is high.

Context fields
--------------

====================  =====  ==================  =======================
field                 width  loaded              saved at ``ctx_save``
====================  =====  ==================  =======================
derotator phase       32     ``ctx_load``        ``theta(n_save)``
derotator frequency   32     ``sym_start``       not saved
resampler fraction    24     ``ctx_load``        ``P(n_out) mod 2**24``
resampler delta       24     ``sym_start``       not saved
====================  =====  ==================  =======================

A core reset clears every bank entry to zero. Each entry has its own clock
gate, which runs only at ``ctx_save`` for its channel and during reset.
``sym_start`` also drops anything left in either unit's pipeline.

Every pipeline stage of both units, the tap window and the two buffer entries
also have a clock gate each, enabled in the cycles in which they load. This
replaces the hold multiplexer of every data flop and leaves the stall signal
with one gate per stage to drive.
