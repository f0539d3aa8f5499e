r16: hold-buffer balancing, denser M5 straps and the shift-mode crossing
=======================================================================

The third full pass, on a new machine with an empty build folder. Its
changes against r15, each from one of r15's sign-off findings:

* The balancing step delays the early clock groups with the kit's hold
  buffers HB1xp67 to HB4xp67 instead of chains of BUFx2 and BUFx6f
  (7a364c1, 5657cf1, d084ca8, d150205), and every cell of the clock
  networks is set FIRM once legalized. r15 had 6,778 delay cells, 26.4 mW
  of clock power and a 3.12% static drop at the packed chains.
* The M5 straps are 5.4 um apart instead of 10.8 um (0837712).
* Every ``scan_in`` port gets a port buffer at stitching, and the input port
  buffers are dont_touch except during hold repair (0837712, 6356b16).
* Design repair at global route runs with ``scan_en`` and ``scan_mode``
  free, and the shift hold repair with ``scan_en`` free and without the
  functional crossing exceptions, which ``read_sdc`` keeps from the SDC read
  before (7a364c1, 06c011e).
* Detailed routing is followed by a repair on the extracted wires in the same
  session (e5a3341, 2db76f5).

Synthesis ran at 286b264, floorplan to power grid at 0837712, placement at
d18a0eb, the tree at 6356b16, global and detailed route at 06c011e with the
repair script of 2db76f5, 8 threads (14 for detailed routing). A clean-clone
CI run of d150205 passed in 3,491 s (58 minutes, with the flow running beside
it).

Placement
---------

137,086 instances, 15 more than r15 (the ``scan_in`` buffers). Standard
cells take 19,592.6 um2, 57.4% of the core less the keep-out. Setup at SS
with placement parasitics and ideal clocks: -2.8 ps in ``func``, as in r15.
405 input port buffers were set dont_touch.

.. image:: pictures/r16_place.png
   :alt: zurna_ofe after placement, cells coloured by unit

Clock tree
----------

The balancing step found the same 1,705 groups as r15 (clk 292.0 to 403.7
ps at SS) and took them to 383.2 to 418.6 ps with 2,333 cells in three
rounds, against 6,778 in r15:

======================  =====
cell                    count
======================  =====
BUFx6f (leaf drivers)   341
HB4xp67                 199
HB3xp67                 955
HB2xp67                 482
HB1xp67                 356
======================  =====

The hold buffers gave 1.24 times their nominal delay ahead of a gate and
1.13 times at a leaf in the first round. A first trial on the same tree that
aimed at 85% of each gap overshot the target in 201 groups; at 70% 12 groups
ended later than the target. 4,267 clock network cells were then set FIRM.
Hold repair inserted 13,208 buffers in the repair constraint and 23 in the
shift mode. Stage time 26.0 minutes.

Clock latencies at the end of the stage (``4_cts_clocks.txt``, placement
parasitics):

=====  ======  =====  ========  =========  ========  =========
clock  corner  sinks  min (ps)  mean (ps)  max (ps)  skew (ps)
=====  ======  =====  ========  =========  ========  =========
clk    SS      21234  367.0     398.1      414.0     47.0
clk    FF      21234  235.4     245.3      264.4     29.0
hclk   SS      111    91.1      98.9       117.0     25.9
hclk   FF      111    53.7      57.7       66.3      12.7
=====  ======  =====  ========  =========  ========  =========

Against r15 (87.5 ps at SS, 33.3 ps at FF), the spread at SS is about half.
The highest clock pin slew is 73.6 ps at SS. The SRAM clock pins lie within
6.1 ps of the mean.

.. image:: pictures/r16_cts.png
   :alt: zurna_ofe after the clock tree, cells coloured by unit

The shift hold repair of this stage still missed the ``zo_cdc`` crossing. A
probe on ``4_cts.odb`` found ``u_regs/cp_wdata[7]`` at -283.2 ps in
``shift.sdc`` read alone, and no path at all once ``flow.sdc`` had been read
first: the functional ``set_false_path -hold`` between the clocks stays in the
session. The global route stage of 06c011e removes those exceptions first.

Global route
------------

30.4 minutes, no congested place before or after repair, 0 antenna nets.
The shift hold repair now found the crossing (269 endpoints) and inserted
321 hold buffers, on the address and write data nets of ``zo_cdc`` that feed
the register decode. Those paths are bounded in ``func`` to one ``clk``
period, ignoring latency, and the buffers took them far past it:

