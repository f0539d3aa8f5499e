# Zurna-OFE

Zurna-OFE is the eight-channel DVB-T2 acquisition and FFT front end of a
broadcast demodulator, hardened as one ASAP7 macro at 1.125 GHz. One engine
serves all eight channels, one symbol at a time: it reads a symbol's 12-bit
samples from the demodulator's shared memory, derotates and resamples them,
detects P1 on acquisition symbols, finds the symbol start by guard
correlation, takes a two-pass FFT of 1K to 32K points, writes the carriers
back and updates the channel's timing and frequency loops from its continual
pilots.

![zurna_ofe final GDS of release 1.1, routing layers M2 to M9](runs/pictures/r25_layout.png)

**Release 1.1 of `zurna_ofe` is the design at commit d39fc56.** Run r25
made it from a clean checkout of that commit and an empty build: `make
signoff SIGNOFF_FLAGS="-j 15 --record"` gives SIGNOFF PASS (28 checks
passed, none failed or open; frozen, antenna, rebuilt, levels, faults and
record not applicable), and `signoff run signoff/zurna_ofe.toml --release`
on the same build gives SIGNOFF PASS (29 passed, `record` 17 of 17 among them; its report says `"release": true`). Power at TT on the workload run is
**36.86 mW, against 59.73 mW in release 1.0 and the target of at most
50.7 mW**: a clock gate ahead of each SRAM's clock pin, opened only in the
cycles in which the macro is accessed, takes the SRAMs from 25.32 to
3.65 mW and the clock network from 17.09 to 15.99 mW. Most of that saving
is the kit's SRAM view's: it charges every clock edge whether the SRAM is
accessed or not, so a silicon SRAM would save less. Setup is met by
+9.2 ps at SS (1.0: +3.6 ps), hold by +3.1 ps at FF (1.0: +2.5 ps), TNS is
0 in both modes at SS, TT and FF, no pin is over a slew or capacitance
limit, and `rtl` passes (7 of 7). `make handoff` on r25's build reads every
view back. The plan's clock targets are missed after three attempts and
stay open: `clk` skew 66.7 ps at SS against 35 ps, insertion up to
398.5 ps against 300 ps. The project's own checks on r25's final database
pass: clock balance, loops, scan shift through all 16 chains, SLVT share
13.2%, utilization 54.0%. Figures below are from r25 at commit d39fc56
unless named; see `runs/r25_release_1_1.rst`, and `runs/r24_power_release.rst`
for the power by part before and after. The commits after d39fc56 change
only the README, `doc/`, `runs/` and the reason text of `signoff/pending`.

