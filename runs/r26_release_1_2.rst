r26: layout of the release 1.2 RTL
==================================

r26 lays out the RTL of release 1.2, which mends six functional faults
(``doc/plan.rst``, the second RTL change after the freeze). ``make
flow-final`` started at 19:26:17 (2026-12-24) at commit b56af47, in a fresh clone whose
``build/`` was a link to an empty folder, with the flow's pinned thread
counts (8, and 14 in detailed routing and the repair on the routed wires).
The flow scripts, constraints and floorplan are those of release 1.1; only
the RTL changed. The commits after b56af47 change tests, cases, documents
and ``design.json``'s list of bench runs, none of which the flow reads.

Function checks of the same RTL
-------------------------------

``signoff run signoff/zurna_ofe.toml --only
lock,design,bench,mutants,coverage -j 6`` on the RTL of b56af47 with the
cases of 454a2ac (the ``offset`` and ``acquisition`` runs added)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  PASS  coverage     3 of 3 items passed, 128 s
  PASS  bench        16 of 16 items passed, 133 s
  PASS  mutants      2 of 2 items passed, 539 s
        note: survivor 100 (control): rtl/zo_p1.sv:554: 'valid[8]' stuck at 1, in the logic of u_p1.align_enable
  figures: bench_symbol_cycles_4k=30451 bench_engine_share_32k_pct=60.6

Mutants: 30 of 30 caught in the main draw (mutant 5, bit 1 of ``128 <<
size`` in ``rtl/zo_fft.sv:147``, proved equivalent), 19 of 20 control.
Coverage 99.00% of lines, 98.28% of branches. Every unit test passes
(``make unit``), and so does the four-state reset simulation (212 ``clk``
and 75 ``hclk`` checks, none unknown).

Each mend's test, run on the RTL and model of 8dc4c30 before the mend:

=======================  ===============================  =====================================================
fault                    test                             result before the mend
=======================  ===============================  =====================================================
offset past 16 bits      ``tests/unit/control``           "vector 1241 channel 3 loads offset -30720, the
                         ``make_vectors.py``, bench       specification gives 33791"; the "offset" case's
                         ``test=offset``                  check: "symbol 32 reads from 42603, expected 8 x
                                                          (9408 - -128) + 31851 = 108139 (-65536)"; the old
                                                          RTL on the new case: "BENCH FAIL carrier word 0 of
                                                          descriptor 32"
