r23: clean rebuild and the release run
======================================

r23 repeats r22 (:doc:`r22_clean_rebuild`) on a new machine, since r22's
``--release`` run was cut off before its verdict and its build folder went
with the machine. ``make signoff SIGNOFF_FLAGS="-j 15 --record"`` started
at 08:06:53 at commit e6644c7, in a fresh clone whose ``build/`` was a link
to an empty folder, alone on the machine, and ran every stage by ``make``
alone, as in r22. ``signoff run signoff/zurna_ofe.toml --release -j 15
--out build/signoff/release`` followed on the same build at once.

The release run on r23's build started at 11:33:23 and ended at 12:42:59
(4,163 s, the routing check last), alone on the machine but for ``make
handoff`` and the layout picture after its ``rtl`` check. It ended::

  SIGNOFF PASS zurna_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``. With ``--release`` the ``record``
check runs: 17 of 17 items, every recorded figure in ``runs/signoff.csv``
measured again within its tolerance (setup 0.003557 ns, hold 0.00247 ns,
power 59.726 mW, 4K symbol 30,451 cycles, die 61,333 um2 and the rest).
The other 28 checks passed as in the ``make signoff`` run, with the same
figures: lock, size, structure, bench (78 s; its RTL runs 53.3 s), design,
coverage, equiv, placement, mutants, grid, macros, gatesim, rtl 7 of 7
(1,440 s), crossings, lvs, drc, power, electrical, parasitics, slack 36 of
36, corners, exceptions, constrained, clocks, sdc, ir, routing and goals.

On this result release 1.0 of ``zurna_ofe`` is the design at commit
e6644c7, as the README and ``doc/plan.rst`` declare.

Hand-off views
--------------

``make handoff`` on r23's build, run after the release run's ``rtl`` check
had passed: rc 0 in 3 minutes 36 seconds, ending ``handoff_check: every
view read back``. The manifest names the database's SHA-256 and commit
e6644c7. What was read back, and with what:

* ``zurna_ofe.lef`` (143,387 bytes) into OpenROAD with the netlist: class
  BLOCK, 321.300 x 190.890 um, 260 signal pins on the east M4, 569 on the
  north M5, ``VDD`` and ``VSS`` each 23 shapes on M8 and 40 on M9,
  obstructions over the whole outline on every layer from M1 to M9 and V0
  to V8
* ``zurna_ofe_slow.lib``, ``_typical.lib`` and ``_fast.lib`` (693,860,
  693,096 and 692,415 bytes), each linked with the netlist and the
  abstract: 829 ports, 829 model pins, 829 abstract pins; ``clk`` latency
  301.1 to 391.1, 240.3 to 301.1 and 207.9 to 259.8 ps, ``hclk`` 369.0 to
  417.8, 267.0 to 299.4 and 208.6 to 231.3 ps; with ideal clocks and every
  port at 0 ps, setup 510.5, 529.1 and 546.3 ps and hold 111.5, 81.4 and
  59.5 ps at SS, TT and FF
* ``zurna_ofe.v`` (27,960,553 bytes): 144,185 standard cells, 8 SRAMs,
  145,490 nets, 829 ports
* ``zurna_ofe.gds`` (240,178,922 bytes) in KLayout: top cell
  ``zurna_ofe``, bounding box 321.300 x 190.890 um, 8 SRAMs, 144,185
  standard cells, 5,821 taps, 629,184 fillers; the keep-out is clear on M1
  to M9 and V0 to V8
* SPEF of each corner (gzip: 70,417,755, 70,417,752 and 70,417,749 bytes at
  SS, TT and FF), 145,433 nets each; one set of extraction rules serves
  every corner, so the three differ only in their header
* ``zurna_ofe_func.sdc`` (4,539 bytes; ``clk`` 888.889 ps, ``hclk`` 2,500
  ps) and ``zurna_ofe_shift.sdc`` (3,948 bytes; both 4,000 ps)
* ``zurna_ofe_loops.txt`` (111,683 bytes): 2,387 register-to-itself paths,
  worst +122.0 ps; ``zurna_ofe_scan_chains.txt`` (1,592 bytes): 16 chains
  of 1,333 to 1,334 flops, one lock-up latch
* ``manifest.txt`` (2,363 bytes) and ``readback.txt`` (3,940 bytes)

The SRAM macros have typical-only views in the kit, so the SS and FF
figures of paths through them, and the SRAM power, are estimates
(``doc/integration.rst``, the section on SRAM data).

Layout (``make layout-picture``; the keep-out is the empty south-west
corner). The picture is byte for byte r22's:

.. image:: pictures/r23_layout.png


make signoff
------------

Stage times from the stages' own ``done in`` lines and the logs' dates, at
the flow's thread count of 8 (this machine ran the same stages faster than
r22's):

=====================================  =========  ==========
stage                                  ended      minutes
=====================================  =========  ==========
synthesis to placement                 08:21      14
clock trees                            08:32      9.5
global route and repair                08:59      27.1
detailed route                         09:20      20.5
repair on the routed wires             09:57      36.3
swap stage                             10:10      12.9
fill, GDS, slow and fast views         10:16      about 6
clock report, loops, scan shift,       10:21      about 5
balance and hold buffer reports
whole sign-off run                     11:33      72 (4,325 s)
=====================================  =========  ==========

