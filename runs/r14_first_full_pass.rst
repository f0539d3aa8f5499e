r14: first full pass to GDS and sign-off
========================================

``make place`` and then ``make signoff`` in a clean worktree, build folder
empty at the start, 8 threads for every stage but detailed routing (14).
Synthesis through placement ran at commit 6ba544c (the flow through
placement has not changed since); the tree at ec2440a; global route at 181ab6d, after the first global
route was stopped during its hold repair (below); detailed routing and all
that follows at ec75643, after the first detailed route had stopped at its
first command (DRT-0509). Slack is in ``func.sdc``; where a stage says ``flow.sdc``
it is the repair constraint with ``scan_en`` free.

.. image:: pictures/r14_grt.png
   :alt: zurna_ofe after global route, cells coloured by unit

Placement
---------

Synthesis gave 134k cells; the placed database holds 137,029 instances,
131,200 of them standard cells (18,214 SLVT, 13.9%). Standard cells take
19,581.9 um2 after placement repair, 57.4% of the core less the keep-out (the
floorplan's figure with the synthesized area is 53.9%). Core 316.98 x 186.57
um, keep-out 105.62 x 74.52 um. Setup at SS with placement parasitics and
ideal clocks: +17.2 ps in ``func`` and +1,942.1 ps in ``shift``, TNS 0.

Clock tree
----------

The tree of r13 e2 (BUFx12f, no insertion-delay balancing), with a BUFx12f
of its own at each of the eight SRAM clock pins. The P1 SRAMs hang on leaves
54 to 118 um away, as every flop near them is behind ``u_p1/u_gate``.
``clk`` had 4,822 sinks at the root besides its 229 clock gates.

Slack after the tree, placement parasitics (``4_cts_tree``):

======  ========  ========  ========  ===========
corner  setup     setup     hold      hold
        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======  ========  ========  ========  ===========
SS      -66.7     -432.0    -283.0    -175,699.4
FF      +177.0    0         -198.7    -141,917.7
======  ========  ========  ========  ===========

Setup repair fixed the 12 failing endpoints in 34 iterations. Hold repair,
with BUFx2 as its only delay cell (the flow's list of cells to avoid drops
every ``xp`` cell, the hold buffers HB1xp67 to HB4xp67 among them), inserted
15,955 buffers and stopped with RSZ-0064 at -273.7 ps. The worst endpoint is
``u_p1/tap1084_stage[36]/SI``: its scan predecessor in ``u_mem_rd`` is
clocked at 327 ps and it at 712 ps, behind ``u_p1/u_gate`` and a nested
inferred gate (ICGx1 with a 129 ps output slew). Of the 1,238 failing
endpoints 560 were scan inputs and 678 data inputs, nearly all in ``u_p1``.
Stage time 20.3 minutes.

Clock latencies at the end of the stage (``make clock-report``, placement
parasitics, ``4_cts_clocks.txt``):

=====  ======  =====  ========  =========  ========  =========
clock  corner  sinks  min (ps)  mean (ps)  max (ps)  skew (ps)
=====  ======  =====  ========  =========  ========  =========
clk    SS      21253  221.4     340.1      664.7     443.4
clk    FF      21253  134.2     211.4      430.4     296.2
hclk   SS      111    59.9      127.2      137.4     77.5
hclk   FF      111    35.4      74.6       80.8      45.4
=====  ======  =====  ========  =========  ========  =========

The SRAM clock pins lie 1 to 79 ps before the mean at SS. The plan's
targets, skew 35 ps and insertion 300 ps at SS, are missed.

A trial on a copy of this database with HB1xp67 to HB4xp67 allowed in hold
repair (4 threads, placement parasitics, ``flow.sdc``) reached +10.0 ps at
SS and FF in 6.7 minutes with 4,003 HB4xp67. The global route stage now
allows them for its hold repair (181ab6d); the tree stage still does not.

.. image:: pictures/r14_cts.png
   :alt: zurna_ofe after the clock tree, cells coloured by unit

Global route
------------

The first global route (ec2440a) was stopped at the start of its hold
repair, to allow the hold buffers. The second, at 181ab6d, took 73.9
minutes. Routing on M2 to M7 (clock M4 to M7), 1,038,732 um of wire, usage
19.9%, no overflow, no congested place after repair, 0 antenna nets (the
kit's technology LEF has no antenna rules).

======================  ======  ========  ========  ========  ==========
point                   corner  setup     setup     hold      hold
                                WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)
======================  ======  ========  ========  ========  ==========
after route, no repair  SS      -45.6     -716.5    -289.9    -69,113.0
                        FF      +178.0    0         -210.5    -45,586.5
end of stage            SS      -221.0    -3,175.4  +10.2     0
                        FF      +121.7    0         +7.4      0
======================  ======  ========  ========  ========  ==========

Setup repair left 49 endpoints failing before hold repair. Hold repair
found 4,319 failing endpoints and inserted 4,718 buffers. It put
hold buffers, an HB4xp67 among them, on the trunk of the synchronized core
reset (``u_core_reset/stage3`` through its ``scan_mode`` bypass to the
reset buffer tree), because the reset reaches the P1 flops about 400 ps late
on the tree. That delays the reset of every flop: the worst setup paths at
the end of the stage run from ``u_core_reset/stage3`` to ``u_mem_rd``
(-42.5 ps with placement parasitics, -221.0 ps with global-route ones). The
fix is to keep the reset trunk out of hold repair so that the buffers go on
the P1 branches, or better to bring the P1 subtree up to the rest of the
tree; neither was run.

.. image:: pictures/r14_place.png
   :alt: zurna_ofe after placement, cells coloured by unit

Detailed route
--------------

The first detailed route stopped at its first command: this OpenROAD
refuses ``-bottom_routing_layer`` and ``-top_routing_layer`` (DRT-0509). The
layers now come from ``set_routing_layers`` alone (ec75643). The second took
67.2 minutes at 14 threads, 51.1 of them in the router: 36,746 violations
after the first iteration, 5,217 after the second, none at the end. The
router's antenna check found 0 net and 0 pin violations (the kit sets no
antenna rules).

Fill and GDS
------------

Fill placed 600,444 filler cells in 1.6 minutes (760,619 instances). KLayout
wrote the GDS from the DEF with the kit's cell layouts; the SRAMs have no
layout and stay empty. ``flow/scripts/gds_check.py`` found no orphan cell
and nothing on M1 to M9 or V0 to V8 over the keep-out.

The first whole ``signoff run`` stopped its netlist checks (rtl, structure,
crossings, equiv) at once: Yosys refused the final netlist, because each SRAM
clock buffer of the tree stage and its output net bear one name, and a
Verilog scope cannot hold both. The run was stopped, the fill stage now
renames such nets (8 of them, the layout unchanged; commit 238f27a), and
fill and GDS were made again from the routed database.

.. image:: pictures/r14_layout.png
   :alt: zurna_ofe final GDS, routing layers M2 to M9
