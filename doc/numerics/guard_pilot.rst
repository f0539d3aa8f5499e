Guard correlator and pilot unit
===============================

The guard correlator ``zo_guard`` finds the start of each symbol by
correlating the raw samples with the samples one symbol lag earlier, and the
pilot unit ``zo_pilot`` compares the symbol's continual pilots (CPs) with
those of the channel's previous symbol. Both results go to ``zo_loops``. The
reference models are ``model/zurna/guard.py`` and ``model/zurna/pilot.py``,
and the RTL is bit-exact with them. In the formulas below, ``rhe(x, s)`` is
``round_half_even_shift`` of ``model/zurna/fixed.py`` and ``sat(x, b)``
clamps to ``b`` bits two's complement.

Guard correlator
----------------

Window and search range
~~~~~~~~~~~~~~~~~~~~~~~

For a symbol with ``N = 1024 << sym_size``, ``Ng = sym_guard_len``,
``base = sym_sample_base`` and the lag ``L = N + k`` given below, the peak is
expected at

.. code-block:: text

   E = base + Ng + N - 1

The correlation at sample ``n`` sums ``Ng`` products:

.. code-block:: text

   P(n) = sum over m in (n - Ng, n] of r(m) * conj(r(m - L))
   r(m) = sat(rhe(x12(m), 4), 8)

``x12(m)`` is the raw 12-bit sample at sample address ``m``, and the rounding
to 8 bits is made by ``zo_mem_rd``. The unit runs ``n`` from its first
position to ``E + 128`` and searches the last 257 positions,
``E - 128 <= n <= E + 128``, for the largest metric
``|Re P(n)| + |Im P(n)|``. When several positions share the largest metric,
the first one wins. Sample addresses wrap at ``2**23``.

The sum is kept as a moving sum, one position per bundle:

.. code-block:: text

   P(n) = P(n - 1) + r(n) conj(r(n - L)) - r(n - Ng) conj(r(n - Ng - L))

Lag
~~~

The raw samples are taken by the receiver's clock. When that clock runs fast
by a fraction ``e``, one transmitted sample spans ``1 + e`` raw samples and the
guard's copy lies ``N (1 + e)`` raw samples back. Once the timing loop has
converged, the resampler's step deviation ``delta`` equals ``e x 2**24``, so
the unit takes its lag from it:

.. code-block:: text

   m = min(sym_size, dsize)
   s = floor(delta / 2**(13 - m))
   k = min(1, max(-1, floor(s / 2) + (s mod 2)))
   L = N + k

``dsize`` (``ld_dsize``) is the size code of the symbol whose drift term last
entered ``delta`` (:doc:`control`). ``k`` is ``(1024 << m) x delta / 2**24``
rounded to the nearest integer, with halves rounded up, and clamped to one
sample either way. ``delta`` is sampled from ``ld_delta`` at ``sym_start``, as
the resampler samples it, ``m`` is registered one cycle earlier, and ``k``,
``L`` and ``Ng + L`` are registered in the setup cycles before ``gs_start``.
With ``delta = 0``, ``L = N``.

``delta`` is only as precise as the symbols whose pilots set it, so the unit
never multiplies a step measured on small symbols up to a larger size. An
error of 256 units in ``delta`` is half a sample of lag at 32K, 32 times what
it is at 1K, and at 32K one sample of lag error leaves little guard
correlation. After a channel moves to a larger size without a restart,
``k`` is therefore formed at the old size until the drift term of a symbol of
the new size has entered ``delta``. Because the pilots compare only symbols
of one size, that happens at the end of the second symbol of the new size at
the earliest.

The clamp costs nothing on a signal that the loops can follow. They track a
sampling clock offset ``e`` only while ``|e| x (Ng + N)`` stays below about
1.19 samples a symbol (:doc:`control`, Step deviation), so ``N |e| < 1.19``
and the lag correction of any tracked offset is at most one sample. Once
``dsize`` equals the symbol's size, the lag is then at most half a sample from
``N (1 + e)``, which adds little to the spread of ``g_err`` that the data's
own self-noise gives at 0 ppm. The clamp also bounds the samples that the
correlator reads, so the range that :doc:`../interface` asks the memory side
to keep holds for every ``delta``.

