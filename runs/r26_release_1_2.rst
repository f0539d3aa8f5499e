r26: layout of the release 1.2 RTL
==================================

r26 lays out the RTL of release 1.2, which mends six functional faults
(``doc/plan.rst``, the second RTL change after the freeze). ``make
flow-final`` started at 19:26:17 at commit b56af47, in a fresh clone whose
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
=====================================  =========  ==========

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
============================  ====================  ====================

Global route left no congested place, and the router ended with 0
violations, after detailed routing and again after the repair on the
routed wires (151,124 instances). The repair's own estimate before its
reroute was +15.5 ps at SS (hold +10.7, FF hold +4.0); with extracted
wires after the reroute one endpoint is left at -23.7 ps (TNS -23.7 ps).
In r25 the swap stage took the same stage's -3.0 ps to +9.2 ps. The worst setup path at placement is r25's kind,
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

Not yet run
-----------

At the time of this record the swap stage was running on the repaired
database, and fill, GDS and views follow it. ``make signoff`` on
the final database has not been run, so the sign-off figures of release
1.2 (slack with extracted wires at every corner, IR drop with 3 mW for
each SRAM, power, DRC, LVS, equivalence, the RTL-to-netlist check) are not
measured.
