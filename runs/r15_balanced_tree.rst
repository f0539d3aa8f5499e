r15: memories mapped to flops, cloned gates and a balanced tree
===============================================================

The second full pass. Three changes against r14, each from one of its
reports:

* Synthesis maps every memory to flops before ``synth`` (a7f83ee). In r14
  the memory passes had widened register arrays (``sample [1:7]`` of
  ``zo_p1`` became two 64-bit words) and dropped their constant bits, so
  flops bore the names of other RTL registers and the rtl check could not
  pair 3,220 of them. ``signoff run --only rtl`` on the new synthesized
  netlist (a configuration outside the repository, ``files.odb`` at
  ``1_synth.odb``) passed 7 of 7: 21,475 of 21,477 registers proved, the
  other two on random runs with no difference, 984 of 984 SRAM inputs.
* The core is fixed at the frozen outline (d703913). Sized from the new
  synthesis, it came out 0.108 um narrower.
* Clock gates are hoisted onto the root clock and cloned by location, the
  trees are built on the root nets alone, and a balancing step delays the
  early groups (286b264). Hold is repaired in the shift mode as
  well, where ``hclk`` and ``clk`` are one clock, and design repair runs
  again after hold repair at global route.

r15 ran on a machine that has since been replaced, from worktrees whose
commits did not land; their script changes are committed again, unchanged
as far as the recovered work tree shows, as a7f83ee, d703913 and 286b264.
Synthesis ran with the change of a7f83ee (4 threads), floorplan to
placement with that of d703913, the tree with that of 286b264, 8 threads.

Placement
---------

137,071 instances after placement. Standard cells take 19,594.0 um2, 57.4%
of the core less the keep-out (53.9% with the synthesized area). Setup at
SS with placement parasitics and ideal clocks: -2.8 ps in ``func`` (one
endpoint in the FFT twiddle) and +2,003.2 ps in ``shift``. Scan: 16 chains
of 1,333 or 1,334 flops, one lock-up latch.

.. image:: pictures/r15_place.png
   :alt: zurna_ofe after placement, cells coloured by unit

Clock tree
----------

Trials on the r14 placement, tree only, placement parasitics, clock report
at SS (``flow/scripts/clock_report.tcl``):

==  ====================================================  ======  ======  ======
id  tree                                                  min     max     skew
                                                          (ps)    (ps)    (ps)
==  ====================================================  ======  ======  ======
e2  r14: gates as tree sinks, no insertion delay          221.4   664.7   443.4
t1  gates hoisted and cloned to 24 flops (ICGx2),         413.1   517.6   104.5
    builder's insertion-delay balancing
t2  as t1, no insertion delay                             287.3   487.7   200.4
t5  cloned to 16 flops (ICGx3), trees on the root nets    286.6   402.0   115.5
    only, no insertion delay
b6  t5, then the balancing step                           393.4   424.5   31.1
==  ====================================================  ======  ======  ======

In t2 the builder still put a two-level tree below each clone, so a gated
flop sat one gate and two buffers below a leaf (+70 ps). With the trees on
the root nets only (t5), a gated flop is one gate below a leaf, about 42 ps
after an ungated flop, and the spread comes from the depth of the gates and
leaves in the tree. The balancing step closes that by delay buffers: a BUFx2
ahead of a gate's clock pin adds about 16 ps, a BUFx6f ahead of a leaf's
ungated flops about 19 ps. In b6 a BUFx6f ahead of an SRAM pin added 90 ps
and 184 ps of slew, so SRAMs are now delayed ahead of their own clock
buffer (12 to 17 ps a cell).

In r15 the clone step split 241 gates into 1,356 (1,115 clones), 12 gates
were hoisted off ``u_p1/u_gate``, and design repair buffered the enables
(188 buffers). The balancing step found 1,705 groups from 292.0 to 403.7 ps
and took them to 395.3 to 417.5 ps with 6,778 delay cells in three rounds.

Slack, placement parasitics:

==============  ======  ========  ========  ========  ==========
point           corner  setup     setup     hold      hold
                        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
==============  ======  ========  ========  ========  ==========
after the tree  SS      -85.3     -2,617.4  -65.7     -20,694.5
                FF      +221.5    0         -41.0     -32,427.0
end of stage    SS      -3.0      -3.0      -7.0      -7.0
                FF      +219.3    0         -6.3      -8.7
==============  ======  ========  ========  ========  ==========

Hold repair in the repair constraint inserted 12,678 buffers for 12,743
endpoints (area +4.2%) and stopped at +6.6 ps (RSZ-0064); the shift pass
added 3. In r14 the same step stopped at -273.7 ps after 15,955 buffers.
Stage time 23.5 minutes.

Clock latencies at the end of the stage (``4_cts_clocks.txt``):

