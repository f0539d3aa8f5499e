FFT
===

The FFT unit ``zo_fft`` transforms ``N = 1024 << sym_size`` resampled samples
into ``N`` carriers with one radix-2 butterfly per cycle. It splits the
transform into two passes, ``N = N1 x N2``, and runs both passes as
decimation-in-frequency (DIF) stages on four tile macros that hold 4,096
points. Up to 4K the whole symbol stays in the tiles. Above 4K the samples and
the pass 1 results go through the intermediate region in memory, in batches
of 4,096 points. The reference model is ``model/zurna/fft.py``, and the RTL is
bit-exact with it. In the formulas below, ``rhe(x, s)`` is
``round_half_even_shift`` of ``model/zurna/fixed.py`` and ``sat(x)`` clamps to
16 bits.

The module keeps the ``FFT_BUTTERFLIES`` parameter, but only the value 1 is
built. Two butterflies per cycle are not implemented.

Pass structure
--------------

Sample ``x[n]`` is indexed as ``n = N2 n1 + n2`` and carrier ``X[k]`` as
``k = k1 + N1 k2``. Pass 1 runs, for every ``n2``, the N1-point DFT over
``n1``, and its last stage multiplies the results by the inter-pass twiddle
``W_N^(n2 k1)``. Pass 2 runs, for every ``k1``, the N2-point DFT over ``n2``.
Both passes are in-place DIF, so each pass leaves its outputs in bit-reversed
order, and the read-out undoes both reversals.

====  ======  =====  =====  ==================  ========  =======
code  N       N1     N2     stages (pass 1, 2)  batches   in tiles
====  ======  =====  =====  ==================  ========  =======
0     1,024   32     32     5, 5                1         yes
1     2,048   64     32     6, 5                1         yes
2     4,096   64     64     6, 6                1         yes
3     8,192   128    64     7, 6                2         no
4     16,384  128    128    7, 7                4         no
5     32,768  256    128    8, 7                8         no
====  ======  =====  =====  ==================  ========  =======

Butterfly and rounding
----------------------

Stage ``j`` of a pass (from 0) has the span ``s = Np / 2^(j+1)`` for the pass
length ``Np``. It takes the points ``a`` at position ``i`` and ``b`` at
``i + s`` of each transform and computes

.. code-block:: text

   h      = 1 if j < shift of the pass, else 0      (cfg_shift1, cfg_shift2)
   upper  = sat(rhe(a + b, h))
   diff   = sat(rhe(a - b, h))
   lower  = sat(rhe(diff * W, 16))                   W = W_Np^((i mod s) 2^j)

The complex product ``d * W`` with ``W = cos - j sin`` is
``(d_i cos + d_q sin) + j (d_q cos - d_i sin)``, summed exactly before the
rounding. Note that a halved output can still saturate, because
``32767 - (-32768)`` halves to 32768. A shift above the number of stages of a
pass acts as the number of stages.

Every 16-bit value that ``sat`` changes counts one saturation event, so one
butterfly can count up to eight. ``fft_sat_count`` sums the events of the
symbol, holds at 255 and clears at ``sym_start``.

Inter-pass twiddle
~~~~~~~~~~~~~~~~~~

The last stage of pass 1 has span 1, so its butterfly twiddle is 1 and its
multiplier is free. There the butterfly multiplier applies
``W_N^(n2 (k1 + N1/2))`` to the lower output, and a second multiplier applies
``W_N^(n2 k1)`` to the upper output, with ``k1`` the bit reverse of the upper
position. The inter-pass twiddle costs no cycle. In every other stage the
second multiplier multiplies the upper output by exactly 1 (65536), which
leaves it unchanged and keeps both outputs on the same pipeline length.

Twiddle generation
------------------

Every twiddle is generated from an exponent ``e`` on a circle of 32,768 steps,
for ``W = exp(-j 2 pi e / 32768)``. Butterfly twiddles of pass ``p`` are
multiples of ``32768 / Np`` and the inter-pass twiddle is
``(n2 k1 mod N) x 32768 / N``. Two tables hold 18-bit values with 1.0 at
65536. Both are computed in float64 and rounded half to even by
``model/gen_fft_tables.py``, which writes ``rtl/zo_fft_twiddle_rom.sv``. The
generator stops if a value lies within ``1e-6`` of a rounding tie.

