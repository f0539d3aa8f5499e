Test plan
=========

The top-level testbench ``tb/zurna_tb.sv`` (module ``zurna_tb``) places
``zurna_ofe`` once, as ``dut``, with its default parameters. It drives the
block through its ports only and compares every carrier word and every status
word with the reference model, using the case files of
``tests/cases/<case>/``. It was written from the interface specification and
the verification notes, without the RTL of the units.

Testbench
---------

The testbench has three parts.

=====================  ==================  ==================================================
file                   module              job
=====================  ==================  ==================================================
``zurna_tb.sv``        ``zurna_tb``        clocks and resets, case loading, descriptor
                                           driver, status and carrier checks, port rules,
                                           the runs
``zo_tb_memory.sv``    ``zo_tb_memory``    symbol memory of 65,536 words of 256 bits, read
                                           and write ports, posted writes
``zo_tb_ahb.sv``       ``zo_tb_ahb``       AHB-Lite master on ``hclk``, with a second slave
                                           for wait states on ``ahb_hready``
=====================  ==================  ==================================================

``clk`` runs at the period given by ``+period_ns`` (0.888889 ns at sign-off).
``hclk`` runs at 2.5 ns and starts 0.37 ns late, so that its edges drift across
the ``clk`` edges. The scan inputs are held at 0.

Memory model
~~~~~~~~~~~~

The model loads ``memory.hex`` into a cleared memory. When the case has a
symbol above 4K, it fills the intermediate region (``INTER_BASE`` from
``config.hex``, N / 8 words of the largest N) with random words, and it fills
the region again at the acceptance of every symbol above 4K. A read of an
intermediate word before the block has written it in the same symbol then
shows up as a carrier mismatch.

A read request is answered in order with its own tag after a fixed latency of
64 cycles or a random latency of 1 to 64 cycles, and never later than 64
cycles after the request was taken. The response port never stalls. A read
takes a snapshot of its word when the request is taken. Writes are posted in a
queue and reach the memory after a random delay, in order. A read sees every
write that was taken at an earlier edge, forwarded from the queue if needed.
A write taken at the same edge as the read request is not seen, because it was
not taken before the request.

Checks
~~~~~~

A run fails with ``BENCH FAIL <reason>`` at the first violation of any of
these rules.

* Every status word equals the next word of ``status.hex``, and arrives while
  its descriptor is in flight.
* Every carrier write of a symbol goes to the next carrier address in
  ascending order, and its data equals ``carrier_data.hex``. A word written
  twice, a skipped word and a missing word are errors. Every carrier word of a
  symbol must be written before its status word is taken.
* A write must hit the carriers of the symbol in flight, or for a symbol above
  4K its intermediate region (N / 8 words from the ``INTER_BASE`` that was set
  when its descriptor was taken). An invalid descriptor causes no read and no
  write, and no read or write is made while no symbol is in flight.
* Read tags count up by one modulo 64, at most 64 reads are outstanding, and
  the model answers every read at most 64 cycles after the edge that takes
  it.
* ``stat_valid``, ``mem_rd_req_valid`` and ``mem_wr_valid`` hold with stable
  data until they are taken. This also holds at the first and second ``clk``
  edges after ``rst_n`` falls, because the port flops are reset only at the
  third.
* ``desc_ready``, ``stat_valid``, ``mem_rd_req_valid`` and ``mem_wr_valid``
  change only at ``clk`` edges, and are low from the third ``clk`` edge after
  ``rst_n`` falls until ``rst_n`` rises. No descriptor and no read request is
  taken at the first 64 ``clk`` edges after ``rst_n`` rises.
* Handshake outputs and the data that they qualify are never unknown after
  reset.
* On the AHB side, every ERROR response takes two cycles (HRESP high with
  HREADYOUT low, then both high), IDLE and BUSY get a zero-wait OKAY,
  HREADYOUT is high and HRESP low from the third ``hclk`` edge of a fabric
  reset (two synchronizer stages and the output flop), the first access after
  a fabric reset starts three ``hclk`` edges after ``hresetn`` rises, and no
  access waits longer than 2,000 ``hclk`` cycles.
