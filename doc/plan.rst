Zurna-OFE specification
=======================

Zurna-OFE is the acquisition and FFT front end of an eight-channel DVB-T2
demodulator, hardened as one ASAP7 macro that runs at 1.125 GHz. One engine
serves all eight channels, one symbol at a time. For each descriptor it reads
the symbol's samples from the demodulator's shared symbol memory, corrects
frequency and timing, removes the guard interval, transforms the symbol and
writes the carriers back. It then updates the channel's timing and frequency
loops from the symbol's continual pilots and reports a status word.

The ports, descriptor, status word, registers and reset behaviour are given in
:doc:`interface`. The ports between the units are given in :doc:`units`, and
every rounding point in the pages under ``doc/numerics``.

Units
-----

=================  =====================================================  ============  =============
module             function                                               plan cells    synthesized
=================  =====================================================  ============  =============
``zo_ahb_regs``    AHB-Lite slave, fabric registers (``hclk``)            1,500         214
``zo_cdc``         four-phase crossing with held data, both ways          1,000         220
``zo_core_regs``   core registers, CP window                              (in seq)      2,148
``zo_seq``         descriptor intake, phases, context prefetch, status    1,500         1,306
``zo_mem_rd``      read arbiter, tags, response buffers, unpack           4,000         21,348
``zo_mem_wr``      write queue and port                                   1,500         2,931
``zo_derot``       NCO and complex multiplier                             3,500         6,051
``zo_resamp``      cubic Farrow interpolator, timing accumulator          6,000         14,076
``zo_p1``          frequency shift, two correlators, alignment, peak      6,500         29,065
``zo_guard``       guard correlation at the FFT length, start search      3,000         7,334
``zo_fft``         two-pass FFT, butterfly, twiddles, tile interface      18,000        33,154
``zo_pilot``       CP positions, comparison with the previous symbol      4,500         9,316
``zo_loops``       loop filters, CORDIC, per-channel context banks        4,000         6,682
top level          reset synchronizers, scan ports, glue                                113
total                                                                     55,000        133,958
=================  =====================================================  ============  =============

The plan's cell estimates (left) came before the RTL. The synthesized
column gives each unit's standard cells, its SRAM clock gates included and
its SRAMs left out, from release 1.1's synthesis (run r24,
``synth_stat.txt`` of commit 20f8b2e); 133,958 cells in all, 2.4 times the
plan's sum. This column is the corrected size of each unit; the read port
(5.3 times its estimate), P1 (4.5 times) and the FFT (1.8 times) hold most
of the difference. Release 1.0's synthesis gave 133,799 cells in all.

Wrappers keep the kit cells and macros apart from the logic:
``zo_sram_256x128`` and ``zo_sram_256x64`` (fakeram macros),
``zo_clock_gate`` (ICGx1), ``zo_sync`` (two-stage synchronizer) and
``zo_reset_sync`` (reset synchronizer).

Symbol flow
-----------

A symbol passes these phases, which :doc:`units` gives cycle by cycle.

#. The sequencer accepts the descriptor and loads the channel's context from
   each unit's bank into shadow registers beside its loop.
#. The read port streams the samples from the sample address plus the
   channel's timing offset. The derotator and the resampler produce one
   output per cycle, ``Ng + N`` outputs in all. The first ``Ng`` are dropped
   and the next ``N`` enter the FFT.
#. At the same time the guard correlator reads four raw streams (at ``n``,
   ``n - L``, ``n - Ng`` and ``n - Ng - L``, rounded to 8 bits, where ``L`` is
   ``N`` plus the resampler's step deviation over ``N`` samples) and searches
   the correlation peak from 128 samples before to 128 after its expected
   place. On acquisition symbols the P1 detector correlates the resampled
   stream.
#. The FFT runs its two passes and writes the carriers in ascending order.
   The pilot unit fetches the previous symbol's continual pilots while the
   butterflies run and compares them with the current ones as they are
   written.
#. The loops unit turns the estimates into the channel's new timing offset,
   frequency and resampler step, every unit saves its context, and the status
   word goes out.