=========  =======  ==========================================================
table      entries  content
=========  =======  ==========================================================
coarse     33       ``round(65536 cos(2 pi r / 256))`` and the same for sin,
                    ``r = 0 .. 32`` (first octant of 256 steps)
fine       128      ``delta = 65536 - round(65536 cos(2 pi f / 32768))`` and
                    ``fsin = round(65536 sin(2 pi f / 32768))``, ``f = 0 .. 127``
=========  =======  ==========================================================

The exponent splits into the coarse step ``c = e[14:7]`` and the fine step
``f = e[6:0]``. The octant ``o = c[7:5]`` folds ``c`` onto the table index
``r = c[4:0]`` for even octants and ``r = 32 - c[4:0]`` for odd ones, and the
coarse value ``(C, S)`` follows from the table entry ``(cb, sb)``:

======  ========  ========
octant  C         S
======  ========  ========
0       ``cb``    ``sb``
1       ``sb``    ``cb``
2       ``-sb``   ``cb``
3       ``-cb``   ``sb``
4       ``-cb``   ``-sb``
5       ``-sb``   ``-cb``
6       ``sb``    ``-cb``
7       ``cb``    ``-sb``
======  ========  ========

The folds are exact, so ``(C, S)`` equals the rounded cos and sin of
``2 pi c / 256``. One complex product with the fine step, rounded once, gives
the twiddle:

.. code-block:: text

   cos = rhe(C * 65536 - C * delta - S * fsin, 16)
   sin = rhe(S * 65536 - S * delta + C * fsin, 16)

The generator carries the coarse magnitudes unsigned with their signs, sums
the small products first and adds ``C`` or ``S`` at bit 16 in the rounding
stage, which gives the same values.

With ``f = 0`` the twiddle is the coarse value itself. Over the whole circle
the twiddle differs from ``65536 exp(-j theta)`` by at most 1.56 in each part,
and it never exceeds 65536 in magnitude.

Tile mapping
------------

The tiles ``u_tile0`` to ``u_tile3`` hold 4,096 points as 1,024 words of four
points, point ``p`` of a word in bits ``32p+31:32p`` (I low, Q high). A point
has a 12-bit tile address, whose two lane bits select the point in the word
and whose other ten bits form the word index ``w``. The word index gives the
tile and the row:

