r17: chains ordered by clock group, the aligned hclk tree and the post-route repair
===================================================================================

The fourth full pass, from an empty build folder. Its changes against r16,
each from one of r16's sign-off findings:

* Each scan chain is ordered again after the tree, so that flops on one
  clock net follow each other (41544bb). In r16, 11,502 of the 13,208 hold
  buffers of the tree stage sat on scan inputs, every one of them on a link
  between two clock nets.
* The ``hclk`` tree is delayed to the ``clk`` latency at the tree stage,
  with HB cells chosen at both corners (2b36eea). In r16 the trees lay 300 ps
  apart in the shift mode, and the shift hold buffers on the ``zo_cdc``
  crossing took it 604.3 ps past its functional bound.
* Design repair at global route limits fanout to 24 and keeps 15% of slew and
  10% of capacitance in hand, and runs once more after the last hold repair;
  every net is routed globally again at the end of the stage (c78c908,
  f545b0d).
* The repair after detailed routing refreshes the global routes between its
  steps, repairs setup by sizing only, holds back a net on RSZ-0074 and
  reports any step that it gives up (8adbba6).
* Every stage ties the supply pins of dont_touch cells (7309603).

Synthesis to placement ran at b4ef837, 8 threads. The tree stage ran at
d6d3bc9. Global route ran with the ``grt.tcl`` of f545b0d, and detailed
route with the ``route_repair.tcl`` and ``clock_align.tcl`` of 7916482
copied into the run's worktree before the routing session reached them.
Moving two procs from ``scan_stitch.tcl`` to ``scan_chains.tcl`` after
placement changed no command, so the placed database was kept (its files
touched to stay current).

Placement
---------

137,086 instances, as in r16, and the same placement: setup at SS with
placement parasitics and ideal clocks is -2.8 ps in ``func``
(``u_fft/u_twiddle``) and +2,003.2 ps in ``shift``.

Clock tree
----------

The tree and its balancing are those of r16 (1,705 groups, 2,333 delay
cells, clk groups 383.2 to 418.6 ps at SS). The alignment then put five
HB4xp67 and one HB1xp67 ahead of the ``hclk`` root::

  align_fabric_clock: clk - hclk mean latency 298.4 ps at SS, 187.5 ps at FF, 0 cells
  align_fabric_clock: clk - hclk mean latency 62.2 ps at SS, 58.1 ps at FF, 4 cells
  align_fabric_clock: clk - hclk mean latency 3.3 ps at SS, 25.7 ps at FF, 5 cells
  align_fabric_clock: clk - hclk mean latency -18.5 ps at SS, 14.1 ps at FF, 6 cells

and the chains were ordered again::

  scan_reorder: 16 chains, links between clock nets 14027 before and 3344 after,
  chain wire 31760 um before and 57493 um after, 0 chain buffers removed

Hold repair inserted 4,726 buffers in the repair constraint and 94 in the
shift mode, against 13,208 and 23 in r16. ``make hold-buffer-report`` on
``4_cts.odb``:

====================  ===========  ===========
load                  r16 buffers  r17 buffers
====================  ===========  ===========
scan input (SI)       11,506       2,613
functional D          617          650
SRAM input            333          346
other cell input      775          1,211
total                 13,231       4,820
area (um2)            1,350.4      491.9
====================  ===========  ===========

No chain link between two flops of one clock net has a buffer in either
run. Of the 3,335 links between two ``clk`` nets that remain, 2,604 are
buffered. 648 of the functional D buffers follow an input port, where the
minimum input delay is 0 at the mean clock arrival.

The clock report of the stage database (placement parasitics, run apart
from the flow) found the alignment 56.5 ps late at SS::

  check_clock_balance: SS mean latency clk 398.1 ps, hclk 454.6 ps, hclk - clk +56.5 ps, outside 40.0 ps
  check_clock_balance: FF mean latency clk 245.3 ps, hclk 249.4 ps, hclk - clk +4.1 ps, within 25.0 ps