* An ERROR response whose first cycle is on the bus when ``hresetn`` falls
  still shows its second cycle at the next ``hclk`` edge, because the
  response flops are reset only at the third edge. The check covers the
  first two edges of every fabric reset after power-up.
* A symbol that runs longer than twice its expected length (front end, FFT,
  N cycles of write and 4,000 cycles, times 4 in the stalls run), and a
  descriptor that waits more than 20,000 cycles, stop the run.

Runs
----

Each run is selected with ``+test=<name>`` and reports each symbol as it
finishes, then a summary line and ``BENCH PASS``. A run issues every
descriptor of its case, or a subset that keeps the order of each channel's
symbols. Every channel has its own context, so such a subset stays bit-exact
against the case files.

================  ============  ====================================  ============================================  ==========
run               case          ports                                 checks                                        findings
================  ============  ====================================  ============================================  ==========
``workload``      workload      never stall, read latency 64          16 back-to-back 4K symbols with guard 1/4     R1
                                                                      on eight channels, FIGURE
                                                                      ``symbol_cycles_4k`` and the fixed costs,
                                                                      the activity for power
``sizes``         sizes         never stall, read latency 64          1K to 32K, FIGURE ``engine_share_32k_pct``,
                                                                      a 32K symbol that starts with a nonzero
                                                                      frequency word and hands its phase on
``p1``            p1            random latency, posted writes         acquisition with a P1 symbol in one 2K        R6
                                                                      symbol and across two 1K symbols, on four
                                                                      channels, one P1 whose ``Im c`` is a
                                                                      rounding tie at its peak, with F seen in
                                                                      the carriers of the data symbol after it
``timing``        timing        random latency, posted writes         timing offsets, ``adj``, restart, fast        R5, R7
                                                                      sampling clock, channel hand-over, guard
                                                                      peaks 127 samples early and late
``inter``         inter         random latency, writes posted up to   8K, 16K and a second 8K symbol through a      R8
                                1,500 cycles, junk on idle responses  poisoned intermediate region, reads
                                                                      forwarded from the queue, pilots of an 8K
                                                                      symbol
``stalls``        workload      30% stalls on reads and writes, 50%   descriptors 0, 1, 8 and 9 (both symbols of
                                on status, random latency, random     channels 0 and 1) bit-exact under
                                gaps up to 300 cycles                 back-pressure, pilot reads under read
                                                                      stalls, random gaps between descriptors
``ahb``           inter         random latency                        register map, ERROR responses, IDLE, BUSY,    R10
                                                                      SEQ and back-to-back transfers, the CP
                                                                      window, writes during a symbol, on the
                                                                      8K and 16K symbols
``core_reset``    timing        read latency 64                       three core resets in traffic, then the        R2, R3, R4
                                                                      whole case bit-exact
``fabric_reset``  timing        random latency                        fabric resets during register accesses and    R3
                                                                      in the first cycle of an ERROR response,
                                                                      the core running bit-exact
``pilots``        pilots        random latency, posted writes         two 16K symbols of one channel whose lower
                                                                      pilot sum is exactly (2\ :sup:`22`, 0), the
                                                                      drift of the second symbol
``offset``        offset        random latency, posted writes         34 1K symbols whose ``adj`` of -128 drives
                                                                      the offset to saturation and the next
                                                                      loads past 16 bits
``acquisition``   acquisition   random latency, posted writes         back-to-back acquisition windows on four
                                                                      channels, each P1 near a window boundary
                                                                      reported once, a 2K first window that
                                                                      reports a P1 near its end, then the case
                                                                      acquisition_cp on four other channels
================  ============  ====================================  ============================================  ==========

The case acquisition_cp issues eight back-to-back 1K acquisition windows on
each of four channels with the 1K CP table loaded, so that the pilot unit
compares every window with the previous one. After each status word with p1
set the bench reads P1_POSITION, and it requires each P1 of ``p1.hex`` to be
reported exactly once, within 4 samples of its peak. The sign-off bench takes
at most twelve runs, so the ``acquisition`` run goes on with this case in the
same simulation, and ``+test=acquisition_cp`` runs it alone.

