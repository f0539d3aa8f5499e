r21: three clock tree attempts at the plan's skew and insertion targets
======================================================================

r21 took r20's placement (``3_place.odb``, from the empty build of r20 at
9393c09, whose synthesis-to-placement files are unchanged since) and made
three attempts at the plan's clock targets (skew within 35 ps and insertion
within 300 ps at SS, measured by ``flow/scripts/clock_report.tcl``). Each
attempt built the tree stage in a folder of its own at 4 threads; the best
one (attempt 1) went on through global route, detailed route, the repair on
the routed wires, the swap stage, fill, GDS and the views in ``build/flow``
at the flow's own thread counts, and then through the project's own checks
and one whole ``signoff run --record -j 15``. Code: the tree stage at
3e7e6c6 (the comment in ``cts.tcl`` was edited after it ran, not its
commands), global route to repair at 3e7e6c6, the swap stage at 9016f89.

Why r20's skew was 91.6 ps
--------------------------

``flow/scripts/diag/clock_paths.tcl`` on r20's final database with its SS
SPEF: the sink latencies fell into two groups, 340 to 370 ps (about 8,000
flops) and 380 to 430 ps (about 11,000). Every flop of the early group hangs
below ``clkbuf_1_1_0_clk``, and the 8 buffers from the root to
``clkbuf_leaf_211_clk`` on that branch were SLVT in the final database while
the rest of the tree was LVT. The tree stage had built all of them LVT
(``4_cts.odb``: no SLVT clock buffer); the setup repair at global route
sized that branch (``5_1_grt.odb``: 8 SLVT clock buffers). With the branch
20 to 40 ps early, skew went from 47.0 ps on the tree stage's estimates to
91.6 ps extracted.

