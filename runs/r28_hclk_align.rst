r28: the hclk delay chain shortened on r27's routed database, and sign-off
==========================================================================

r28 takes r27's build (RTL of commit 7c6ed8b, ``runs/r27_release_1_2.rst``)
from its swap stage on. r27's final database failed the project's clock
balance check: ``hclk`` lay 47.3 ps behind ``clk`` at SS against the check's
40 ps, after the swap stage had taken all fifteen cells of the ``hclk``
delay chain to SLVT. The swap stage can only speed the chain's cells, so
commit ecafc5d adds a stage between swap and fill, ``align``
(``flow/scripts/eco_align.tcl``, ``5_5_align.odb``), which takes whole
cells out of the chain and routes the one changed net again. Every stage
before it is r27's, unchanged: the build folder was kept, and ``make``
found synthesis to swap current once the files' dates were brought after
the new checkout's (no file that the flow reads changed between 7c6ed8b and
ecafc5d apart from the Makefile, ``fill.tcl`` and the new script).

A probe first
-------------

A scratch script on r27's ``6_final.odb`` with its extracted wires
(``/var/cache``, not in the tree) measured the gap over every register
clock pin as the clock report does (+47.4 ps at SS, -7.3 ps at FF, equal to
the check's +47.3 and -7.2 within rounding) and took the cell next to the
port out, then the next one, each time with a placement estimate of the
port's net. The first step moved the gap by 40.2 ps at SS and 21.3 ps at
FF, the second by 18.0 and 10.1. The first step's larger move is taken
to come from the placement estimate that replaced the extracted wire of the
port's long net (7.5 fF, 570 ohm, coupling included); that was not looked
into further. The stage therefore leaves the port's net alone and takes
out the chain's second cell, so that only a short net between two chain
cells changes.

The stage
---------

``make flow-final`` at ecafc5d, 18:31 to 20:09 (2026-12-25)::

  eco_align: before, hclk - clk +47.4 ps at SS, -7.3 ps at FF, score 1.18
  eco_align: shift hold before: from hclk 11.1 ps, to hclk 10.1 ps, all 1.5 ps
  eco_align: hclk_delay_14 taken out: hclk - clk +21.6 ps at SS, -21.0 ps at FF, score 0.84
  eco_align: next step predicted hclk - clk -4.1 ps at SS, -34.8 ps at FF, score 1.39
  eco_align: took out 1 cells (hclk_delay_14)
  eco_align: shift hold after: from hclk 11.1 ps, to hclk 11.1 ps, all 1.5 ps
  eco_align: DRT-1231 at u_pilot/bank\[178\]$_DFF_P_/SE, the wires of net20738 come off, attempt 1
  eco_align: 0 violations left in build/flow/reports/5_5_align_drc.rpt
  eco_align: extracted, hclk - clk +23.2 ps at SS, -20.2 ps at FF

The score is the larger of the two gaps against its tolerance (40 ps at
SS, 25 ps at FF). The first detailed route on the routed block stopped
after 12 minutes at DRT-1231 on a scan enable pin that the edit had not
touched, as 'signoff help closing' describes for ECOs on routed blocks;
with the wires of that net (``net20738``) taken off, the second ended with
0 violations. The stage took 79 minutes, two pin access passes of 10
minutes among them. Functional slack on the flow's extracted wires is as
before the stage: SS setup +4.0 ps, hold +13.2 ps; FF setup +161.0 ps, hold
+1.5 ps. Fill, GDS, parasitics and views then ran as in r27 (to 20:09):
SLVT 13.9% of the final cells, utilization over the core less the keep-out
54.3%, both checks pass. MD5 of the final files: ``6_final.gds``
d9d566c8..., ``6_final.def`` 4da22a5d....

Layout (``runs/pictures/r28_layout.png``, routing layers of the final GDS;
the one cell is not visible at this scale):

.. image:: pictures/r28_layout.png

Own checks on the final database
--------------------------------

``make -j 3 signoff SIGNOFF_FLAGS="-j 15 --record"`` at ecafc5d ran the
project's checks first (20:09 to 20:13):

* clock report: ``clk`` 323.6 to 389.9 ps at SS (mean 360.2, skew 66.3 ps),
  223.4 to 276.2 ps at FF (52.8 ps); ``hclk`` 374.6 to 406.6 ps at SS (mean
  383.4, skew 32.0 ps; r27 398.7 to 430.8), 212.7 to 229.7 ps at FF
  (17.0 ps)
* clock balance: PASS::

    check_clock_balance: SS mean latency clk 360.2 ps, hclk 383.4 ps, hclk - clk +23.2 ps, within 40.0 ps
    check_clock_balance: FF mean latency clk 237.7 ps, hclk 217.5 ps, hclk - clk -20.2 ps, within 25.0 ps
    check_clock_balance: PASS hclk and clk mean latency within the tolerance at SS and FF

* loops: PASS, A +467.5 ps, B +578.8 ps (guard), +642.8 ps (P1 prefix),
  +639.6 ps (P1 postfix); worst register-to-itself path +56.2 ps
  (``u_p1/peak_metric[10]``), 2,460 such paths
* scan shift through every chain of the final netlist: PASS
* hold buffers: 4,847 HB4xp67 (494.7 um2): 2,611 on scan chain links, 644
  on functional D pins, 418 on SRAM inputs, 1,174 on other cell inputs;
  2,328 clock balancing cells apart

The sign-off run
----------------

``signoff run signoff/zurna_ofe.toml -j 15 --record --out
build/signoff/full``, started by ``make signoff`` at 20:14 on r28's final
database, alone on the machine apart from the lone ``rtl`` run below and
the ``slew`` stage (OpenROAD, mostly one thread) from 21:50 to 22:22. The first results::

  PASS  bench        16 of 16 items passed, 146 s
  PASS  coverage     3 of 3 items passed, 265 s
  PASS  equiv        6 of 6 items passed, 320 s
  PASS  mutants      2 of 2 items passed, 432 s
        note: survivor 101 (control): rtl/zo_p1.sv:579: 'valid[8]' stuck at 1, in the logic of u_p1.align_enable
  PASS  gatesim      24 of 24 items passed, 2272 s
  PASS  drc          3 of 3 items passed, 2661 s
  PASS  power        4 of 4 items passed, 2954 s
  OPEN  rtl          4 of 6 items passed, 3230 s
          fail registers: 2464 of 21752 registers' next states differ from the RTL: u_fft.kind, u_fft.phase, u_fft.size, u_guard.setup, u_mem_rd.g_guard[1].u_guard.point and 2459 more [open: tool: ...]
          fail macros: 1 of 984 macro inputs differ from the RTL: u_p1.u_lag0.u_macro/we_in [open: tool: ...]
  PASS  crossings    7 of 7 items passed, 3385 s
  PASS  placement    4 of 4 items passed, 3693 s
  PASS  lvs          7 of 7 items passed, 4030 s
  PASS  grid         7 of 7 items passed, 4146 s
  PASS  parasitics   3 of 3 items passed, 4535 s
  FAIL  electrical   11 of 13 items passed, 4535 s
          fail slew/func/SS: 1 pins over; worst scan_out_buffer_1/Y 0.3253 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst scan_out_buffer_1/Y 0.3253 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 4543 s
  PASS  corners      11 of 11 items passed, 4543 s
  PASS  macros       11 of 11 items passed, 6589 s

and the rest of the run::

  PASS  exceptions   3 of 3 items passed, 8152 s
  PASS  constrained  19 of 19 items passed, 8153 s
  PASS  clocks       16 of 16 items passed, 8153 s
  PASS  sdc          21 of 21 items passed, 8155 s
  PASS  ir           2 of 2 items passed, 8384 s
  PASS  routing      5 of 5 items passed, 9074 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL zurna_ofe (not signed off): 26 passed; failed: electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 9,074 s (2 hours 31 minutes; r26's 3 hours 9 minutes).
Figures from its report (r26 in brackets):

==========================  ==============================  ==============================
figure                      r28                             r26
==========================  ==============================  ==============================
func setup SS / TT / FF     +4.0 / +139.0 / +160.8          +8.8 / +95.6 / +121.3
func hold SS / TT / FF      +14.1 / +11.6 / +1.5            +9.3 / +6.7 / +1.0
shift setup SS / TT / FF    +1,798.2 / +1,866.4 /           +1,800.4 / +1,856.2 /
                            +1,882.1                        +1,871.7
shift hold SS / TT / FF     +14.1 / +11.6 / +1.5            +9.3 / +6.7 / +1.0
IR drop VDD / VSS           10.7 mV, 1.53% / 9.7 mV, 1.39%  1.62% / 1.48%
                            (3 mW an SRAM added)
power at TT                 60.64 mW (24.0 added for the    61.25 mW
                            SRAMs; clock network 15.77,
                            sequential 9.34, combinational
                            7.90, SRAM macros 27.64,
                            leakage 1.52 inside these)
clock skew, port skew,      66.3 ps, 35.5 ps, 55.7 ps       73.7, 23.6, 59.3 ps
clock slew
wire, vias                  826,147 um, 1,510,138           839,064 um, 1,523,157
4K symbol, 32K share        30,451 cycles, 60.6%            30,451, 60.6%
coverage lines / branches   98.74% / 97.86%                 99.00% / 98.28%
synthesized cells           135,144                         135,212
==========================  ==============================  ==============================

``--record`` wrote these figures to ``runs/signoff.csv`` (r26's before).

``rtl`` again stopped at its 30-minute search in the whole run, with the
pattern of r26 and r16 to r20 (277 registers of the RTL and 137 of the
netlist without a partner). ``signoff run signoff/zurna_ofe.toml --only
rtl -j 15 --out build/signoff/rtl``, started at 21:25 on the same database
while the whole run was in its single-thread timing audits::

  PASS  rtl          7 of 7 items passed, 1345 s
        note: not a full proof: 4 of 66813 compare points rest on 20000 random cycles (u_loops.symbol_length[0], u_loops.symbol_length[1], u_p1.lead_start[0] and 1 more)
        note: nothing fails under the pending row zurna_ofe:rtl in signoff 1.6d: remove the row if its fault is mended

The row stays, since the whole run, which is the sign-off, still fails
under it; its reason now names r28's runs.

The slew miss
-------------

A scratch path report of r28's ``6_final.odb`` with the flow's own
extraction (``6_final_slow.spef``) and a design-wide limit of 250 ps
lists ``scan_out_buffer_1/Y`` at 325.32 ps, the sign-off's figure, so the
flow's extraction sees the miss as well. The pin is the output of an LVT
BUFx2 at (142.8, 45.9) um that drives the ``scan_out[1]`` port on the chip's
edge. The repair on the routed wires repairs slew with 5% in hand on the
wires extracted before it routes the whole block again; no stage after that
second route looked at slew. r26's worst slew in sign-off was 316.2 ps.
The next worst cell pins in that list lie at 303.6 ps and below.

The new ``slew`` stage (``flow/scripts/eco_slew.tcl``, ``5_6_slew.odb``,
between ``align`` and ``fill``), run by ``make slew`` from 21:50 to 22:22
beside the sign-off run::

  eco_slew: 1 pins within 5.0% of the 320 ps limit at SS
  eco_slew: kept scan_out_buffer_1 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for scan_out_buffer_1/Y at 325.3 ps; setup through it 231.1 to 254.4 ps, hold 157.6 to 153.6 ps
  eco_slew: 1 swaps kept, 0 pins within the margin after them

Fill, GDS and views were not run after it in this session, because the
sign-off run was still reading the final files that they write; ``make
signoff`` on this build runs them first. No sign-off figure exists for the
swapped database yet.