Between the two cases the block is not reset. The bench clears ENABLE, checks
that the engine is idle, reloads the memory image and applies the second
case's ``config.hex``, CP window included, as you would between two jobs.
Each case's SYMBOL_COUNT is checked against the count at its start, and
DROP_COUNT stays 0 throughout. A restart clears a channel's loops, guard and
pilot context and the P1 continuation, but keeps its derotator phase and
resampler position, so the second case starts as from reset only on channels
that the first one did not use. The bench stops with an error if the two
cases share a channel.

Register run
~~~~~~~~~~~~

The ``ahb`` run reads every register at its reset value. It writes all ones
and a pattern to every read-write register and expects the field mask of the
register map, and it writes to every read-only register and expects no change.
It issues back-to-back writes and reads with no idle cycle, a burst with BUSY
cycles and SEQ beats, IDLE cycles with ``ahb_hsel`` high, and transfers to a
second slave that inserts wait states on ``ahb_hready``. Every size other than
2, every unaligned offset and a set of unmapped addresses get the two-cycle
ERROR, and a refused write leaves the register unchanged.

The CP window is written and read back word by word while ``ENABLE`` is 0.
After the configuration, every configured register and CP word is read back.
Accesses to the window get ERROR while ``ENABLE`` is set, and while a symbol is
in flight after ``ENABLE`` has been cleared, and the window is unchanged
afterwards. Clearing ``ENABLE`` lets the symbol in flight finish, and no
descriptor is taken for 2,000 cycles after it.

Writes to ``SHIFT`` and ``GAINS`` during the first symbol are read back at
once. They are undone after the symbol's status word and before ``ENABLE`` is
set again, so the case stays bit-exact only if a write during a symbol leaves
that symbol unchanged. ``INTER_BASE`` is moved to a free, poisoned region
during the first 8K symbol. The 16K symbol that follows must use the new
region and the 8K symbol the old one.

The IDLE, BUSY, back-to-back, wait-state and ERROR sequences cover R10, since
they fail if the slave cannot answer in the first data-phase cycle. R9 is a
floorplan finding and has no testbench run.

Reset runs
~~~~~~~~~~

The ``core_reset`` run asserts ``rst_n`` three times in mid-cycle, each time
for 8 to 10 ``clk`` cycles:

#. while ``desc_valid`` and ``desc_ready`` are both high. The descriptor may be
   taken at the first edge and is then lost, and no status word may follow.
   While the core is in reset, ``ID`` and ``HSTATUS`` are read (``HSTATUS`` is
   1) and core registers and the CP window get ERROR.
#. with at least 40 reads outstanding, a read request held by a stalled
   ``mem_rd_req_ready`` and a register read waiting for the core. The held
   request must stay offered, with the same address and tag, after the first
   and the second ``clk`` edge, and must be withdrawn after the third. The
   memory model keeps answering the old requests at latency 64, so their tags
   reach the block again after ``rst_n`` rises (R2). ``DROP_COUNT`` must then
   equal the number of stale responses that arrived after the core left
   reset, with a margin of the four edges around the release.
#. while a carrier write is offered (held by a stalled ``mem_wr_ready``) and a
   register read waits for the core. The write is held under the same rule.

A register read that waits for the core when the reset arrives must end with
ERROR, or with OKAY and the register's value, never with OKAY and reset data
(R3). At each release, a read of ``CTRL`` and a read of ``HSTATUS`` are issued
in the first ``hclk`` cycle. ``CTRL`` must get ERROR if the ``HSTATUS`` read
after it still shows the core in reset, ``HSTATUS`` must read 0 for any read
issued later than 4 ``clk`` and 4 ``hclk`` cycles after the release, and
``CTRL`` must then answer OKAY. Every core register must read 0. The case is
then configured again and replayed from its first descriptor, on a reloaded
memory. After the third reset it must run to the end bit-exact.

