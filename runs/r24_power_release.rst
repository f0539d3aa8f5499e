r24: SRAM clock gates, clean rebuild and the 1.1 release run
=============================================================

r24 is the first full run of release 1.1's power work: the same function,
outline, constraints and targets as release 1.0 (r23, commit e6644c7), with
one lever in it, a clock gate ahead of each SRAM's clock pin. ``make signoff
SIGNOFF_FLAGS="-j 15 --record"`` started at 19:15:30 at commit f296ef8, in a
fresh clone whose ``build/`` was a link to an empty folder, and ran every
stage by ``make`` alone. A CI dry run of f9e9727 (f296ef8 with the FFT unit
test's file list mended, a file that ``make signoff`` does not read) ran
beside its first 50 minutes. ``signoff run signoff/zurna_ofe.toml --release
-j 15 --out build/signoff/release`` followed on the same build.

Result: the first pass (f296ef8) missed setup by 0.7 ps after its swap
stage, because the stage could not find cells inside generate blocks
(below). With that fixed at bb4e66d, ``make signoff SIGNOFF_FLAGS="-j 15
--record"`` in the same build redid the swap stage and every stage after
it, and ended at 00:30:17 with::

  SIGNOFF PASS zurna_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power at TT on the workload run is **36.86 mW, against 59.73 mW in release
1.0 (r23) and the 50.7 mW target**. This build is not yet the release:
its stages up to the repair on the routed wires ran at f296ef8 and the
rest at bb4e66d, so release 1.1 still needs ``make signoff`` from an empty
build at one commit and the ``--release`` run on that build. Neither was
run yet. The stages before the swap
stage read no file that bb4e66d changed, so a clean build at bb4e66d or
later should give this database again (r22 and r23 repeated r21's exactly),
but that is not shown.

Where release 1.0's power was
-----------------------------

``flow/scripts/power_breakdown.py`` (commit 20f8b2e) read r23's release run
folder (``power/instances.tsv``, ``activity/activity.tcl`` and
``report.json``; that build has since gone with its machine). Power at TT
on the workload run, 59.73 mW in all:

=================================  =======  ======  ===============================================
part                               mW       share   cells and notes
=================================  =======  ======  ===============================================
SRAM macros                        25.32    42.4%   8 macros, each 3.03 mW internal on its clock pin
                                                    and 0.129 mW leakage, whatever ``ce_in`` is
clock network                      17.09    28.6%   by part below
sequential                         9.32     15.6%
combinational                      7.99     13.4%
=================================  =======  ======  ===============================================

Leakage (1.5 mW) lies inside these groups; the standard cells' share of it
is 0.471 mW, of which the 18,894 SLVT cells draw 0.305 mW.

The clock network by part. The flop and latch clock pins are loads of these
cells, so their pin capacitance is in the switching power of the part that
drives them:

=================================  =======  ======  ======================
part                               mW       share   cells
=================================  =======  ======  ======================
root and trunk buffers             1.45     8.5%
leaf drivers of the tree           6.55     38.3%
clock gates and clones             1.63     9.5%    1,356 ICG
balancing leaf drivers (BUFx6f)    3.06     17.9%   334
balancing delay cells (HB)         4.18     24.5%   2,805
SRAM clock buffers                 0.18     1.1%    8
``hclk`` delay cells               0.005    0.0%
=================================  =======  ======  ======================

Other readings of the same folder: 5,203 hold buffers draw 0.119 mW; the
241 clock gates of the RTL are open 4.7% of cycles on average (191 under
1%, 4 over 90%). Each SRAM's ``ce_in`` is high in 21.0% of the workload's
cycles at each of the four FFT tiles, 0.3% at ``u_pilot.u_cp_pos`` and
never at P1's three macros (``u_align``, ``u_lag0``, ``u_lag1``): the
workload is 16 tracking symbols, with no acquisition.

Levers
------

1. SRAM clocks (in r24). Each SRAM wrapper has a ``zo_clock_gate`` ahead of
   the macro's clock pin (commit dce05de), enabled by the register that
   drives ``ce_in`` and opened by ``scan_en`` in shift, so the macro sees a
   clock edge only when it is accessed. An assertion in the wrapper fails
   when ``ce_in`` is high at a clock edge with the gate's enable low;
   ``tests/unit/sram_gate`` shows it fire on an enable cut one cycle short
   and counts one macro clock edge per access. The bench passes unchanged
   (14 of 14 runs, 4K symbol 30,451 cycles). The tree keeps each gated
   SRAM on its gate and places the gate 3 um left of the macro's clock pin
   (commit e1de4f5), where 1.0 put the SRAM's own clock buffer.

   **The kit's fakeram view charges the clock pin's energy at every edge,
   without regard to ``ce_in``.** Most of this lever's saving is therefore
   the view's: a silicon SRAM draws little on a clock edge without an
   access, so on silicon the gates would save less, roughly the clock pin
   and input latch power of an idle macro.

   P1's three macros are never accessed on the workload, so the control
   mutant that holds ``valid[8]`` high in ``align_enable`` (``zo_p1.sv``)
   now only opens a clock gate, and the bench cannot see it: it survives
   (19 of 20 control mutants; ``doc/testplan.rst``). ``tests/unit/p1``
   counts the accesses of each P1 macro per symbol, which catches it.

2. Clock network (not in r24). The largest part, the leaf drivers
   (6.55 mW), serves the flops themselves; the balancing cells (7.24 mW)
   set the skew and hold that the thin 1.0 margins rest on. A change to
   either moves every stage's slack, so it was left for a run of its own.

3. Hold buffers (not in r24): 0.119 mW in all, 0.2% of the power.

4. Leakage (not in r24). ``flow/scripts/diag/leakage_swap_trial.tcl`` on
   r23's swap-stage database swapped SLVT cells with setup slack back to
   LVT and undid a swap where the path lost its margin: 12,794 swaps kept
   (2,375 undone) saved about 0.151 mW of TT leakage, but setup at SS fell
   from +3.6 to -2.8 ps at three endpoints whose worst paths hold no
   swapped cell. The trial is not in the flow; a finer undo is open.

First pass: the flow at f296ef8
-------------------------------

Stage times at the flow's 8 threads (the CI dry run shared the machine
from 19:38 to 20:28, during placement, the tree and global route):

=====================================  =========  ==========
stage                                  ended      minutes
=====================================  =========  ==========
synthesis, floorplan, scan, grid       19:21      about 6
placement                              19:50      29
clock trees                            20:04      13.1
global route and repair                20:45      39.5
detailed route                         21:11      26.1
repair on the routed wires             21:59      47.3
swap stage                             22:15      15.4
=====================================  =========  ==========

Slack at each stage beside r23's, in ps (SS setup and hold, then FF; the
routed stages with extracted wires). The tree stage keeps each gated SRAM
on its gate, placed by its clock pin; the SRAM clock pins arrive within
-4.9 to +5.7 ps of the ``clk`` mean at SS (``4_cts_clocks.txt``):

