# Zurna-OFE

Zurna-OFE is the eight-channel DVB-T2 acquisition and FFT front end of a
broadcast demodulator, hardened as one ASAP7 macro at 1.125 GHz. One engine
serves all eight channels, one symbol at a time: it reads a symbol's 12-bit
samples from the demodulator's shared memory, derotates and resamples them,
detects P1 on acquisition symbols, finds the symbol start by guard
correlation, takes a two-pass FFT of 1K to 32K points, writes the carriers
back and updates the channel's timing and frequency loops from its continual
pilots.

![zurna_ofe final GDS, routing layers M2 to M9](runs/pictures/r23_layout.png)

**Release 1.0 of `zurna_ofe` is the design at commit e6644c7.** Run r23
made it from a clean checkout of that commit and an empty build: `make
signoff` gives SIGNOFF PASS (28 checks passed, none failed or open;
frozen, antenna, rebuilt, levels, faults and record not applicable), and
`signoff run signoff/zurna_ofe.toml --release` on the same build gives
SIGNOFF PASS (29 passed, the `record` check among them; its report says
`"release": true`). Setup is met by +3.6 ps at SS, hold by +2.5 ps at FF,
TNS is 0 in both modes at SS, TT and FF, no pin is over a slew or
capacitance limit, and `rtl` passes in both runs (7 of 7). r22 and r23
rebuilt r21's final database exactly, and `make handoff` on r23's build
reads every view back. The plan's clock targets are missed after three
attempts and stay open: `clk` skew 70.7 ps at SS against 35 ps, insertion
up to 403.1 ps against 300 ps (r20: 91.6 ps, 432.5 ps). The project's own
checks on r23's final database pass: clock balance, loops, scan shift
through all 16 chains, SLVT share 13.1%, utilization 53.9%. Figures below
are from r23 at commit e6644c7 unless named. To rebuild release 1.0,
check out e6644c7 and run `make signoff` there: the commits after it hold
the work towards release 1.1 (a clock gate ahead of each SRAM, the tree and
swap stage changes that go with it, a GDS with a fixed date), which changes
the RTL and the flow. See `runs/r23_release.rst`, and for 1.1 the Status
section below.

**Release 1.1, the power release, is not yet declared.** Its target is
at most 50.7 mW at TT on the workload run with everything else as in 1.0.
Run r24 (`runs/r24_power_release.rst`) put a clock gate ahead of each SRAM
and measured 36.86 mW against 1.0's 59.73 mW (SRAMs 25.32 to 3.65 mW, clock
network 17.09 to 15.99 mW), with SIGNOFF PASS (28 passed), setup +9.2 ps
at SS and hold +3.1 ps at FF. That build ran its stages up to the repair
on the routed wires at commit f296ef8 and the swap stage onward at bb4e66d,
which mended the swap stage; release 1.1 still needs `make signoff` from
an empty build at one commit, its `--release` run and `make handoff`. Most
of the saving is the kit's SRAM view's: it charges every clock edge whether
the SRAM is accessed or not, so a silicon SRAM would save less.

