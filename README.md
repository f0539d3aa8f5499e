# Zurna-OFE

Zurna-OFE is the eight-channel DVB-T2 acquisition and FFT front end of a
broadcast demodulator, hardened as one ASAP7 macro at 1.125 GHz. One engine
serves all eight channels, one symbol at a time: it reads a symbol's 12-bit
samples from the demodulator's shared memory, derotates and resamples them,
detects P1 on acquisition symbols, finds the symbol start by guard
correlation, takes a two-pass FFT of 1K to 32K points, writes the carriers
back and updates the channel's timing and frequency loops from its continual
pilots.

![zurna_ofe final GDS, routing layers M2 to M9](runs/pictures/r19_layout.png)

The block is **not signed off**. Run r19 took commit 67fc275 from an empty
build folder through synthesis, scan stitching, placement, clock trees,
routing, the repair on the routed wires, fill, GDS and the views, and ran a
whole `signoff run --record`: **SIGNOFF FAIL, 26 checks passed; slack and
rtl failed**. DRC and LVS pass (they failed in r17 and r18, whose repair
stage wrote its database after `extract_parasitics` had dropped the router's
M2 patches); electrical (no slew or capacitance miss), IR, routing, gate-level
simulation, mutants, coverage and equivalence pass. Setup in func misses by
**3.9 ps at SS on one of 44,961 endpoints** (`u_mem_rd/u_main/read_index[3]`
to `u_mem_rd/ms_q[0]`); hold is met in both modes at every corner. The `rtl`
check fails on its own 30-minute search limit (2,820 registers, a tool fault
listed since r16). The project's own checks on r19's final database pass:
clock balance (+21.4 ps at SS, -18.7 ps at FF), loops, scan shift through
all 16 chains, SLVT share 11.6%, utilization 53.9%. Clock skew (clk 91.6 ps
at SS, insertion up to 432.8 ps) misses the plan's 35 ps and 300 ps. See
`runs/r19_clean_rebuild.rst`; the targets table below still gives r17's
figures where r19 did not replace them, each naming its run.

There is one level: the block is hardened flat, so its flat timing is the
sign-off timing itself.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.125 GHz, WNS >= 0 | **-9.0 ps at SS** on one of 44,961 endpoints (`u_mem_rd/u_main/read_index[2]` to `u_mem_rd/ms_q[0]`, TNS -9.0 ps); +89.7 ps at TT, +112.6 ps at FF; the `zo_cdc` crossing met (r16: -604.3 ps at SS) | r17 sign-off |
| fabric clock, setup | 400 MHz | met at every corner (the func WNS above is in `clk`) | r17 sign-off |
| scan shift, setup | 250 MHz | +1,665.2 ps at SS, +1,788.1 ps at TT, +1,852.3 ps at FF | r17 sign-off |
| hold, func | >= 0 | +8.9 ps at SS, +7.1 ps at TT, +2.3 ps at FF (r16: -3.2 ps at FF) | r17 sign-off |
| hold, shift | >= 0 | +8.9 ps at SS, +7.1 ps at TT, +2.3 ps at FF | r17 sign-off |
| slew and capacitance | Liberty limits | **7 pins over slew at SS, 35 at TT, 56 at FF** (worst `u_resamp/u_farrow_i/_07270_/A`, 325.3 ps at SS, 376.9 ps at FF; r16: 157, 147, 214), capacitance met | r17 sign-off |
| 4K symbol, descriptor to last carrier | <= 32,000 cycles | 30,451 | bench `test=workload`, cf20c48 |
| 32K engine share, eight channels | about 60% | 60.6% | bench `test=sizes`, cf20c48 |
| loops A and B single cycle | both close | +432.4 ps (A), +567.2 ps (B, guard), +566.8 ps (B, P1 prefix), +624.4 ps (B, P1 postfix); all 2,387 register-to-itself paths positive, worst +121.3 ps | r17 final database, extracted wires, `loops-final` |
| mutants | 85% of 30, 70% of 20 control | passed | r17 sign-off |
| coverage | 90% of lines and branches | 98.79% of lines, 97.86% of branches, no exclusion | `--only coverage`, 2e6e473 |
| gate-level simulation, equivalence | bench passes, final = synthesized | both pass | r17 sign-off |
| RTL to final netlist | equal | passes when the check runs alone (7 of 7 items, 1,255 s); **fails in the whole run** (2,820 registers, 3,490 s), where the check's 30-minute search limit runs out (tool fault, listed) | r17, `--only rtl` and sign-off |
| standard cells | about 50,000 planned, at most 150,000 by the size bar | 133,807 synthesized (size passes); 148,733 instances in the final layout before fill (taps and SRAMs included), among them 2,338 clock balancing cells and 4,954 hold buffers (r16: 149,234 cells, about 13,700 hold buffers) | r17 |
| utilization over core less keep-out | 54% at the floorplan | 53.9% (synthesized area), 57.4% after placement repair | r17, `check-utilization` |
| outline | 1.7:1, frozen at RTL freeze, die at most 61,340 um2 | die 321.30 x 190.89 um (61,333 um2), core 316.98 x 186.57 um | r17 |
| clock skew and insertion at SS | 35 ps, 300 ps (plan) | **clk 76.9 ps skew, 342.8 to 419.7 ps** with extracted wires (r16: 60.6 ps); hclk mean 48.0 ps behind clk at SS (own balance check: 40 ps, **fails**), 3.8 ps ahead at FF | r17, `clock-report-final` |
| port register skew, clock slew | sign-off: 44.4 ps, 60 ps | the clocks check passes all 16 items at SS, TT and FF | r17 sign-off |
| SLVT share | <= 32% of cells | 11.6% of the final cells | r17, `check-slvt` |
| static IR drop | <= 3% per rail | 9.91 mV, 1.42% on VDD and 8.87 mV, 1.27% on VSS (r15: 3.12%); the ir check failed only on its stale r16 pending row, now removed; the grid check passes (r16: 4,706 supply pins on no net) | r17 sign-off |
| power at TT | (reported) | the power check passes; the cells sum to 56.2 mW in its instance report, without the SRAMs (r16: 56.1 mW with 3 mW for each SRAM) | r17 sign-off, power report |
| DRC, LVS, antennas | clean | **LVS fails**: 16 M2 wire stubs of the database missing from the GDS; **DRC fails** on five rules that stock blocks never break (V1.M2.EN.2 42,837 in the sampled windows, M3.S.6 3,029, M2.S.6 412, V1.S.3 9, M4.S.2 4), r16 passed both; the router found no violation; antennas N/A (no rules in the kit) | r17 sign-off |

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