The ``fabric_reset`` run keeps the core running through the whole case while
``hresetn`` falls in the middle of register accesses. It uses a register that
the case does not need (``INTER_BASE`` for a case without symbols above 4K).
Six writes are cut after 0 to 5 wait cycles at different phases, and the
register must then hold either its old or its new value, never reset data.
Four reads are cut in the same way, and the first access after each release,
issued in the first ``hclk`` cycle, must get OKAY with the value of another
register, not the answer of the cut read. Two more fabric resets fall in the
first cycle of an ERROR response, one to the unmapped address 0x0008 and one
to a halfword read of ``ID``, 0.4 ns and 1.6 ns after the ``hclk`` edge. Each
response must show its second cycle at the next edge, and the run fails if
it did not see that second cycle. A final write in the first cycle after a
fabric reset must take effect, and every configured register must keep its
value.

Pilot run
~~~~~~~~~

The ``pilots`` run drives the CORDIC of the loops with an operand of exactly
(2\ :sup:`22`, 0). This is the only operand for which a zero test that missed
bit 22 of x would give the angle 0. Only a pilot sum reaches it. A pilot
product of two carriers rounded to 8 bits is at most 32,768, so the sum needs
128 pilots in one half of the table, and that needs a 16K or a 32K symbol.
The sum of both halves also goes through the CORDIC, but it sets ``ferr``,
which rounds the angles -2 and 0 alike. The run therefore puts the operand in
the lower half, whose angle enters ``drift`` together with the angle of the
upper half.

The case gives 16K a table of its own. The lower half sits on the bins
0, 64, ... 8,128 and the upper half on the bins 8,193, 8,257, ... 16,321, so
the two halves fall on bins 0 and 1 modulo 4. Each symbol holds four
full-scale samples a quarter symbol apart in an otherwise empty stream, with
``SHIFT`` at 0. Every bin that is 0 modulo 4 then saturates to
(-32,768, -32,768), and the bins that are 1 modulo 4 carry only the change
made to the first sample, with no rounding on the way. The lower pilots round
to (-128, -128) in both symbols, and the upper pilots round to 17 + 16j in the
first symbol and 16 + 19j in the second. In the second symbol the model gives
a drift of 76 with the CORDIC's angle of -2 for (2\ :sup:`22`, 0), and 75 if
that angle were 0.

Figures
-------

Cycles are counted in ``clk`` edges, from the edge where the descriptor is
taken to the edge where the symbol's last carrier write is taken.

==========================  ==========  ==================================================
figure                      run         definition
==========================  ==========  ==================================================
``symbol_cycles_4k``        workload    largest count over the 4K symbols, at most 32,000
``engine_share_32k_pct``    sizes       100 x 8 x C32 / 4,063,548
==========================  ==========  ==================================================

C32 is the count of the 32K symbol. The symbol time of a 32K symbol at guard
1/128 in an 8 MHz channel is (32,768 + 256) x 7/64 us, which is 4,063,548
``clk`` cycles at 1.125 GHz. Eight channels share the engine, so eight such
symbols must fit in one symbol time.

For every 4K symbol the workload run also prints the fixed costs that the
ports show: descriptor to first read request, first read request to first
carrier write, first to last carrier write, last carrier write to the status
word, and the total less the front end (N + Ng) and the butterflies
(N / 2 x log2 N).

Results
-------

These are the results of the runs on the complete RTL, with the case files
from ``model/gen_cases.py``. Times are the Verilator wall seconds of each run
in the sign-off bench check (``signoff run signoff/zurna_ofe.toml --only
design,bench -j 2``), which builds with ``-O1`` and runs two at a time. The
machine was shared, with a load average between 8 and 14. Together the runs
simulate 3.02 million ``clk`` cycles, and they took 158 seconds in all. The
same check without the ``pilots`` run and the cut ERROR responses took 150
seconds for its nine runs.

================  ======  ==========  =======  ==================================================
run               result  clk cycles  seconds  notes
================  ======  ==========  =======  ==================================================
``workload``      PASS    506,665     29.2     ``symbol_cycles_4k`` 30,451. Largest fixed costs:
                                               descriptor to first read 7, first read to first
                                               carrier write 29,933, carrier writes 511, last
                                               carrier write to status 174