``tests/unit/guard`` places symbols of OFDM with boosted continual pilots at
40 dB SNR at their true starts, sets ``delta`` to ``e x 2**24`` and ``dsize``
to the symbol's size, and requires ``|g_err| <= 16`` on every symbol. It runs
4K guard 1/32 at 0, +122, +250 and -250 ppm and 32K guard 1/128 at 0 and
+30 ppm. The same bound holds on four streams at 15 dB with no sampling
offset, each of four 1K guard 1/4 symbols followed without restart by three
32K guard 1/128 symbols, the first two of which load a step of -448 to +512
left by the 1K pilots (``dsize`` 0). On every symbol the four streams must
stay within ``base - N - Ng - 1`` to ``base + Ng + N + 192``, also under steps
of 167 ppm at 32K, +-1,500 ppm at 4K and both extreme values of ``delta``.

Formats
~~~~~~~

===================  ==========================  ====================================
quantity             format                      note
===================  ==========================  ====================================
sample ``r``         8 bits signed, I and Q      rounded by ``zo_mem_rd``
product              17 bits signed, I and Q     ``|Re|, |Im| <= 32768``
sum ``P``            29 bits signed, I and Q     4,864 products never overflow
metric               30 bits unsigned            zero-extended to ``g_metric``
``g_err``            12 bits signed              ``-128`` to ``128``
===================  ==========================  ====================================

The metric stays below ``2**30``, so ``g_metric`` never saturates.

Streams
~~~~~~~

``gs_start`` pulses with four start addresses, for the first position
``n0``, and with ``gs_count``, the number of positions:

=============  =================
stream         start address
=============  =================
``gs_addr0``   ``n0``
``gs_addr1``   ``n0 - L``
``gs_addr2``   ``n0 - Ng``
``gs_addr3``   ``n0 - Ng - L``
=============  =================

``gs_count`` is ``E + 128 - n0 + 1``. The unit takes at most one bundle every
two cycles (``gs_ready`` drops for one cycle after each transfer), because
one set of four 8 x 8 multipliers forms the entering product in the first
cycle and the leaving product in the second. At this rate a 4K symbol with
guard 1/4 is correlated in about 10,500 cycles, well inside the FFT's own
time, so the rate costs no symbol time. ``gs_start`` comes six cycles after
``sym_start``.

Results
~~~~~~~

============  ===================================================================
output        value
============  ===================================================================
``g_done``    rises after the last bundle has passed the peak search, and stays
              high until the next ``sym_start``
``g_valid``   1 with ``g_done``
``g_err``     peak position minus ``E``, in samples, positive when the symbol
              arrived late
``g_metric``  metric at the peak
============  ===================================================================

Context and restore
~~~~~~~~~~~~~~~~~~~

Each channel's bank entry holds the sum ``P`` at the last position, the end
position (last position plus 1), the size code, ``Ng``, ``k`` (16 bits
signed) and a valid bit. At
``ctx_load`` the entry is copied to the shadow registers, and at ``ctx_save``
the working sum and end position are written back with ``valid = 1``. A core
reset clears every valid bit.

The saved sum is restored when all of these hold:

* ``sym_restart`` is 0 at ``ctx_load``,
* the entry is valid, with the same ``N``, ``Ng`` and ``k`` as the new
  symbol,
* the saved end lies in ``[base, E - 128]``, compared as the distance
  ``(end - base) mod 2**23 <= Ng + N - 129``.

The streams then start at ``n0 = end``, and the sum continues from the saved
value with the leaving term active from the first bundle. Otherwise the sum
starts at zero at ``n0 = base``, and the leaving term is masked for the first
``Ng`` bundles. The first search position always has a full window, because
``E - 128 >= base + Ng - 1``.

