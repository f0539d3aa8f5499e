# Zurna-OFE

Zurna-OFE is the eight-channel DVB-T2 acquisition and FFT front end of a
broadcast demodulator, hardened as one ASAP7 macro at 1.125 GHz. One engine
serves all eight channels, one symbol at a time: it reads a symbol's 12-bit
samples from the demodulator's shared memory, derotates and resamples them,
detects P1 on acquisition symbols, finds the symbol start by guard
correlation, takes a two-pass FFT of 1K to 32K points, writes the carriers
back and updates the channel's timing and frequency loops from its continual
pilots.

![zurna_ofe final GDS, routing layers M2 to M9](runs/pictures/r15_layout.png)

The block is **not signed off**. Run r15, the second full pass, took it from
synthesis through scan stitching, placement, clock trees, routing (no router
violation), fill, GDS and the hand-off views, and a whole `signoff run` with
`--record` in both modes at SS, TT and FF. Setup is met in every mode and
corner. The misses are hold on the `hclk`-to-`clk` paths of `zo_cdc` in
shift mode and on a few symbol memory inputs, slew at the scan enable pins of
cloned clock gates, one scan input without a port buffer, and clock skew
(below), and the static IR drop, which the clock balancing cells pushed to
3.12% against 3%. Its verdict is SIGNOFF FAIL: 23 checks passed, slack,
clocks and electrical open, ir failed, and rtl failed only on a pending row
of r14 that the list no longer holds. The first full pass, r14, gave SIGNOFF
OPEN with 24 checks passed.
Every figure below names the run in `runs/` that made it; r15 ran on a machine
that has since been replaced, with the scripts that are committed as a7f83ee
to 286b264, and its sign-off run on that database.

There is one level: the block is hardened flat, so its flat timing is the
sign-off timing itself.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.125 GHz, WNS >= 0 | +8.9 ps at SS, +160.1 ps at TT, +215.2 ps at FF (r14: -302.5 ps at SS) | r15 sign-off |
| fabric clock, setup | 400 MHz | +719.9 ps at SS | r15 sign-off |
| scan shift, setup | 250 MHz | +2,008.7 ps (`clk`), +1,832.7 ps (`hclk`) at SS | r15 sign-off |
| hold, func | >= 0 | **-11.5 ps at SS, -11.0 ps at TT, -10.8 ps at FF** (2, 3 and 9 `mem_rd_rsp_data` inputs); `hclk` +8.8 ps at FF | r15 sign-off |
| hold, shift | >= 0 | **-284.7 ps SS, -220.4 ps TT, -187.5 ps FF** (271 to 278 `hclk` to `clk` endpoints in `zo_cdc` to `zo_core_regs`) | r15 sign-off |
| slew and capacitance | Liberty limits | **139 pins over slew at SS** (worst 355.8 ps at cloned gate scan enables), capacitance met; **`scan_in[2]` without a port buffer** | r15 sign-off |
| 4K symbol, descriptor to last carrier | <= 32,000 cycles | 30,451 | bench `test=workload`, cf20c48 |
| 32K engine share, eight channels | about 60% | 60.6% | bench `test=sizes`, cf20c48 |
| loops A and B single cycle | both close | +437.1 ps (A), +569.4 ps (B, guard), +570.1 ps (B, P1 prefix), +621.4 ps (B, P1 postfix); all 2,387 register-to-itself paths positive, worst +121.6 ps | r15 final database, extracted wires, `loops-final` |
| mutants | 85% of 30, 70% of 20 control | passed | r15 sign-off |
| coverage | 90% of lines and branches | 98.79% of lines, 97.86% of branches, no exclusion | `--only coverage`, 2e6e473 |
| gate-level simulation, equivalence | bench passes, final = synthesized | both pass | r15 sign-off |
| RTL to final netlist | equal | matches: every register and SRAM input, 2 of 65,444 compare points (`u_loops.symbol_length[1:0]`) on 20,000 random cycles (r14: 3,220 registers differed) | r15 sign-off |
| standard cells | about 50,000 planned, at most 150,000 by the size bar | 133,807 synthesized (size passes); 152,902 in the final layout with the tree, 6,778 balancing delay cells and about 12,900 hold buffers | r15 |
| utilization over core less keep-out | 54% at the floorplan | 53.9% (synthesized area), 57.4% after placement repair | r15 |
| outline | 1.7:1, frozen at RTL freeze | die 321.30 x 190.89 um, core 316.98 x 186.57 um | r15 |
| clock skew and insertion at SS | 35 ps, 300 ps (plan) | **clk 171.6 ps skew, 374.0 to 545.6 ps** with extracted wires (87.5 ps after the tree; r14: 434.8 ps); hclk 18.7 ps, up to 113.9 ps | r15, `clock-report-final` |
| port register skew, clock slew | sign-off: 44.4 ps, 60 ps | **port registers up to 99.9 ps off the mean at SS** (184 of 731; 68.5 ps at TT, 51.5 ps at FF); clock pin slew within 60 ps at TT (r14: 114.0 ps, 85.9 ps) | r15 sign-off |
| SLVT share | <= 32% of cells | 10.0% of the final cells | r15, `check-slvt` |
| static IR drop | <= 3% per rail | **3.12% on VSS (21.9 mV) and VDD (21.8 mV)**, at packed clock delay cells (r14: 1.69%, 1.55%) | r15 sign-off |
| power at TT | (reported) | 68.9 mW with 3 mW for each SRAM, 26.4 mW of it in the clock network (r14: 49.8 mW, clock 6.8 mW) | r15 sign-off |
| DRC, LVS, antennas | clean | DRC and LVS pass (DRC on sampled windows; LVS by tracing, no LVS deck for the kit); antennas N/A (no rules in the kit), the router found none | r15 sign-off |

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

