# Zurna-OFE

Zurna-OFE is the eight-channel DVB-T2 acquisition and FFT front end of a
broadcast demodulator, hardened as one ASAP7 macro at 1.125 GHz. One engine
serves all eight channels, one symbol at a time: it reads a symbol's 12-bit
samples from the demodulator's shared memory, derotates and resamples them,
detects P1 on acquisition symbols, finds the symbol start by guard
correlation, takes a two-pass FFT of 1K to 32K points, writes the carriers
back and updates the channel's timing and frequency loops from its continual
pilots.

![zurna_ofe final GDS, routing layers M2 to M9](runs/pictures/r16_layout.png)

The block is **not signed off**. Run r16, the third full pass, took it from
synthesis through scan stitching, placement, clock trees, routing (no router
violation), fill, GDS and the hand-off views, and a whole `signoff run` with
`--record` in both modes at SS, TT and FF. Its new clock balancing uses 2,333
delay cells instead of r15's 6,778 and leaves 60.6 ps of skew with extracted
wires instead of 171.6 ps. Its shift-mode hold repair, which now sees the
`hclk` to `clk` crossing, closed that crossing's hold misses (r15: -284.7 ps)
but put hold buffers on paths that the functional mode bounds to one `clk`
period, which then miss setup by 604.3 ps at SS. The repair that was to
undo this after detailed routing stopped with a tool error, so the final
database is the unrepaired one. The flow now delays the `hclk` tree to the
`clk` latency at the tree stage instead, which no run has yet tried. The
verdict of r16 is SIGNOFF FAIL: 22 checks passed, slack, electrical and ir
open, rtl and grid failed, and clocks failed only on a pending row of r15
that the list no longer holds. Each failing check is below and in
`signoff/pending`.
Every figure names the run in `runs/` that made it; r16 ran at the commits
that `runs/r16_hold_buffer_tree.rst` names (286b264 to 2db76f5), r15 on a
machine that has since been replaced.

There is one level: the block is hardened flat, so its flat timing is the
sign-off timing itself.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.125 GHz, WNS >= 0 | **-604.3 ps at SS, -145.4 ps at TT** on the `zo_cdc` crossing paths bounded to one `clk` period (219 and 41 endpoints), met at FF (+104.5 ps); the `clk` group alone -3.9 ps at SS, +129.4 ps at TT, +188.6 ps at FF (r15: +8.9 ps at SS) | r16 sign-off |
| fabric clock, setup | 400 MHz | +714.9 ps at SS | r16 sign-off |
| scan shift, setup | 250 MHz | +2,107.8 ps (`clk`), +1,864.4 ps (`hclk`) at SS | r16 sign-off |
| hold, func | >= 0 | **-3.2 ps at FF** (4 endpoints, `u_fft` to the `u_mem_rd` FFT queue); +9.8 ps at SS, +6.5 ps at TT (r15: -11.5 ps at SS) | r16 sign-off |
| hold, shift | >= 0 | **-3.2 ps at FF** (the same 4 endpoints); +9.8 ps at SS, +6.5 ps at TT (r15: -284.7 ps at SS on the `hclk` to `clk` crossing) | r16 sign-off |
| slew and capacitance | Liberty limits | **157 pins over slew at SS, 147 at TT, 214 at FF** (worst 371.5 ps at the scan enable pins of the `u_loops` clock gates; 368.2 ps at FF in `u_fft`), capacitance met, every port buffered | r16 sign-off |
| 4K symbol, descriptor to last carrier | <= 32,000 cycles | 30,451 | bench `test=workload`, cf20c48 |
| 32K engine share, eight channels | about 60% | 60.6% | bench `test=sizes`, cf20c48 |
| loops A and B single cycle | both close | +430.9 ps (A), +569.3 ps (B, guard), +569.8 ps (B, P1 prefix), +621.8 ps (B, P1 postfix); all 2,387 register-to-itself paths positive, worst +118.2 ps | r16 final database, extracted wires, `loops-final` |
| mutants | 85% of 30, 70% of 20 control | passed | r16 sign-off |
| coverage | 90% of lines and branches | 98.79% of lines, 97.86% of branches, no exclusion | `--only coverage`, 2e6e473 |
| gate-level simulation, equivalence | bench passes, final = synthesized | both pass | r16 sign-off |
| RTL to final netlist | equal | **2,818 of 21,314 registers and 1 of 984 SRAM inputs (`u_p1.u_lag0.u_macro/we_in`) differ**, cause not yet found (r15: every register and SRAM input matched) | r16 sign-off |
| standard cells | about 50,000 planned, at most 150,000 by the size bar | 133,807 synthesized (size passes); 149,234 in the final layout with the tree, 2,333 balancing delay cells and about 13,700 hold buffers | r16 |
| utilization over core less keep-out | 54% at the floorplan | 53.9% (synthesized area), 57.4% after placement repair | r16 |
| outline | 1.7:1, frozen at RTL freeze | die 321.30 x 190.89 um, core 316.98 x 186.57 um | r16 |
| clock skew and insertion at SS | 35 ps, 300 ps (plan) | **clk 60.6 ps skew, 364.9 to 425.5 ps** with extracted wires (47.0 ps after the tree; r15: 171.6 ps); hclk 26.5 ps, up to 113.3 ps | r16, `clock-report-final` |
| port register skew, clock slew | sign-off: 44.4 ps, 60 ps | every port register within 44.4 ps of the mean clock arrival at SS, TT and FF, and clock pin slew within 60 ps at TT (r15: up to 99.9 ps off the mean) | r16 sign-off |
| SLVT share | <= 32% of cells | 10.3% of the final cells | r16, `check-slvt` |
| static IR drop | <= 3% per rail | **no figure**: the check could not count the current of 2,353 cells whose supply pins were on no net (r15: 3.12% on each rail) | r16 sign-off |
| power at TT | (reported) | 56.1 mW with 3 mW for each SRAM (r15: 68.9 mW, of which the clock network took 26.4 mW) | r16 sign-off |
| DRC, LVS, antennas | clean | DRC and LVS pass (DRC on sampled windows; LVS by tracing, no LVS deck for the kit); antennas N/A (no rules in the kit), the router found none | r16 sign-off |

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

