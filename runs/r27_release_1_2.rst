r27: layout of the release 1.2 RTL with the second set of mends
===============================================================

r27 lays out the RTL of commit 7c6ed8b, which adds four mends to the six of
r26's RTL (b56af47): the pilot terms are left out of the loops on
acquisition symbols, the guard lag correction is clamped to one sample and
formed at the size of the symbols whose pilots set the step deviation, and
a window reports a P1 whose peak it holds, decided from the prefix
correlation. ``make flow-final`` started at 10:09 (2026-12-25) at commit
7c6ed8b in the project's clone, whose ``build/`` was a link to an empty
folder, with the flow's pinned thread counts (8, and 14 in detailed routing
and the repair on the routed wires). The flow scripts, constraints and
floorplan are release 1.1's; only the RTL changed. The commits after
7c6ed8b change tests, cases and documents, none of which the flow reads.

Function checks of the same RTL
-------------------------------

``signoff run signoff/zurna_ofe.toml --only
lock,design,bench,mutants,coverage -j 6`` on 7c6ed8b's RTL with the cases
of e8cdd51 found two new survivors of the P1 logic::

  PASS  mutants      2 of 2 items passed, 620 s
        note: survivor 13 (all): rtl/zo_p1_combine.sv:90: u_p1.u_combine.combined_q[8] inverted in '(|combined_q[6:0]) | combined_q[8]', in the logic of u_p1.u_combine.up_q
        note: survivor 94 (control): rtl/zo_p1.sv:268: u_p1.starting stuck at 1 in 'starting && !restore', in the logic of u_p1.reported
        note: survivor 101 (control): rtl/zo_p1.sv:579: 'valid[8]' stuck at 1, in the logic of u_p1.align_enable

The ``acquisition`` case gained channel 7, whose first window (2K, with
restart) reports a P1 60 samples before its end and whose next window
continues the stream; with survivor 94 applied by hand to a scratch copy of
the RTL: "BENCH FAIL status word of descriptor 19 differs from the model".
The ``p1`` case gained channel 4, whose reported P1 peak has Im c with its
low 8 bits exactly 0x80, found by a search of 2,400 seeds of the model;
with survivor 13: "BENCH FAIL carrier word 0 of descriptor 10 (channel 4,
1K) differs from the model". The CI dry run of 69e5c0a then gave::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        16 of 16 items passed, 74 s
  PASS  coverage     3 of 3 items passed, 124 s
  PASS  mutants      2 of 2 items passed, 376 s
        note: survivor 101 (control): rtl/zo_p1.sv:579: 'valid[8]' stuck at 1, in the logic of u_p1.align_enable
  figures: bench_symbol_cycles_4k=30451 bench_engine_share_32k_pct=60.6

Mutants 30 of 30 (one more proved equivalent), 19 of 20 control; coverage
98.74% of lines and 97.86% of branches (r26: 99.00%, 98.28%). Every unit
test passes (``make unit``).

Each mend's test, run on b56af47's RTL before the mend:

=========================  ===============================  ====================================================
fault                      test                             result before the mend
=========================  ===============================  ====================================================
pilot terms in the loops   ``tests/unit/control``           "vector 1300 channel 6 (acquisition) loads O 0 F
on acquisition symbols     ``make_vectors.py``, bench       524288 D 8192, the specification gives O 0 F 0 D 0"
                           ``test=acquisition`` (case       (6 of 98 directed loads); "P1 of channel 2 peaking
                           ``acquisition_cp``)              at sample 41950 reported 0 times, expected once
                                                            within 4 samples of the peak", "BENCH FAIL 2 of 4
                                                            P1 symbols not reported exactly once"
lag correction unbounded   ``tests/unit/guard``             "symbol 16 stream 3 reads samples 14082 to 15489,
                           ``vectors.py``                   outside the stated range 14593 to 17346"
lag correction scaled      ``tests/unit/guard``             "symbol 57 at its true start, delta 512 learned at
from small symbols         ``vectors.py``                   1K, gives err -46, beyond +-16", and -53 for a
                                                            delta of -336 (3 of 4 streams)
P1 at the end of a window  ``tests/unit/p1``                "the P1 at 204223 is reported 0 times, expected
lost                                                        once" (21 of 30 single windows, peaks 0 to 16
                                                            samples before the window's end)