There is one level: the block is hardened flat, so its flat timing is the
sign-off timing itself.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.125 GHz, WNS >= 0 | +3.6 ps at SS (`u_fft/u_twiddle/fine_sin_a[10]` to `sin_fine_high_b[0][20]`), +102.8 ps at TT, +122.0 ps at FF; TNS 0 | r23 sign-off |
| fabric clock, setup | 400 MHz | met at every corner (the func WNS above is in `clk`) | r23 sign-off |
| scan shift, setup | 250 MHz | +1,757.9 ps at SS, +1,842.1 ps at TT, +1,890.6 ps at FF | r23 sign-off |
| hold, func | >= 0 | +17.4 ps at SS, +12.8 ps at TT, +2.5 ps at FF (`u_fft/u_twiddle/cos_fine_high_b[0][13]` to `high_sin_c[0][13]`) | r23 sign-off |
| hold, shift | >= 0 | +12.5 ps at SS, +12.8 ps at TT, +2.5 ps at FF | r23 sign-off |
| slew and capacitance | Liberty limits | no pin over either limit at SS, TT or FF; electrical 13 of 13 | r23 sign-off |
| 4K symbol, descriptor to last carrier | <= 32,000 cycles | 30,451 | r23 sign-off, bench `test=workload` |
| 32K engine share, eight channels | about 60% | 60.6% | r23 sign-off, bench `test=sizes` |
| loops A and B single cycle | both close | +431.9 ps (A), +566.2 ps (B, guard), +570.3 ps (B, P1 prefix), +625.0 ps (B, P1 postfix); all 2,387 register-to-itself paths positive, worst +122.0 ps | r23 final database, extracted wires, `loops-final` |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 20 of 20 | r23 sign-off |
| coverage | 90% of lines and branches | 98.92% of lines, 98.12% of branches, no exclusion | r23 sign-off |
| gate-level simulation, equivalence | bench passes, final = synthesized | both pass (gatesim 20 of 20) | r23 sign-off |
| RTL to final netlist | equal | passes in both whole runs (7 of 7 items, 1,760 s in `make signoff`, 1,440 s in the release run; 2 of 65,444 compare points rest on 20,000 random cycles); in r19 and r20 the check's 30-minute search limit ran out in the whole run at 10 cores with other work beside it | r23 sign-off |
| standard cells | about 50,000 planned, at most 150,000 by the size bar | 133,799 synthesized (size passes); 144,185 standard cells in the final layout before fill, among them 5,203 hold buffers and 3,155 clock balancing cells; 150,014 instances with taps and SRAMs | r23 |
| utilization over core less keep-out | 54% at the floorplan | 53.9% (synthesized area) | r23, `check-utilization` |
| outline | 1.7:1, frozen at RTL freeze, die at most 61,340 um2 | die 321.30 x 190.89 um (61,333 um2), core 316.98 x 186.57 um | r23 |
| clock skew and insertion at SS | 35 ps, 300 ps (plan) | **missed after three attempts: clk 70.7 ps skew, 332.4 to 403.1 ps**; hclk 40.1 ps, 393.2 to 433.3 ps (FF: clk 41.3 ps, hclk 16.1 ps); hclk mean +35.1 ps behind clk at SS, -14.1 ps at FF (own balance check passes); r20: clk 91.6 ps, up to 432.5 ps | r23, `clock-report-final` |
| port register skew, clock slew | sign-off: 44.4 ps, 60 ps | the clocks check passes all 16 items (18.6 ps, 48.5 ps) | r23 sign-off |
| SLVT share | <= 32% of cells | 13.1% of the final cells (18,894 of 144,185) | r23, `check-slvt` |
| static IR drop | <= 3% per rail | 10.9 mV, 1.55% on VDD and 12.8 mV, 1.83% on VSS (both at an SLVT tree buffer) | r23 sign-off |
| power at TT | (reported); release 1.1: at most 50.7 mW | 59.7 mW, of it 17.1 mW in the clock network and 1.5 mW leakage (r20, LVT tree: 56.2 and 13.6 mW); with SRAM clock gates 36.86 mW (clock network 15.99, SRAMs 3.65, leakage 1.50), not yet a release build | r23 sign-off; r24 sign-off |
| DRC, LVS, antennas | clean | DRC 0 violations (3 of 3), LVS 7 of 7; the router found no violation; antennas N/A (no rules in the kit) | r23 sign-off |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `zurna_ofe` |
| `model/` | bit-exact reference model (Python, NumPy) and the case generator |
| `tb/` | top-level testbench and the cell and SRAM models of own simulations |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `tests/unit/` | unit tests of each block |
| `flow/` | constraints by mode, synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`doc/plan.rst`), interface, numerics, review, test plan |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD and OpenROAD-flow-scripts (`/opt/orfs/flow`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. The
ASAP7 kit and its fakeram macros come from the flow's platform folder.

## Running

| command | what it does |
|---|---|
| `make ci` | the test command of CI: case check, unit tests, the four-state reset simulation, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early`, the loop report, the scan shift through every chain of the placed netlist, the SLVT share and utilization, and the floorplan, loop, scan shift, SLVT and utilization checks on a bad input each |
| `make signoff` | the whole flow to the routed, filled database, GDS and hand-off views, the clock and loop reports and the scan shift on the final database, then `signoff run signoff/zurna_ofe.toml` in both modes at both corners (`build/signoff/full`) |
| `make vectors` | rewrites `tests/cases` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make flow-final` | clock trees, global and detailed route, fill, GDS, views, SLVT share and utilization |
| `make loops` | register-to-itself paths of the placed design (`loops-final`: of the final one) |
| `make clock-report` | skew and insertion delay of each clock at SS and FF after the tree (`clock-report-final`: with extracted wires) |
| `make scan-shift` | patterns through every chain of the placed netlist (`scan-shift-final`: of the final one) |

Build output goes to `build/`. `.ci/run` calls `make -j 2 ci`, which runs
the sign-off function checks in one job beside the rest in the other; it
took 1,434 s (24 minutes, rc 0) on a clean clone of b968334 with an empty
HOME and the machine otherwise idle (23d7d1d: 1,488 s; e59b2ca: 1,554 s
with r20's placement and tree stages beside it; r19, one job: 28 minutes).
The function checks end after 195 s; the rest is the serial part, whose
synthesis and placement of the full design take most of it. What the two forms of `make signoff` give: `make signoff
SIGNOFF_FLAGS="-j 15 --record"`, as r23 ran it, writes the measured figures
into `runs/signoff.csv` and gives 28 checks passed with `record` not
applicable; plain `make signoff` compares the figures with
`runs/signoff.csv` instead and gives 29 passed, `record` among them (a
clean plain `make signoff` of 5098fb7, run outside the run table: SIGNOFF PASS, 29 passed, `record` 17
of 17, rc 0 after 3 hours 22 minutes). `make signoff` from a clean checkout and an empty build took 3
hours 26 minutes in r23 at the flow's 8 threads, alone on the machine:
synthesis to placement 14 minutes, tree 10, global route 27, detailed route
21, repair on the routed wires 36, swap 13, fill to views 6, own checks 5,
the whole sign-off run 72 at 15 cores (r22, on another machine of the same
kind: 4 hours 3 minutes). `SIGNOFF_FLAGS` defaults to `-j 15`; run it alone
on the machine, since the `rtl` check's search stops at 30 minutes. The
`--release` run on the same build took 69 minutes. `make handoff` then
collects the views for chip integration and reads each one back (3 minutes
36 seconds in r23).

## Status

Figures are those of r23 (`runs/r23_release.rst`): `make signoff` from a
clean checkout of commit e6644c7 and an empty build, and the `--release`
run on it, unless named.

Closed:

- the SRAM clock gates of release 1.1 (commit dce05de): an assertion in
  each SRAM wrapper that the gate is open at every edge with `ce_in` high,
  seen to fail on an enable cut one cycle short (`tests/unit/sram_gate`);
  the bench passes unchanged (4K symbol 30,451 cycles); r24's sign-off
  passes with 36.86 mW at TT
- GDS with a fixed date in its headers (`flow/scripts/gds_fixed_date.py`,
  commit 3dd1ffc), so that a rebuild can be compared file by file; not yet
  compared across two builds
- CI dry run of 419c37a (`.ci/run` on a clean clone, empty HOME, the
  machine otherwise idle): rc 0 in 2,310 s (38.5 minutes, over the
  20-minute aim; placement of the full design took most of it); of
  f9e9727: rc 0 in 3,022 s with r24's flow running beside it (the FFT unit test's file list
  had failed CI's unit step at f296ef8)
- release 1.0 at commit e6644c7: `make signoff` from a clean checkout and
  an empty build and the `--release` run on it both give SIGNOFF PASS (r23)
- specification, interface, integration notes, numerics of every unit and
  the review table (`doc/`)
- bit-exact model, full-size RTL of every unit, a testbench of ten runs that
  passes on the RTL and on the final netlist (gatesim 20 of 20), the mutant
  check (29 of 30, 20 of 20 control), and coverage (98.9% of lines, 98.1%
  of branches); the P1 done flag mutant survives and is listed with its
  reason in `doc/testplan.rst` (no port shows it)
- the full flow at full size, by `make` from an empty build: placement,
  scan stitching (16 chains of 1,333 or 1,334 flops, one lock-up latch),
  clock trees in SLVT balanced by group with the `hclk` tree aligned to
  `clk`, routing on M2 to M7 with no router violation, the repair on the
  routed wires, threshold swaps on the routed block, fill, GDS with the
  keep-out clear, the views
- the whole `signoff run` of `make signoff` in r23 (and in r22): SIGNOFF
  PASS, every
  check passed, setup and hold in both modes at SS, TT and FF, slew and
  capacitance, DRC and LVS, IR drop on both rails, equivalence, RTL against
  the final netlist, crossings, clocks, constraints
- `make handoff` on r23's final database (rc 0, 3 minutes 36 seconds):
  SS, TT and FF models each from a session of its own and an SDC without
  driving cells, parasitics of each corner, the abstract, GDS, netlist,
  SDCs, loop report and chain list, each read back
- the project's own checks, each rejecting a bad input: SLVT share (13.1%),
  utilization over the core less the keep-out (53.9%), the loop report (both
  loops single cycle), the scan shift through every chain of the placed and
  the final netlist, the clock balance between `hclk` and `clk`, and the
  four-state reset simulation; the floorplan and scan checks in CI
- three attempts at the plan's clock targets (SLVT clock network, larger
  buffers, fewer levels; `runs/r21_clock_tree.rst`)

Open:

- release 1.1 (power): r24 passed `make signoff` (SIGNOFF PASS, 36.86 mW
  at TT, setup +9.2 ps at SS, hold +3.1 ps at FF, IR 1.27% on VDD and
  1.13% on VSS, SLVT 13.2%) on a build whose swap stage onward ran at
  bb4e66d and the rest at f296ef8. Not run yet: `make signoff` from an
  empty build at one commit, the `--release` run and `make handoff` on it;
  `runs/signoff.csv` holds r24's figures until then. `make handoff` on
  r24's build read every view back. The README's table,
  `doc/plan.rst` and `doc/integration.rst` keep release 1.0's figures
  until 1.1 is declared
- the SRAM clock gates' saving rests mostly on the kit's fakeram view,
  which charges 1.345 pJ on every clock edge whatever `ce_in` is; a silicon
  SRAM draws little on an edge without an access and would save less
- with the gates, the control mutant `valid[8]` stuck at 1 in
  `u_p1.align_enable` survives the bench (19 of 20 control mutants; the
  check passes at 95%): it only opens a clock gate on a workload without
  acquisition. `tests/unit/p1` counts each P1 SRAM's accesses and catches
  it (`doc/testplan.rst`)
- not in r24: a change to the clock tree's balancing cells (7.2 mW in
  r23, 6.8 mW in r24), and a threshold swap of SLVT cells with slack back to
  LVT (a trial on r23's database saved about 0.15 mW of leakage but took
  setup at SS from +3.6 to -2.8 ps; `flow/scripts/diag/leakage_swap_trial.tcl`)