Build output goes to `build/`. `make ci` took 71 minutes on a clean clone of
11967d7, the last commit that changed what CI runs, with the flow's detailed
routing beside it, most of it synthesis and placement. `make signoff` takes
about six hours at 8 threads (r17: tree 26 minutes, global route 53,
detailed route and its repair 126 at 14 threads, the whole sign-off run
about two hours). `make handoff` then collects the views for chip
integration and reads each one back.

## Status

Closed:

- specification, interface, integration notes, numerics of every unit and
  the review table (`doc/`)
- bit-exact model, full-size RTL of every unit, a testbench of ten runs that
  passes on the RTL, the mutant check, and coverage (98.8% of lines, 97.9% of
  branches) in CI. The gate-level runs on the synthesized and final netlists
  passed before the `pilots` run and the cut ERROR responses of
  `fabric_reset` were added, and have not been repeated since
- the full flow at full size from `make signoff` (r14 to r17): placement,
  scan stitching (16 chains of 1,333 or 1,334 flops, one lock-up latch),
  ordered again by clock group after the tree, clock gates hoisted and
  cloned, clock trees balanced by group with hold-buffer cells and the
  `hclk` tree aligned to `clk`, routing on M2 to M7 with no router
  violation, the repair on the routed wires, fill, GDS with the keep-out
  clear, the views and the whole `signoff run`
- `make handoff`: TT model and parasitics, an abstract with clock pins and
  cut layer obstructions, the hand-off folder and a read-back of every view
  (tried on r16's final database)
- setup on the `zo_cdc` crossing and hold in both modes at SS, TT and FF
  (r17)
- the project's own checks, each rejecting a bad input: SLVT share (11.6%),
  utilization over the core less the keep-out (53.9%), the loop report (both
  loops single cycle), the scan shift through every chain of the placed and
  the final netlist, the clock balance between `hclk` and `clk`, and the
  four-state reset simulation; the floorplan and scan checks in CI
- equivalence of the final and synthesized netlists, gate-level simulation,
  placement, parasitics, corners and the netlist structure and crossings
  with their listed exceptions (r17)

Open (listed in `signoff/pending`, figures of r19 unless named):

- one functional endpoint misses setup by 3.9 ps at SS
  (`u_mem_rd/u_main/read_index[3]` to `u_mem_rd/ms_q[0]`, as in r17); the
  last setup repair after routing, sizing only, did not reach it
- the `rtl` check of the whole run stops its search at a fixed 30 minutes
  and fails (tool fault, 2,820 registers); run alone on r17's final database
  it passed, which stands in; it was not run alone on r19
- clock skew, 91.6 ps on `clk` at SS with extracted wires against the
  plan's 35 ps, and insertion up to 432.8 ps against 300 ps; no attempt at
  these plan targets has been made yet
- the cell count is 2.7 times the planned 50,000; the plan's estimate was
  corrected rather than the function cut (r01)
- the bench takes 84 s in r19's run against the 40 s that sign-off advises,
  and CI took 28 minutes on 67fc275 against its 20-minute aim
- the P1 done flag mutant survives (no port shows it); release 1.0 is not
  declared

Closed since r17: DRC and LVS (r19 pass), slew and capacitance (r18, r19
electrical pass), the `hclk` to `clk` balance (r19 own check passes), the
IR check (r19 passes). The lists above this one still carry r17 wording.

RTL freeze is declared at the RTL of commit cf20c48 (see `doc/plan.rst`,
RTL freeze): no run from r14 to r17 called for an RTL change. The r14
RTL-to-netlist failure lay in synthesis, which now maps memories to flops
before its memory passes.