``sizes``         PASS    613,748     30.4     32K symbol 307,815 cycles,
                                               ``engine_share_32k_pct`` 60.6
``p1``            PASS    87,066      5.6      P1 found in descriptors 0, 3 and 6
``timing``        PASS    244,636     15.9     ``terr`` -127 and 127 on the window-edge symbols
``inter``         PASS    302,343     16.0     1,520 reads served from queued writes, the second
                                               8K symbol has ``ferr`` 1,416 and ``drift`` 13
``stalls``        PASS    140,556     7.8      seeds 2 and 3 also pass
``ahb``           PASS    257,047     11.8
``core_reset``    PASS    315,972     16.5     41 reads outstanding at the second reset, 30
                                               responses dropped (29 to 34 expected)
``fabric_reset``  PASS    244,664     14.6     both cut ERROR responses showed their second
                                               cycle
``pilots``        PASS    307,996     15.8     two 16K symbols of about 145,500 cycles each,
                                               ``drift`` 76 on the second
================  ======  ==========  =======  ==================================================

Mutants
~~~~~~~

Release 1.0: ``signoff run signoff/zurna_ofe.toml --only mutants -j 2``
catches 29 of the 30 drawn mutants and all 20 control mutants, in 1,008
seconds. The control draw set one mutant aside by rule and drew another in
its place. Three mutants of the draw need the directed tests above, and one
of them still survives.

Release 1.1 (SRAM clock gates): the mutant set aside in 1.0 is now drawn
and survives, so the control draw catches 19 of 20 (bar 14); the main draw
is unchanged, 29 of 30 (function checks of commit dce05de's RTL, 423 s at
``-j 6``). Both survivors are listed below.

Release 1.2 (function mends): the draw on the new RTL catches all 30 of
its mutants, after one drawn mutant (``rtl/zo_fft.sv:147``, bit 1 of
``128 << size``, which is always 0) was proved equivalent and replaced; the P1 done flag of 1.0 is not in this draw. The
control draw catches 19 of 20, and its survivor is ``valid[8]`` stuck at 1
in ``u_p1.align_enable`` (now ``rtl/zo_p1.sv:579``), as below. The new
``acquisition`` run catches a mutant of the P1 report rule. These are the
function checks of commit b56af47's RTL, 539 s at ``-j 6``. The whole
sign-off run of r26 (commit 77cd4cd, same RTL) gave the same figures:
mutants 100% and 95% of the control draw, coverage 99.00% of lines and
98.28% of branches, bench 16 of 16, and gatesim 24 of 24 on the
synthesized and the final netlist.

Release 1.2 with the second set of mends (RTL of 7c6ed8b): the first draw
on the new RTL left two new survivors, ``u_p1.starting`` stuck at 1 in the
clear of ``u_p1.reported`` (control draw) and bit 8 of ``combined_q``
inverted in the rounding of ``p1_corr_q`` (main draw). The ``acquisition``
case's channel 7 and the ``p1`` case's channel 4 now catch them, as the
table below gives. The function checks of commit 69e5c0a (the CI dry run's,
376 s for the mutants) catch 30 of 30 in the main draw, one more proved
equivalent, and 19 of 20 in the control draw, whose survivor is again
``valid[8]``. Coverage is 98.74% of lines and 97.86% of branches, and the
bench passes 16 of 16.

=======================================  ========  ================  ==============================================
mutant                                   verdict   caught by         reason or check
=======================================  ========  ================  ==============================================
``rtl/zo_p1.sv:215``, the P1 done flag   survives                    P1 finishes thousands of cycles before the
stuck at 1 in the hold arm                                           FFT, so no port sees the early flag, as
                                                                     described below