The alignment had measured each new cell on nets without parasitics, and a
cell then looks about 15 ps short at SS. ``clock_align.tcl`` now estimates
the two nets that each step changes and may take off the cell next to the
port (7916482). On this database it takes off the HB1xp67 and ends at
-30.7 ps at SS and +9.2 ps at FF; the post-route repair runs the same steps
on the extracted wires. The ``hclk`` skew of 106.5 ps in this report comes
from the lock-up latch ``scan_lockup_2`` alone, whose falling edge is counted
against the rising edge of the flops (552.5 ps against 446.0 to 469.6 ps for
the 110 flops).

Stage time 26.2 minutes. Slack at the end of the stage, placement
parasitics:

======  ========  ==========  ========
corner  setup     setup       hold
        WNS (ps)  TNS (ps)    WNS (ps)
======  ========  ==========  ========
SS      -81.3     -126.5      +12.1
FF      -21.8     -21.8       +3.6
======  ========  ==========  ========

Global route
------------

No congested place before or after repair, 0 antenna nets, 53.1 minutes
with other runs on the machine. Design repair inserted 2,358 buffers in
1,408 nets, nearly all for the fanout limit. Hold repair then needed 100
and 7 buffers. Global route wire: 1,048,686 um before repair, 1,081,265 um
after.

======================  ======  ========  ==========  ========
point                   corner  setup     setup       hold
                                WNS (ps)  TNS (ps)    WNS (ps)
======================  ======  ========  ==========  ========
routed, before repair   SS      -48.4     -2,418.8    -6.0
                        FF      +69.3     0           -2.1
end of stage            SS      -57.7     -524.3      +16.6
                        FF      +65.7     0           +5.9
======================  ======  ========  ==========  ========

The crossing group meets its bound (+12.9 ps at SS, ``u_cdc/reg_addr[2]``
to ``u_regs/p1_thresh[28]``, with one hold buffer of the tree stage on it).
The worst ``clk`` paths end in ``u_fft/u_cmul_upper/product_i[*]``: the last
cell, an AO21x1, drives a 55 um wire to its flop (24.3 fF, 316 ps of slew),
which the placement already had.

Detailed route and the repair on its wires
------------------------------------------

Detailed routing took 68.7 minutes at 14 threads, with the CI dry run on the
machine: 23,856 violations after the first iteration (r16: 4,729), 3,779
after the second and 0 after the ninth, with 824,613 um of wire and
1,497,748 vias. The extra violations of the first iteration came with the
2,358 fanout buffers and the longer chain wires, and were gone by the fourth
iteration. Slack with the extracted wires, before the repair:

======  ========  ==========  ========  ========
corner  setup     setup       hold      hold
        WNS (ps)  TNS (ps)    WNS (ps)  TNS (ps)
======  ========  ==========  ========  ========
SS      -26.7     -87.8       -22.5     -67.7
FF      +94.6     0           -13.4     -223.9
======  ========  ==========  ========  ========

The repair in the routing session then ran every step to its end, with no
RSZ-0074 and no step given up (``5_3_eco_steps.txt``)::

  eco: 85 slew and 0 capacitance misses
  [INFO RSZ-0038] Inserted 13 buffers in 21 nets.
  [INFO RSZ-0051] Resized 4 instances: 3 up, 0 up match, 0 down, 1 VT
  eco: pass 1, 0 hold buffers on failing crossing paths
  align_fabric_clock: clk - hclk mean latency -73.8 ps at SS, -9.5 ps at FF, 0 changes
  align_fabric_clock: hclk_delay_6 (HB1xp67_ASAP7_75t_L) taken off
  align_fabric_clock: clk - hclk mean latency -47.7 ps at SS, 4.0 ps at FF, 1 changes
  [INFO RSZ-0032] Inserted 20 hold buffers.
  [INFO RSZ-0032] Inserted 7 hold buffers.
  eco: 56 slew and 0 capacitance misses left
  eco: 321 nets to route again

The second detailed route took the 321 nets from 1,256 violations to 0 in
five iterations (824,202 um of wire, 1,498,384 vias). Note added with r18:
the M2 patches that r17's final database lacked (below) were dropped before
this route, by ``extract_parasitics``, which orders every wire of the block
anew; neither route dropped them (``r18_eco_reroute``). The whole step took
57.3 minutes. The alignment stopped between the steps of whole cells, 47.7
ps late at SS, where an HB3xp67 in place of one HB4xp67 would have met both
corners; the step that changes a cell is committed since (8f99c2a), not yet
run. Slack with the extracted wires after the repair (``5_3_eco_slack.txt``):