=========================  ===============================  ====================================================

The P1 unit test's boundary groups allow a report from the window before a
peak that lies past the boundary, up to 64 samples early (the highest
figure of the report rule's study in ``doc/numerics/p1.rst``); before the
mend a held peak was reported by the next window at its first sample.

The flow, stage by stage
------------------------

Synthesis gave 135,152 cells (r26: 135,220), 27,849.7 um2. The CI dry run
of 69e5c0a shared the machine from 11:01 to 11:49, and a few short
scripts of 4 threads ran beside the flow (path reports on copies of the
stage databases, written outside the build).

=====================================  =========  ==========
stage                                  ended      minutes
=====================================  =========  ==========
synthesis, floorplan, scan, grid       10:20      11
placement                              10:39      19
clock trees                            11:00      21
global route and repair                11:53      53
detailed route                         12:53      60
repair on the routed wires             14:19      86
=====================================  =========  ==========

Slack by stage (ps, SS setup and hold, then FF), against r26:

============================  ====================  ====================
stage                         r27                   r26
============================  ====================  ====================
placement, SS setup           +11.5                 +18.3
tree, SS setup / hold         -87.2 / +13.6         -55.8 / +11.1
tree, FF setup / hold         -42.5 / +3.5          -11.4 / +9.9
global route, SS setup        -79.4 (hold +17.5)    -35.1 (hold +9.9)
global route, FF hold         +8.3                  +4.4
detailed route, SS setup      -71.7 (hold +8.5)     -47.9 (hold +4.1)
detailed route, FF hold       -0.9                  -2.5
repair, SS setup              -49.7 (hold +13.0)    -23.7 (hold +9.3)
repair, FF hold               +1.5                  +1.0
============================  ====================  ====================

Global route left no congested place (no overflow on M2 to M7, 1,084,094
um of wire in the global routes), and the router ended with 0 violations,
after detailed routing and again after the repair on the routed wires
(150,223 instances).

After global route the worst paths are the saturation test of the FFT's
upper complex multiplier, from ``u_fft/u_cmul_upper/sum[1][1]`` through a
chain of eight OR gates, a NAND2 and an AO21 with 228 and 252 ps of slew
into ``product_q[10]`` and its neighbours, -79.4 ps (a path report of
``5_1_grt.odb`` with the flow's global routes): 107 ps of its delay is an
OR3x1 driving 17.2 fF, and its launch clock arrives 37.6 ps after the
capture clock. The unit is unchanged since release 1.1; the same RTL met
+18.3 ps at placement and -35.1 ps at global route in r26, so this is the
placement of this run, not the new P1 logic, whose registers have at least
211 ps of slack in the unit's own synthesis.

The repair on the routed wires took SS setup from -71.7 to -49.7 ps and
left 17 endpoints failing, all in the same saturation test
(``product_q[0]`` to ``[15]`` and ``saturated_q`` of
``u_fft/u_cmul_upper``); its sizing had turned ``_5488_`` into an AO21x2
but left ``_5478_`` (OR3x1, 20.6 fF, 195 ps of slew) and ``_5486_``
(NAND2x1, 15.5 fF, 221 ps) as they were. The swap stage, unchanged since
r25, then took it to +4.0 ps with three threshold swaps on that path::

  eco_swap: setup WNS at SS before the swaps -49.658610556946314 ps, margin 3.0 ps
  eco_swap: u_fft/u_cmul_upper/_5478_ OR3x1_ASAP7_75t_L to OR3x1_ASAP7_75t_SL, u_fft/u_cmul_upper/product_q[10]$_SDFF_PP1_/D now -29.4 ps
  eco_swap: u_fft/u_cmul_upper/_5486_ NAND2x1_ASAP7_75t_L to NAND2x1_ASAP7_75t_SL, u_fft/u_cmul_upper/product_q[10]$_SDFF_PP1_/D now -13.4 ps
  eco_swap: u_fft/u_cmul_upper/_5488_ AO21x2_ASAP7_75t_L to AO21x2_ASAP7_75t_SL, u_fft/u_cmul_upper/product_q[10]$_SDFF_PP1_/D now 11.5 ps
  eco_swap: round 2, 0 endpoints under the setup margin

Shift hold was -72.0 ps before the stage's swaps on the ``hclk`` delay
chain (r26: -43.8 ps), with ``hclk`` 123.7 ps behind ``clk`` at SS (r26:
85.1 ps). All fifteen chain cells went from LVT to SLVT, which left shift
hold at +1.5 ps and ``hclk`` 47.7 ps behind ``clk`` at SS, 6.9 ps ahead at
FF, on the stage's extracted wires::

  eco_swap: hclk chain hclk_delay_2 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL, shift hold -1.7 to 1.5 ps, clk - hclk -54.2 ps at SS, 4.7 ps at FF
  eco_swap: hclk chain hclk_delay_1 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL, shift hold 1.5 to 1.5 ps, clk - hclk -47.7 ps at SS, 6.9 ps at FF
  eco_swap: 0 hold misses in func
  eco_swap: 0 hold misses in shift

The project's clock balance check allows ``hclk`` at most 40 ps behind
``clk`` at SS (r26's final database: 34.6 ps), so on these figures it
would fail; the chain has no LVT cell left to swap. The ``hclk`` tree came
out of the tree step 19.5 ps ahead of ``clk`` at SS after the alignment
step (``align_fabric_clock``), and fell behind during routing and repair.

============================  ====================  ====================
stage                         r27                   r26
============================  ====================  ====================
swap, SS setup / hold         +4.0 / +13.2          +8.8 / +9.3
swap, FF hold                 +1.5                  +1.0
============================  ====================  ====================

Fill, GDS, parasitics and views ended at 14:55 (``make flow-final`` rc 0,
4 hours 46 minutes in all): the SLVT share of the final cells is 13.9%
(20,080 of 144,394; r26 13.5%), utilization over the core less the
keep-out 54.3% (27,849.7 um2 synthesized, 29,624.8 um2 in the layout).
MD5 of the final files: ``6_final.gds`` fe7f854e..., ``6_final.def``
2ebaed68....

Layout (``runs/pictures/r27_layout.png``, routing layers of the final
GDS):

.. image:: pictures/r27_layout.png

Own checks on the final database
--------------------------------

``make clock-report-final loops-final scan-shift-final`` and ``make
check-clock-balance`` on r27's final database with its extracted wires
(15:00 to 15:09):

* clock report: ``clk`` 323.6 to 389.9 ps at SS (mean 360.2, skew
  66.3 ps; r26 73.7 ps), 223.4 to 276.2 ps at FF (52.8 ps); ``hclk`` 398.7
  to 430.8 ps at SS (mean 407.5, skew 32.0 ps), 225.6 to 242.9 ps at FF
* loops: PASS, A +467.5 ps, B +578.8 ps (guard), +642.8 ps (P1 prefix),
  +639.6 ps (P1 postfix); worst register-to-itself path +56.2 ps
  (``u_p1/peak_metric[10]``)
* scan shift through every chain of the final netlist: PASS, 16 chains of
  1,351 or 1,352 flops
* clock balance: **FAIL**::

    check_clock_balance: SS mean latency clk 360.2 ps, hclk 407.5 ps, hclk - clk +47.3 ps, outside 40.0 ps
    check_clock_balance: FF mean latency clk 237.7 ps, hclk 230.5 ps, hclk - clk -7.2 ps, within 25.0 ps
    check_clock_balance: FAIL hclk - clk mean latency outside the tolerance: SS +47.3 ps

``make signoff`` runs this check ahead of the sign-off command, so it stops
there on this build until the ``hclk`` alignment is changed.

Not run yet
-----------

No sign-off run,
``--release`` run or ``make handoff`` has been made on this build, so
none of the sign-off figures (extracted setup and hold, IR drop, power,
DRC, LVS, ``rtl``) exists for this RTL yet, and the 4K cycles and 32K
share above come from the bench on the RTL only. The slack figures above
are the flow's own, on its extracted wires. The next steps are ``make
signoff SIGNOFF_FLAGS="-j 15 --record"`` on this build, then the
``--release`` run, each alone on the machine; make finds every flow stage
current as long as the build folder and the files that the flow reads are
unchanged. The clock balance check fails on this database (above), which calls for
a change to the ``hclk`` alignment first.

Run r28 (``runs/r28_hclk_align.rst``) continues from this build's swap
stage with a new stage that takes a cell out of the ``hclk`` delay chain,
and runs the sign-off on the result.
