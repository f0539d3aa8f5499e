# Zurna-OFE

Zurna-OFE is the eight-channel DVB-T2 acquisition and FFT front end of a
broadcast demodulator, hardened as one ASAP7 macro at 1.125 GHz. One engine
serves all eight channels, one symbol at a time: it reads a symbol's 12-bit
samples from the demodulator's shared memory, derotates and resamples them,
detects P1 on acquisition symbols, finds the symbol start by guard
correlation, takes a two-pass FFT of 1K to 32K points, writes the carriers
back and updates the channel's timing and frequency loops from its continual
pilots.

![zurna_ofe after global route, cells coloured by unit](runs/pictures/r14_grt.png)

The block is **not signed off**. The first full pass (run r14) took it
through synthesis, scan stitching, placement, clock trees and global route
at full size; detailed routing was still running when this was handed in,
so GDS, the hand-off views and the whole `signoff run` are not yet made.
Every figure below names the run in `runs/` that made it; r14's stages ran
at commits 6ba544c (to placement), ec2440a (tree), 181ab6d (global route)
and ec75643 (detailed route on).

There is one level: the block is hardened flat, so its flat timing is the
sign-off timing itself.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, setup | 1.125 GHz, WNS >= 0 | **-221.0 ps**, TNS -3,175.4 ps after global route (propagated clocks, global-route parasitics); +17.2 ps at placement | r14, 181ab6d |
| fabric clock at SS, setup | 400 MHz | met at placement; after the tree the worst paths are on `clk` | r14 |
| scan shift at SS | 250 MHz | +1,942.1 ps at placement; not yet timed after the tree | r14, 6ba544c |
| hold, both corners | >= 0 | +10.2 ps at SS, +7.4 ps at FF after global route (repair constraint with `scan_en` free) | r14, 181ab6d |
| 4K symbol, descriptor to last carrier | <= 32,000 cycles | 30,451 | bench `test=workload`, cf20c48 |
| 32K engine share, eight channels | about 60% | 60.6% | bench `test=sizes`, cf20c48 |
| loops A and B single cycle | both close | +454.8 ps (A), +474.3 ps (B, guard), +507.9 ps (B, P1 prefix), +626.9 ps (B, P1 postfix); all 2,388 register-to-itself paths positive, worst +130.6 ps | r14 global route database, placement parasitics, ideal clocks |
| mutants | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 | `--only mutants`, cf20c48 |
| coverage | 90% of lines and branches | 98.79% of lines, 97.86% of branches, no exclusion | `--only coverage`, 2e6e473 |
| standard cells | about 50,000 planned, at most 150,000 by the size bar | 133,741 synthesized; 160,175 instances after global route, with the tree, taps and 15,955 + 4,718 hold buffers inserted at the tree and global route stages | r14 |
| utilization over core less keep-out | 54% at the floorplan | 53.9% (synthesized area), 57.4% after placement repair | r14 |
| outline | 1.7:1 | core 316.98 x 186.57 um, die 321.30 x 190.89 um | r05, unchanged in r14 |
| clock skew and insertion at SS | 35 ps, 300 ps (plan) | **clk 443.4 ps skew, 221.4 to 664.7 ps**; hclk 77.5 ps, up to 137.4 ps | r14 tree, placement parasitics |
| SLVT share | <= 32% of cells | 13.9% after placement | r14 |
| static IR drop | <= 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run (not routed); the kit's technology LEF has no antenna rules | |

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
  passes on the RTL, the mutant check, and coverage (98.8% of lines, 97.9%
  of branches) in CI
- placement at full size that meets 888.9 ps at SS, with the floorplan,
  keep-out, pins and power grid of the plan, checked in CI with `signoff run
  --early`, the floorplan check and the loop report
- scan stitching by location in the default flow (16 chains of 1,334 or
  1,335 flops, one lock-up latch), the scan shift simulation through every
  chain in both directions of every bit, and the four-state reset
  simulation, each with its bad-input test and in CI
- the project's own SLVT share and utilization checks, each rejecting a bad
  input, in CI on the placed design
- clock trees and global route at full size with hold met at SS and FF
  (r14), and `make signoff`, which runs the whole flow, the own checks on
  the final database and the whole sign-off run from a clean checkout

Open (listed in `signoff/pending`):

- detailed routing, fill, GDS, the hand-off views and the whole `signoff
  run` in both modes: `make signoff` was in detailed routing at hand-in (r14)
- setup at SS after global route is -221.0 ps: hold repair put hold buffers
  on the trunk of the synchronized core reset, because the P1 flops sit
  about 400 ps later on the tree than the rest (r14)
- clock skew: 443.4 ps on `clk` at SS against the plan's 35 ps, insertion up
  to 664.7 ps against 300 ps; the P1 subtree (its unit gate and 12 nested
  inferred gates) is the deep part (r13, r14)
- gate-level simulation, equivalence, crossings, power and IR drop, DRC and
  LVS, which need the final database
- the cell count is 2.7 times the planned 50,000; the plan's estimate was
  corrected rather than the function cut (r01)
- RTL freeze is not declared, as the whole sign-off run has not been made