The sum register is a single-cycle loop (loop B). Its operand, the entering
product minus the leaving one, is registered beside it together with the fill
count, and its restore value comes only from the shadow register.

Pilot unit
----------

CP table
~~~~~~~~

``u_cp_pos`` is a 256 x 128 SRAM holding eight 16-bit carrier indices per
word, index ``j`` of word ``w`` in bits ``16j+15:16j``. For FFT size ``s``
the table is ``count = cfg_cp_count[11s+10:11s]`` indices starting at word
``first = cfg_cp_base[8s+7:8s]``. Table entry ``i`` is index ``i mod 8`` of
word ``(first + i / 8) mod 256``. The indices must ascend, with at most one in
each carrier word of eight carriers, every index below ``N`` and the spacing
given under Legal tables. The first
``count / 2`` entries (rounded down) form the lower half and the rest the
upper half.

You reach the table through the CP window. Window word ``a`` (``cp_addr``,
0 to 1,023) is bits ``32(a mod 4)+31:32(a mod 4)`` of memory word ``a / 4``.
A read answers with ``cp_rdata`` and one ``cp_ack`` pulse. A write reads the
memory word, replaces the 32 bits and writes it back, then pulses ``cp_ack``.
An access that arrives while a symbol is in flight (from ``sym_start`` until
``pl_done``) is held and served after ``pl_done``, so the running symbol
always sees the table it started with. Only one access may wait at a time.

Estimates
~~~~~~~~~

Both carriers of table index ``k`` are rounded to 8 bits:

.. code-block:: text

   c8 = sat(rhe(c16, 8), 8)        for I and Q separately

and the estimates are

.. code-block:: text

   A = sum over the lower half of cur8(k) * conj(prev8(k))
   B = sum over the upper half of cur8(k) * conj(prev8(k))

Each product is 17 bits, and ``A`` and ``B`` are 28 bits signed in each
part, which holds 2,047 products without overflow.

``pl_valid`` is 1 when the channel's bank entry is valid, ``sym_restart`` is
0 and the size code equals the entry's. The entry holds the previous symbol's
``sym_carrier_addr``, its size code and a valid bit, written at ``ctx_save``
and cleared by a core reset.

============  ===================================================================
output        value
============  ===================================================================
``pl_done``   rises when ``fft_done`` has been seen and every table entry has
              been summed, one cycle after ``fft_done`` when ``pl_valid`` is 0,
              and stays high until the next ``sym_start``
``pl_valid``  as above, set at ``ctx_load``, and cleared if the symbol fails
``pl_a_i``    ``Re A``
``pl_a_q``    ``Im A``
``pl_b_i``    ``Re B``
``pl_b_q``    ``Im B``
============  ===================================================================

With ``pl_valid`` at 0, ``A`` and ``B`` are 0.

Carrier fetch and snoop
~~~~~~~~~~~~~~~~~~~~~~~

From ``sym_start`` on, the unit walks the table twice. The previous walk
requests carrier ``k`` of the previous symbol at word ``prev_addr + k / 8``,
lane ``k mod 8``, on ``pr_valid``/``pr_ready``, in table order and at up to
one request per cycle. It reserves a place in its 32-entry FIFO for every
request, so every ``prsp_valid`` can be taken. ``zo_mem_rd`` queues two
pilot requests and keeps up to 16 pilot reads in flight. The FIFO is full
long before the first carrier write, because 32 reads take about 150 cycles
and the butterflies at least 5,120.

The current walk keeps two table words, so the next table entry is always
ready. Carrier words arrive in ascending order from ``sym_carrier_addr``, so
the walk counts them, and a carrier write (``cw_fire``) whose count equals
``k / 8`` of the next entry gives its current carrier. The walk then moves on
to the next entry, at up to one entry per cycle. Each current carrier is
paired at once with the head of the FIFO, and the pairs are multiplied and
summed in table order at one pair per cycle. Every pair frees a FIFO place,
which the request of the entry 32 places further on takes.