========================  ====================  ====================
stage                     r24                   r23
========================  ====================  ====================
tree, SS setup / hold     -55.3 / +11.4         -67.4 / +13.2
tree, FF setup / hold     -1.1 / +2.8           -13.9 / +3.7
global route, SS setup    -12.0 (hold +12.3)    -14.6
global route, FF hold     +4.7
detailed route, SS setup  -45.7 (hold -10.3)    -20.3
detailed route, FF hold   -6.3                  -4.4
repair, SS setup          -3.0 (hold +11.3)     +1.8
repair, FF hold           +3.1                  +2.5
swap, SS setup            -0.7                  +3.6
swap, FF hold             +3.1                  +2.5
========================  ====================  ====================

The swap stage left three endpoints under its 3.0 ps margin, all in
``u_mem_rd``: ``gs_data[23]`` at -0.7 ps, ``gs_data[58]`` at 2.2 ps and
``gs_data[7]`` at 3.0 ps. Their worst paths run from a guard unit's
``read_index[2]`` through a chain of LVT fanout buffers (``place12436``
BUFx2 driving 14 loads at 156 ps of slew, ``fanout19479`` driving 24 at
195 ps) and an OR tree. The stage swapped one cell,
``u_mem_rd/rebuffer21089``, and none on these paths: every cell of them sits
in a generate block (``u_mem_rd/g_guard[1].u_guard/...``), whose brackets
the database escapes in its names, and the stage looked cells up by the
timer's unescaped name, so it found none of them.
The first pass was stopped in the
views stage, since sign-off would have failed on setup.

Commit bb4e66d looks each cell up through the timer's own link to the
database (``sta::sta_to_db_inst``). The fixed stage, run by hand on the
first pass's repaired database and parasitics in a scratch folder, swapped
three LVT buffers to SLVT (``g_guard[0].u_guard/fanout19496``,
``g_guard[1].u_guard/place12436``, ``g_guard[3].u_guard/fanout19216``) and
lifted the three endpoints to +13.3, +18.1 and +19.1 ps, with at least
264.9 ps of hold through the swapped cells; no endpoint was left under the
margin after its first round.