``make signoff`` ended with rc 0 at 11:33:21, 3 hours 26 minutes after it
started. The sign-off run ended::

  SIGNOFF PASS zurna_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every stage's slack in the flow's own reports equals r22's (and r21's):
after the repair on the routed wires, with extracted wires, setup +1.8 ps
at SS and +121.6 ps at FF, hold +17.3 ps at SS and +2.5 ps at FF; the swap
stage made the same two threshold swaps and the same eight ``hclk`` chain
swaps, and left setup +3.6 ps at SS. MD5 of the final files of this build:

==========================  ================================
file                        MD5
==========================  ================================
``6_final.v``               15f1381639423601aebed6d9a7053581
``6_final.def``             9c63639c57ddb79485d93a2b4ca64028
``zurna_ofe_slow.lib``      b31d00d8a8426576ee090d53a29ddb07
``zurna_ofe_fast.lib``      da24ec0b35161ea9c764d3181722c86e
``6_final.gds``             e7a785c14db6d8565d8e2fb499b559f8
==========================  ================================

r22's build is gone with its machine, so these could not be compared with
its files; every figure below equals r22's.

Own checks on the final database (from the ``make signoff`` log):

* clock report, extracted wires: ``clk`` 332.4 to 403.1 ps at SS (skew
  70.7 ps), 41.3 ps of skew at FF; ``hclk`` 393.2 to 433.3 ps at SS (40.1
  ps), 16.1 ps at FF; the plan's 35 ps and 300 ps are missed (listed in
  ``signoff/pending``)
* clock balance: ``hclk`` - ``clk`` +35.1 ps at SS (within 40), -14.1 ps at
  FF (within 25), PASS
* loops: PASS; 2,387 register-to-itself paths, worst +122.0 ps; loop A
  +431.9 ps (53 registers), loop B +566.2 ps (guard, 58), +570.3 ps (P1
  prefix, 52), +625.0 ps (P1 postfix, 50), each single cycle
* scan shift through all 16 chains of the final netlist (1,333 or 1,334
  flops each, one lock-up latch in chain 2): PASS
* SLVT share: 18,894 of 144,185 standard cells, 13.1% (limit 32%): PASS
* utilization over the core less the keep-out 53.9%: PASS
* hold buffers: 5,203 (531.0 um2): 2,728 on scan chain links (none between
  flops of one clock net), 683 on functional D pins, 390 on SRAM inputs,
  1,402 on other cell inputs; 3,155 clock balancing cells apart

The whole sign-off run, check by check (seconds from the run's start): lock
2 of 2, size 2 of 2, structure 7 of 7, design 14 of 14, bench 14 of 14 (82
s; its RTL runs 57.1 s), placement 4 of 4, coverage (98.92% of lines,
98.12% of branches), equiv 6 of 6, mutants (29 of 30, 96.7%; 20 of 20
control), crossings 7 of 7, lvs 7 of 7, drc 3 of 3 (0 violations), gatesim
20 of 20, power 4 of 4, rtl 7 of 7 (1,760 s; 2 of 65,444 compare points
rest on 20,000 random cycles), electrical 13 of 13 (0 pins over the slew
or capacitance limit in either mode at SS, TT or FF; worst slew 313.3 ps
against 320 at ``scan_out_buffer_4/Y``, worst load 19.55 fF against 23.04
at FF), parasitics 3 of 3, slack 36 of 36, corners 11 of 11, grid 7 of 7,
exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 (port register
skew 18.6 ps, clock slew 48.5 ps), sdc 21 of 21, ir 2 of 2 (VSS 12.8 mV,
1.83%; VDD 10.9 mV, 1.55%; both at ``clkbuf_5_16_0_clk``), macros 11 of
11, routing 5 of 5 (0 violations, 819,145 um of wire, 1,500,136 vias),
goals 2 of 2 (die 61,333 um2 against 61,340).

Sign-off slack (ps), TNS 0 in every mode at every corner:

=====  ======  ========  ======
mode   corner  setup     hold
=====  ======  ========  ======
func   SS      +3.6      +17.4
func   TT      +102.8    +12.8
func   FF      +122.0    +2.5
shift  SS      +1,757.9  +12.5
shift  TT      +1,842.1  +12.8
shift  FF      +1,890.6  +2.5
=====  ======  ========  ======

The worst paths are r22's (:doc:`r22_clean_rebuild`, Sign-off): setup at
SS from ``u_fft/u_twiddle/fine_sin_a[10]`` to ``sin_fine_high_b[0][20]``,
hold at FF from ``u_fft/u_twiddle/cos_fine_high_b[0][13]`` to
``high_sin_c[0][13]``. Power at TT on the workload run 59.7 mW: clock
network 17.1, sequential 9.3, combinational 8.0, SRAMs 25.3, leakage 1.5.
Cells: 133,799 synthesized, 144,185 standard cells in the final layout.
The 15 recorded figures equal those in ``runs/signoff.csv``, which
``--record`` left unchanged.