Legal tables
~~~~~~~~~~~~

The unit keeps up with the carrier writes when any ``33 + 16j`` consecutive
table entries (``j = 0, 1, 2, ...``) span at least ``88 + 72j`` carrier
words, counted from the word of the first entry to the word of the last,
inclusive. This holds for every size, with carrier words at up to one per
cycle, a read latency of up to 64 cycles and a memory that takes a read
request in every cycle. Put the other way round, a run of carrier words may
hold at most these numbers of entries:

=================  ===========
run of words       entries
=================  ===========
up to 87           32
up to 159          48
up to 231          64
72 more            16 more
=================  ===========

A table with at most 32 entries in every run of 88 words and at most one
entry in five words over every longer run keeps the rule. So does a run of
32 adjacent CP words, and so does the usual spread of about ``N / 64``
entries, one in about eight words.

The rule follows from two limits, measured from the carrier write of an
entry to the cycle in which its previous carrier must be in the FIFO:

* The request of entry ``k`` leaves when entry ``k - 32`` is paired, and its
  carrier is in the FIFO 79 cycles later. Of these, 64 are the read latency
  and the rest go to the table read, the request queues, the port register
  and the response stages. Entry ``k`` must therefore come at least 79 words
  after entry ``k - 32``.
* A pilot read holds one of the 16 places in ``zo_mem_rd`` for 68 cycles, so
  the read of entry ``k`` starts at least 68 cycles after that of entry
  ``k - 16``. Taken ``j`` times, this adds ``68j`` to the first limit.

The unit test finds the boundary at a span of ``80 + 68j`` words, and the
rule leaves ``8 + 4j`` words of margin.

Above 4K the FFT's batch loads take the read port between the 512-word
stores, and pilot reads wait while a load runs. No carrier is written then
either, and the waiting reads start once the load has issued its last read,
about 64 cycles before the next store. Counted in carrier words, no read
takes longer than without the load, so the rule holds across the loads.

The symbol fails in two cases:

* a current carrier finds the FIFO empty, because the table breaks the rule
  or the memory is slower than stated above,
* ``fft_done`` is seen while a table entry has not met its carrier word,
  because the indices do not ascend, two share a carrier word or one is not
  below ``N``.

A failed symbol waits for its outstanding requests, then raises ``pl_done``
with ``pl_valid``, ``A`` and ``B`` at 0. Its context is saved as usual, so
the next symbol compares with it.

Reference models
----------------

==============================  ==================================================
function                        returns
==============================  ==================================================
``guard.run``                   ``(valid, err, metric, ctx)`` for ``(memory,
                                base, size, ng, restart, ctx, delta, dsize)``
``guard.plan``                  first position, position count and restore flag
                                for ``(base, size, ng, delta, dsize, restart,
                                ctx)``
``guard.lag``                   ``L`` for ``(size, delta, dsize)``
``pilot.run``                   ``(valid, a, b)`` for ``(cur16, prev16, positions)``
``pilot.size_positions``        indices of one size for
                                ``(table, cp_base, cp_count, size)``
``pilot.table_from_window``     the ``(256, 8)`` table image of the 1,024 window
                                words
``pilot.usable``                the ``pl_valid`` rule for ``(ctx, size, restart)``
==============================  ==================================================

The guard model takes ``memory`` either as a callable that maps an int64
array of sample addresses to an ``(n, 2)`` array of raw samples, or as an
``(m, 2)`` array indexed by sample address. Its context is
``{"valid", "sum", "end", "n", "ng", "correction"}``, with ``sum`` as
``(I, Q)``, ``n`` as ``N`` and ``correction`` as ``k``. In the pilot model ``prev16`` is None when the channel has no
usable previous symbol, and ``a`` and ``b`` are ``(I, Q)`` arrays.
