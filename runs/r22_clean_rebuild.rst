r22: make signoff from a clean checkout and an empty build
=========================================================

r22 is ``make signoff SIGNOFF_FLAGS="-j 15 --record"`` at commit e6644c7, in
a fresh clone of the repository whose ``build/`` was a link to an empty
folder, on an otherwise idle machine. It started at 03:07:05 and ran every
stage by ``make`` alone: synthesis, floorplan, scan replacement, power grid,
placement, clock trees, global route, detailed route, the repair on the
routed wires, the swap stage, fill, GDS, the views, the clock report, the
loop report, the scan shift through every chain of the final netlist, the
clock balance and hold buffer reports, then the whole ``signoff run``.
The whole sign-off run ended in SIGNOFF PASS, and ``make signoff`` with
rc 0, 4 hours 3 minutes after it started.

Its ``signoff run signoff/zurna_ofe.toml --release -j 15 --out
build/signoff/release`` started at about 07:11 on the same build. The
machine stopped before it gave a verdict: the last checks that its log
showed as passed were lock, size, structure, bench (76 s; its runs 58 s),
design, coverage, equiv, placement, mutants (309 s), drc, gatesim, lvs,
rtl 7 of 7 (2,013 s) and crossings (2,038 s). The build folder and the log
went with the machine, so r22 has no release verdict; r23 makes the clean
rebuild and the release run again (:doc:`r23_release`).

``make handoff`` ran on r22's build beside the release run, after its
``rtl`` check: rc 0 in 3 minutes 52 seconds, every view read back. Sizes
in bytes: GDS 240,178,922; LEF 143,387; netlist 27,960,553; models at SS,
TT and FF 693,860, 693,096 and 692,415; SPEF (gzip) 70,417,749 at SS and
FF and 70,417,752 at TT; func SDC 4,539; shift SDC 3,948; loop report
111,683; chain list 1,592; manifest 2,363; read-back report 3,940. With
ideal clocks and every port at 0 ps the models leave 111.5, 81.4 and 59.5
ps of hold and 510.5, 529.1 and 546.3 ps of setup at SS, TT and FF.

Stages
------

Times from the stage logs' dates and the stages' own ``done in`` lines, at
the flow's thread count of 8:

=====================================  =========  ==========
stage                                  ended      minutes
=====================================  =========  ==========
synthesis to placement                 03:21      14
clock trees                            03:32      10.4
global route and repair                04:10      36.7
detailed route                         04:38      28.3
repair on the routed wires             05:18      38.5
swap stage                             05:32      14.0
fill, GDS, slow and fast views         05:38      about 6
clock report, loops, scan shift,       05:44      about 6
balance and hold buffer reports
whole sign-off run                     07:10   about 85
=====================================  =========  ==========

Slack at each stage, from the flow's own reports (ps). Every figure equals
r21's at the same point:

================================  ======  ========  =========  ========
point                             corner  setup     setup TNS  hold
================================  ======  ========  =========  ========
tree stage                        SS      -67.4     -151.7     +13.2
tree stage                        FF      -13.9     -13.9      +3.7
global route, before repair       SS      -70.7     -2,214.4   +6.2
global route, after repair        SS      -14.6     -357.6     +18.6
global route, after repair        FF      +82.4     0          +6.9
detailed route, extracted         SS      -20.3     -87.1      +5.3
detailed route, extracted         FF      +119.8    0          -4.4
repair, estimated before reroute  SS      +15.1     0          +14.4
repair, routed again, extracted   SS      +1.8      0          +17.3
repair, routed again, extracted   FF      +121.6    0          +2.5
================================  ======  ========  =========  ========

The swap stage kept the same two swaps as r21
(``u_fft/u_twiddle/_13783_`` OA33x2 and ``u_mem_rd/u_main/_5432_`` OR3x1
to SLVT), with 0 setup endpoints left and no swap undone.

The final netlist (``6_final.v``), the final DEF and the slow and fast
timing models are byte for byte the files of r21's build folder (MD5 of
each compared); the SPEF files differ only in their ``*DATE`` line. The GDS
files' MD5 differ; the cause was not looked into. The
tree stage ran here at the flow's 8 threads, and r21's at 4 threads outside
``make``; the results are the same.

Own checks on the final database
--------------------------------

From the ``make signoff`` log:

* clock report (``clock-report-final``, extracted wires): ``clk`` 332.4 to
  403.1 ps at SS (mean 367.3, skew 70.7 ps), 220.3 to 261.6 ps at FF (41.3
  ps); ``hclk`` 393.2 to 433.3 ps at SS (40.1 ps), 219.0 to 235.1 ps at FF
  (16.1 ps); clock pin slew up to 68.5 ps at SS, 39.3 ps at FF. The plan's
  35 ps and 300 ps are missed (listed in ``signoff/pending``).
* clock balance: ``hclk`` - ``clk`` +35.1 ps at SS (within 40), -14.1 ps
  at FF (within 25), PASS