===========================  ======  ========  ==========  ========
point                        corner  setup     setup       hold
                                     WNS (ps)  TNS (ps)    WNS (ps)
===========================  ======  ========  ==========  ========
routed, before repair        SS      -54.6     -1,508.6    -0.9
                             FF      +190.9    0           +5.7
end of stage                 SS      -635.6    -70,316.2   +11.0
                             FF      +88.8     0           +9.7
===========================  ======  ========  ==========  ========

The worst path runs from ``u_cdc/reg_addr[10]`` through 12 HB4xp67 cells
to ``u_regs/cp_count[27]`` in 1,499 ps against 863 ps. The ``clk`` group
itself misses by at most 2.9 ps at SS (``u_fft/u_twiddle``), and ``hclk``
has +706.6 ps. The cause is the
300 ps between the two trees in the shift mode, where both ports carry one
tester clock: hold buffers cannot close it on paths that the functional mode
bounds. The fix is to delay the ``hclk`` tree to the ``clk`` latency, which
52b54f0 now does at the tree stage.

.. image:: pictures/r16_grt.png
   :alt: zurna_ofe after global route, cells coloured by unit

Detailed route and the repair on its wires
------------------------------------------

Detailed routing took 66.2 minutes at 14 threads (r15: 49.4, this time with
other runs on the machine): 4,729 violations after the first iteration, 0 at
the end, 785,559 um of wire and 1,496,609 vias, and the router's antenna
check found 0 violations. Slack with the extracted wires, in ``func.sdc``:

======  ========  ==========  ========  ========
corner  setup     setup       hold      hold
        WNS (ps)  TNS (ps)    WNS (ps)  TNS (ps)
======  ========  ==========  ========  ========
SS      -604.3    -476,973.4  +0.9      0
FF      -151.3    -11,597.3   -6.3      -37.1
======  ========  ==========  ========  ========

The repair in the routing session then counted 233 slew misses and stopped
in ``repair_design`` with ``RSZ-0074`` (failed to build tree from global
routes for ``u_fft/u_twiddle/_04188_``), with the resizer told to estimate
changed nets from global routes. The same sequence had passed on a small
trial design. Its steps that remove the crossing hold buffers and delay the
``hclk`` tree had been run on ``5_1_grt.odb`` in a separate session with
detailed routing stubbed out (three passes removed 113 buffers; clk 410.4 ps
against hclk 101.6 ps at SS called for four HB4xp67 cells), but never on the
routed database. The final database of r16 is therefore the unrepaired
``5_2_route.odb``, copied by hand to ``5_3_eco.odb``. The repair now
estimates changed nets from placement (52b54f0), which is not yet run.

Fill, GDS and sign-off
----------------------

Fill and GDS ran on the unrepaired routed database. ``signoff run
signoff/zurna_ofe.toml --record`` (signoff 1.6d) was started on it at once,
from the run's worktree with the lock files beside it. Worst slack of each
group, in ps, from the run's timing reports:

=====  ======  =========  ========  ========  ==========  ========
mode   corner  crossing   clk       hclk      clk hold    hclk
               setup      setup     setup                 hold
=====  ======  =========  ========  ========  ==========  ========
func   SS      **-604.3** **-3.9**  +714.9    +9.8        +29.7
func   TT      **-145.4** +129.4    +853.2    +6.5        +17.5
func   FF      +104.5     +188.6    +930.3    **-3.2**    +9.3
shift  SS      +2,871.5   +2,107.8  +1,864.4  +9.8        +29.7
shift  TT      +3,163.7   +2,104.5  +1,880.6  +6.5        +17.5
shift  FF      +3,320.6   +2,086.3  +1,891.1  **-3.2**    +9.3
=====  ======  =========  ========  ========  ==========  ========

The crossing column is the ``set_max_delay`` group of the ``zo_cdc`` paths.

* slack: setup on the crossing as above (219 endpoints at SS, 41 at TT),
  the ``clk`` group -3.9 ps at SS in ``u_fft/u_twiddle``, and hold -3.2 ps at
  FF on 4 endpoints from ``u_fft/fr_addr`` into the ``u_mem_rd`` FFT queue.
  The shift-mode crossing hold (r15: -284.7 ps) and the ``mem_rd_rsp_data``
  input hold (r15: -11.5 ps) are met.