Build output goes to `build/`. `make ci` took 86 minutes in CI for the last
landed commit before r15, most of it synthesis and placement. `make signoff`
takes about four hours at 8 threads (r15: tree 24 minutes, global route 18,
detailed route 49 at 14 threads, the whole sign-off run about two hours).

## Status

Closed:

- specification, interface, integration notes, numerics of every unit and
  the review table (`doc/`)
- bit-exact model, full-size RTL of every unit, a testbench of nine runs that
  passes on the RTL and on the synthesized and final netlists (gate-level),
  the mutant check, and coverage (98.8% of lines, 97.9% of branches) in CI
- the full flow at full size from `make signoff` (r14, r15): placement, scan
  stitching by location (16 chains of 1,333 or 1,334 flops, one lock-up
  latch), clock gates hoisted and cloned, clock trees balanced by group,
  routing on M2 to M7 with no router violation, fill, GDS with the keep-out
  clear, the hand-off views (GDS, LEF abstract covering the keep-out, Liberty
  of each corner from its own session, netlist, SPEF, SDC) and the whole
  `signoff run`
- setup in both modes at SS, TT and FF (r15)
- the project's own checks, each rejecting a bad input: SLVT share (10.0%),
  utilization over the core less the keep-out (53.9%), the loop report (both
  loops single cycle), the scan shift through every chain of the placed and
  the final netlist, and the four-state reset simulation; the floorplan and
  scan checks in CI
- equivalence of the final and synthesized netlists, placement, grid,
  macros, DRC, LVS by tracing, parasitics, corners, power and the netlist
  structure and crossings with their listed exceptions

Open (listed in `signoff/pending`, figures of r15):

- hold in shift mode, -284.7 ps at SS, on the `hclk` to `clk` paths from
  `zo_cdc` into `zo_core_regs`: the flow's shift-mode hold repair holds
  `scan_en` high by case analysis, which turns off the data pin checks of
  the scan flops that sign-off still times; the `clk` tree now sits about
  300 ps after `hclk`
- hold in func mode, about -11 ps at each corner on 2 to 9
  `mem_rd_rsp_data` inputs
- slew, 139 pins at SS, most at the scan enable pins of cloned clock gates,
  and `scan_in[2]`, whose port buffer a repair removed
- clock skew, 171.6 ps on `clk` at SS with extracted wires against the
  plan's 35 ps (33.3 ps at FF and 87.5 ps at SS after the tree, on placement
  parasitics), insertion up to 545.6 ps against 300 ps: the balancing works
  on placement parasitics, and a few gate groups of `u_mem_rd` lost their
  delay chains to legalization
- static IR drop, 3.12% on both rails against 3%, at the delay cells of the
  clock balancing step, which legalization packed together; the 6,778 delay
  cells and 1,356 clone gates also raised the clock power from 6.8 to
  26.4 mW
- port register skew, up to 99.9 ps off the mean clock arrival at SS
  against 44.4 ps, at the `u_mem_rd` response registers of the same late
  gate groups
- the cell count is 2.7 times the planned 50,000; the plan's estimate was
  corrected rather than the function cut (r01)

RTL freeze is declared at the RTL of commit cf20c48 (see `doc/plan.rst`,
RTL freeze): neither r14 nor r15 called for an RTL change. The r14
RTL-to-netlist failure lay in synthesis, which now maps memories to flops
before its memory passes.