Only one symbol is in flight, so the intermediate region for sizes above 4K
is one region set by register.

Memories
--------

=====================  ================  ========================================  ==================================
instance               macro             content                                   place
=====================  ================  ========================================  ==================================
``u_fft.u_tile0..3``   fakeram_256x128   4,096 points, 4 a word                    south edge east of the keep-out,
                                                                                   two facing pairs
``u_p1.u_align``       fakeram_256x128   1,024 delayed correlator terms            west edge above the keep-out, MY
``u_p1.u_lag0``        fakeram_256x64    1,024 samples of 8-bit I/Q                beside ``u_align``, R0
``u_p1.u_lag1``        fakeram_256x64    1,024 samples from the 542 tap            stacked on ``u_lag0``, R0
``u_pilot.u_cp_pos``   fakeram_256x128   CP positions of every size, 8 a word      south-east corner, R0
=====================  ================  ========================================  ==================================

Every macro is single-port, and its Liberty view is typical-only, so it carries
a 10% derate. Every macro input is driven from a flop and every output is
registered before use.

Loops
-----

Two loops must close in one cycle, because splitting either would change a
channel's output.

* Loop A is the resampler's timing accumulator with its consume-or-hold
  decision and read-pointer select (``u_resamp``).
* Loop B is each correlator's moving sum with its context restore (two in
  ``u_p1``, one in ``u_guard``).

Each loop's other operand (the step, or the entering minus leaving term) is
registered beside it, and its restore leg comes only from a shadow register
next to it. No macro or context bank output reaches a loop register in the
same cycle. ``flow/scripts/loop_report.tcl`` lists every register-to-itself
path with its slack.

Clocks and resets
-----------------

=========  ==========  =========  ==========================================
clock      frequency   period     reach
=========  ==========  =========  ==========================================
``clk``    1.125 GHz   888.9 ps   everything but the AHB slave
``hclk``   400 MHz     2.5 ns     ``zo_ahb_regs`` and the hclk half of
                                  ``zo_cdc``
=========  ==========  =========  ==========================================

The two clocks are asynchronous in functional mode. The only crossings are
``zo_cdc`` and the two resets. In scan shift both clock ports carry the same
250 MHz tester clock and are timed as one.

Each reset passes a ``zo_reset_sync`` that asserts and releases on its own
clock edges. The first output clears the port handshake flops, and the second
resets the logic one cycle later. ``scan_mode`` bypasses both. Every other flop
resets synchronously, because the kit's scan flops have no asynchronous reset.

The clock tree of ``clk`` enters at the middle of the east edge. SRAM clock
pins hang on the register tree, each behind a clock gate of its own in its
wrapper (since release 1.1; in 1.0 behind a buffer of its own). The targets are skew within 35 ps and
insertion delay within 300 ps at SS.

Before the tree is built, every clock gate is moved onto its root clock and
split into clones of at most 16 flops within 30 um, placed among their flops.
A gate that sat behind another gate takes the AND of both enables (with the
outer gate's test enable), which opens it in exactly the same cycles. The tree
is then built on the two root nets alone, so a gated flop is one gate below a
leaf and an ungated flop sits on a leaf. A balancing step delays the early
groups towards the latest group of flops at SS, with the kit's hold buffers
(HB1xp67 to HB4xp67, 21 to 55 ps each) ahead of a gate's clock pin (an SRAM's
gate among them), or ahead of a BUFx6f that takes a leaf's ungated
flops. The ``hclk`` tree is delayed by cells ahead of its root to the mean
``clk`` latency, because the shift mode clocks both ports from one tester
clock and times every crossing path for hold. The two means must agree within
40 ps at SS and 25 ps at FF, a little over half the delay of one HB4xp67 at
each corner (about 60 and 33 ps ahead of the root). The cells of the clock network
are then held in place, so that later legalization does not move them away
from their loads, and the tree's buffers are kept from later repair. The
tree's buffers, the gates' clones and the leaf drivers are SLVT (r21), and
after routing the ``hclk`` delay chain is built of HB1xp67 cells, whose
rising and falling edges agree, since the ``hclk`` lock-up latch opens on
the falling edge.