* electrical: 157 pins over the 320 ps slew limit at SS, 147 at TT, 214 at
  FF, the worst at the SE pins of the ``u_loops`` clock gates (371.5 ps) and
  at FF in ``u_fft`` (368.2 ps). Capacitance is met and every port meets a
  buffer (at 385 of the 407 inputs a hold buffer that hold repair put at the
  port).
* clocks: every port register lies within 44.4 ps of the mean clock arrival
  at each corner, and clock pin slew is within 60 ps at TT (r15: up to 99.9
  ps off the mean). The check failed only on its stale pending row.
* grid: 4,706 supply pins on no net (below).
* ir: no figure, since the current of those 2,353 cells cannot be counted.
* rtl: 2,818 of 21,314 registers and 1 of 984 SRAM inputs
  (``u_p1.u_lag0.u_macro/we_in``) differ from the RTL; 111 RTL and 132
  netlist registers have no partner. r15 matched every register with the
  same synthesis script, and equiv (final = synthesized) and gatesim pass
  here, so the difference lies in how this layout's registers are paired or
  clocked. The cause is not yet found.
* power: 56.1 mW at TT with 3 mW for each SRAM (r15: 68.9 mW).
* routing: all 5 items pass (the router's rules, opens, shorts, wires
  inside the die, no net above M7), with 785,560 um of wire.
* Passed: lock, size, design, structure, bench, placement, coverage,
  crossings, mutants, equiv, lvs, gatesim, drc, macros, parasitics, corners,
  power, exceptions, constrained, sdc, routing, goals.

Verdict, in 106 minutes, with ``runs/signoff.csv`` written (15 figures)::

  SIGNOFF FAIL zurna_ofe (not signed off): 22 passed; failed: rtl, grid,
  clocks; open: ir, slack, electrical; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

clocks failed only on its r15 pending row, which is now removed; grid and
rtl have rows of their own.

Own checks on the final database
--------------------------------

Run beside the sign-off run, from the final database and the SPEF of each
corner (``make clock-report-final loops-final scan-shift-final
layout-picture check-slvt``).

* Clock latencies with extracted wires (``6_final_clocks.txt``):

  =====  ======  =====  ========  =========  ========  =========
  clock  corner  sinks  min (ps)  mean (ps)  max (ps)  skew (ps)
  =====  ======  =====  ========  =========  ========  =========
  clk    SS      21234  364.9     394.0      425.5     60.6
  clk    FF      21234  226.3     244.8      271.2     44.9
  hclk   SS      111    86.8      95.6       113.3     26.5
  hclk   FF      111    51.4      56.1       64.4      13.0
  =====  ======  =====  ========  =========  ========  =========

  Against r15 (171.6 ps at SS, 91.1 ps at FF, up to 545.6 ps), the firm
  clock cells kept the routed spread near the tree stage's estimate. The
  SRAM clock pins lie within 14.3 ps of the mean, and the highest clock pin
  slew is 80.4 ps at SS. The plan's 35 ps of skew and 300 ps of insertion
  are still missed.
* Loops, SS, extracted wires: all 2,387 register-to-itself paths positive,
  the worst +118.2 ps (``u_mem_rd`` guard FIFO word count); loop A +430.9
  ps, loop B +569.3 ps (guard), +569.8 ps (P1 prefix), +621.8 ps (P1
  postfix), each a single cycle.
* Scan shift of the final netlist: all 16 chains pass, no mismatch.
* SLVT share: 15,378 of 149,234 standard cells, 10.3% (8.6% of their area).

.. image:: pictures/r16_layout.png
   :alt: zurna_ofe final GDS, routing layers M2 to M9

Sign-off grid check
-------------------

The grid check of the sign-off run failed: 4,706 supply pins on no net, those
of the 2,333 clock delay cells and of the 20 input port buffers that were
still dont_touch at the end (10 of the ``scan_in`` buffers, ``scan_mode``'s
and 9 of buffer_ports'; at the other inputs hold repair had put a hold
buffer between the port and its buffer). ``global_connect`` leaves a dont_touch cell alone,
and these cells were dont_touch when it ran. Their rails abut the row rails,
so the layout itself connects them, and LVS passed. A session on the final
database tied all 4,706 pins once the dont_touch flags were cleared, and
every stage now does so (7309603, not yet run in the flow).
