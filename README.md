# Zurna-OFE

Zurna-OFE is the eight-channel DVB-T2 acquisition and FFT front end of a
broadcast demodulator, hardened as one ASAP7 macro at 1.125 GHz. One engine
serves all eight channels, one symbol at a time: it reads a symbol's 12-bit
samples from the demodulator's shared memory, derotates and resamples them,
detects P1 on acquisition symbols, finds the symbol start by guard
correlation, takes a two-pass FFT of 1K to 32K points, writes the carriers
back and updates the channel's timing and frequency loops from its continual
pilots.

![zurna_ofe final GDS, routing layers M2 to M9](runs/pictures/r14_layout.png)

The block is **not signed off**. The first full pass, run r14, took it from
synthesis through scan stitching, placement, clock trees, routing (no router
violation), fill and GDS, and the whole `signoff run` in both modes at SS,
TT and FF. That run held the older pending list, whose rows for checks
that now pass count as faults, so its verdict is not OPEN; the list now
holds exactly the checks that r14 failed. Its IR, routing and record checks
had not printed their lines when this was handed in (the IR figures below
are read from the IR analysis logs of the run). The misses are setup on the symbol memory inputs and hold
in shift mode, slew and capacitance at hold buffers, and the RTL-to-netlist
comparison (below). Every figure below names the run in `runs/` that made
it; r14's stages ran at commits 6ba544c (to placement), ec2440a (tree),
181ab6d (global route), ec75643 (detailed route) and 238f27a (fill, GDS,
views and the sign-off run).

