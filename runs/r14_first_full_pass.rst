r14: first full pass to GDS and sign-off
========================================

``make place`` and then ``make signoff`` in a clean worktree, build folder
empty at the start, 8 threads for every stage but detailed routing (14).
Synthesis through placement ran at commit 6ba544c (the flow through
placement has not changed since); the tree at ec2440a; global route at 181ab6d, after the first global
route was stopped during its hold repair (below); detailed routing and all
that follows at ec75643, after the first detailed route had stopped at its
first command (DRT-0509). Slack is in ``func.sdc``; where a stage says ``flow.sdc``
it is the repair constraint with ``scan_en`` free.

.. image:: pictures/r14_grt.png
   :alt: zurna_ofe after global route, cells coloured by unit

Placement
---------

Synthesis gave 134k cells; the placed database holds 137,029 instances,
131,200 of them standard cells (18,214 SLVT, 13.9%). Standard cells take
19,581.9 um2 after placement repair, 57.4% of the core less the keep-out (the
floorplan's figure with the synthesized area is 53.9%). Core 316.98 x 186.57
um, keep-out 105.62 x 74.52 um. Setup at SS with placement parasitics and
ideal clocks: +17.2 ps in ``func`` and +1,942.1 ps in ``shift``, TNS 0.

Clock tree
----------

The tree of r13 e2 (BUFx12f, no insertion-delay balancing), with a BUFx12f
of its own at each of the eight SRAM clock pins. The P1 SRAMs hang on leaves
54 to 118 um away, as every flop near them is behind ``u_p1/u_gate``.
``clk`` had 4,822 sinks at the root besides its 229 clock gates.

Slack after the tree, placement parasitics (``4_cts_tree``):

======  ========  ========  ========  ===========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ===========
SS      -66.7     -432.0    -283.0    -175,699.4
FF      +177.0    0         -198.7    -141,917.7
======  ========  ========  ========  ===========

Setup repair fixed the 12 failing endpoints in 34 iterations. Hold repair,
with BUFx2 as its only delay cell (the flow's list of cells to avoid drops
every ``xp`` cell, the hold buffers HB1xp67 to HB4xp67 among them), inserted
15,955 buffers and stopped with RSZ-0064 at -273.7 ps. The worst endpoint is
``u_p1/tap1084_stage[36]/SI``: its scan predecessor in ``u_mem_rd`` is
clocked at 327 ps and it at 712 ps, behind ``u_p1/u_gate`` and a nested
inferred gate (ICGx1 with a 129 ps output slew). Of the 1,238 failing
endpoints 560 were scan inputs and 678 data inputs, nearly all in ``u_p1``.
Stage time 20.3 minutes.

Clock latencies at the end of the stage (``make clock-report``, placement
parasitics, ``4_cts_clocks.txt``):

=====  ======  =====  ========  =========  ========  =========
clock  corner  sinks  min (ps)  mean (ps)  max (ps)  skew (ps)
=====  ======  =====  ========  =========  ========  =========
clk    SS      21253  221.4     340.1      664.7     443.4
clk    FF      21253  134.2     211.4      430.4     296.2
hclk   SS      111    59.9      127.2      137.4     77.5
hclk   FF      111    35.4      74.6       80.8      45.4
=====  ======  =====  ========  =========  ========  =========

The SRAM clock pins lie 1 to 79 ps before the mean at SS. The plan's
targets, skew 35 ps and insertion 300 ps at SS, are missed.

A trial on a copy of this database with HB1xp67 to HB4xp67 allowed in hold
repair (4 threads, placement parasitics, ``flow.sdc``) reached +10.0 ps at
SS and FF in 6.7 minutes with 4,003 HB4xp67. The global route stage now
allows them for its hold repair (181ab6d); the tree stage still does not.

.. image:: pictures/r14_cts.png
   :alt: zurna_ofe after the clock tree, cells coloured by unit

Global route
------------

The first global route (ec2440a) was stopped at the start of its hold
repair, to allow the hold buffers. The second, at 181ab6d, took 73.9
minutes. Routing on M2 to M7 (clock M4 to M7), 1,038,732 um of wire, usage
19.9%, no overflow, no congested place after repair, 0 antenna nets (the
kit's technology LEF has no antenna rules).

======================  ======  ========  ========  ========  ==========
point                   corner  setup     setup     hold      hold
                                WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======================  ======  ========  ========  ========  ==========
after route, no repair  SS      -45.6     -716.5    -289.9    -69,113.0
                        FF      +178.0    0         -210.5    -45,586.5
end of stage            SS      -221.0    -3,175.4  +10.2     0
                        FF      +121.7    0         +7.4      0
======================  ======  ========  ========  ========  ==========

Setup repair left 49 endpoints failing before hold repair. Hold repair
found 4,319 failing endpoints and inserted 4,718 buffers. It put
hold buffers, an HB4xp67 among them, on the trunk of the synchronized core
reset (``u_core_reset/stage3`` through its ``scan_mode`` bypass to the
reset buffer tree), because the reset reaches the P1 flops about 400 ps late
on the tree. That delays the reset of every flop: the worst setup paths at
the end of the stage run from ``u_core_reset/stage3`` to ``u_mem_rd``
(-42.5 ps with placement parasitics, -221.0 ps with global-route ones). The
fix is to keep the reset trunk out of hold repair so that the buffers go on
the P1 branches, or better to bring the P1 subtree up to the rest of the
tree; neither was run.

.. image:: pictures/r14_place.png
   :alt: zurna_ofe after placement, cells coloured by unit

Detailed route
--------------

The first detailed route stopped at its first command: this OpenROAD
refuses ``-bottom_routing_layer`` and ``-top_routing_layer`` (DRT-0509). The
layers now come from ``set_routing_layers`` alone (ec75643). The second took
67.2 minutes at 14 threads, 51.1 of them in the router: 36,746 violations
after the first iteration, 5,217 after the second, none at the end. The
router's antenna check found 0 net and 0 pin violations (the kit sets no
antenna rules).

Fill and GDS
------------

Fill placed 600,444 filler cells in 1.6 minutes (760,619 instances). KLayout
wrote the GDS from the DEF with the kit's cell layouts; the SRAMs have no
layout and stay empty. ``flow/scripts/gds_check.py`` found no orphan cell
and nothing on M1 to M9 or V0 to V8 over the keep-out.

The first whole ``signoff run`` stopped its netlist checks (rtl, structure,
crossings, equiv) at once: Yosys refused the final netlist, because each SRAM
clock buffer of the tree stage and its output net bear one name, and a
Verilog scope cannot hold both. The run was stopped, the fill stage now
renames such nets (8 of them, the layout unchanged; commit 238f27a), and
fill and GDS were made again from the routed database.

.. image:: pictures/r14_layout.png
   :alt: zurna_ofe final GDS, routing layers M2 to M9

Own checks on the final database
--------------------------------

Run with 2 threads beside the sign-off run, from the final database and the
SPEF of each corner that the views stage extracted (``make views check-slvt
check-utilization clock-report-final loops-final scan-shift-final``).

* Views: SPEF, Liberty and the LEF abstract, one corner per session, 6.9
  and 6.8 minutes. The abstract already obstructed the keep-out on every
  layer, so the stage added no obstruction.
* SLVT share: 18,298 of 154,346 standard cells, 11.9% (10.3% of their
  area), within 32%.
* Utilization: 53.9% of the core less the keep-out with the synthesized
  area (the floorplan's figure; 46.8% over the whole core).
* Clock latencies with extracted wires (``6_final_clocks.txt``):

  =====  ======  =====  ========  =========  ========  =========
  clock  corner  sinks  min (ps)  mean (ps)  max (ps)  skew (ps)
  =====  ======  =====  ========  =========  ========  =========
  clk    SS      21253  207.1     329.9      641.9     434.8
  clk    FF      21253  127.6     208.0      421.9     294.3
  hclk   SS      111    57.3      126.4      137.5     80.2
  hclk   FF      111    33.9      74.9       82.1      48.1
  =====  ======  =====  ========  =========  ========  =========

  The SRAM clock pins lie 23 to 81 ps before the mean at SS; the highest
  register clock pin slew is 88.7 ps at SS.

* Loops, SS, extracted wires, ideal clocks (the report's register-to-itself
  paths launch and capture on one pin): all 2,388 register-to-itself paths
  positive, the worst +138.9 ps (``u_pilot``); loop A (resampler) +458.6
  ps, loop B +470.1 ps (guard), +507.4 ps (P1 prefix) and +628.3 ps (P1
  postfix), each a single cycle.
* Scan shift of the final netlist (``scan-shift-final``, Icarus, built in
  285 s): all 16 chains pass, 1,335 flops on chains 0 to 8 and 1,334 on
  chains 9 to 15, inversions as reported, the lock-up latch on chain 2, no
  mismatch in 8,060 shift cycles.

Whole sign-off run
------------------

``signoff run signoff/zurna_ofe.toml --out build/signoff/full`` (signoff
1.6d) on the final database and GDS above, in the scratch worktree, so the
lock check found no locked files beside that folder and was not applied (N/A); it
passes in CI and in the ``--only`` run below. The run was started by hand as
soon as the GDS existed, beside the views and own checks, and ran for over
an hour and a half; its IR, routing and record checks (the routing check
was still checking tiles) and its verdict line had not been
printed when this record was written, so they are not given here. Under the
pending list of that time, every check that passed failed on its stale
pending row ("nothing fails under the pending row: remove the row"); the
list now holds only the checks that failed. Timing is the sign-off's own, in both modes at SS, TT and FF with its
own extraction; worst slack of each clock group, in ps, from its reports:

=====  ======  =========  =========  ========  ========
mode   corner  clk setup  hclk       clk hold  hclk
                          setup                hold
=====  ======  =========  =========  ========  ========
func   SS      **-302.5** +752.2     +11.9     +30.5
func   TT      **-44.4**  +875.0     +8.8      +17.4
func   FF      +77.0      +946.0     **-0.1**  +7.2
shift  SS      +2,051.7   +1,762.8   **-146.2** +30.5
shift  TT      +2,081.4   +1,806.6   **-114.0** +17.4
shift  FF      +2,065.3   +1,832.1   **-100.7** +7.2
=====  ======  =========  =========  ========  ========

Failing endpoints: func setup 114 at SS (TNS -3,037 ps) and 1 at TT; func
hold 1 at FF (a scan input, -0.098 ps); shift hold 70 at SS, 118 at TT and
218 at FF (TNS -5,594, -4,853 and -5,478 ps). The ``hclk``-to-``clk`` max
delay paths of ``zo_cdc`` have +280.9 ps at SS.

* The func setup misses are ``mem_rd_rsp_data`` inputs to
  ``u_mem_rd/response_data``: hold repair put an HB4xp67 at the input pin,
  which drives 31 fF of wire with a 600 ps slew, and two BUFx2 after it
  (-302.5 ps for bit 231). The sign-off times the input against a register
  clock pin about 357 ps down the tree, the repair constraint otherwise.
* The shift hold misses run from ``u_cdc`` hold registers on ``hclk`` to
  ``u_regs`` on ``clk`` (worst ``reg_addr[8]`` to ``cp_addr[6]``): in shift
  both ports carry one clock, but the repair constraint, like ``func``,
  treats them as asynchronous, so no repair saw these paths.
* Electrical: 620 pins over the 320 ps slew limit at SS (worst 681.4 ps at
  ``hold15386/A``) and 23 over the capacitance limit (worst 34.2 fF at
  ``hold31231/Y``), nearly all on HB4xp67 hold buffers inserted after the
  last ``repair_design``; 431 and 427 slew misses at TT and FF.
* rtl: 3,220 of 21,349 registers' next states differ from the RTL and one
  SRAM input (``u_p1.u_lag0.u_macro/we_in``) was not matched; 260 RTL and
  263 netlist registers have no partner, most in ``u_fft`` (the carry-save
  products of ``zo_fft_cmul``). The final netlist equals the synthesized one
  (equiv passes) and the bench passes on both (gatesim), so the differences
  arise between the RTL and synthesis; their cause is not yet found.
* Power and IR: 49.8 mW at TT with 3 mW for each SRAM, static IR drop
  1.69% on VDD (11.8 mV) and 1.55% on VSS (10.8 mV), read from the IR
  analysis logs of the run; the grid is connected on both nets.
* clocks: the registers at the ports lie up to 114.0 ps from the mean clock
  arrival at SS (44.4 ps allowed; 115 of 729), and 206 clock pins have more
  than 60 ps of slew at TT (worst 85.9 ps in the P1 subtree).
* structure (the scan lock-up latch, ``ahb_htrans[0]`` and ``desc_data[11]``
  unread) and crossings (3,820 crossings with no entry) failed only for want
  of entries. With the entries of 4803163, ``signoff run --only
  lock,structure,crossings --out build/signoff/netlist`` on the same database
  passed all three.
* Passed: size, design, bench, coverage, mutants, gatesim (synthesized and
  final netlists, three random starts and all ones), equiv, placement, grid,
  macros, antenna (the kit has no antenna rules), drc (132 of 660 windows
  drawn by the tool; 48,391 markers in 19 rules that stock blocks break too
  are not judged), lvs (metal and vias traced to the cells' pins, the SRAMs
  as their LEF pins), parasitics, corners, power, exceptions, constrained
  and sdc.

Whole sign-off run with the record
----------------------------------

``signoff run signoff/zurna_ofe.toml --record`` (signoff 1.6d) on the same
final database and GDS, from a worktree of the machine that ran r14, whose
commit did not land (the entries of 4803163 and the pending list of the
r14 record), with the lock files beside it,
in 111 minutes. It wrote ``runs/signoff.csv`` (15 figures). Verdict::

  SIGNOFF OPEN zurna_ofe (not signed off): 24 passed; open: rtl, slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

The four open checks failed with the figures of the first run above, each
under its pending row. Every other check passed, lock (2 of 2) and
structure and crossings (7 of 7 each) among them. The figures of checks that
the first run had not reported:

* ir: static drop 1.69% on VDD (11.8 mV at ``u_fft/u_twiddle``) and 1.55%
  on VSS (10.8 mV), within 3%, fed at the 40 pin shapes of each net on M9.
* routing: 0 opens of 155,651 signal nets, 0 shorts, 0 rule violations, no
  net above M7, 833,189 um of wire and 1,532,053 vias.
* drc: 0 violations on the tool's windows, 48,391 markers in the rules that
  stock blocks break too, not judged.
* antenna: N/A, the kit has no antenna rules.
* power: 49.8 mW at TT (macros 25.3, clock 6.8, leakage 1.5).

The rtl failure was traced afterwards to synthesis. Its memory passes turn
unpacked register arrays and case tables into memories, widen them and drop
constant bits, so flops such as ``u_p1.sample[0][16]`` hold another RTL
register than their name says, and everything they feed cannot be paired.
Synthesis now maps every memory to flops first (a7f83ee). ``signoff run
--only rtl`` on the resynthesized netlist passed 7 of 7 (registers 21,475
of 21,477 proved, the other two on random runs with no difference; macros
984 of 984).