======  ========  ==========  ========  ========
corner  setup     setup       hold      hold
        WNS (ps)  TNS (ps)    WNS (ps)  TNS (ps)
======  ========  ==========  ========  ========
SS      -9.0      -9.0        +8.9      0
FF      +112.7    0           +2.3      0
======  ========  ==========  ========  ========

Fill placed 632,442 fillers, and ``connect_supplies`` tied the 2,353
dont_touch cells. The GDS check found the keep-out clear on M1 to M9 and V0
to V8.

.. image:: pictures/r17_place.png
   :alt: zurna_ofe after placement, cells coloured by unit

.. image:: pictures/r17_cts.png
   :alt: zurna_ofe after the clock tree, cells coloured by unit

.. image:: pictures/r17_grt.png
   :alt: zurna_ofe after global route, cells coloured by unit

Sign-off
--------

``signoff run signoff/zurna_ofe.toml --record`` (signoff 1.6d) ran on the
final database from the run's worktree, alone on the machine until its
``rtl`` check had reported; the views and the own checks ran after that. The
pending list of the worktree held the r16 rows for slack, electrical and ir,
without the grid and rtl rows.

* slack: 35 of 36 items pass. Setup in ``func`` at SS misses by 9.0 ps on one
  of 44,961 endpoints, ``u_mem_rd/u_main/read_index[2]`` to
  ``u_mem_rd/ms_q[0]``. The crossing, which r16 missed by 604.3 ps at SS and
  145.4 ps at TT, is met, and hold is met in both modes at SS, TT and FF
  (r16: -3.2 ps at FF).
* electrical: slew over the 320 ps limit on 7 pins at SS, 35 at TT and 56 at
  FF (r16: 157, 147 and 214), the worst at
  ``u_resamp/u_farrow_i/_07270_/A`` (325.3 ps at SS, 376.9 ps at FF). The
  repair after routing counted the same 56 pins when it ended. Capacitance
  is met.