window moved on          ``tests/unit/control``           six acquisition symbols late by 40 samples moved
acquisition symbols      ``make_vectors.py``, bench       the window to 120 ("vector 1296 channel 5 loads
                         ``test=acquisition``             offset 120, the specification gives 0")
P1 reported twice        ``tests/unit/p1``, bench         "the P1 at 68578 is reported 2 times, expected
                         ``test=acquisition``             once" (9 errors at each gap rate); the case's
                                                          check: "channel 1 F holds 0.600 spacings after
                                                          acquisition, expected about 0.30"
P1 timing unseen         ``tests/unit/control``           "p1_position 00000000, expected
                         ``zo_seq_tb``                    861052da" (no such output)
guard under a sampling   ``tests/unit/guard``             terr -34, 69, 44, -35, 4, -9, 107, -6 at 4K and
clock offset             ``vectors.py``                   +250 ppm, 29, 24, 23, 16 at 32K and +30 ppm, against
                                                          the bound of 16 that 0 ppm meets; after the mend at
                                                          most 12 and 3
fabric reset under a     ``tests/unit/ports``             "GAINS reads 00000000, expected 00000305 or
waiting access           ``tb_fabric_reset``              00000a0c" and "GAINS reads 00000a0c, expected
                                                          00000f0f"
=======================  ===============================  =====================================================

The flow, stage by stage
------------------------

Synthesis gave 135,220 cells (release 1.1: 133,958). The machine ran the
stages about 1.5 to 2 times slower than r25's machine at the same thread
counts; a CI dry run shared it from 22:26.

=====================================  =========  ==========
stage                                  ended      minutes
=====================================  =========  ==========
synthesis, floorplan, scan, grid       19:37      11
placement                              20:12      35
clock trees                            20:35      22
global route and repair                21:28      53
detailed route                         22:18      50
repair on the routed wires             23:44      86
swap stage (second start, see below)   02:03      28
fill, GDS, parasitics, views           02:24      21
=====================================  =========  ==========

The first start was stopped by the machine's stop during the swap stage.
The build folder survived; the clone was brought to commit 77cd4cd (the
commits after b56af47 touch no file that the flow reads) and ``make
flow-final`` started again at 01:35 on 2026-12-25. Make found every stage
up to the repair on the routed wires current and began with the swap
stage.

Slack by stage (ps, SS setup and hold, then FF), against r25:

============================  ====================  ====================
stage                         r26                   r25
============================  ====================  ====================
placement, SS setup           +18.3                 n/a
tree, SS setup / hold         -55.8 / +11.1         -55.3 / +11.4
tree, FF setup / hold         -11.4 / +9.9          -1.1 / +2.8
global route, SS setup        -35.1 (hold +9.9)     -12.0 (hold +12.3)
global route, FF hold         +4.4                  +4.7
detailed route, SS setup      -47.9 (hold +4.1)     -45.7 (hold -10.3)
detailed route, FF hold       -2.5                  -6.3
repair, SS setup              -23.7 (hold +9.3)     -3.0 (hold +11.3)
repair, FF hold               +1.0                  +3.1
swap, SS setup / hold         +8.8 / +9.3           +9.2 / +11.3
swap, FF hold                 +1.0                  +3.1
============================  ====================  ====================

Global route left no congested place, and the router ended with 0
violations, after detailed routing and again after the repair on the
routed wires (151,124 instances). The repair's own estimate before its
reroute was +15.5 ps at SS (hold +10.7, FF hold +4.0); with extracted
wires after the reroute one endpoint is left at -23.7 ps (TNS -23.7 ps).
The swap stage took it to +8.8 ps with three threshold swaps on the
guard reader's read data path (``u_mem_rd/g_guard[2].u_guard/place12106``,
``fanout19316`` and ``place12110``, BUFx5 and BUFx2 from LVT to SLVT; the
endpoint ``u_mem_rd/gs_data[34]`` went from -23.7 to +10.5 ps), none undone
for hold. The shift mode's hold was then -43.8 ps, on the chain links
between ``clk`` and ``hclk`` flops, with ``hclk`` 85.1 ps behind ``clk`` at
SS; the stage swapped twelve cells of the ``hclk`` delay chain
(``hclk_delay_16`` down to ``hclk_delay_5``, HB1xp67 LVT to SLVT), which
left shift hold at +1.0 ps and ``clk`` - ``hclk`` at -34.3 ps at SS and
+14.3 ps at FF, with no hold miss in either mode. The worst setup path at placement is r25's kind,
``u_fft/u_twiddle`` (``fine_sin_a`` to ``cos_fine_high_b``), and after
global route ``u_p1/u_combine/product_qq_low``, ``u_fft/parity_wdata``
and ``u_pilot/current_in`` lead (placement estimate on the global-route
database), none of them in the logic that release 1.2 changed.

The loop report on the placed database (``make loops``'s script, estimated
wires): 2,442 register-to-itself paths, worst +123.8 ps
(``u_pilot/current_pos[3]``); loop A +490.0 ps (53 registers), loop B
+567.0 ps (guard, 58), +632.4 ps (P1 prefix, 52), +621.5 ps (P1 postfix,
50). With ``LOOP_CLK_PERIOD=100`` and a missing group, as
``check-loops-bad`` runs it, the script printed ``FAIL loop_a_missing has
no register-to-itself path`` and ``FAIL loop_b_guard is not a single cycle
(negative slack)`` (-221.9 ps) and ended with rc 1.

Placement (``3_place.png``):

.. image:: pictures/r26_place.png


MD5 of the final files of this build:

=========================  ================================
file                       MD5
=========================  ================================
``6_final.v``              052f8a0638ae4cf5fc6a317c7fda14bd
``6_final.def``            899b333b2343cd7cbb0b351f771b1690
``6_final.gds``            e9c378839c97354c3c8e433205e118b5
=========================  ================================