.. code-block:: text

   tile = { ^(w & 10'h2AA), ^w }
   row  = w[7:0]

Every bit of ``w`` flips bit 0 of the tile number, so two words whose indices
differ in one bit are always in one even and one odd tile. Every access of the
unit is such a pair: a butterfly group, a batch word of eight points and a
carrier word. The even tiles share one row and data register, and so do the
odd tiles.

The unit processes groups of eight points, two words whose indices differ in
the bit that the stage spans, and runs four butterflies on each group. The
pair is read in one cycle of every four and written back in place in another,
so a tile never sees more than one access in a cycle, and never a read and a
write together. Read data is captured in a register for each tile and the
four butterflies of the group select their points from those registers. The
results go straight into the lanes of the write data registers, which hold
the group until its write-back, 13 cycles after the read.

The butterfly pipeline is issued two cycles ahead of the tile read, so that
the twiddle generator (eight stages) meets the data at the multipliers. The
add and halve take two stages and each complex multiplier four. The first
multiplier stage registers the twiddle and the radix-4 Booth digits of the
data. The second forms the Booth rows of the two products that make up the I
or Q result, eight for each product and one offset row, and reduces them with
five levels of 3:2 counters to three rows in carry-save form. The third
reduces those to two rows and adds them with one carry-propagate adder, and
the fourth rounds and saturates. The term ``-d_i sin`` is formed by negating
every Booth digit of ``d_i``. A stage ends with a drain of the pipeline before
the next stage reads.

Point layout
~~~~~~~~~~~~

Up to 4K, sample ``x[n]`` has tile address ``n`` and the lane bits are
address bits 1 and 0. Every stage spans a word bit except the last two of
pass 2, which span the lane bits. Those two stages swap the lane bits with
the bits that a carrier word needs: the second last writes its group back
with the spanned bit moved into the word index and the pair bit into the
lanes, and the last does the same with the next bit. After pass 2 the four
points of a word are four consecutive carriers, and a carrier word of eight
is two words of one pair. The read-out therefore reads one pair per carrier
word.

Above 4K the same holds inside a batch. A batch row holds one transform, and
the last two stages of pass 2 move the lanes and the pair bit to the three low
bits of the row index, so that a pair holds eight consecutive ``k1`` of one
``k2``.

Batches above 4K
----------------

The input samples are packed eight per word and written to the intermediate
region, ``x[n]`` at word ``INTER_BASE + n/8``, point ``n mod 8``. A batch of
4,096 points is 512 whole words of that region, and every load and store of a
batch reads or writes exactly its own 512 words, so no batch overwrites data
that another batch has still to read.

=============  ============================  =====================================
phase          batch ``b`` holds             word of point, from ``INTER_BASE``
=============  ============================  =====================================
input          (no batches)                  ``(N2 n1 + n2) / 8``, point ``n2 mod 8``
pass 1         all ``n1``, ``n2`` in         read as input, written back at
               ``[bT, bT + T)``,             ``(N2 k1 + n2) / 8`` with ``k1`` in
               ``T = 4096 / N1``             natural order
pass 2         ``k1`` in ``[bU, bU + U)``,   read at ``512 b + j``, written back
               all ``n2``, ``U = 4096/N2``   at ``512 b + j``, each word holding
                                             eight consecutive ``k1`` of one ``k2``
copy           carrier words                 read from the pass 2 word of the
               ``[512 b, 512 b + 512)``      carrier word, written to
                                             ``sym_carrier_addr``
=============  ============================  =====================================

In the pass 2 store, word ``j`` of batch ``b`` holds
``k1 = U b + 8 h .. U b + 8 h + 7`` of ``k2``, with ``j`` made of ``h`` in its
top bits, then ``k2[L2-1]``, ``k2[L2-2]``, and the bit reverse of
``k2[L2-3:0]``, where ``L2 = log2 N2``. Carriers must leave in ascending order, and every carrier word
needs the last pass 2 batch, so the copy phase cannot start before pass 2
ends.

A load issues its 512 reads back to back with at most 64 outstanding, and
writes each response into the tiles as it arrives, so a response is never
refused. The first load waits until the last input word has been handed to
the write port, because a read sees only the writes handed over before it.

Write port and read-out
-----------------------

Stores and the carrier read-out read one tile pair per cycle and hand the
word to ``fw``. The reads run three cycles ahead of the port register. A word
that arrives while the port is stalled is dropped and read again, together
with every word behind it, so the words leave in order whatever ``fw_ready``
does. Carrier words carry ``fw_carrier = 1`` and go out in ascending address
order. ``fft_done`` rises the cycle after the last carrier word is taken.

``rs_ready`` is high from ``sym_start`` until the last of ``Ng + N`` samples.
Up to 4K it never drops. Above 4K it drops only while eight samples wait for a
busy write port.

Cycle counts
------------

The figures count from the cycle that takes the ``N``-th sample to the cycle
that hands the last carrier word to ``fw``, with ports that never stall. Each
stage takes ``N/2 + 12`` cycles, of which 12 drain the pipeline, and the
read-out adds ``N/8`` cycles and 5 of pipeline.

======  =================  ==========  ==============
N       butterfly cycles   total       added cycles
======  =================  ==========  ==============
1,024   5,120              5,373       253
2,048   11,264             11,657      393
4,096   24,576             25,237      661
======  =================  ==========  ==============

Above 4K every batch load and store moves 512 words at one word per cycle, and
nothing overlaps the butterflies. At 32K there are 48 such transfers and 120
stage drains. The read latency counts the cycles from the edge that takes a
read request to the edge that takes its response.

=======  ============  =======  ================  ============  ==========
N        read latency  total    butterfly cycles  stage drains  batch I/O
=======  ============  =======  ================  ============  ==========
32,768   2             271,985  245,760           1,440         24,785
32,768   64            273,809  245,760           1,440         26,609
=======  ============  =======  ================  ============  ==========

Verification
------------

``tests/unit/fft/run.sh`` generates the cases with
``tests/unit/fft/make_vectors.py`` into the build folder, builds
``tests/unit/fft/zo_fft_tb.sv`` with Verilator and compares every carrier word
and the saturation count with the model. The cases cover every size, random
stalls on ``rs``, ``fw`` and ``fr``, read latencies up to 64 cycles, and
saturation below and at 255, shifts above the number of stages, and two
symbols in a row without a reset. Before it writes the cases, the generator
checks the model against ``numpy.fft.fft(x) / 2^(shift1 + shift2)`` with full
shifts and no saturation, within 4 LSB.