Constraints and corners
-----------------------

There is one SDC for each mode, ``flow/constraints/func.sdc`` and
``flow/constraints/shift.sdc``. Setup uncertainty is 27 ps on ``clk`` and
75 ps on ``hclk``, hold uncertainty 8 ps on both. OCV is 5% early and late, and
the macros carry 10%. Setup and hold are signed off at SS (0.63 V, 100 C) and
FF in both modes, and power at TT.

==============================  =====================  =========
ports                           clock                  budget
==============================  =====================  =========
``mem_*``                       ``clk``                355 ps
``desc_*``, ``stat_*``          ``clk``                445 ps
``ahb_*``                       ``hclk``               1.25 ns
``scan_*``                      ``clk``                40% of
                                                       the period
==============================  =====================  =========

Inputs are driven by BUFx4_ASAP7_75t_L. The load is 4 fF on ``mem_*`` outputs,
because the controller abuts the north edge, and 10 fF elsewhere. SLVT cells
may make up at most 32% of the cells, and LVT is the main flavour.

Scan
----

Every flop is on one of 16 chains, balanced to within one flop, except the
synchronizer stages of ``zo_sync`` and ``zo_reset_sync``. Scan flops are SDFH,
whose only output is QN, so the chains invert. A lock-up latch (DLLx1) sits
wherever a chain passes from ``hclk`` to ``clk`` flops. The chains are stitched
by location after global placement. Once the clock tree is built, each chain
is ordered again so that flops on one gate clone or leaf net follow each
other. A link inside such a group sees almost no skew and needs no hold
buffer, while a link between two groups sees the spread of the tree and the
5% derate on both branches.

Throughput
----------

At one butterfly a cycle, a 4K symbol with guard 1/4 takes 5,120 front-end
cycles and 24,576 butterfly cycles. Everything else must stay within 1,500
cycles, so that the symbol takes at most 31,196 cycles against the 32,000 of
the requirement. :doc:`numerics/control` lists the fixed costs item by item,
and :doc:`numerics/fft` the stage drains and the carrier read-out. The guard
search tail and the pilot estimate run under the butterflies and add no cycle.

===============================  =========  ===========================================
item                             cycles     source
===============================  =========  ===========================================
front end, Ng + N                5,120      one resampled sample a cycle
butterflies, N/2 x log2 N        24,576     one butterfly a cycle
fixed costs                      at most    context prefetch, first read latency,
                                 1,500      front-end pipeline, stage drains, carrier
                                            read-out, write tail
===============================  =========  ===========================================

The testbench measures the whole symbol in its workload run (``FIGURE
symbol_cycles_4k``). A 32K symbol adds the batch transfers through the
intermediate region, which are not hidden under the butterflies, and the
sizes run reports its share of the engine for eight channels (``FIGURE
engine_share_32k_pct``). The parameter ``FFT_BUTTERFLIES`` stays at 1. The
first synthesis came to about three times the planned 50,000 cells at one
butterfly, so the second butterfly, which would add two complex multipliers
and a second twiddle lane, brings the count no nearer the plan and is not
built.

Floorplan
---------

The outline is a rectangle 1.7 times as wide as it is high, sized from the
synthesized netlist. Utilization is the synthesized standard cell area plus the
macro area, divided by the core area less the keep-out, and starts at 54%.

The keep-out takes the south-west corner, one third of the core width by two
fifths of its height, for the ADC clock PLL next door. It holds a hard
placement blockage and routing blockages on M1 to M9, and the power grid stops
at its edge.

=====================  ================================================================
area                   content
=====================  ================================================================
north band             read port flops and buffers under the ``mem_rd_*`` pins,
                       derotator, resampler, guard correlator and their context banks
north edge, east part  ``mem_wr_*`` pins above the write queue
west, above keep-out   ``u_p1.u_align`` (MY) on the edge, ``u_lag0`` and ``u_lag1``
                       (R0) stacked and facing it across the P1 channel
south edge             FFT tiles east of the keep-out in two facing pairs, ``u_tile0``
                       (MY) with ``u_tile1`` (R0), and ``u_tile2`` (MY) with
                       ``u_tile3`` (R0), butterflies and twiddles north of them