Layout (``flow/scripts/layout_picture.py`` on this build's GDS):

.. image:: pictures/r26_layout.png

Own checks on the final database
--------------------------------

``make signoff SIGNOFF_FLAGS="-j 15 --record"`` started at 02:31 in the
same clone at 77cd4cd; make found the flow current and ran the project's
checks first (02:31 to 02:44), then the whole sign-off run:

* clock report, extracted wires: ``clk`` 337.2 to 411.0 ps at SS (mean
  371.6, skew 73.7 ps), 225.3 to 263.5 ps at FF (mean 242.3, skew
  38.3 ps); ``hclk`` 396.9 to 425.9 ps at SS (mean 406.2, skew 29.1 ps),
  223.2 to 238.7 ps at FF (skew 15.5 ps); the plan's 35 ps and 300 ps are
  still missed (``signoff/pending``). The eight SRAM clock pins lie within
  -16.4 to +7.7 ps of the ``clk`` mean at SS and -13.6 to +18.2 ps at FF;
  clock pin slew up to 77.8 ps at SS and 50.8 ps at FF
  (``u_mem_rd/g_guard[2].u_guard/entries[502]``)
* clock balance: ``hclk`` - ``clk`` +34.6 ps at SS (within 40), -13.9 ps
  at FF (within 25), PASS
* loops: PASS; 2,442 register-to-itself paths, worst +110.0 ps
  (``u_pilot/current_pos[3]``); loop A +431.0 ps (53 registers), loop B
  +564.3 ps (guard, 58), +642.6 ps (P1 prefix, 52), +618.9 ps (P1 postfix,
  50), each single cycle (r25: +408.1, +566.9, +570.8, +616.3 ps)
* scan shift through all 16 chains of the final netlist (1,352 flops, 1,351
  in chain 15, the lock-up latch in chain 2, chain 15 inverting): PASS
* SLVT share: 19,581 of 145,295 standard cells, 13.5% (12.7% of their
  area; limit 32%): PASS
* utilization over the core less the keep-out 54.3% (synthesized area
  27,850.3 um2, 29,626.1 um2 in the layout): PASS
* hold buffers: 4,968 HB4xp67 (507.0 um2): 2,697 on scan chain links (none
  between flops of one clock net), 694 on functional D pins, 232 on SRAM
  inputs, 1,345 on other cell inputs; 3,039 clock balancing cells apart
* cells: 135,220 in the flow's synthesis report (135,212 in the sign-off
  count), 145,295 standard cells in the final layout before fill

The whole sign-off run
----------------------