``rtl/zo_p1.sv:579``, ``valid[8]``       survives  unit test ``p1``  an extra read of ``u_align`` in every cycle of
stuck at 1 in ``align_enable``                     (not a sign-off   the symbol whose read address ends in slot 3;
(control draw, since release 1.1)                  bench)            no output uses the data, so no port shows it.
                                                                     Up to release 1.0 sign-off set it aside as a
                                                                     change of idle SRAM pins alone; since the
                                                                     SRAM clock gates take their enable from the
                                                                     same register, it also opens a clock gate,
                                                                     and the rule no longer applies. Each extra
                                                                     read now costs a macro clock edge, so
                                                                     ``tests/unit/p1`` counts the accesses of the
                                                                     three P1 macros in every symbol against the
                                                                     samples fed; with this mutant in a scratch
                                                                     copy of the RTL its three runs report 7, 13
                                                                     and 13 mismatches of the ``u_align`` count
``rtl/zo_cordic.sv:47``, bit 22 of       caught    ``pilots``        the lower pilot sum of the second 16K symbol
``x_in`` lost from the CORDIC's zero                                 is exactly (2\ :sup:`22`, 0), and ``drift``
test                                                                 reads 75 instead of 76
``rtl/zo_p1.sv:268``, ``starting``       caught    ``acquisition``   the 2K first window of channel 7 has no
stuck at 1 in ``starting && !restore``                               restored context and reports a P1 that ends
(control draw)                                                       60 samples before its end. The mutant drops
                                                                     that window's report flag, so the next window
                                                                     reports the falling side of the same P1 and
                                                                     its status word differs
``rtl/zo_p1_combine.sv:90``,             caught    ``p1``            the P1 of channel 4 has ``Im c`` ending in
``combined_q[8]`` inverted in the                                    0x80 at its peak. The mutant rounds
rounding of ``Im c`` to ``p1_corr_q``                                ``p1_corr_q`` the other way, F changes, and
                                                                     every carrier of the data symbol after it
                                                                     differs
``rtl/zo_reset_sync.sv:24``,             caught    ``fabric_reset``  an ERROR response cut in its first cycle by
``scan_mode`` stuck at 1 as the select                               the fabric reset ends at once instead of
of ``port_rst_n`` in the fabric reset                                showing its second cycle
synchronizer
=======================================  ========  ================  ==============================================

The third mutant sits in ``u_fabric_reset``, although the draw names
``u_core_reset.scan_mode``. Both synchronizers share the ``scan_mode`` net,
and the mutant drives ``u_ahb.port_rst_n``. With it, ``ahb_hreadyout`` and
``ahb_hresp`` clear at the first ``hclk`` edge of a fabric reset instead of
the third. The master abandons its transfer when ``hresetn`` falls, so only
the check of an ERROR response under way watches these outputs during the
first two edges.

The P1 done flag is read only by the sequencer, which leaves its run phase
when every unit has reported done. The FFT cannot finish before its last
input sample, and P1 counts the same ``Ng + N`` resampled samples and
finishes a fixed pipeline delay after the last one. The flag stuck at 1 in
the hold arm only raises ``p1_done`` early during an acquisition symbol,
while the FFT is still running, and ``p1_found`` is still loaded when P1
finishes. A probe in a scratch copy of the RTL measured, for every
acquisition symbol of the ``p1`` and ``timing`` runs, that P1 finished 5,361
cycles (1K) and 11,645 cycles (2K) before the end of the run phase, and the
FFT 4 cycles before it. No input changes that order, so no test at the ports
can catch this mutant.

Running
-------

Sign-off builds the testbench with Verilator and runs it once for each entry
of the bench's plusargs, from the project root, with ``+period_ns`` appended.
To run it by hand, build it into your own folder:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
     -Wno-style -j 4 --top-module zurna_tb --Mdir <folder> \
     rtl/zo_pkg.sv rtl/*.sv tb/models/*.v \
     tb/zo_tb_memory.sv tb/zo_tb_ahb.sv tb/zurna_tb.sv
   <folder>/Vzurna_tb +test=workload +period_ns=0.888889

``+case=<name>`` runs a test on another case, ``+then=<name>`` runs a
second case after it in the same simulation (as ``acquisition`` does), and
``+seed=<n>`` sets the random stalls, latencies and poison.
