Integration notes
=================

``zurna_ofe`` is a hard macro of 321.30 x 190.89 um that you place in the
demodulator as one block. It runs ``clk`` at 1.125 GHz and ``hclk`` at
400 MHz, takes its supply from straps on M8 and M9, and has its signal pins
on the north and east edges. This page gives what you must provide around it
and the views that you place and time it with. The ports and registers
themselves are given in :doc:`interface`.

The figures come from run r26, the layout of release 1.2 (RTL of commit
b56af47, built at 77cd4cd): its ``make signoff`` passed every check but
``rtl``, whose search stopped at its 30-minute limit in the whole run, and
``rtl`` run alone on the same database passed. Release 1.2 therefore has no
SIGNOFF PASS yet; the last signed-off design is release 1.1 (commit
d39fc56, run r25), whose figures stand in brackets where this page gives
them. Release 1.2 differs from 1.1 by the function mends of
:doc:`plan` (the new read-only register P1_POSITION, and core register
writes that take 9 wait states); its ports, pin plan, outline, grid and
constraints are 1.1's, and 1.1 differs from release 1.0 (commit e6644c7,
run r23) by a clock gate ahead of each SRAM's clock pin. Each figure names
its source; where r26 did not give one, the older run is named. Take the
block's state from the README (Status), and take the views that ``make
handoff`` collects from the build that you integrate.


Outline and keep-out
--------------------

=========  ===========================  ==============================================
area       size                         place
=========  ===========================  ==============================================
outline    321.30 x 190.89 um           origin at the south-west corner, 61,333 um2
core       316.98 x 186.57 um           2.16 um inside the outline on every side
keep-out   105.62 x 74.52 um            south-west corner of the core, from
                                        (2.16, 2.16) to (107.78, 76.68) um
=========  ===========================  ==============================================

The outline was frozen with the RTL and does not change between runs. The
keep-out is kept clear for the ADC clock PLL next to that corner. It holds a
placement blockage and routing obstructions on M1 to M9, and no cell, row,
tap or supply strap of the block. The M8 straps below it start east of it,
and the M9 straps west of x = 108 um start above it.

The abstract obstructs the whole outline, keep-out included, on M1 to M9 and
V0 to V8. Route nothing of the chip across the block or its keep-out. The
pin plan assumes that
the block sits in its own orientation (R0), with the memory controller to the
north and the sequencer and the fabric to the east.

Pins
----

Signal pins are on M5 on the north edge and on M4 on the east edge. Every
port budget is the part of the cycle that the chip side may take, counted
from the block's mean register clock arrival, and every input is timed as
driven by a BUFx4_ASAP7_75t_L. Positions are those of the r16 abstract.

=====  =====  ======================  ===============================  ======  ==============  ======
edge   layer  span (um)               ports                            clock   budget          load
=====  =====  ======================  ===============================  ======  ==============  ======
north  M5     x 135.4 to 163.2        ``mem_rd_*`` (291 pins)          clk     355 ps          4 fF
north  M5     x 163.3 to 189.9        ``mem_wr_*`` (278 pins)          clk     355 ps          4 fF
east   M4     y 106.9 to 155.2        ``desc_*``, ``stat_*``           clk     445 ps          10 fF
east   M4     y 95.4                  ``clk``
east   M4     y 91.6                  ``rst_n``                        clk     asynchronous
east   M4     y 71.5 to 80.2          ``ahb_*``, ``hclk``,             hclk    1.25 ns         10 fF
                                      ``hresetn``
east   M4     y 3.8 to 30.6           ``scan_*``                       clk     40% of the      10 fF
                                                                               period
=====  =====  ======================  ===============================  ======  ==============  ======

``ahb_htrans[0]``, which the block does not read, lies apart at y 34.4 um.
The scan budget is 355.6 ps in functional mode and 1.6 ns in shift at
250 MHz. Every port meets a buffer at its pin (r16 sign-off).

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on the M8 and M9 straps, which carry no signals.
Each net has a 1.6 um strap every 21.6 um on both layers, horizontal on M8
and vertical on M9, and each strap runs to the outline except where the
keep-out stops it. You connect a chip strap on the same layer and track at
the outline, or drop vias from Pad through V9, which the abstract leaves
open over the straps.

The block's grid was sized for a static drop of 3% of the supply on each
rail, from its supply pins to its cells, at 84 mW. That 84 mW is the
workload's power with 3 mW added for each of the eight SRAM macros, so allow
3 mW for each SRAM in the supply plan as well. Plan the chip's grid and
package so that the supply at the block's pins leaves the block its own 3%.