``signoff run signoff/zurna_ofe.toml -j 15 --record --out
build/signoff/full``, alone on the machine from 02:44 until 04:30, ended at
05:54 (11,347 s)::

  FAIL  rtl          4 of 6 items passed, 3844 s
          fail registers: 2461 of 21625 registers' next states differ from the RTL: u_fft.kind, u_fft.phase, u_fft.size, u_guard.setup, u_p1.u_shift1084.turn[0] and 2456 more
          fail macros: 1 of 984 macro inputs differ from the RTL: u_p1.u_lag0.u_macro/we_in
  ...
  SIGNOFF FAIL zurna_ofe (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` failed as in r16 to r20: its points file lists 9 registers as
differing, 50 as undecided and 2,452 as unmatched, with 130 registers of
the RTL and 138 of the netlist without a partner, the pattern of a search
that stopped at its 30 minutes, not of a netlist that differs; the netlist
passes equivalence with the synthesized one and the bench (gatesim 24 of
24). ``signoff run signoff/zurna_ofe.toml --only rtl -j 15 --out
build/signoff/rtl``, started at 04:30 on the same database beside the last
single-thread timing audits of the whole run::

  PASS  rtl          7 of 7 items passed, 1332 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: not a full proof: 2 of 66397 compare points rest on 20000 random cycles (u_loops.symbol_length[0], u_loops.symbol_length[1])

``signoff/pending`` lists the fault again as ``zurna_ofe:rtl`` with that
lone run standing in. The ``--release`` run was not run: on this machine
it would not have ended within the session.

The other checks passed: lock, design, size, structure, bench 16 of 16,
coverage (99.00% of lines, 98.28% of branches), equiv 6 of 6, mutants
(30 of 30, 19 of 20 control), gatesim 24 of 24, drc 3 of 3 (0
violations), placement 4 of 4, crossings 7 of 7, power 4 of 4, lvs 7 of 7,
electrical 13 of 13, parasitics, corners, slack 36 of 36, exceptions,
constrained 19 of 19, clocks 16 of 16, sdc 21 of 21, grid 7 of 7, macros
11 of 11, ir 2 of 2, routing 5 of 5 and goals. Figures (ps unless named):

==========================  ==========================  ==========================
figure                      r26                         r25 (release 1.1)
==========================  ==========================  ==========================
func setup SS / TT / FF     +8.8 / +95.6 / +121.3       +9.2 / +135.5 / +195.4
func hold SS / TT / FF      +9.3 / +6.7 / +1.0          +11.3 / +10.5 / +3.1
shift setup SS / TT / FF    +1,800.4 / +1,856.2 /       +1,782.0 / +1,824.3 /
                            +1,871.7                    +1,848.6
TNS                         0                           0
worst slew / load           316.2 ps / 17.07 fF         292.4 ps / 21.84 fF
port register skew          23.6                        22.6
clock slew (TT)             59.3 of 60                  51.6
IR drop VDD / VSS           1.62% / 1.48% (3 mW an      1.27% / 1.13% (kit's SRAM
                            SRAM added)                 power)
power at TT                 61.25 mW (24.0 added for    36.86 mW
                            the SRAMs; 37.25 without)
wire, vias                  839,064 um, 1,523,157       814,058 um
synthesized cells           135,212                     133,958
==========================  ==========================  ==========================

The worst setup path at SS, TT and FF is ``u_cdc/reg_addr[4]`` to
``u_regs/p1_thresh[17]`` (``[10]`` at TT, ``[19]`` at FF), the decode of a
core register write; the worst hold path is ``u_p1/postfix12_q[3]`` to
``u_p1/postfix_sum_q[24]`` at FF and ``u_guard/end_position[0]`` to
``u_guard/bank[33]`` at SS and TT. The worst shift setup starts at
``rst_n``. The IR drop is worst at ``clkbuf_5_17_0_clk`` (223.3, 40.8) um
on both rails. ``--record`` wrote 15 figures to ``runs/signoff.csv``.

Power by part
-------------

``flow/scripts/power_breakdown.py build/signoff/full``: 61.25 mW = clock
network 16.36 + sequential 9.37 + combinational 7.89 + SRAM macros 27.64,
leakage 1.51 inside these. The SRAM figure holds the 3 mW for each of the
eight macros that ``[power] macro_mw`` adds; from the kit's views they draw
3.64 mW (each tile 0.78 mW, accessed in 20.9% of cycles; ``u_cp_pos``
0.138 mW; each P1 macro its leakage, 0.129 mW). Clock network by part:
root and trunk 1.46 mW (52 cells), leaf drivers 6.09 (439), clock gates
and clones 1.66 (1,375), balancing BUFx6f 3.03 (325), balancing HB cells
4.07 (2,698; r25 3.74, 2,393), ``hclk`` delay cells 0.006 (16). Hold
buffers 0.082 mW; SLVT cells 0.316 mW of 0.483 mW standard-cell leakage.

Hand-off views
--------------

``make handoff`` on r26's build (05:01 to 05:11, beside the whole run's
single-thread timing audit): rc 0, ``handoff_check: every view read back``.
The manifest names the database's SHA-256 (9e357076...) and commit 77cd4cd.
829 netlist ports, model pins and abstract pins; netlist 145,295 standard
cells, 8 SRAMs, 146,600 nets; GDS 321.300 x 190.890 um, 8 SRAMs, 5,821
taps, 622,783 fillers, the keep-out clear; 16 chains of 1,351 to 1,352
flops with one lock-up latch. Timing models, ideal clocks and every port at
0 ps (r25 in brackets):

======  ============================  ============================  ==============  =============
corner  ``clk`` latency (ps)          ``hclk`` latency (ps)         setup WNS (ps)  hold WNS (ps)
======  ============================  ============================  ==============  =============
SS      306.4 to 398.9 (299.0-382.7)  371.4 to 423.0 (361.5-409.5)  498.0 (553.4)   111.8 (109.9)
TT      247.6 to 308.3 (241.9-295.6)  270.1 to 305.0 (261.4-293.7)  526.0 (592.3)   88.9 (79.3)
FF      211.2 to 261.5 (206.8-257.8)  212.2 to 237.2 (203.9-227.0)  544.1 (621.2)   69.4 (57.5)
======  ============================  ============================  ==============  =============

Models' area 30,776.8 um2.