=====  ======  =====  ========  =========  ========  =========
clock  corner  sinks  min (ps)  mean (ps)  max (ps)  skew (ps)
=====  ======  =====  ========  =========  ========  =========
clk    SS      21234  378.2     410.3      465.7     87.5
clk    FF      21234  244.1     253.3      277.4     33.3
hclk   SS      111    95.0      99.3       114.6     19.6
hclk   FF      111    55.1      58.1       66.6      11.5
=====  ======  =====  ========  =========  ========  =========

All eight SRAM clock pins lie within 13 ps of the mean at SS. The highest
clock pin slew is 73.1 ps at SS. Of the 21,234 sinks 20,950 lie between 380
and 430 ps at SS; the 39 over 440 ps are in four gate groups of
``u_mem_rd`` (the guard FIFOs and ``_6321_``), whose delay chains
legalization moved away from their gates. The plan's skew target of 35 ps
is met at FF and missed at SS by these groups; the insertion target of
300 ps is missed by about 110 ps, the price of delaying every group to the
latest one.

.. image:: pictures/r15_cts.png
   :alt: zurna_ofe after the clock tree, cells coloured by unit

Global route
------------

18.1 minutes (r14: 73.9). 1,062,472 um of wire on M2 to M7, no congested
place before or after repair, 0 antenna nets.

======================  ======  ========  ========  ========  ========
point                   corner  setup     setup     hold      hold
                                WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======================  ======  ========  ========  ========  ========
after route, no repair  SS      -54.4     -1,494.9  -12.4     -34.2
                        FF      +220.0    0         -10.3     -65.1
end of stage            SS      -2.1      -4.2      +6.0      0
                        FF      +213.7    0         +1.2      0
======================  ======  ========  ========  ========  ========

Setup repair found 131 failing endpoints and inserted 59 buffers. Hold repair
found 242 failing endpoints in the repair constraint and 1 in the shift
mode, against 4,319 in r14. The design repair after hold repair found 2
slew misses and fixed neither; they are left for sign-off to name.

.. image:: pictures/r15_grt.png
   :alt: zurna_ofe after global route, cells coloured by unit

Detailed route, fill and GDS
----------------------------

Detailed route took 49.4 minutes at 14 threads (r14: 67.2): 2,891
violations after the second iteration, none at the end, 1,521,315 vias, and
the router's antenna check found 0 net and 0 pin violations. Fill placed
595,908 filler cells in 1.8 minutes and renamed 6,786 nets that bore the
name of an instance, nearly all the delay cells of the balancing step, whose
cell and output net share a name. ``gds_check.py`` found nothing on M1 to
M9 or V0 to V8 over the keep-out. The views stage wrote the SPEF, Liberty
and LEF abstract of each corner in a session of its own. SLVT share and
utilization, as the flow prints them at its end: utilization 53.9% of the
core less the keep-out with the synthesized area.

Own checks on the final database
--------------------------------

Run beside the sign-off run, from the final database and the SPEF of each
corner (``make clock-report-final loops-final scan-shift-final
layout-picture check-slvt``).

* Clock latencies with extracted wires (``6_final_clocks.txt``):

  =====  ======  =====  ========  =========  ========  =========
  clock  corner  sinks  min (ps)  mean (ps)  max (ps)  skew (ps)
  =====  ======  =====  ========  =========  ========  =========
  clk    SS      21234  374.0     408.1      545.6     171.6
  clk    FF      21234  232.5     254.0      323.6     91.1
  hclk   SS      111    95.2      100.4      113.9     18.7
  hclk   FF      111    55.1      59.0       66.4      11.3
  =====  ======  =====  ========  =========  ========  =========

  Against the tree stage's estimate (87.5 ps), the routed wires widen the
  spread: 20,717 of the 21,234 sinks lie between 370 and 450 ps at SS, and
  the 131 over 470 ps sit in a few gate groups of ``u_mem_rd`` whose delay
  chains legalization moved away from their gates (``_4686__clone7`` of the
  third guard FIFO at 545.6 ps). The balancing works on placement
  parasitics and cannot see this; a balancing pass on the routed database is
  the next step. The SRAM clock pins lie within 19 ps of the mean; the
  highest clock pin slew is 79.9 ps at SS.
* Loops, SS, extracted wires: all 2,387 register-to-itself paths positive,
  the worst +121.6 ps (``u_mem_rd`` guard FIFO word count); loop A +437.1
  ps, loop B +569.4 ps (guard), +570.1 ps (P1 prefix), +621.4 ps (P1
  postfix), each a single cycle.
* Scan shift of the final netlist: the first attempt stopped because the
  simulation had no model of ICGx3, the cell of the cloned gates; with the
  model added (a copy of the ICGx1 model), all 16 chains pass, no mismatch.