* lvs: 6 of 7 items pass. 16 wires of the database are missing from the
  GDS, on M2 (the first at 142.494, 46.557 um). The DEF holds a 3 nm M2 stub
  with no extension there (``( 142500 * ) ( 142497 * 0 )``), and KLayout warned
  19 times that it joined a path with a short first or last segment (r16:
  none). Reading the paths joined (KLayout's ``joined_paths``) removed the
  warnings, but its GDS held no via instances and failed the keep-out check
  with 594 M1 and 593 V0 shapes 9 nm into the keep-out, so the flow does
  not use it, and no sign-off check ran on that GDS.
* drc: 2 of 8 items pass. Besides the 16 missing wires, five rules that
  stock blocks never break and r16 did not break fail in the sampled
  windows: V1.M2.EN.2 (enclosure of V1 by M2 on one side, 42,837),
  M3.S.6 (3,029), M2.S.6 (412), V1.S.3 (9) and M4.S.2 (4). They are spread
  over the whole core. The router found no violation. The cause is not
  found; the GDS stream of short segments is the first suspect. (Note added
  with r18: the cause is the extraction in the repair stage, which drops the
  router's M2 patches; see ``r18_eco_reroute``.)
* rtl: 2,820 of 21,313 registers and ``u_p1.u_lag0.u_macro/we_in`` differ,
  as in r16, after 3,490 s. A probe of r16's netlists found that the check's
  search for registers that synthesis merged or renamed stops after 30
  minutes of wall clock, whatever ``patience`` says, and then reports the
  unpaired registers as different without a note. Each of r16's stage
  netlists, the final one included, passed the check run alone (1,010 to
  1,523 s). The same check run alone on r17's final database afterwards
  (``signoff run --only rtl -j 2``, with the views stage beside it) passed
  all 7 items in 1,255 s, with 2 of 65,444 compare points
  (``u_loops.symbol_length[1:0]``) resting on 20,000 random cycles as in
  r15. The failure of the whole run is a fault of the check's time limit,
  listed as such.
* grid: passes all 7 items; the supply pins of the 2,353 dont_touch cells are
  on their nets (r16: 4,706 pins on no net).
* power: passes; the cells of the instance report sum to 56.2 mW at TT,
  without the SRAMs.
* clocks, sdc, constrained, exceptions, macros, corners, parasitics,
  placement, gatesim, equiv, crossings, mutants, coverage, bench, structure,
  design, size and lock pass.
* ir: the worst static drop is 9.91 mV, 1.42%, on VDD and 8.87 mV, 1.27%, on
  VSS (r15: 3.12%), within the 3% limit. The check failed only because the
  worktree's pending list still held the r16 row for ir ("nothing fails
  under the pending row zurna_ofe:ir: remove the row"); the project's list
  no longer holds it.
* routing had not reported when this record was written, about 2.5 hours
  into the run, so the verdict and ``runs/signoff.csv`` of this run are not
  here.

Worst slack of each mode and corner, from the run's timing reports, in ps:

=====  ======  ========  ========
mode   corner  setup     hold
=====  ======  ========  ========
func   SS      **-9.0**  +8.9
func   TT      +89.7     +7.1
func   FF      +112.6    +2.3
shift  SS      +1,665.2  +8.9
shift  TT      +1,788.1  +7.1
shift  FF      +1,852.3  +2.3
=====  ======  ========  ========

Own checks on the final database
--------------------------------

Run after the sign-off run's ``rtl`` check had reported, from the final
database and the SPEF of each corner (``make views clock-report-final
loops-final scan-shift-final layout-picture check-slvt``, and
``check-clock-balance`` and ``hold-buffer-report`` by hand).

* Clock latencies with extracted wires (``6_final_clocks.txt``):

  =====  ======  =====  ========  =========  ========  =========
  clock  corner  sinks  min (ps)  mean (ps)  max (ps)  skew (ps)
  =====  ======  =====  ========  =========  ========  =========
  clk    SS      21234  342.8     381.3      419.7     76.9
  clk    FF      21234  219.7     240.3      273.5     53.8
  hclk   SS      111    419.7     429.3      524.7     104.9
  hclk   FF      111    231.4     236.5      269.3     37.9
  =====  ======  =====  ========  =========  ========  =========

  The ``clk`` spread grew from r16's 60.6 ps at SS; its cause is not yet
  read from the paths. The ``hclk`` maximum is again the lock-up latch.
* Clock balance: FAIL at SS, ``hclk`` 48.0 ps behind ``clk`` against 40 ps;
  FF -3.8 ps against 25 ps.
* Hold buffers of the final database: 4,954 (505.6 um2), 2,644 of them on
  chain links, none between flops of one clock net.
* Loops: all 2,387 register-to-itself paths positive, worst +121.3 ps; loop
  A +432.4 ps, loop B +567.2 (guard), +566.8 (P1 prefix), +624.4 ps (P1
  postfix), each a single cycle.
* Scan shift through all 16 chains of the final netlist: PASS.
* SLVT share 11.6% of the cells (9.6% of their area); utilization 53.9% over
  the core less the keep-out.

.. image:: pictures/r17_layout.png
   :alt: zurna_ofe final GDS, routing layers M2 to M9

Before and after
----------------

==============================  ===================  ===================
figure                          r16                  r17
==============================  ===================  ===================
func setup WNS at SS            -604.3 ps            -9.0 ps (1 endpoint)
func setup WNS at TT            -145.4 ps            +89.7 ps
hold WNS at FF                  -3.2 ps              +2.3 ps
slew misses SS / TT / FF        157 / 147 / 214      7 / 35 / 56
supply pins on no net           4,706                0 (grid passes)
hold buffers, final             about 13,700         4,954
buffered chain links            11,590               2,644
hclk - clk mean at SS, final    -298.4 ps            +48.0 ps
clk skew at SS, final           60.6 ps              76.9 ps
LVS / DRC                       pass / pass          fail / fail
==============================  ===================  ===================