south-east corner      ``u_pilot.u_cp_pos`` (R0), pilot unit, AHB slave
north-east             sequencer under the ``desc_*`` and ``stat_*`` pins
=====================  ================================================================

The stacked lag lines need 88 um with their halos, so they stay above the
keep-out only while three fifths of the core height is 88 um or more. Below
that, ``u_align`` moves into the south row beside the keep-out. Every macro
keeps a 2 um halo, and a channel narrower than 14 um gets a placement
blockage. ``flow/scripts/floorplan.tcl`` finds each macro and port by query and
places it, and ``flow/scripts/check_floorplan.tcl`` holds the placed design to
these rules in CI.

Pins are on M4 and M5. The symbol memory ports take the north edge. The
descriptor, status, AHB, clock and reset pins take the east edge with ``clk``
at its middle, and the scan pins its south end.

Power grid
----------

The rails are on M1 and M2. Straps on M5 (0.12 um, 5.4 um apart) and M6
(0.288 um, 10.8 um apart) carry the current across the core, with a mesh on
M7, M8 and M9 (21.6 um apart) above them. The M5 straps were 10.8 um apart
until r15, whose packed clock delay cells drew a 3.12% drop at one place. M8 and M9 carry no signals and
form the block's supply pins. Each SRAM gets a macro grid from M4 to M5. The
static drop must stay within 3% of the supply on each rail, at the workload's
power with 3 mW added for each macro.

RTL freeze
----------

The RTL is frozen as it stands at commit cf20c48, the last commit that
changed ``rtl/``. The first full pass (run r14: tree, routing, GDS and the
whole sign-off run in both modes) called for no RTL change: its misses lie in
the clock tree, the hold repair and the timing that follows from them, and
its netlist findings (the scan lock-up latch and two inputs that the
interface leaves unread) are listed in ``signoff/zurna_ofe.toml`` with their
reasons. Its RTL-to-netlist comparison failed because the memory passes of
synthesis widened register arrays and renamed their flops, which synthesis
now avoids by mapping every memory to flops first. From here on an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit.

The outline that r14 laid out is the one to freeze: die 321.30 x 190.89 um
(61,333 um2), core 316.98 x 186.57 um, keep-out 105.62 x 74.52 um in the
south-west corner. ``flow/scripts/floorplan.tcl`` sets this core directly, so a new
synthesis no longer moves the outline.

One RTL change followed the freeze, for release 1.1: commit dce05de puts a
clock gate (``zo_clock_gate``) ahead of each SRAM's clock pin, enabled by
the register that drives the macro's ``ce_in`` and opened by ``scan_en``
in shift. Its reason is release 1.0's power report (r23): the kit's SRAM
views charge every clock edge whatever ``ce_in`` is, 3.03 mW for each of
the eight macros, and on the workload run the four FFT tiles are accessed
in 21% of cycles, ``u_cp_pos`` in 0.3% and P1's three macros never. The
ports, registers, cycle counts and carriers are unchanged; the bench passes
unchanged. Each wrapper asserts that the gate is open at every edge at
which ``ce_in`` is high (``tests/unit/sram_gate`` shows the assertion fail
on an enable cut one cycle short). The outline, pin plan and constraints
are unchanged.

A second RTL change, for release 1.2, mends six functional faults, each
with a test that fails without it (``doc/testplan.rst``). The loaded offset
``offset - 8 x adj`` is kept in 17 bits, so that ``adj`` cannot wrap the
read position. The guard error of an acquisition symbol never moves the
window, so back-to-back acquisition windows stay contiguous. ``zo_p1``
reports a P1 once across such windows (``doc/numerics/p1.rst``, Reports
across windows), and its coarse timing reaches the new register
P1_POSITION. The guard correlator's lag follows the resampler's step
deviation (``doc/numerics/guard_pilot.rst``, Lag). The AHB slave loads a
transfer only on an accepted address phase, takes write data at the first
edge of the data phase, and starts a core write's crossing only once the
synchronized fabric reset has seen that edge, so a fabric reset under a
waiting access never applies data that no transfer carried (core writes
take 9 wait states instead of 7). The outline, pin plan and constraints
are unchanged.