- clock skew and insertion (listed in `signoff/pending`): `clk` 70.7 ps at
  SS against the plan's 35 ps, insertion up to 403.1 ps against 300 ps,
  missed by all three attempts (r21; r22 and r23 give the same figures). It is
  limited by the `clk` port at the middle of the east edge, about 160 um
  from the tree's root, 6 or 7 buffers from the root to every leaf, the
  clock gate below each gated leaf, and balancing cells that give about 30%
  more delay once routed than planned. The SLVT tree costs 3.5 mW of clock
  power over r20's LVT tree
- the margins are thin: setup +3.6 ps at SS, hold +2.5 ps at FF. The clean
  rebuilds r22 and r23 repeated r21's database exactly (the same final netlist and DEF),
  so the flow repeats at its pinned thread counts, but any change to a
  stage's input moves these figures
- the `rtl` check passed in r21's whole run, in both of r22's and in both
  of r23's (1,760 s and 1,440 s), at 15 cores on an otherwise idle machine; in r19 and r20 (10 cores, other work
  beside it) its fixed 30-minute search ran out. Nothing in the check
  changed, so a whole run on a busy machine may fail it again
- the cell count is 2.9 times the planned 50,000; the plan's estimate was
  corrected rather than the function cut (r01)
- the bench takes 82 s in r23's `make signoff` run and 78 s in its release
  run (its RTL runs 57.1 s and 53.3 s; r22: 102 s, the bench shares the
  machine with the run's other checks)
  against the 40 s that sign-off advises; the two longest runs (`sizes`, a
  32K symbol, and `workload`) are what the targets above are measured on.
  CI took 1,434 s (24 minutes) on a clean clone of b968334, against its
  20-minute aim; the synthesis and placement of the full design in its
  serial part bound it
- the swap stage's fixes rest on the same extracted wires as sign-off; a
  later change to the routed block moves those figures

RTL freeze is declared at the RTL of commit cf20c48 (see `doc/plan.rst`,
RTL freeze): no run from r14 to r23 called for an RTL change.