There is one level: the block is hardened flat, so its flat timing is the
sign-off timing itself.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup | 1.125 GHz, WNS >= 0 | **-302.5 ps at SS** (114 endpoints, TNS -3,037 ps), **-44.4 ps at TT**, +77.0 ps at FF | r14 sign-off, 238f27a |
| fabric clock, setup | 400 MHz | +752.2 ps at SS | r14 sign-off |
| scan shift, setup | 250 MHz | +2,051.7 ps (`clk`), +1,762.8 ps (`hclk`) at SS | r14 sign-off |
| hold, func | >= 0 | +11.9 ps SS; **-0.1 ps at FF** (one scan input) | r14 sign-off |
| hold, shift | >= 0 | **-146.2 ps SS, -114.0 ps TT, -100.7 ps FF** (`hclk` to `clk` through `zo_cdc`) | r14 sign-off |
| slew and capacitance | Liberty limits | **620 pins over slew, 23 over capacitance at SS**, nearly all hold buffers | r14 sign-off |
| 4K symbol, descriptor to last carrier | <= 32,000 cycles | 30,451 | bench `test=workload`, cf20c48 |
| 32K engine share, eight channels | about 60% | 60.6% | bench `test=sizes`, cf20c48 |
| loops A and B single cycle | both close | +458.6 ps (A), +470.1 ps (B, guard), +507.4 ps (B, P1 prefix), +628.3 ps (B, P1 postfix); all 2,388 register-to-itself paths positive, worst +138.9 ps | r14 final database, extracted wires, `loops-final` |
| mutants | 85% of 30, 70% of 20 control | passed | r14 sign-off |
| coverage | 90% of lines and branches | 98.79% of lines, 97.86% of branches, no exclusion | `--only coverage`, 2e6e473 |
| gate-level simulation, equivalence | bench passes, final = synthesized | both pass | r14 sign-off |
| RTL to final netlist | equal | **3,220 of 21,349 registers differ**, one SRAM input unmatched | r14 sign-off |
| standard cells | about 50,000 planned, at most 150,000 by the size bar | 133,741 synthesized (size passes); 154,346 in the final layout with the tree and about 20,700 hold buffers | r14 |
| utilization over core less keep-out | 54% at the floorplan | 53.9% (synthesized area), 57.4% after placement repair | r14 |
| outline | 1.7:1 | die 321.30 x 190.89 um, core 316.98 x 186.57 um | r14 |
| clock skew and insertion at SS | 35 ps, 300 ps (plan) | **clk 434.8 ps skew, 207.1 to 641.9 ps**; hclk 80.2 ps, up to 137.5 ps | r14, `clock-report-final` |
| port register skew, clock slew | sign-off: 44.4 ps, 60 ps | **114.0 ps at SS** (115 of 729 port registers), **85.9 ps slew at TT** (206 pins) | r14 sign-off |
| SLVT share | <= 32% of cells | 11.9% of the final cells | r14, `check-slvt` |
| static IR drop | <= 3% per rail | 1.69% on VDD (11.8 mV), 1.55% on VSS (10.8 mV), read from the sign-off run's IR logs | r14 sign-off |
| power at TT | (reported) | 49.8 mW, with 3 mW for each SRAM (the IR analysis's total); the power check passed | r14 sign-off |
| DRC, LVS, antennas | clean | pass (DRC on 132 sampled windows; LVS by tracing, no LVS deck for the kit; no antenna rules in the kit) | r14 sign-off |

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

Build output goes to `build/`. `make ci` took 55 minutes in a clean clone of
commit d18bd31, most of it synthesis and placement, and passed. Coverage,
the scan shift and the SLVT and utilization checks joined it since; run on
the r14 placement, those four took about 10 minutes more. `make signoff`
takes several hours at 8 threads (r14: tree 20 minutes, global route 74).

## Status

Closed:

- specification, interface, integration notes, numerics of every unit and
  the review table (`doc/`)
- bit-exact model, full-size RTL of every unit, a testbench of nine runs that
  passes on the RTL and on the synthesized and final netlists (gate-level),
  the mutant check, and coverage (98.8% of lines, 97.9% of branches) in CI
- the full flow at full size from `make signoff` (r14): placement, scan
  stitching by location (16 chains of 1,334 or 1,335 flops, one lock-up
  latch), clock trees, routing on M2 to M7 with no router violation, fill,
  GDS with the keep-out clear, the hand-off views (GDS, LEF abstract covering
  the keep-out, Liberty of each corner from its own session, netlist, SPEF,
  SDC) and the whole `signoff run`
- the project's own checks, each rejecting a bad input: SLVT share (11.9%),
  utilization over the core less the keep-out (53.9%), the loop report (both
  loops single cycle), the scan shift through every chain of the placed and
  the final netlist, and the four-state reset simulation; the floorplan and
  scan checks in CI
- equivalence of the final and synthesized netlists, placement, grid,
  macros, DRC, LVS by tracing, parasitics, corners, power and the netlist
  structure and crossings with their listed exceptions

Open (listed in `signoff/pending`, figures of r14):

- setup at SS, -302.5 ps, and TT, -44.4 ps, on the `mem_rd_rsp_data`
  inputs, where hold repair put weak hold buffers at the pins
- hold in shift mode, -146.2 ps at SS, on `hclk` to `clk` paths of
  `zo_cdc` that the repair constraint treats as asynchronous; one func hold
  endpoint at FF (-0.1 ps)
- slew (620 pins) and capacitance (23 pins), nearly all at HB4xp67 hold
  buffers placed after the last design repair
- the RTL-to-netlist comparison: 3,220 register next states differ from the
  RTL, though the final netlist equals the synthesized one and the bench
  passes on it; the cause is not yet found
- clock skew, 434.8 ps on `clk` at SS against the plan's 35 ps, insertion
  up to 641.9 ps against 300 ps: the P1 subtree (its unit gate and 12
  nested inferred gates) sits about 400 ps behind the rest, and this skew is
  what drives the hold repair that causes the misses above
- the cell count is 2.7 times the planned 50,000; the plan's estimate was
  corrected rather than the function cut (r01)

RTL freeze is declared at the RTL of commit cf20c48 (see `doc/plan.rst`,
RTL freeze): r14 called for no RTL change.