* SLVT share: 15,328 of 152,902 standard cells, 10.0% (8.5% of their area).
* Utilization: 53.9% of the core less the keep-out with the synthesized
  area.

.. image:: pictures/r15_layout.png
   :alt: zurna_ofe final GDS, routing layers M2 to M9

Whole sign-off run
------------------

``signoff run signoff/zurna_ofe.toml --record`` (signoff 1.6d) on the final
database and GDS, from the run's worktree (the scripts of 286b264) with the lock files
beside it, started as soon as the views existed. Worst slack of each clock
group, in ps, from the run's timing reports:

=====  ======  =========  ========  ==========  ========
mode   corner  clk setup  hclk      clk hold    hclk
                          setup                 hold
=====  ======  =========  ========  ==========  ========
func   SS      +8.9       +719.9    **-11.5**   +30.5
func   TT      +160.1     +856.2    **-11.0**   +16.7
func   FF      +215.2     +932.1    **-10.8**   +8.8
shift  SS      +2,008.7   +1,832.7  **-284.7**  +30.5
shift  TT      +2,116.2   +1,858.4  **-220.4**  +16.7
shift  FF      +2,102.2   +1,874.0  **-187.5**  +8.8
=====  ======  =========  ========  ==========  ========

The ``zo_cdc`` max-delay paths have +274.9 ps at SS. Against r14, setup at
SS went from -302.5 ps to +8.9 ps, and no setup endpoint fails in any mode
or corner.

* Shift hold: 271 endpoints at SS (TNS -53.3 ns), from the ``hclk`` hold
  registers of ``u_cdc`` to the data pins of ``u_regs`` (worst
  ``reg_wdata[29]`` to ``cp_wdata[29]``). In shift both ports carry one
  clock, and the ``clk`` tree now lies about 300 ps after ``hclk``. The
  flow's hold repair in ``shift.sdc`` found one endpoint, because holding
  ``scan_en`` high by case analysis turns off the data pin checks of the
  scan flops, which sign-off still times. A repair constraint that times
  these pins, or an ``hclk`` tree delayed to the ``clk`` latency, is the
  fix; neither was run.
* Func hold: 2, 3 and 9 ``mem_rd_rsp_data`` inputs at SS, TT and FF, about
  -11 ps, at the ``u_mem_rd`` response registers, which sit about 100 ps
  after the mean clock arrival that the port budgets follow.
* Electrical: 139 pins over the 320 ps slew limit at SS, 54 at TT and 118
  at FF, the worst at the SE pins of the cloned gates of the ``u_mem_rd``
  guard FIFOs (355.8 ps); capacitance met. ``scan_in[2]`` meets logic with no
  port buffer: a repair step removed it.
* clocks: clock pin slew met; port registers up to 99.9 ps off the mean at
  SS (184 of 731), 68.5 ps at TT and 51.5 ps at FF, the worst at
  ``u_mem_rd/response_data[238]`` (508 ps against a mean of 408 ps).
* rtl: every register and SRAM input matches the RTL; 2 of 65,444 compare
  points (``u_loops.symbol_length[1:0]``) rest on 20,000 random cycles. The
  check reported FAIL only because its pending row of r14 was still in the
  list, which then had to go.
* Passed: lock, size, design, structure, bench, coverage, mutants, equiv,
  crossings, placement, lvs, drc, parasitics, corners, power, exceptions,
  constrained, sdc.
* ir: **3.12% on VSS and 3.12% on VDD** (21.9 and 21.8 mV) against 3%, at
  ``clock_delay_2293`` near (223, 41) um in the FFT area, where the
  balancing step stacked its delay chains on their gates and legalization
  packed them together (r14: 1.69% and 1.55%).
* power: 68.9 mW at TT (r14: 49.8 mW), of which the clock network takes
  26.4 mW (r14: 6.8 mW): the 6,778 delay cells and the 1,356 clone gates
  toggle every cycle.
* routing: 0 opens of 154,207 signal nets, 0 shorts, 0 rule violations, no
  net above M7, 804,695 um of wire.

Verdict, with ``runs/signoff.csv`` written (15 figures)::

  SIGNOFF FAIL zurna_ofe (not signed off): 23 passed; failed: rtl, ir;
  open: slack, clocks, electrical; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

rtl failed only on its stale pending row, which is now removed. ir is a new
miss and now has its row. The balancing step thus bought setup closure and
a clock slew within limits at the cost of 19.5 mW of clock power and the IR
margin. The next tree should reach the same skew with fewer cells: a
stronger, shallower tree with the gate clones placed nearer the leaves, the
delay spread over the chain's path instead of stacked at the gate, and the
last balancing done on the routed database.