**Release 1.0 is the design at commit e6644c7** (run r23,
`runs/r23_release.rst`; 59.73 mW at TT). To rebuild it, check out e6644c7
and run `make signoff` there: the commits after it change the RTL (the
SRAM clock gates) and the flow (the tree keeps each gated SRAM on its gate,
the swap stage's cell lookup, a GDS with a fixed date).

**The RTL on `main` from commit 7c6ed8b on is release 1.2's. It is laid
out at full size (r28) but not signed off yet.** Release 1.2 mends ten functional faults, each
with a test that fails without the mend. The first six came with the RTL
of b56af47: the read position no longer wraps when `adj` moves a saturated
offset (the loaded offset is 17 bits), an acquisition symbol's guard error
no longer moves the window, a P1 across two back-to-back acquisition
windows is reported once, the P1 coarse timing reaches the new register
P1_POSITION (0x0120), the guard correlator's lag follows the resampler's
step deviation, and a fabric reset under a waiting register access no
longer applies data that no transfer carried (core writes now take 9 wait
states, reads 7). The other four came with 7c6ed8b: acquisition symbols
leave the pilot terms out of F and D as well, so back-to-back windows
continue each other with the CP tables loaded; the guard lag correction is
clamped to one sample and the stated sample range starts at
`8 x (sample - adj) + offset - N - Ng - 1`; the lag correction is formed at
the size of the symbols whose pilots set the step deviation, so a step
learned on small symbols no longer costs a larger symbol its guard peak;
and a window reports a P1 whose peak it holds, decided at its end from the
prefix correlation, which leads the metric by 964 samples, so a P1 at the
end of a window is no longer lost when the next descriptor does not
continue the stream. Every unit test, the case check and the function
checks of the sign-off command pass on 7c6ed8b's RTL with the tests of
69e5c0a (`signoff run --only lock,design,bench,mutants,coverage`: bench 16
of 16, coverage, mutants 30 of 30 and 19 of 20 control).

Run r26 laid out b56af47's RTL (`runs/r26_release_1_2.rst`), and its
`make signoff` ended SIGNOFF FAIL with one failed check, `rtl`, whose
search for renamed and merged registers stopped at its fixed 30 minutes in
the whole run (alone on the same database it passed). Run r27 laid out
7c6ed8b's RTL with the same flow to the final GDS and views
(`runs/r27_release_1_2.rst`), and its final database failed the project's
clock balance check (`hclk` 47.3 ps behind `clk` at SS against 40 ps).
Run r28 (`runs/r28_hclk_align.rst`, picture `runs/pictures/r28_layout.png`)
took r27's build on from its swap stage with a new flow stage, `align`
(commit ecafc5d), which took one cell out of the `hclk` delay chain and
routed the one changed net again (router violations 0): the balance check
then passes (`hclk` +23.2 ps at SS, -20.2 ps at FF against `clk`), as do
the loop report and the scan shift through all 16 chains. `make signoff
SIGNOFF_FLAGS="-j 15 --record"` on r28's build at ecafc5d then ran the
whole sign-off: **it fails on slew at one pin**, `scan_out_buffer_1/Y`
(an LVT BUFx2 driving the `scan_out[1]` port from the middle of the core)
at 325.3 ps at SS against 320 ps in both modes, and `rtl` stopped at its
search limit again (open under its `tool:` row; run alone on the same
database it passed all 7 items in 1,345 s). The run ended SIGNOFF FAIL: 26 passed, failed
electrical, open rtl (frozen, antenna, rebuilt, levels, faults and record
not applicable). Its figures (r28; r26 in brackets): setup +4.0 ps at SS,
+139.0 at TT, +160.8 at FF (+8.8, +95.6, +121.3); hold +14.1, +11.6,
+1.5 ps (+9.3, +6.7, +1.0), the same in shift; TNS 0; shift setup
+1,798.2 ps at SS; IR drop with 3 mW for each SRAM 10.7 mV, 1.53% on VDD
and 9.7 mV, 1.39% on VSS (1.62%, 1.48%); power at TT 60.64 mW with the
24 mW added for the SRAMs (61.25); clock slew 55.7 ps, port register skew
35.5 ps; DRC, LVS, routing (0 violations, 826,147 um of wire) pass; bench
16 of 16 with the 4K symbol in 30,451 cycles and the 32K share 60.6%;
mutants 30 of 30 and 19 of 20 control; coverage 98.74% of lines and
97.86% of branches.
A new flow stage, `slew` (`flow/scripts/eco_slew.tcl`), swaps the drivers
of pins within 5% of the slew limit to SLVT after the last route. On r28's
routed database it swapped that one driver (setup through it 231.1 to
254.4 ps, hold 157.6 to 153.6 ps, on the flow's extraction), after which
no pin lies within 5% of the limit; the fill, GDS and views after it and
the sign-off of that database are still to be run.
**Release 1.2 is therefore not signed off, and release 1.1 stays the
signed-off design.**
`signoff/pending` lists the `rtl` tool fault, with r28's lone run standing
in. The sign-off configuration adds 3 mW for each SRAM macro to the power
behind the IR check, as the specification asks, and the loop report fails
on a negative loop slack.

There is one level: the block is hardened flat, so its flat timing is the
sign-off timing itself.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.125 GHz, WNS >= 0 | +9.2 ps at SS (`u_fft/u_twiddle/fine_sin_a[4]` to `sin_fine_low_b[0][21]`), +135.5 ps at TT, +195.4 ps at FF; TNS 0 (1.0: +3.6, +102.8, +122.0 ps) | r25 sign-off |
| fabric clock, setup | 400 MHz | met at every corner (the func WNS above is in `clk`) | r25 sign-off |
| scan shift, setup | 250 MHz | +1,782.0 ps at SS, +1,824.3 ps at TT, +1,848.6 ps at FF | r25 sign-off |
| hold, func | >= 0 | +11.3 ps at SS, +10.5 ps at TT, +3.1 ps at FF (`u_fft/u_twiddle/cos_fine_high_b[1][9]` to `high_sin_c[1][9]`); 1.0: +17.4, +12.8, +2.5 ps | r25 sign-off |
| hold, shift | >= 0 | +11.3 ps at SS, +10.5 ps at TT, +3.1 ps at FF | r25 sign-off |
| slew and capacitance | Liberty limits | no pin over either limit at SS, TT or FF; electrical 13 of 13 (worst slew 292.4 ps against 320, worst load 21.84 fF against 23.04) | r25 sign-off |
| 4K symbol, descriptor to last carrier | <= 32,000 cycles | 30,451 | r25 sign-off, bench `test=workload` |
| 32K engine share, eight channels | about 60% | 60.6% | r25 sign-off, bench `test=sizes` |
| loops A and B single cycle | both close | +408.1 ps (A), +566.9 ps (B, guard), +570.8 ps (B, P1 prefix), +616.3 ps (B, P1 postfix); all 2,387 register-to-itself paths positive, worst +101.8 ps | r25 final database, extracted wires, `loops-final` |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 19 of 20 control (95%): the P1 done flag (as in 1.0) and `valid[8]` stuck at 1 in `u_p1.align_enable` survive (see Status) | r25 sign-off |
| coverage | 90% of lines and branches | 98.92% of lines, 98.12% of branches, no exclusion | r25 sign-off |
| gate-level simulation, equivalence | bench passes, final = synthesized | both pass (gatesim 20 of 20) | r25 sign-off |
| RTL to final netlist | equal | passes (7 of 7 items, 2,040 s in `make signoff`, 2,204 s in the release run; 2 of 65,452 compare points rest on 20,000 random cycles); in r19 and r20 the check's 30-minute search limit ran out in the whole run at 10 cores with other work beside it | r25 sign-off |
| standard cells | about 50,000 planned, at most 150,000 by the size bar | 133,958 synthesized (size passes; 1.0: 133,799); 143,532 standard cells in the final layout before fill (1.0: 144,185), among them 4,799 hold buffers (1.0: 5,203) and 2,736 clock balancing HB cells | r25 |
| utilization over core less keep-out | 54% at the floorplan | 54.0% (synthesized area) | r25, `check-utilization` |
| outline | 1.7:1, frozen at RTL freeze, die at most 61,340 um2 | die 321.30 x 190.89 um (61,333 um2), core 316.98 x 186.57 um | r25 |
| clock skew and insertion at SS | 35 ps, 300 ps (plan) | **missed after three attempts: clk 66.7 ps skew, 331.8 to 398.5 ps**; hclk 37.7 ps, 388.8 to 426.5 ps (FF: clk 40.7 ps, hclk 16.9 ps); hclk mean +33.8 ps behind clk at SS, -14.9 ps at FF (own balance check passes); 1.0: clk 70.7 ps, up to 403.1 ps | r25, `clock-report-final` |
| port register skew, clock slew | sign-off: 44.4 ps, 60 ps | the clocks check passes all 16 items (22.6 ps, 51.6 ps) | r25 sign-off |
| SLVT share | <= 32% of cells | 13.2% of the final cells (18,876 of 143,532) | r25, `check-slvt` |
| static IR drop | <= 3% per rail | 8.86 mV, 1.27% on VDD (at a clock leaf buffer) and 7.92 mV, 1.13% on VSS (1.0: 1.55%, 1.83%) | r25 sign-off |
| power at TT, workload run | release 1.1: at most 50.7 mW | **36.86 mW** (clock network 15.99, sequential 9.33, combinational 7.89, SRAM macros 3.65; leakage 1.50 inside these); release 1.0: 59.73 mW (SRAMs 25.32, clock network 17.09) | r25 sign-off; r23 |
| DRC, LVS, antennas | clean | DRC 0 violations (3 of 3), LVS 7 of 7; the router found no violation; antennas N/A (no rules in the kit) | r25 sign-off |

Release 1.2 as laid out in r26 (RTL of b56af47, `make signoff` at 77cd4cd,
whole run SIGNOFF FAIL on `rtl` alone, see above; `runs/r26_release_1_2.rst`):

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.125 GHz, WNS >= 0 | +8.8 ps at SS (`u_cdc/reg_addr[4]` to `u_regs/p1_thresh[17]`), +95.6 ps at TT, +121.3 ps at FF; TNS 0 (1.1: +9.2, +135.5, +195.4 ps) | r26 sign-off |
| scan shift, setup | 250 MHz | +1,800.4 ps at SS, +1,856.2 ps at TT, +1,871.7 ps at FF | r26 sign-off |
| hold, func and shift | >= 0 | +9.3 ps at SS, +6.7 ps at TT, +1.0 ps at FF (`u_p1/postfix12_q[3]` to `u_p1/postfix_sum_q[24]`); 1.1: +11.3, +10.5, +3.1 ps | r26 sign-off |
| slew and capacitance | Liberty limits | no pin over either limit at SS, TT or FF; electrical 13 of 13 (worst slew 316.2 ps against 320, worst load 17.07 fF against 23.04) | r26 sign-off |
| 4K symbol, descriptor to last carrier | <= 32,000 cycles | 30,451 (1.1: 30,451) | r26 sign-off, bench 16 of 16 runs |
| 32K engine share, eight channels | about 60% | 60.6% (1.1: 60.6%) | r26 sign-off, bench `test=sizes` |
| loops A and B single cycle | both close | +431.0 ps (A), +564.3 ps (B, guard), +642.6 ps (B, P1 prefix), +618.9 ps (B, P1 postfix); all 2,442 register-to-itself paths positive, worst +110.0 ps (1.1: +408.1, +566.9, +570.8, +616.3 ps) | r26 final database, extracted wires, `loops-final` |
| mutants | 85% of 30, 70% of 20 control | 30 of 30 (one drawn mutant proved equivalent and replaced), 19 of 20 control (the same survivor as 1.1) | r26 sign-off |
| coverage | 90% of lines and branches | 99.00% of lines, 98.28% of branches | r26 sign-off |
| gate-level simulation, equivalence | bench passes, final = synthesized | both pass (gatesim 24 of 24) | r26 sign-off |
| RTL to final netlist | equal | **fails in the whole run** (search stopped at 30 minutes, 2,461 of 21,625 registers reported); alone on the same database passes 7 of 7 in 1,332 s (2 of 66,397 compare points on 20,000 random cycles); listed in `signoff/pending` as a tool fault | r26 sign-off; r26 `--only rtl` |
| static IR drop | <= 3% per rail, with 3 mW per SRAM | 11.4 mV, 1.62% on VDD and 10.4 mV, 1.48% on VSS, both at `clkbuf_5_17_0_clk` (1.1 without the SRAM power: 1.27%, 1.13%) | r26 sign-off |
| power at TT, workload run | release 1.1: at most 50.7 mW | sign-off figure 61.25 mW, of it 24.0 mW that the configuration adds for the SRAMs (3 mW each, for IR); without that addition 37.25 mW (clock network 16.36, sequential 9.37, combinational 7.89, SRAM macros from the kit's views 3.64; leakage 1.51); 1.1: 36.86 mW, measured without the addition | r26 sign-off, `flow/scripts/power_breakdown.py` |
| standard cells | at most 150,000 by the size bar | 135,212 synthesized; 145,295 in the final layout before fill, among them 4,968 hold buffers and 3,039 clock balancing cells | r26 |
| utilization over core less keep-out | 54% at the floorplan | 54.3% (synthesized area) | r26, `check-utilization` |
| clock skew and insertion at SS | 35 ps, 300 ps (plan) | **missed: clk 73.7 ps skew, 337.2 to 411.0 ps**; hclk 29.1 ps, 396.9 to 425.9 ps (FF: clk 38.3 ps, hclk 15.5 ps); hclk mean +34.6 ps behind clk at SS, -13.9 ps at FF (own balance check passes) | r26, `clock-report-final` |
| port register skew, clock slew | sign-off: 44.4 ps, 60 ps | the clocks check passes all 16 items (23.6 ps, 59.3 ps at TT) | r26 sign-off |
| SLVT share | <= 32% of cells | 13.5% (19,581 of 145,295) | r26, `check-slvt` |
| DRC, LVS | clean | DRC 0 violations (3 of 3), LVS 7 of 7, routing 5 of 5 (0 violations, 839,064 um of wire, 1,523,157 vias) | r26 sign-off |
| scan shift through every chain | passes | 16 chains of 1,351 or 1,352 flops, one lock-up latch: PASS | r26, `scan-shift-final` |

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
the sign-off function checks in one job beside the rest in the other. On a
clean clone of 69e5c0a (the RTL of 7c6ed8b; the later commits change only
the README, `doc/` and `runs/`) with an empty HOME it ended with `ci: done`
after 2,871 s (48 minutes), with r27's clock tree and global route stages
beside it. Before, it took 4,581 s (76 minutes) at 454a2ac with r26's
repair on the routed wires at 14 threads beside it, 2,259 s (38 minutes)
at d39fc56 with r25's first 38 minutes of flow beside it, and 2,310 s at
419c37a with the machine otherwise idle (b968334, before the SRAM clock
gates: 1,434 s). The function checks end after about 200 s; the rest is the
serial part, whose synthesis and placement of the full design take most of
it.

What the forms of `make signoff` give: `make signoff
SIGNOFF_FLAGS="-j 15 --record"`, as r23 and r25 ran it, writes the
measured figures into `runs/signoff.csv` and gives 28 checks passed with
`record` not applicable; plain `make signoff` compares the figures with
`runs/signoff.csv` instead and gives 29 passed, `record` among them (a
clean plain `make signoff` of 5098fb7, run outside the run table: SIGNOFF
PASS, 29 passed, `record` 17 of 17). `--record` and `--release` cannot be
given together (sign-off refuses: "CI and releases compare figures with the
record; write it in a run of your own"), so a release is `make signoff`
with `--record`, then `signoff run signoff/zurna_ofe.toml --release -j 15
--out build/signoff/release` on the same build. In r25, `make signoff`
from a clean checkout of d39fc56 and an empty build took 4 hours 16
minutes at the flow's 8 threads (14 in detailed routing and the repair on
the routed wires): synthesis to placement 28 minutes, tree 10, global route
29, detailed route 21, repair on the routed wires 37, swap 15, fill to
views 10, own checks 6, the whole sign-off run 92 at 15 cores (its `rtl`
check ended at 2,040 s). `SIGNOFF_FLAGS` defaults to `-j 15`; run it alone
on the machine, since the `rtl` check's search stops at 30 minutes. The
`--release` run on r25's build took 93 minutes, its first 23 beside the
last checks of `make signoff`. `make handoff` then collects the views for
chip integration and reads each one back (4 minutes 47 seconds in r25). On
r26's machine, 1.5 to 2 times slower, the stages took 5 hours 6 minutes to
the views (synthesis to placement 46 minutes, tree 22, global route 53,
detailed route 50, repair on the routed wires 86, swap 28, fill to views
21), the own checks 13 minutes and the whole sign-off run 3 hours 10
minutes (`routing` last at 11,347 s); its `rtl` search stopped at its
limit there. `make handoff` took 10 minutes.

## Status

Figures of release 1.1 are those of r25 (`runs/r25_release_1_1.rst`):
`make signoff` from a clean checkout of commit d39fc56 and an empty build,
and the `--release` run on it, unless named; figures of release 1.2 are
r26's (`runs/r26_release_1_2.rst`). r25's stage reports, sign-off figures and power
equal r24's (`runs/r24_power_release.rst`), which gives the power by part
before and after the SRAM clock gates.

Closed:

- release 1.2's RTL of 7c6ed8b laid out at full size (r27, and r28 from
  r27's swap stage on with the `align` stage): router violations 0, the
  project's own checks on the final database pass (clock balance with
  `hclk` +23.2 ps at SS and -20.2 ps at FF against `clk`, loops, scan shift
  through all 16 chains, SLVT 13.9%, utilization 54.3%); the whole sign-off
  run on it fails on one pin's slew (see Open)
- release 1.2's first RTL (b56af47) laid out at full size (r26): `make
  signoff` at 77cd4cd passes
  every check but `rtl` (27 passed), and `rtl` alone on the same database
  passes; the project's own checks on the final database pass (clock
  balance, loops, scan shift through all 16 chains, SLVT 13.5%,
  utilization 54.3%); `make handoff` reads every view back

- release 1.2's function mends in RTL, model and documents, each with a
  test that fails on the RTL and model of 8dc4c30 and passes on b56af47:
  the offset load in 17 bits (`tests/unit/control`, bench `test=offset`),
  no guard correction on acquisition symbols (`tests/unit/control`, bench
  `test=acquisition`), one P1 report across back-to-back windows
  (`tests/unit/p1`, bench `test=acquisition`), the P1_POSITION register
  (`tests/unit/control`, the register tests of bench `test=ahb`), the guard
  lag under a sampling clock offset (`tests/unit/guard`: terr within
  +-16 samples at 250 ppm for 4K and 30 ppm for 32K, where the old lag gave
  up to 107), and a fabric reset under a waiting access
  (`tests/unit/ports`, `tb_fabric_reset`); every unit test, the four-state
  reset simulation and the bench's 16 runs pass
- release 1.2's second set of mends in RTL, model and documents (RTL of
  7c6ed8b), each with a test that fails on b56af47's RTL: the pilot terms
  left out of the loops on acquisition symbols (`tests/unit/control`, 6 of
  98 directed loads failed; bench `test=acquisition`, which now runs the
  case `acquisition_cp` after `acquisition`: 2 of 4 P1 symbols were not
  reported once), the lag correction clamped to one sample and the stated
  range (`tests/unit/guard`: reads up to 511 samples before the range
  under large steps), the lag correction at the size that measured the
  step (`tests/unit/guard`: terr -46 and -53 after 1K to 32K, now within
  +-16), and the P1 report at the end of a window (`tests/unit/p1`: 21 of
  30 single windows reported nothing); the bench's `acquisition` and `p1`
  cases gained a channel each so that two mutants of the new P1 logic are
  caught
- the sign-off configuration sets `macro_mw` to 3 mW for both SRAM macros,
  so the IR check rests on the specification's SRAM power; the loop report
  fails a loop with negative slack in every target, and `check-loops-bad`
  sees it reject a 100 ps core clock as well as a missing loop
- specification fixes: reset lengths against the other clock, one count for
  the read latency (at most 64 cycles after the edge that takes the
  request), the pending-direction rule, unused register bits, carrier
  addresses of a channel's next symbol, the offset's saturation, the step
  deviation's tracking range, the lock bits' tests, the interpolator's
  range, the reset crossings' reasons and the scan figures of release 1.1
- release 1.1 (power) at commit d39fc56: `make signoff` from a clean
  checkout and an empty build and the `--release` run on it both give
  SIGNOFF PASS (r25); 36.86 mW at TT against the target of at most 50.7 mW
  and release 1.0's 59.73 mW; `make handoff` on r25's build reads every
  view back
- the SRAM clock gates (commit dce05de): an assertion in each SRAM wrapper
  that the gate is open at every edge with `ce_in` high, seen to fail on an
  enable cut one cycle short (`tests/unit/sram_gate`); the bench passes
  unchanged (4K symbol 30,451 cycles)
- GDS with a fixed date in its headers (`flow/scripts/gds_fixed_date.py`,
  commit 3dd1ffc): r25's DEF streamed again an hour later, in a folder of
  its own, gave a GDS with the same MD5 as the build's
  (8940ceeb1c9fdc2b3e10c98ecf017c51); two whole builds' GDS files were not
  compared, since r24's build went with its machine
- release 1.0 at commit e6644c7: `make signoff` from a clean checkout and
  an empty build and the `--release` run on it both give SIGNOFF PASS (r23)
- specification, interface, integration notes, numerics of every unit and
  the review table (`doc/`); the plan's Units table gives each unit's
  synthesized cells beside its estimate
- bit-exact model, full-size RTL of every unit, a testbench of ten runs that
  passes on the RTL and on the final netlist (gatesim 20 of 20), the mutant
  check (29 of 30, 19 of 20 control), and coverage (98.9% of lines, 98.1%
  of branches)
- the full flow at full size, by `make` from an empty build: placement,
  scan stitching (16 chains of 1,333 or 1,334 flops, one lock-up latch),
  clock trees in SLVT balanced by group with the `hclk` tree aligned to
  `clk` and each SRAM on its own clock gate, routing on M2 to M7 with no
  router violation, the repair on the routed wires, threshold swaps on the
  routed block, fill, GDS with the keep-out clear, the views
- the whole `signoff run` of `make signoff` in r25: SIGNOFF PASS, every
  check passed, setup and hold in both modes at SS, TT and FF, slew and
  capacitance, DRC and LVS, IR drop on both rails, equivalence, RTL against
  the final netlist, crossings, clocks, constraints
- `make handoff` on r25's final database: SS, TT and FF models each from a
  session of its own and an SDC without driving cells, parasitics of each
  corner, the abstract, GDS, netlist, SDCs, loop report and chain list,
  each read back
- the project's own checks, each rejecting a bad input: SLVT share (13.2%),
  utilization over the core less the keep-out (54.0%), the loop report
  (both loops single cycle), the scan shift through every chain of the
  placed and the final netlist, the clock balance between `hclk` and `clk`,
  and the four-state reset simulation; the floorplan and scan checks in CI
- three attempts at the plan's clock targets (SLVT clock network, larger
  buffers, fewer levels; `runs/r21_clock_tree.rst`)

Open:

- release 1.2 is not signed off. The whole sign-off run on r28's build
  (7c6ed8b's RTL, flow at ecafc5d) fails on one pin's slew,
  `scan_out_buffer_1/Y` at 325.3 ps at SS against 320 ps, a pin that the
  repair on the routed wires had judged before routing the block again and
  that no later stage looked at. The new `slew` stage swaps its driver to
  SLVT (on r28's routed database: no pin within 5% of the limit after it); fill, GDS and views after it, then `make signoff
  SIGNOFF_FLAGS="-j 15 --record"` (about 3 hours 10 minutes on this
  machine, alone) and the `--release` run are still to be run, and with the
  `rtl` pending row a whole run whose search stops again ends SIGNOFF
  OPEN, which is not a sign-off either. Synthesis that keeps the
  flip-flops' names (`signoff help logic`) may let the search end in time;
  the flow's synthesis already names each flip-flop after its register, and
  no further change was tried
- the `rtl` check's search stops at 30 minutes of wall clock in a whole
  run: it passed in every whole run from r21 to r25 at 15 cores, and failed
  in r26's and r28's (this machine ran the flow's stages 1.5 to 2 times
  slower than r25's), as in r16 to r20; alone it passed on r26's database
  in 1,332 s and on r28's in 1,345 s
- the sign-off power figure now includes the 3 mW for each SRAM that the
  configuration adds for the IR check: 61.25 mW in r26, over release 1.1's
  target of at most 50.7 mW, which was measured on the kit's SRAM views
  alone (36.86 mW in r25; 37.25 mW in r26 without the addition, by
  subtraction of the 24.0 mW). Which of the two figures that target
  applies to is not stated by the specification; both are given here
- weaknesses of the release 1.2 mends, found in their tests and studies:
  a P1 that ends up to about 60 samples after a window boundary is reported
  by the earlier window, up to 41 samples before its last sample at the
  unit test's 30 dB and up to 64 at the highest noise simulated (the tests
  allow 64); a P1 whose peak lies in the next window is held for it and is
  not reported if the channel's next descriptor does not continue the
  stream; a P1 that a second P1 follows closely in the same window can go
  unreported (two of equal level 3,100 samples apart in the unit test); at
  3,000 RMS of noise 11 of 1,023 streams gave a report on noise alone; the
  report rule rests on simulation of 4,092 boundary placements and 2,100
  single windows of the model, not on a proof; back-to-back acquisition
  windows continue each other only while the step deviation is 0, so issue
  the first with restart; after a change to a larger size the lag
  correction waits for a symbol of the new size to set the step, and at a
  step gain above 0 that step still carries part of the smaller size's
  error; the bench's catches of two P1 mutants rest on exact bit patterns
  of their cases (a rounding tie of the P1 correlation), which no check
  holds in place; P1_POSITION is one register for all channels, so you
  read it before the next acquisition symbol ends; core register writes
  take two more wait states
- flock is 1 with ferr 0 on a symbol whose CP table is empty (count 0),
  seen in the `acquisition` case; noted, not changed
- the SRAM clock gates' saving rests mostly on the kit's fakeram view,
  which charges 1.345 pJ on every clock edge whatever `ce_in` is; a silicon
  SRAM draws little on an edge without an access and would save less
- two mutants survive the bench and are listed: the P1 done flag (as in
  1.0; no port shows it, `doc/testplan.rst`) and, with the gates, the
  control mutant `valid[8]` stuck at 1 in `u_p1.align_enable` (19 of 20
  control mutants; the check passes at 95%): it only opens a clock gate on
  a workload without acquisition. `tests/unit/p1` counts each P1 SRAM's
  accesses and catches it
- power levers not taken in 1.1: a change to the clock tree's balancing
  cells (6.8 mW in r24 and r25), and a threshold swap of SLVT cells with
  slack back to LVT (a trial on r23's database saved about 0.15 mW of
  leakage but took setup at SS from +3.6 to -2.8 ps;
  `flow/scripts/diag/leakage_swap_trial.tcl`); the hold buffers draw
  0.092 mW
- clock skew and insertion (listed in `signoff/pending`): `clk` 73.7 ps at
  SS against the plan's 35 ps, insertion up to 411.0 ps against 300 ps
  (r26; release 1.1: 66.7 ps, 398.5 ps; release 1.0: 70.7 ps, 403.1 ps),
  missed by all three attempts (r21). It is
  limited by the `clk` port at the middle of the east edge, about 160 um
  from the tree's root, 6 or 7 buffers from the root to every leaf, the
  clock gate below each gated leaf, and balancing cells that give about 30%
  more delay once routed than planned. The SLVT tree costs about 3.5 mW of
  clock power over r20's LVT tree
- the margins are thin: setup +8.8 ps at SS, hold +1.0 ps at FF, clock
  slew 59.3 ps at TT against the clocks check's 60 ps (r26; release 1.1:
  +9.2 ps, +3.1 ps, 51.6 ps). r25
  repeated r24's stage reports and figures, and r22 and r23 repeated r21's
  database exactly, so the flow repeats at its pinned thread counts, but
  any change to a stage's input moves these figures
- the cell count is 2.7 times the planned 50,000; the plan's estimate was
  corrected rather than the function cut (r01; the plan's Units table)
- the bench takes 88 s in r25's `make signoff` run (its RTL runs 64 s,
  the bench sharing the machine with the run's other checks) against the
  40 s that sign-off advises; the two longest runs (`sizes`, a 32K symbol,
  and `workload`) are what the targets above are measured on. With
  release 1.2's `offset` and `acquisition` runs the 16 runs took 155 s
  together (133 s of the check) in the function checks of b56af47. CI takes
  about 38 minutes against its 20-minute aim; the synthesis and placement
  of the full design in its serial part bound it
- the swap stage's fixes rest on the same extracted wires as sign-off; a
  later change to the routed block moves those figures

RTL freeze is declared at the RTL of commit cf20c48 (see `doc/plan.rst`,
RTL freeze): no run from r14 to r23 called for an RTL change. The one
change after it is release 1.1's SRAM clock gates (commit dce05de), whose
reason is release 1.0's power report.
