r25: clean build and the release 1.1 run
========================================

r25 makes release 1.1 from one commit and an empty build. ``make signoff``
started at 01:59:40 at commit d39fc56, in a fresh clone whose ``build/``
was a link to an empty folder, and ran every stage by ``make`` alone. Since
r24 the flow's inputs changed in one file that ``make signoff`` reads,
``flow/scripts/eco_swap.tcl`` (bb4e66d, the swap stage's lookup of cells
inside generate blocks); the rest of r24's stages ran at f296ef8, whose
flow files are otherwise those of d39fc56. A CI dry run of d39fc56 ran
beside the first 38 minutes (synthesis, placement and the tree).

The first call was ``make signoff SIGNOFF_FLAGS="-j 15 --record
--release"``, to make the whole run and the release run one. The flow and
the own checks ran, and sign-off then refused the flags at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So ``make signoff SIGNOFF_FLAGS="-j 15 --record"`` followed at 04:39 on the
same build (``make`` redid only the own reports, which have no file
target), and ``signoff run signoff/zurna_ofe.toml --release -j 15 --out
build/signoff/release`` after it.

Result
------

``make signoff SIGNOFF_FLAGS="-j 15 --record"`` ended at 06:15:52 (the
sign-off run took 92 minutes, ``routing`` last at 5,519 s, ``rtl`` at
2,040 s) with::

  SIGNOFF PASS zurna_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` again, byte for byte as r24 left it
(power 36.8622 mW, setup 0.009219 ns, hold 0.003116 ns, 133,958
synthesized cells, 814,058 um of wire, 90,750 timed endpoints).

The ``--release`` run on the same build started at 05:52:29, beside the
last 23 minutes of this one, and ended at 07:25:40 (5,591 s, ``routing``
last at 5,588 s, ``rtl`` at 2,204 s) with::

  SIGNOFF PASS zurna_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``. With ``--release`` the ``record``
check runs: 17 of 17 items, every figure of ``runs/signoff.csv`` measured
again within its tolerance. The other 28 checks passed with the same
figures as in the ``make signoff`` run. On this result release 1.1 of
``zurna_ofe`` is the design at commit d39fc56, as the README and
``doc/plan.rst`` declare.

Power at TT on the workload run is **36.86 mW, against 59.73 mW in release
1.0 (r23) and the target of at most 50.7 mW**. Every sign-off figure equals
r24's: the database repeats.

Sign-off, check by check: lock 3 of 3, size 2 of 2, structure 7 of 7,
bench 14 of 14 (88 s), design 14 of 14, coverage (98.92% of lines,
98.12% of branches), equiv 6 of 6, mutants (29 of 30, 96.7%; 19 of 20
control, 95%: survivors 6, the P1 done flag as in 1.0, and 100,
``valid[8]`` stuck at 1 in ``u_p1.align_enable``), placement 4 of 4, lvs 7
of 7, grid 7 of 7, drc 3 of 3 (258 rules, 0 violations), gatesim 20 of 20,
crossings 7 of 7, rtl 7 of 7 (404 of 404 outputs and 21,490 of 21,492
registers proved, the other 2 of 65,452 compare points on 20,000 random
cycles), macros 11 of 11, electrical 13 of 13 (worst slew 292.4 ps against
320 at ``u_fft/_21140_/ENA``, worst load 21.84 fF against 23.04), parasitics
3 of 3, slack 36 of 36, corners 11 of 11, power 4 of 4, exceptions 3 of 3,
constrained 19 of 19, clocks 16 of 16 (port register skew 22.6 ps against
44.4, clock slew 51.6 ps against 60), sdc 21 of 21, ir 2 of 2, routing (0
violations, 0 opens, 0 shorts, 814,058 um of wire, 1,496,358 vias), goals.

Sign-off slack (ps), TNS 0 in every mode at every corner, release 1.0
(r23) beside:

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
of the clock gate clone ``u_seq/_2099__clone3``; shift setup at SS
``u_cdc/reg_wdata[25]`` to ``scan_lockup_2``; hold at FF
``u_fft/u_twiddle/cos_fine_high_b[1][9]`` to ``high_sin_c[1][9]``; hold at
SS ``u_resamp/tap_m1[25]`` to the scan input of
``u_mem_rd/u_main/entries[1369]``; hold at TT ``u_p1/write_position[3]``
to ``u_p1/align_addr[1]``.

IR drop (static, TT power): ``VDD`` 8.86 mV (1.27%) at
``clkbuf_leaf_385_clk``, ``VSS`` 7.92 mV (1.13%) at
``u_fft/u_cmul_lower/place9302``; release 1.0: 10.9 mV (1.55%) and
12.8 mV (1.83%).

The flow, stage by stage
------------------------

Stage times at the flow's 8 threads (14 in detailed routing and the repair
on the routed wires); the CI dry run shared the machine from 02:00 to 02:38:

=====================================  =========  ==========
stage                                  ended      minutes
=====================================  =========  ==========
synthesis, floorplan, scan, grid       02:05      about 6
placement                              02:27      22
clock trees                            02:37      10
global route and repair                03:06      29
detailed route                         03:27      21
repair on the routed wires             04:04      37
swap stage                             04:19      15
fill, GDS, parasitics, views           04:29      10
own checks on the final database       04:35      6
=====================================  =========  ==========

Every stage report equals r24's, the first pass's up to the repair on the
routed wires and the second pass's from the swap stage on (ps, SS setup
and hold, then FF; the routed stages with extracted wires):

========================  ====================  ====================
stage                     r25                   r24
========================  ====================  ====================
tree, SS setup / hold     -55.3 / +11.4         -55.3 / +11.4
tree, FF setup / hold     -1.1 / +2.8           -1.1 / +2.8
global route, SS setup    -12.0 (hold +12.3)    -12.0 (hold +12.3)
global route, FF hold     +4.7                  +4.7
detailed route, SS setup  -45.7 (hold -10.3)    -45.7 (hold -10.3)
detailed route, FF hold   -6.3                  -6.3
repair, SS setup          -3.0 (hold +11.3)     -3.0 (hold +11.3)
repair, FF hold           +3.1                  +3.1
swap, SS setup            +9.2                  +9.2 (second pass)
swap, FF hold             +3.1                  +3.1
========================  ====================  ====================

Global route left no overflow (0 congested places), the router and the
repair on the routed wires no violation. The swap stage kept the same
three threshold swaps as r24's second pass
(``u_mem_rd/g_guard[0].u_guard/fanout19496``, ``g_guard[1]...place12436``,
``g_guard[3]...fanout19216``, BUFx2 LVT to SLVT) and left no endpoint
under its margin. MD5 of the final files of this build (r24's build folder
went with its machine, so these were not compared with r24's files):

=========================  ================================
file                       MD5
=========================  ================================
``6_final.v``              06bc16c4f00f9de2b6a9e77f805bdfd8
``6_final.def``            2da6f79f7b3065995dd4a4909263c718
``6_final.gds``            8940ceeb1c9fdc2b3e10c98ecf017c51
=========================  ================================

The GDS stage's fixed date was tried for repeatability: r25's
``6_final.def`` was copied to a folder of its own and streamed again at
05:28 (an hour after the build's GDS) with the stage's own KLayout command
and ``gds_fixed_date.py``, which set 1 library and 173 cell dates. The new
GDS has the build's MD5, 8940ceeb1c9fdc2b3e10c98ecf017c51. This shows that
one layout gives one file; two whole builds' GDS files were not compared.

Own checks on the final database
--------------------------------

From the log of ``make signoff``, on this build's ``6_final.odb``:

* clock report, extracted wires: ``clk`` 331.8 to 398.5 ps at SS (mean
  365.1, skew 66.7 ps), 219.9 to 260.6 ps at FF (mean 236.3, skew
  40.7 ps); ``hclk`` 388.8 to 426.5 ps at SS (mean 398.9, skew 37.7 ps),
  215.6 to 232.5 ps at FF (mean 221.4, skew 16.9 ps); the plan's 35 ps and
  300 ps are still missed (``signoff/pending``). The eight SRAM clock pins
  lie within -5.9 to +8.6 ps of the ``clk`` mean at SS and -5.1 to
  +10.6 ps at FF; clock pin slew up to 73.4 ps at SS (``u_tile2``'s
  macro) and 42.3 ps at FF
* clock balance: ``hclk`` - ``clk`` +33.8 ps at SS (within 40), -14.9 ps
  at FF (within 25), PASS
* loops: PASS; 2,387 register-to-itself paths, worst +101.8 ps
  (``u_mem_rd/u_main/reserved[1]``); loop A +408.1 ps (53 registers),
  loop B +566.9 ps (guard, 58), +570.8 ps (P1 prefix, 52), +616.3 ps (P1
  postfix, 50), each single cycle
* scan shift through all 16 chains of the final netlist (1,333 or 1,334
  flops, one lock-up latch in chain 2, chains 6 to 15 inverting): PASS
* SLVT share: 18,876 of 143,532 standard cells, 13.2% (12.4% of their
  area; limit 32%): PASS
* utilization over the core less the keep-out 54.0% (synthesized area
  27,663.9 um2, 29,418.1 um2 in the layout): PASS
* hold buffers: 4,799 HB4xp67 (489.8 um2): 2,618 on scan chain links, 677
  on functional D pins, 150 on SRAM inputs, 1,354 on other cell inputs;
  2,736 clock balancing HB cells apart
* cells: 133,958 synthesized, 143,532 standard cells in the final layout
  before fill

Power by part
-------------

``flow/scripts/power_breakdown.py build/signoff/full`` printed the same
figures as for r24, line for line: 36.86 mW = clock network 15.99 +
sequential 9.33 + combinational 7.89 + SRAM macros 3.65, leakage 1.50 mW
inside these. Against release 1.0 (r23):

===============================  ========  ========  ========
group                            r23 (mW)  r25 (mW)  change
===============================  ========  ========  ========
SRAM macros                      25.32     3.65      -21.67
clock network                    17.09     15.99     -1.10
sequential                       9.32      9.33      +0.01
combinational                    7.99      7.89      -0.10
total                            59.73     36.86     -22.87 (-38.3%)
leakage (inside the groups)      1.5       1.50
===============================  ========  ========  ========

Clock network by part (r23 in brackets): root and trunk buffers 1.48 mW
(1.45), 52 cells; leaf drivers 6.07 mW (6.55), 439; clock gates and clones
1.65 mW (1.63), 1,345 ICG (1,356); balancing BUFx6f 3.03 mW (3.06), 328
(334); balancing HB delay cells 3.74 mW (4.18), 2,393 (2,805); ``hclk``
delay cells 0.005 mW; SRAM clock buffers none (8, 0.18 mW). Hold buffers
4,799, 0.092 mW (5,203, 0.119 mW). SLVT cells draw 0.302 mW of the
0.468 mW standard-cell leakage. Each tile draws 0.78 mW (accessed in 21.0%
of cycles), ``u_cp_pos`` 0.139 mW (0.3%), each P1 macro its leakage alone,
0.129 mW. Most of the SRAMs' saving is the kit view's, which charges
every clock edge whatever ``ce_in`` is; a silicon SRAM would save less.

Layout (``flow/scripts/layout_picture.py`` on this build's GDS):

.. image:: pictures/r25_layout.png

Hand-off views
--------------

``make handoff`` on r25's build, after the release run's ``rtl`` check had
passed: rc 0 in 4 minutes 47 seconds, ending ``handoff_check: every view
read back``. The manifest names the database's SHA-256 (7ea225f8...) and
commit d39fc56. 829 netlist ports, 829 model pins and 829 abstract pins at
each corner; netlist 143,532 standard cells, 8 SRAMs, 144,837 nets; GDS top
cell ``zurna_ofe``, 321.300 x 190.890 um, 8 SRAMs, 143,532 standard cells,
5,821 taps, 631,577 fillers, the keep-out clear; 16 chains of 1,333 to
1,334 flops with one lock-up latch. The timing models (each corner from a
session of its own, from the functional SDC without ``set_driving_cell``),
with ideal clocks and every port at 0 ps (r23 in brackets):

======  ============================  ============================  ==============  =============
corner  ``clk`` latency (ps)          ``hclk`` latency (ps)         setup WNS (ps)  hold WNS (ps)
======  ============================  ============================  ==============  =============
SS      299.0 to 382.7 (301.1-391.1)  361.5 to 409.5 (369.0-417.8)  553.4 (510.5)   109.9 (111.5)
TT      241.9 to 295.6 (240.3-301.1)  261.4 to 293.7 (267.0-299.4)  592.3 (529.1)   79.3 (81.4)
FF      206.8 to 257.8 (207.9-259.8)  203.9 to 227.0 (208.6-231.3)  621.2 (546.3)   57.5 (59.5)
======  ============================  ============================  ==============  =============

Models' area 30,515.8 um2 (the SS model). The layout picture is byte for
byte r24's.