From release 1.2 on, the sign-off configuration adds 3 mW for each SRAM
macro to the power behind the IR check (61.2 mW in all in r26). The
block's own static drop in r26's sign-off is 11.4 mV (1.62%) on ``VDD``
and 10.4 mV (1.48%) on ``VSS``, about half of its 3% share, with every
cell's supply pins on their nets (the grid check passes 7 of 7). Release
1.1's sign-off took the SRAM power from the kit's views (3.65 mW for all
eight macros) and read 1.27% and 1.13% (r25); release 1.0 (r23) read
1.55% and 1.83%. The power at TT on the
workload run, as the sign-off run gives it with the 3 mW a macro added, is
61.25 mW: clock network 16.36 mW, sequential 9.37, combinational 7.89 and
SRAM macros 27.64 (24.0 of it added, 3.64 from the kit's views), with
1.51 mW of leakage inside these (r26 sign-off). Without the addition that
is 37.25 mW (release 1.1, r25: 36.86 mW; release 1.0: 59.7 mW, of it SRAMs
25.3 and clock network 17.1).

Clocks
------

``clk`` and ``hclk`` are asynchronous in functional use. ``clk`` enters at
the middle of the east edge and ``hclk`` beside the AHB pins. The table gives
their latency from the pin to the register clock pins, midway between early
and late arrival, with the extracted wires of the r26 final database (r26,
``clock-report-final``).

=======  ======  =====  ========  =========  ========  =========
clock    corner  sinks  min (ps)  mean (ps)  max (ps)  skew (ps)
=======  ======  =====  ========  =========  ========  =========
clk      SS      21496  337.2     371.6      411.0     73.7
clk      FF      21496  225.3     242.3      263.5     38.3
hclk     SS      146    396.9     406.2      425.9     29.1
hclk     FF      146    223.2     228.4      238.7     15.5
=======  ======  =====  ========  =========  ========  =========

The clock report covers SS and FF only. Balance the chip's tree so that the block's
clock pin is reached earlier than the chip registers that talk to the block
by the mean latency, 371.6 ps at SS and 242.3 ps at FF for ``clk``, and
406.2 ps and 228.4 ps for ``hclk``. Each
timing model carries the latency of ``clk`` and ``hclk`` as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which a chip-level
tree tool can take as the pins' insertion delay, and ``make handoff`` prints
them for each corner. The skew on ``clk`` is over the plan's 35 ps and the
insertion delay over its 300 ps, both still open. The flow delays the
``hclk`` tree to the ``clk`` latency, and the project's balance check holds
the two means within 40 ps at SS and 25 ps at FF (r26: ``hclk`` +34.6 ps
at SS and -13.9 ps at FF against ``clk``). Each SRAM's clock pin hangs on
its own clock gate, and the eight lie within -16.4 to +7.7 ps of the
``clk`` mean at SS.

The block leaves little hold margin inside, where it was timed with 8 ps of
hold uncertainty and 5% early and late derate on cells and wires. Worst hold
slack (r26 sign-off; release 1.1, r25, in brackets):

=======  ========  ========  ========
         SS (ps)   TT (ps)   FF (ps)
=======  ========  ========  ========
func     +9.3      +6.7      +1.0
         (+11.3)   (+10.5)   (+3.1)
shift    +9.3      +6.7      +1.0
         (+11.3)   (+10.5)   (+3.1)
=======  ========  ========  ========

The +1.0 ps at FF is ``u_p1/postfix12_q[3]`` to
``u_p1/postfix_sum_q[24]``; at SS and TT the worst is
``u_guard/end_position[0]`` to ``u_guard/bank[33]``. Flat timing of the chip eats these
margins first. Keep the hold uncertainty of ``clk`` and ``hclk`` at 8 ps,
and time with clock reconvergence pessimism removal. Without it, the derate
on the part of the chip's tree ahead of the block's pin counts against every
path inside the block, about 10 ps for each 100 ps of shared tree at 5% early
and late, which is more than the whole margin at TT.

At the ports, the budgets allow 0 ps of minimum delay against the block's
mean register arrival, and the block's port registers lie within 44.4 ps of
that mean at every corner (r26's clocks check passed all 16 items, the
worst 23.6 ps at SS). With ideal clocks and every port at 0 ps, the models
of the r26 database leave at least 111.8 ps of hold at SS, 88.9 ps at TT and
69.4 ps at FF, and 498.0 ps, 526.0 ps and 544.1 ps of setup (r26, ``make
handoff``; release 1.1, r25: 109.9, 79.3 and 57.5 ps of hold, 553.4,
592.3 and 621.2 ps of setup). The models give ``clk`` a latency of 306.4
to 398.9 ps at SS, 247.6 to 308.3 ps at TT and 211.2 to 261.5 ps at FF,
and ``hclk`` 371.4 to 423.0 ps, 270.1 to 305.0 ps and 212.2 to 237.2 ps.
Any amount by which a chip register that drives the block is clocked earlier
than the block's registers comes off that margin. A chip register that takes
a block output and is clocked later than the block's registers loses the
same amount of its own hold.

Resets
------

===========  ======  =========================================================
port         clock   hook-up
===========  ======  =========================================================
``rst_n``    clk     core reset, active low, held low for at least four ``clk``
                     cycles and two ``hclk`` cycles with both clocks running
``hresetn``  hclk    fabric reset, active low, held low for at least four
                     ``hclk`` cycles and two ``clk`` cycles with both clocks
                     running
===========  ======  =========================================================

Each reset passes a synchronizer inside the block, so you may assert and
release either one at any time while its clock runs. Only the path to the
first synchronizer stage is timed, bounded to one period of its clock, with
no hold check, so the chip may route both resets as asynchronous nets. After
``hresetn`` rises, start the first AHB transfer no earlier than three
``hclk`` edges later. After ``rst_n`` rises, the block issues no read for 64
cycles, and you poll ``HSTATUS`` until bit 0 reads 0 before you access a core
register. ``scan_mode`` bypasses both synchronizers, and the tester holds
both resets during a shift.

Scan
----

=============  =====  ======================================================
port           width  hook-up
=============  =====  ======================================================
``scan_mode``  1      test mode, high during shift, low in functional use
``scan_en``    1      shift enable, high during shift, low in functional use
``scan_in``    16     chain inputs, one for each chain
``scan_out``   16     chain outputs, from a buffer at the end of each chain
=============  =====  ======================================================

Every flop is on one of 16 chains, except the synchronizer stages. In shift,
both clock ports carry the same 250 MHz tester clock, and ``scan_mode`` and
``scan_en`` are held high. In r26 the chains hold 1,351 or 1,352 flops,
chain 2 holds the only lock-up latch, and every chain inverts once for each
flop, so chain 15, the one with an odd length, returns the complement of
what it takes and the others return it as taken. The chains are stitched by
location in every run, so take their lengths and end flops from
``zurna_ofe_scan_chains.txt`` of the run that you integrate. Shift setup has
+1,800.4 ps at SS and shift hold +1.0 ps at FF (r26 sign-off).

Memory controller
-----------------

The controller abuts the north edge, where every ``mem_*`` pin lies. The block
budgets 355 ps of each ``clk`` cycle to the controller on every memory port, in
and out, and drives or loads a pin with at most 4 fF of wire.

* Answer read requests in order, with the request's tag, at most one response
  a cycle and at most 64 cycles after the edge that takes the request.
  Responses cannot be stalled.
* A read must return the data of every write taken before the read request, on
  either port. The block writes intermediate data for sizes above 4K and reads
  it back soon after, and it relies on this rule for every word.
* Keep the samples of a symbol, from ``N + Ng + 1`` samples before its start
  to ``Ng + N + 192`` samples after it, unchanged from the descriptor until its
  status word. Keep a channel's carriers unchanged until the status word of that
  channel's next symbol, because the block reads the previous symbol's pilots.
* After a core reset, responses to reads issued before the reset may still
  arrive for 64 cycles. The block drops and counts them.

Tags count up modulo 64, so at most 64 reads are outstanding. A response
whose tag is not that of the oldest outstanding request is dropped and
counted in ``DROP_COUNT``, and that request stays outstanding. A memory that
answers later than 64 cycles, or holds ``mem_rd_req_ready`` low during the
carrier writes, can make the pilot comparison fail, and the status word
then carries ``ferr``, ``drift`` and ``flock`` at 0.

Sequencer
---------

Issue one descriptor for each symbol. ``desc_ready`` is low while a symbol is
in flight, so offer the next descriptor when you like. Status words come back
in descriptor order. Advance the sample address by ``(Ng + N) / 8`` words a
symbol, and if you follow the reported timing by moving the address, put the
number of whole words moved into ``adj``.

Boot and the CP table
---------------------

The fabric writes the core registers and the continual-pilot (CP) table once
at boot, and again after every core reset, since every core register then
returns to 0. A fabric reset alone keeps them.

#. Release ``hresetn`` and wait three ``hclk`` edges.
#. Release ``rst_n`` and poll ``HSTATUS`` until bit 0 reads 0.
#. With ``CTRL.ENABLE`` at 0, write the CP memory through the CP window.
#. Write ``CP_TABLE0`` to ``CP_TABLE5``.
#. Write ``INTER_BASE``, ``SHIFT``, ``P1_THRESH`` and ``GAINS``.
#. Set ``CTRL.ENABLE`` last.

The CP memory holds 256 words of eight 16-bit carrier indices. Window word
``w``, at byte address ``0x1000 + 4w``, holds indices ``2(w mod 4)`` in bits
15:0 and ``2(w mod 4) + 1`` in bits 31:16 of memory word ``w / 4``. Each FFT
size has a table register that names where its list starts and how long it
is:

============  ========  =====  ================================================
register      address   size   fields
============  ========  =====  ================================================
CP_TABLE0     0x0140    1K     7:0 first memory word, 26:16 number of indices
CP_TABLE1     0x0144    2K     the same
CP_TABLE2     0x0148    4K     the same
CP_TABLE3     0x014C    8K     the same
CP_TABLE4     0x0150    16K    the same
CP_TABLE5     0x0154    32K    the same
============  ========  =====  ================================================

Each list holds its indices in ascending order, at most one in each carrier
word of eight carriers, each below N, and must meet the spacing rule of
:doc:`interface`, Registers. The first half of a list, rounded down, is the
lower half of the pilot band. Take the indices from the continual pilot
locations that the DVB-T2 standard, Frame structure channel coding and
modulation for a second generation digital terrestrial television
broadcasting system (DVB-T2), gives for the FFT size, carrier mode and pilot
pattern that you receive. The testbench writes lists of N/64 indices spread
over the active band, starting at memory words 0, 2, 6, 14, 30 and 62. They
check the layout of the table but are not a broadcast table.

The CP window is open only while ``ENABLE`` is 0 and no symbol is in flight,
and any other access gets an ERROR response. To change the table later,
clear ``ENABLE``, wait until ``STATE.BUSY`` reads 0, rewrite it and set
``ENABLE`` again.

Hand-off views
--------------

``make handoff`` collects the views of the final database in
``build/handoff/`` after ``make signoff``. It writes the TT model and its
parasitics and the hand-off abstract in sessions of their own, and then reads
every view back. OpenROAD reads the abstract with each model under a wrapper
of the netlist's ports and links the netlist against the kit, and KLayout
reads the layout and checks its keep-out. ``manifest.txt`` gives the size and SHA-256 of every
file, the database and the commit, and ``readback.txt`` what the read-back
found.

===============================  ==========================================================
file                             use
===============================  ==========================================================
``zurna_ofe.lef``                floorplan, placement and chip routing
``zurna_ofe.gds``                chip layout merge, with the SRAMs as empty cells, since
                                 the kit has no layout for its fakeram macros
``zurna_ofe_slow.lib``           chip timing with the block as one cell, SS, 0.63 V, 100 C
``zurna_ofe_typical.lib``        the same at TT, 0.70 V, 25 C
``zurna_ofe_fast.lib``           the same at FF, 0.77 V, 0 C
``zurna_ofe.v``                  flat chip timing, gate-level simulation, equivalence
``zurna_ofe_*.spef.gz``          parasitics for flat timing at SS, TT and FF
``zurna_ofe_func.sdc``           the block's functional constraints
``zurna_ofe_shift.sdc``          the block's scan shift constraints
``zurna_ofe_scan_chains.txt``    chain lengths, inversion and end flops for the chip's scan
``zurna_ofe_loops.txt``          register-to-itself paths, loops A and B in one cycle
===============================  ==========================================================

The models were written from the functional constraints without
``set_driving_cell``, one corner in each session, with the tree's latency in
their arcs. Their ``VDD`` and ``VSS`` are supply pins. Their area, 30,776.8
um2 (r26), is not the outline's, so take the outline from the abstract.
The kit has one set of extraction rules, so the three parasitics files
differ only in their header. The SDC files read the port budget procedure of
the sign-off command, so they time the block alone where that command is
installed.

Estimates
---------

The SRAM macros have typical views only, which every corner uses with a 10%
derate. These figures therefore rest on typical SRAM data and are estimates:

* SS and FF timing of paths that start or end at an SRAM, in the sign-off
  figures and in the block's own reports
* the SRAM power from the kit's views, 3.64 mW at TT in r26 (3.65 mW in
  r25; 25.3 mW of 59.7 mW in release 1.0), and the 3 mW for each SRAM
  that the sign-off adds for the IR check and that the grid was sized
  with. The kit's SRAM views charge the clock pin's
  energy at every clock edge whatever ``ce_in`` is: each macro's clock
  gate passes an edge only in a cycle with an access, so a tile draws
  0.78 mW (accessed in 20.9% of the workload's cycles in r26), ``u_cp_pos``
  0.139 mW (0.3%) and each P1 macro its leakage alone, 0.129 mW. A silicon
  SRAM draws little on an edge without an access, so its power would be
  nearer the view's per-access figure than release 1.0's 3.03 mW a macro
* the IR drop figure of any run, which takes its current from that power

The port arcs of the models do not rest on them, since every SRAM input is
driven from a flop and every SRAM output is registered inside the block.