Release 1.2, not declared
-------------------------

Release 1.2 mends ten functional faults. The RTL of commit b56af47 mended
six of them, and run r26 (``runs/r26_release_1_2.rst``) laid it out with
release 1.1's flow, constraints and floorplan. ``make signoff`` at commit
77cd4cd gave SIGNOFF FAIL with one failed check, ``rtl``, whose search for
renamed and merged registers stopped at its fixed 30 minutes in the whole
run; run alone on the same database it passed all 7 items. The other 27
checks passed: setup +8.8 ps at SS, hold +1.0 ps at FF, IR drop 1.62% on
VDD and 1.48% on VSS with 3 mW for each SRAM, the 4K symbol in 30,451
cycles, the 32K engine share 60.6%, and loops A and B in one cycle
(+431.0 ps and +564.3 ps at the least).

The RTL of commit 7c6ed8b adds the other four mends: the loops leave the
pilot terms out on acquisition symbols, the guard lag correction is clamped
to one sample and formed at the size of the symbols whose pilots set the
step deviation, and a window reports a P1 whose peak it holds. The stated
sample range of a symbol now starts one sample earlier
(:doc:`interface`, Symbol processing). Run r27
(``runs/r27_release_1_2.rst``) laid this RTL out with the same flow, and
run r28 (``runs/r28_hclk_align.rst``) took r27's build on with a new stage
that takes a cell out of the ``hclk`` delay chain on the routed block, so
that the two clock trees' means lie within the balance check's tolerances.
The whole sign-off run on r28's build failed on one pin's slew at SS
(``scan_out_buffer_1/Y``, 325.3 ps against 320 ps), and ``rtl`` stopped at
its search limit again (alone it passed). A further stage swaps the
drivers of pins within 5% of the slew limit to SLVT after the last route;
the sign-off of its result is still to be run, so release 1.1 stays the
signed-off design.

Release 1.1
-----------

Release 1.1 of ``zurna_ofe`` is the design at commit d39fc56, the power
release: the same function, outline, pin plan, constraints and targets as
release 1.0, with a clock gate ahead of each SRAM's clock pin. Run r25
(``runs/r25_release_1_1.rst``) made it from a clean checkout of that commit
and an empty build: ``make signoff`` gave SIGNOFF PASS (28 checks passed),
and ``signoff run signoff/zurna_ofe.toml --release`` on the same build gave
SIGNOFF PASS (29 checks passed, ``record`` among them). Power at TT on the workload run is 36.86 mW against
1.0's 59.73 mW and the 1.1 target of at most 50.7 mW (SRAM macros 25.32 to
3.65 mW, clock network 17.09 to 15.99 mW; ``runs/r24_power_release.rst``
gives each part). Most of the saving is the kit's SRAM view's, which
charges every clock edge whatever ``ce_in`` is; a silicon SRAM would save
less. Setup is met by +9.2 ps at SS and hold by +3.1 ps at FF (1.0: +3.6
and +2.5 ps). The plan's clock tree targets stay open as in 1.0
(``signoff/pending``: ``clk`` skew 66.7 ps and insertion up to 398.5 ps at
SS against 35 ps and 300 ps).

Release 1.0
-----------

Release 1.0 of ``zurna_ofe`` is the design at commit e6644c7. Run r23
(``runs/r23_release.rst``) made it from a clean checkout of that commit and
an empty build: ``make signoff`` gave SIGNOFF PASS (28 checks passed), and
``signoff run signoff/zurna_ofe.toml --release`` on the same build gave
SIGNOFF PASS (29 checks passed, ``record`` among them). The first attempt,
r22, passed ``make signoff`` as well, but the machine stopped during its
release run. The release keeps one item open, the plan's clock tree
targets (``signoff/pending``: ``clk`` skew 70.7 ps and insertion up to
403.1 ps at SS against 35 ps and 300 ps, after three attempts), and thin
margins: setup +3.6 ps at SS and hold +2.5 ps at FF.