Second pass: from the swap stage at bb4e66d
-------------------------------------------

``git pull`` brought bb4e66d into the clone (the swap stage's fix, the FFT
unit test's file list, docs); ``make`` redid the swap stage and everything
after it, started at 22:33:09. Swap stage: 3 threshold swaps (the three
above) and the eight ``hclk`` chain swaps of the first pass; setup +9.2 ps
at SS, hold +11.3 ps at SS and +3.1 ps at FF in its own report. The whole
sign-off run took about 88 minutes (``routing`` ended at 5,196 s, ``rtl``
at 2,074 s, ``ir`` at 4,938 s).

Sign-off, check by check: lock 3 of 3, size 2 of 2, structure 7 of 7,
bench 14 of 14 (88 s; its RTL runs 64.4 s), design 14 of 14, coverage
(98.92% of lines, 98.12% of branches), equiv 6 of 6, mutants (29 of 30,
96.7%; 19 of 20 control, 95%: survivors 6, the P1 done flag as in 1.0, and
100, ``valid[8]`` stuck at 1 in ``u_p1.align_enable``, see Levers), lvs 7
of 7, drc 3 of 3, gatesim 20 of 20, rtl 7 of 7 (2 of 65,452 compare
points rest on 20,000 random cycles), electrical 13 of 13 (worst slew
292.4 ps against 320 at ``u_fft/_21140_/ENA``, worst load 21.84 fF against
23.04), parasitics 3 of 3, slack 36 of 36, placement 4 of 4, corners 11 of
11, power 4 of 4, crossings 7 of 7, grid 7 of 7, macros 11 of 11, clocks 16
of 16 (port register skew 22.6 ps against 44.4, clock slew 51.6 ps against
60), sdc 21 of 21, ir 2 of 2, routing 5 of 5 (0 violations, 814,058 um of
wire, 1,496,358 vias), exceptions, constrained and goals passed as well.

Sign-off slack (ps), TNS 0 in every mode at every corner, r23 beside:

=====  ======  =========  =========  =======  =======
mode   corner  setup      r23        hold     r23
=====  ======  =========  =========  =======  =======
func   SS      +9.2       +3.6       +11.3    +17.4
func   TT      +135.5     +102.8     +10.5    +12.8
func   FF      +195.4     +122.0     +3.1     +2.5
shift  SS      +1,782.0   +1,757.9   +11.3    +12.5
shift  TT      +1,824.3   +1,842.1   +10.5    +12.8
shift  FF      +1,848.6   +1,890.6   +3.1     +2.5
=====  ======  =========  =========  =======  =======

Worst paths: setup at SS ``u_fft/u_twiddle/fine_sin_a[4]`` to
``sin_fine_low_b[0][21]``; setup at TT and FF ``desc_valid`` to the enable
of the clock gate clone ``u_seq/_2099__clone3``; hold at FF
``u_fft/u_twiddle/cos_fine_high_b[1][9]`` to ``high_sin_c[1][9]``; hold at
SS ``u_resamp/tap_m1[25]`` to the scan input of
``u_mem_rd/u_main/entries[1369]``; hold at TT ``u_p1/write_position[3]``
to ``u_p1/align_addr[1]``.

IR drop (static, TT power): ``VDD`` 8.86 mV (1.27%) at
``clkbuf_leaf_385_clk``, ``VSS`` 7.92 mV (1.13%) at
``u_fft/u_cmul_lower/place9302``; r23: 10.9 mV (1.55%) and 12.8 mV
(1.83%).

Power by part after the lever
-----------------------------

``power_breakdown.py`` on this run's folder (``build/signoff/full``).
Power at TT 36.86 mW = clock 15.99 + sequential 9.33 + combinational 7.89
+ SRAM macros 3.65; leakage 1.50 mW of it. Against r23:

===============================  ========  ========  ========
group                            r23 (mW)  r24 (mW)  change
===============================  ========  ========  ========
SRAM macros                      25.32     3.65      -21.67
clock network                    17.09     15.99     -1.10
sequential                       9.32      9.33      +0.01
combinational                    7.99      7.89      -0.10
total                            59.73     36.86     -22.87 (-38.3%)
leakage (inside the groups)      1.5       1.50
===============================  ========  ========  ========

Clock network by part (cells; r23 in brackets): root and trunk buffers
1.48 mW (1.45), 52 cells; leaf drivers 6.07 mW (6.55), 439; clock gates
and clones 1.65 mW (1.63), 1,345 ICG (1,356); balancing BUFx6f 3.03 mW
(3.06), 328 (334); balancing HB delay cells 3.74 mW (4.18), 2,393 (2,805);
``hclk`` delay cells 0.005 mW, 15; SRAM clock buffers none (8, 0.18 mW):
each SRAM now hangs on its own gate. The four tiles draw 0.78 mW each at
236.5 M clock edges a second (``ce_in`` high 21.0% of cycles), ``u_cp_pos``
0.139 mW (3.5 M edges a second, 0.3%), P1's three macros their leakage
alone, 0.129 mW each. The 249 RTL clock gates (the SRAM gates among them)
are open 4.9% of cycles on average. Hold buffers: 4,799 cells, 0.092 mW.
SLVT: 18,876 of 143,532 standard cells, 0.302 mW of the 0.468 mW
standard-cell leakage.

A silicon SRAM would not draw the view's 3.03 mW on idle edges in the
first place, so on silicon most of the 21.7 mW would not have been spent
and would not be saved; the clock network's 1.1 mW (fewer balancing cells,
no SRAM clock buffers) and the gates' own power would.