Build output goes to `build/`. `make ci` took 78 minutes on a clean clone of
7309603, the last commit that changed what CI runs, with the flow and a
sign-off run beside it (86 minutes in CI for the last landed commit before
r15), most of it synthesis and placement. `make signoff` takes
about five hours at 8 threads (r16: tree 26 minutes, global route 30,
detailed route 66 at 14 threads, the whole sign-off run about two hours).

## Status

Closed:

- specification, interface, integration notes, numerics of every unit and
  the review table (`doc/`)
- bit-exact model, full-size RTL of every unit, a testbench of nine runs that
  passes on the RTL and on the synthesized and final netlists (gate-level),
  the mutant check, and coverage (98.8% of lines, 97.9% of branches) in CI
- the full flow at full size from `make signoff` (r14, r15, r16): placement,
  scan stitching by location (16 chains of 1,333 or 1,334 flops, one
  lock-up latch), clock gates hoisted and cloned, clock trees balanced by
  group with hold-buffer cells, routing on M2 to M7 with no router
  violation, fill, GDS with the keep-out clear, the hand-off views (GDS, LEF
  abstract covering the keep-out, Liberty of each corner from its own
  session, netlist, SPEF, SDC) and the whole `signoff run`
- hold on the `hclk` to `clk` crossing in the shift mode, and on the
  `mem_rd_rsp_data` inputs, at SS and TT (r16)
- every port meets a buffer, and capacitance is within limits (r16)
- the project's own checks, each rejecting a bad input: SLVT share (10.3%),
  utilization over the core less the keep-out (53.9%), the loop report (both
  loops single cycle), the scan shift through every chain of the placed and
  the final netlist, and the four-state reset simulation; the floorplan and
  scan checks in CI
- port register skew and clock pin slew (r16)
- equivalence of the final and synthesized netlists, gate-level simulation,
  placement, macros, routing, DRC, LVS by tracing, parasitics, corners,
  power and the netlist structure and crossings with their listed
  exceptions (r16)

Open (listed in `signoff/pending`, figures of r16):

- setup on the `zo_cdc` crossing paths, -604.3 ps at SS and -145.4 ps at
  TT: r16's shift-mode hold repair met the crossing's hold with buffers on
  paths that `func` bounds to one `clk` period, while the `hclk` tree lay
  300 ps ahead of the `clk` tree. The flow now delays the `hclk` tree to the
  `clk` latency at the tree stage (52b54f0, not yet run), and the repair
  after detailed routing removes such buffers; that repair stopped with
  RSZ-0074 in r16 and now estimates from placement (not yet run on the full
  design)
- the `clk` group misses setup by 3.9 ps at SS in `u_fft/u_twiddle`, and
  hold by 3.2 ps at FF on 4 endpoints into the `u_mem_rd` FFT queue
- slew, 157 pins at SS, 147 at TT and 214 at FF, most at the scan enable
  pins of clock gates and behind hold buffers that the last hold repair put
  in after the last design repair
- the supply pins of 2,353 cells (the clock delay cells and 20 port
  buffers) on no net, because `global_connect` skips dont_touch cells; every
  stage now ties them (7309603, not yet run). The IR drop check could not
  count their current and gave no figure (r15: 3.12% against 3%)
- the RTL-to-netlist comparison: 2,818 registers and one SRAM input differ,
  where r15 matched every one; the cause is not yet found
- clock skew, 60.6 ps on `clk` at SS with extracted wires against the
  plan's 35 ps, and insertion up to 425.5 ps against 300 ps
- the cell count is 2.7 times the planned 50,000; the plan's estimate was
  corrected rather than the function cut (r01)

RTL freeze is declared at the RTL of commit cf20c48 (see `doc/plan.rst`,
RTL freeze): neither r14 nor r15 called for an RTL change. The r14
RTL-to-netlist failure lay in synthesis, which now maps memories to flops
before its memory passes.