The latest sink of r20 at SS is a flop behind ``clkbuf_leaf_58_clk``
(340.2 ps at the leaf driver's output), an HB4xp67 (+55.7 ps), an HB1xp67
(+31.2 ps) and a BUFx6f leaf driver, which the balancing step put there to
match the gated groups. The port-side part is large: the ``clk`` port is at
the middle of the east edge, the root buffer at the sinks' centre about
160 um away, and the root's output comes 97 ps after the port edge; the
H-tree below it has 7 or 8 buffers to every leaf, and each gated flop has a
clock gate (about 40 ps) below its leaf.

Attempts
--------

All three keep the tree's buffers dont_touch from the end of the tree stage
(``hold_clock_tree`` in ``backend.tcl``), so that no later repair sizes a
branch again. Figures at the tree stage are on placement estimates at SS
(clock wires estimated on M5); the clock power is OpenSTA's ``report_power``
Clock group at SS with placement estimates and an input activity of 0.1
(``flow/scripts/diag/clock_power.tcl``), a flow-stage figure for comparing
trees, not the sign-off power.

=========================================  ==============  ==================  ========  =========  ==============
tree (tree stage, r20's placement)         groups before   clk sinks after     clk skew  hclk skew  clock power
                                           balancing (ps)  balancing (ps)      (ps)      (ps)       (mW, share)
=========================================  ==============  ==================  ========  =========  ==============
r20: LVT BUFx12f, BUFx16f root             292.0 - 403.7   367.0 - 414.0       47.0      105.5      13.2, 3.9%
1: SLVT tree, clock gates, leaf drivers    247.1 - 378.7   351.1 - 399.7       48.6      110.6      17.2, 5.1%
2: 1 with BUFx16f tree, BUFx24 root        258.4 - 393.2   365.5 - 418.2       52.7      85.0       19.1, 5.6%
3: 2 with clusters of 30 within 60 um      266.0 - 444.2   407.4 - 470.7       63.3      100.1      15.4, 4.6%
=========================================  ==============  ==================  ========  =========  ==============

1. **SLVT clock network** (``CLOCK_VT=SL``, now the default): the tree's
   BUFx12f and BUFx16f root, the cloned clock gates (ICGx3), the leaf
   drivers (BUFx6f) and the SRAM clock buffers in SLVT; the delay cells of
   the balancing stay LVT. The tree has one level fewer (5, 6 to 7 buffers
   a path against 7 to 8) and the latest group before balancing moved from
   403.7 to 378.7 ps. It costs about 4 mW of clock power at this estimate.
2. **Larger buffers** (``CTS_TREE_BUFFERS=BUFx16f_ASAP7_75t_SL
   CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_SL``): 14.5 ps later at the latest
   group than attempt 1 and 1.9 mW more; the larger inputs load each level
   more than the stronger outputs gain.
3. **Fewer levels** (attempt 2 with ``CTS_EXTRA_ARGS=-sink_clustering_size
   30 -sink_clustering_max_diameter 60``): 200 clusters in place of 446 and
   4 levels in place of 5, but each leaf drives a wider cluster, and the
   latest group came 65.5 ps later than attempt 1.

Attempt 1 went on to routing and sign-off.

The hclk lock-up latch
----------------------

``hclk`` skew was 105.5 to 110.6 ps at every attempt because of one sink:
``scan_lockup_2``, a lock-up latch that opens on the falling edge, at 514.3
ps against 403.7 to 430.0 ps for the rest of ``hclk`` (attempt 1). The
alignment chain between the ``hclk`` port and its tree was five HB4xp67,
and the kit's SS Liberty gives HB4xp67 56.1 ps to rise and 73.5 ps to fall
(into 0.72 fF at 10 ps input slew), HB1xp67 22.1 and 23.3 ps: the falling
edge came 85 ps after the rising one. After routing, the repair stage now
takes the chain off and builds it again of HB1xp67 alone
(``align_fabric_clock 1``). On attempt 1's tree stage database that gave
``hclk`` 391.9 to 439.5 ps (47.6 ps of skew) with 16 HB1xp67.

Once routed, that chain lay later than estimated: the swap stage read
``hclk`` 65.9 ps behind ``clk`` at SS (3.9 ps ahead at FF), and 16 shift
paths from the ``clk`` half of ``u_cdc`` into the AHB registers, and
``scan_in[2]`` into ``u_cdc``, missed hold by up to 22.3 ps at SS. The swap
stage now swaps the chain's cells to SLVT from the port while a shift path
misses hold or a gap lies outside 90% of the balance check's tolerances.
Its first version also aborted OpenROAD twice, in
``sta::Properties::getProperty``: it kept the path ends of one search
across later searches, which free them; it now reads every path first.

Stages (flow's own reports, ps)
-------------------------------

================================  ======  ========  =========  ========
point                             corner  setup     setup TNS  hold
================================  ======  ========  =========  ========
tree stage, before repair         SS      -213.1    -3,630.8   -63.0
tree stage                        SS      -67.4     -151.7     +13.2
tree stage                        FF      -13.9     -13.9      +3.7
global route, before repair       SS      -70.7     -2,214.4   +6.2
global route, after repair        SS      -14.6     -357.6     +18.6
global route, after repair        FF      +82.4     0          +6.9
detailed route, extracted         SS      -20.3     -87.1      +5.3
detailed route, extracted         FF      +119.8    0          -4.4
repair, estimated before reroute  SS      +15.1     0          +14.4
repair, estimated before reroute  FF      +118.6    0          +4.3
repair, routed again, extracted   SS      +1.8      0          +17.3
repair, routed again, extracted   FF      +121.6    0          +2.5
================================  ======  ========  =========  ========

Against r20 at the same points: global route after repair -46.3 / -413.0
ps, detailed route extracted -42.5 / -243.7 ps with hold -15.7 (SS) and
-23.6 (FF). Times: tree stage 11.8 minutes, global route 30.9, detailed
route 23.0 (0 violations), repair 37.5 (0 violations, no step given up;
hold buffers 7 and 1, last setup repair 6 buffers and 23 cells resized),
swap 14.2, fill, GDS and views 10.

Detailed route, extracted, ``clk`` at SS (``clock_paths.tcl`` on
``5_2_route.odb`` with its SPEF): 332.9 to 402.2 ps, 69.3 ps of skew
against 48.6 ps on the tree stage's estimates. The latest sinks lie behind
``clkbuf_leaf_65_clk`` (262.0 ps), an HB4xp67 (+71.6 ps) and an HB2xp67
(+62.5 ps) ahead of a clock gate: the balancing step plans its HB cells at
55 and 31 ps on estimated wires, and once routed they gave 72 and 63 ps.
The HB cells are weak drivers, and the wire behind each counts for more
than the estimates allow.

The swap stage (``reports/5_4_swap.txt``; its third run, after the two
aborts above and a first pass whose balance stopped at -39.4 ps, just
inside the check's 40 ps)::

  eco_swap: u_fft/u_twiddle/_13783_ OA33x2_ASAP7_75t_L to OA33x2_ASAP7_75t_SL, u_fft/u_twiddle/sin_fine_high_b[0][20]$_DFF_P_/D now 3.6 ps
  eco_swap: u_mem_rd/u_main/_5432_ OR3x1_ASAP7_75t_L to OR3x1_ASAP7_75t_SL, u_mem_rd/ms_q[0]$_DFFE_PP_/D now 14.2 ps
  eco_swap: shift hold -22.3 ps before the hclk chain swaps, clk - hclk -65.9 ps at SS, 3.9 ps at FF
  eco_swap: hclk chain hclk_delay_16 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL, shift hold -22.3 to -17.5 ps, clk - hclk -61.5 ps at SS, 5.4 ps at FF
  ...
  eco_swap: hclk chain hclk_delay_11 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL, shift hold -1.8 to 2.1 ps, clk - hclk -43.5 ps at SS, 11.5 ps at FF
  eco_swap: hclk chain hclk_delay_10 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL, shift hold 2.1 to 2.5 ps, clk - hclk -39.4 ps at SS, 12.9 ps at FF
  eco_swap: hclk chain hclk_delay_9 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL, shift hold 2.5 to 2.5 ps, clk - hclk -35.4 ps at SS, 14.2 ps at FF
  eco_swap: 0 hold misses in func
  eco_swap: 0 hold misses in shift

================================  ======  ========  =========  ========
point                             corner  setup     setup TNS  hold
================================  ======  ========  =========  ========
swap stage (func.sdc)             SS      +3.6      0          +18.5
swap stage (func.sdc)             FF      +121.0    0          +2.5
================================  ======  ========  =========  ========

Eight of the sixteen chain cells are SLVT; the swap stage added no cell.
The SLVT share of the final cells is 13.1% (18,894 of 144,185; r20 11.6%).

Sign-off
--------

The whole run, ``signoff run signoff/zurna_ofe.toml -j 15 --record --out
build/signoff/full`` (started 00:13:31, 4,749 s), ran alone on the machine
until its ``rtl`` check had reported; the project's own checks ran after
that, beside the rest of the run (the steps of ``make signoff``, in that
order, from ``/var/cache/zurna-ofe/diag/signoff_run.sh``, a scratch script
outside the repository). It ended::

  SIGNOFF PASS zurna_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. ``rtl`` passed in the whole run for the first time
since r15::

  PASS  rtl          7 of 7 items passed, 1958 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: not a full proof: 2 of 65444 compare points rest on 20000 random cycles (u_loops.symbol_length[0], u_loops.symbol_length[1])
          note: nothing fails under the pending row zurna_ofe:rtl in signoff 1.6d: remove the row if its fault is mended

r19 and r20 ran the whole check at 10 cores with other work beside it, and
its search stopped at 30 minutes; here it had 15 cores and a quiet machine
for 33 minutes. Nothing in the check changed (signoff 1.6d in both), so a
whole run on a busy machine may meet the limit again; the pending row is
removed, since the check passes and the tool asks for it.

slack 36 of 36, electrical 13 of 13 (0 pins over the slew or capacitance
limit in either mode at SS, TT or FF), clocks 16 of 16 (port register skew
18.6 ps at SS against 44.4; clock slew 48.5 ps at TT against 60), sdc 21 of
21, constrained 19 of 19, exceptions 3 of 3, ir 2 of 2 (VSS 12.8 mV, 1.83%;
VDD 10.9 mV, 1.55%; both at ``clkbuf_5_16_0_clk``, an SLVT tree buffer, at
(223.3, 55.6) um), power 4 of 4 (59.7 mW at TT on the workload run: clock
network 17.1 mW, sequential 9.3, combinational 8.0, SRAMs 25.3, leakage
1.5; r20 56.2 mW with 13.6 mW in the clock network), routing 5 of 5 (0
violations, 819,145 um of wire), drc 3 of 3 (0 violations), lvs 7 of 7,
grid 7 of 7, placement 4 of 4, macros 11 of 11, gatesim 20 of 20, mutants
(29 of 30; 20 of 20 control; the P1 done flag survives as before), coverage
(98.92% of lines, 98.12% of branches), bench 14 of 14 (81 s; the runs 61
s), equiv, crossings, structure, size, design, lock and goals pass.

Worst paths of each mode and corner (sign-off, ps):

=====  ======  =======  =================================================================  ======  =============================================================
mode   corner  setup    setup path                                                         hold    hold path
=====  ======  =======  =================================================================  ======  =============================================================
func   SS      +3.6     ``u_fft/u_twiddle/fine_sin_a[10]`` to ``sin_fine_high_b[0][20]``   +17.4   ``scan_in[7]`` to ``u_loops/ld_delta[10]`` (SI)
func   TT      +102.8   ``u_p1/u_shift1084/shifted_q[1]`` to ``scan_out[13]``              +12.8   ``u_pilot/stage_b_lane[0]`` to ``u_cdc/h_rdata[25]`` (SI)
func   FF      +122.0   ``u_p1/u_shift1084/shifted_q[1]`` to ``scan_out[13]``              +2.5    ``u_fft/u_twiddle/cos_fine_high_b[0][13]`` to ``high_sin_c[0][13]``
shift  SS      +1757.9  (4 ns shift clock)                                                 +12.5   (as func)
shift  TT      +1842.1                                                                     +12.8
shift  FF      +1890.6                                                                     +2.5
=====  ======  =======  =================================================================  ======  =============================================================

TNS is 0 in every mode at every corner.

Own checks on the final database
--------------------------------

* clock report (``clock-report-final``): ``clk`` 332.4 to 403.1 ps at SS
  (mean 367.3, skew 70.7 ps), 220.3 to 261.6 ps at FF (41.3 ps); ``hclk``
  393.2 to 433.3 ps at SS (40.1 ps), 219.0 to 235.1 ps at FF (16.1 ps);
  clock pin slew up to 68.5 ps at SS. r20: ``clk`` 91.6 ps, 340.9 to
  432.5 ps; ``hclk`` 94.3 ps. The plan's 35 ps and 300 ps are missed.
* clock balance: ``hclk`` - ``clk`` +35.1 ps at SS (within 40), -14.1 ps
  at FF (within 25), PASS
* loops: PASS, loop A +431.9 ps, loop B +566.2 ps (guard), +570.3 ps (P1
  prefix), +625.0 ps (P1 postfix), all single cycle; 2,387
  register-to-itself paths, worst +122.0 ps
* scan shift through all 16 chains of the final netlist: PASS, after the
  model of ``ICGx3_ASAP7_75t_SL`` was added (its first run failed on that
  cell without a model, as it should)
* SLVT share 13.1% of 144,185 cells (18,894 SLVT; limit 32%): PASS
* utilization over the core less the keep-out 53.9%: PASS
* hold buffers: 5,203 (531.0 um2): 2,728 on scan chain links, 683 on
  functional D pins, 390 on SRAM inputs, 1,402 on other cell inputs;
  3,155 clock balancing cells apart (r20: 4,959 and 2,338)
* ``make handoff``: every view read back. The first pass collected r20's
  TT model and parasitics (the Makefile took the record of the signed
  files as unchanged); the rule was mended and the TT views made again and
  read back. Models with ideal clocks: hold 111.5 / 81.4 / 59.5 ps and setup
  510.5 / 529.1 / 546.3 ps at SS / TT / FF.

Cells: 133,799 synthesized (as r20), 144,185 standard cells in the final
layout (r20: 143,154).

What this run is not
--------------------

* Not a rebuild from an empty build folder: it starts from r20's placement,
  the tree stage ran at 4 threads in a folder of its own (the flow runs it
  at 8, and results repeat only at a fixed thread count), and the later
  stages ran by ``make`` in r20's used build folder, where the GDS stage
  first stopped on r20's abstracts (mended in ``Makefile.backend``). A
  ``make signoff`` from an empty build at this commit has not been run, so
  release 1.0 is not declared.
* The clock targets of the plan are missed by all three attempts; the best
  figure is this run's (70.7 ps, 403.1 ps).
* The FF hold margin is 2.5 ps (r20: 1.1 ps) and the SS setup margin 3.6 ps.

Layout (``make layout-picture``; the keep-out is the empty south-west
corner):

.. image:: pictures/r21_layout.png