Own checks on the final database
--------------------------------

From the second pass's log, on its ``6_final.odb``:

* clock report, extracted wires: ``clk`` 331.8 to 398.5 ps at SS (skew
  66.7 ps), 219.9 to 260.6 ps at FF (40.7 ps); ``hclk`` 388.8 to 426.5 ps
  at SS (37.7 ps), 215.6 to 232.5 ps at FF (16.9 ps); the plan's 35 ps and
  300 ps are still missed (``signoff/pending``); the eight SRAM clock pins
  lie within -5.9 to +8.6 ps of the ``clk`` mean at SS
* clock balance: ``hclk`` - ``clk`` +33.8 ps at SS (within 40), -14.9 ps
  at FF (within 25), PASS
* loops: PASS; 2,387 register-to-itself paths, worst +101.8 ps; loop A
  +408.1 ps (53 registers), loop B +566.9 ps (guard, 58), +570.8 ps (P1
  prefix, 52), +616.3 ps (P1 postfix, 50), each single cycle
* scan shift through all 16 chains of the final netlist: PASS
* SLVT share: 18,876 of 143,532 standard cells, 13.2% (limit 32%): PASS
* utilization over the core less the keep-out 54.0%: PASS
* hold buffers: 4,799 (489.8 um2; r23 5,203): 2,618 on scan chain links,
  677 on functional D pins, 150 on SRAM inputs (r23 390), 1,354 on other
  cell inputs; 2,736 clock balancing HB cells apart
* cells: 133,958 synthesized (r23 133,799), 143,532 standard cells in the
  final layout before fill (r23 144,185)
* GDS: ``gds_fixed_date.py`` set 1 library and 173 cell dates, 2,088 bytes

Layout (``flow/scripts/layout_picture.py`` on this build's GDS):

.. image:: pictures/r24_layout.png

Hand-off views of this build
----------------------------

``make handoff`` on the second pass's build (at bb4e66d) ended
``handoff_check: every view read back``, in about 4 minutes: 829 netlist
ports, 829 model pins and 829 abstract pins; 16 chains of 1,333 to 1,334
flops with one lock-up latch. The timing models, with ideal clocks and
every port at 0 ps (r23 in brackets):

======  ============================  ============================  ==============  =============
corner  ``clk`` latency (ps)          ``hclk`` latency (ps)         setup WNS (ps)  hold WNS (ps)
======  ============================  ============================  ==============  =============
SS      299.0 to 382.7 (301.1-391.1)  361.5 to 409.5 (369.0-417.8)  553.4 (510.5)   109.9 (111.5)
TT      241.9 to 295.6 (240.3-301.1)  261.4 to 293.7 (267.0-299.4)  592.3 (529.1)   79.3 (81.4)
FF      206.8 to 257.8 (207.9-259.8)  203.9 to 227.0 (208.6-231.3)  621.2 (546.3)   57.5 (59.5)
======  ============================  ============================  ==============  =============

What is left for release 1.1
----------------------------

* ``make signoff`` from an empty build at one commit (bb4e66d or later),
  then ``signoff run signoff/zurna_ofe.toml --release`` and ``make
  handoff`` on that build; about 4 hours 40 minutes at r24's pace
* ``runs/signoff.csv`` now holds this build's figures (written by
  ``--record``); the clean build must write it again
* README, ``doc/plan.rst`` and ``doc/integration.rst`` take the figures
  of that build once it passes