* loops: PASS, both loops single cycle; 2,387 register-to-itself paths,
  worst +122.0 ps; loop A +431.9 ps
  (53 registers), loop B +566.2 ps (guard), +570.3 ps (P1 prefix), +625.0
  ps (P1 postfix)
* scan shift through all 16 chains of the final netlist (1,333 or 1,334
  flops each): PASS
* SLVT share 13.1% of 144,185 standard cells (18,894 SLVT; limit 32%): PASS
* utilization over the core less the keep-out 53.9%: PASS
* hold buffers: 5,203 (531.0 um2): 2,728 on scan chain links (none between
  flops of one clock net), 683 on functional D pins, 390 on SRAM inputs,
  1,402 on other cell inputs; 3,155 clock balancing cells apart

Sign-off
--------

``signoff run signoff/zurna_ofe.toml -j 15 --record --out
build/signoff/full``, the last step of ``make signoff``, ran alone on the
machine from 05:44 to 07:10 (the routing check, the last to end, at 5,064
s). It ended::

  SIGNOFF PASS zurna_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended with rc 0 at 07:10:28, 4 hours 3 minutes after it
started. The 15 recorded figures equal those that r21 wrote to
``runs/signoff.csv``, so the file is unchanged.

Check by check: lock 2 of 2, size 2 of 2, structure 7 of 7, design 14 of
14, bench 14 of 14 (102 s; its runs 86.5 s, against 81 s and 61 s in r21:
the bench shares the machine with the other checks of the run), coverage
(98.92% of lines, 98.12% of branches), equiv 6 of 6, mutants (29 of 30,
96.7%; 20 of 20 control; the P1 done flag survives as before), placement 4
of 4, crossings 7 of 7, gatesim 20 of 20, grid 7 of 7, rtl 7 of 7 (1,726
s), power 4 of 4, electrical 13 of 13 (0 pins over the slew or capacitance
limit in either mode at SS, TT or FF), parasitics 3 of 3, corners 11 of 11,
slack 36 of 36, lvs 7 of 7, drc 3 of 3 (0 violations), exceptions 3 of 3,
clocks 16 of 16 (port register skew 18.6 ps at SS against 44.4; clock slew
48.5 ps at TT against 60), constrained 19 of 19, sdc 21 of 21, macros 11 of
11, ir 2 of 2 (VSS 12.8 mV, 1.83%; VDD 10.9 mV, 1.55%; both at
``clkbuf_5_16_0_clk``, an SLVT tree buffer), routing 5 of 5 (0 violations,
0 opens, 0 shorts, 819,145 um of wire, 1,500,136 vias), goals 2 of 2 (die
61,333 um2 against 61,340). Power at TT on the workload run 59.7 mW: clock
network 17.1, sequential 9.3, combinational 8.0, SRAMs 25.3, leakage 1.5.

Worst paths of each mode and corner (sign-off, ps):

=====  ======  =======  =================================================================  ======  =============================================================
mode   corner  setup    setup path                                                         hold    hold path
=====  ======  =======  =================================================================  ======  =============================================================
func   SS      +3.6     ``u_fft/u_twiddle/fine_sin_a[10]`` to ``sin_fine_high_b[0][20]``   +17.4   ``scan_in[7]`` to ``u_loops/ld_delta[10]`` (SI)
func   TT      +102.8   ``u_p1/u_shift1084/shifted_q[1]`` to ``scan_out[13]``              +12.8   ``u_pilot/stage_b_lane[0]`` to ``u_cdc/h_rdata[25]`` (SI)
func   FF      +122.0   ``u_p1/u_shift1084/shifted_q[1]`` to ``scan_out[13]``              +2.5    ``u_fft/u_twiddle/cos_fine_high_b[0][13]`` to ``high_sin_c[0][13]``
shift  SS      +1757.9  ``scan_lockup_2`` to ``u_regs/cp_addr[8]`` (SI)                    +12.5   ``scan_in[2]`` to ``u_cdc/reg_wdata[2]`` (SI)
shift  TT      +1842.1  ``scan_lockup_2`` to ``u_regs/cp_addr[8]`` (SI)                    +12.8   ``u_pilot/stage_b_lane[0]`` to ``u_cdc/h_rdata[25]`` (SI)
shift  FF      +1890.6  ``scan_lockup_2`` to ``u_regs/cp_addr[8]`` (SI)                    +2.5    ``u_fft/u_twiddle/cos_fine_high_b[0][13]`` to ``high_sin_c[0][13]``
=====  ======  =======  =================================================================  ======  =============================================================

TNS is 0 in every mode at every corner. The worst setup path into a
register at TT and FF runs from the input ``desc_valid`` to
``u_seq/ctx_chan[2]`` (+141.3 and +199.4 ps); the table gives the worst of
the register and output checks.

Cells: 133,799 synthesized, 144,185 standard cells in the final layout
(5,203 hold buffers and 3,155 clock balancing cells among them), 150,014
instances with taps and SRAMs.

Layout (``make layout-picture``; the keep-out is the empty south-west
corner):

.. image:: pictures/r22_layout.png
