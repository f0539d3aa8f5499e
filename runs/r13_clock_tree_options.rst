r13: clock tree options on the met placement
============================================

The r05 placed database (commit 8b7a71c), tree only: ``clock_tree_synthesis``
and the SRAM leaf step of ``flow/scripts/cts.tcl`` without the timing repair
that follows, 4 threads, placement parasitics, slack in ``func.sdc`` at SS
before any repair. Latencies are the midpoint of early and late arrival at
each register clock pin, as ``flow/scripts/clock_report.tcl`` takes them. The
scratch scripts of these trials are not in the repository; the option that
won is in ``flow/scripts/cts.tcl``.

The design has 241 clock gates: 229 on ``clk`` and 12 nested behind
``u_p1/u_gate``, with fanouts up to 1,620 flops.

==  =========================================  ===========  =====  ========  ========  ===========
id  options                                    clk flops    skew   setup     setup     hold WNS
                                               (ps)         (ps)   WNS (ps)  TNS (ns)  (ps)
==  =========================================  ===========  =====  ========  ========  ===========
e1  BUFx12f only, balance levels, insertion    633 to 770,  137    -360      n/r       -323 (SS)
    delay balancing on                         mean 722
e2  BUFx12f only, ``-no_insertion_delay``      226 to 646,  420    -94.2     -3.9      -216.5 (SS),
                                               mean 345                                -93.3 (FF)
e3  e2, with the ungated flops moved onto a    65 to 696    631    -250      n/r       -499 (SS)
    buffer of their own at the clock port
==  =========================================  ===========  =====  ========  ========  ===========

n/r: not read.

e1 is the r11 picture again: the builder balances each clock gate's
insertion delay by chains of delay buffers ahead of the register tree, and
every flop lands near 720 ps. e2 drops that balancing. Its groups, at SS:

==============================================  ======  ============  ===============
group                                           flops   latency (ps)  buffer levels
==============================================  ======  ============  ===============
ungated flops on the register tree              4,736   226 to 266    n/r
most inferred clock gates                       n/r     300 to 390    n/r
``u_mem_rd`` guard gates                        n/r     375 to 390    3
``u_p1/u_gate/u_icg`` subtree                   1,608   438 to 536    6
12 P1 gates nested behind ``u_p1/u_gate``       n/r     572 to 646    n/r
SRAM clock pins                                 n/a     mean -100     leaf of the
                                                        to +16        register tree
==============================================  ======  ============  ===============

e2 has the smallest setup and hold misses before repair, and its insertion
delay at the ungated flops is the plan's 300 ps or less, so it is the tree of
the flow from commit after 2e6e473. Its skew of 420 ps is far over the plan's
35 ps: the spread comes from the depth of the gated subtrees, which no
builder option tried here levels. Ways to narrow it that were not tried: the
12 nested P1 gates hoisted to ``clk`` (enable the AND of both enables, the
same function), a shallower P1 subtree, and delay cells ahead of the
shallow groups.

In e2 the P1 SRAM clock pin on the nearest register-tree leaf had a slew of
249 ps at SS, as the leaf's driver stood up to 54 um away. Each SRAM clock
pin now gets a BUFx12f of its own beside the pin, driven from that leaf.
