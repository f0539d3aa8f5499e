r18: tie cells per load, a second setup repair and the router's patches
=======================================================================

r18 took r17's routed database (``5_2_route.odb``, synthesis to detailed
route unchanged) through the repair on the routed wires again, now a make
stage of its own (``make eco``, ``flow/scripts/eco.tcl``). Its changes, each
from one of r17's sign-off findings:

* Each load of a tie cell gets a tie cell of its own. In r17 one TIELOx1
  (``u_resamp/_3228_``) drove 165 inputs of ``u_resamp/u_farrow_i`` on the
  net ``u_resamp/_1755_``, and those inputs were every slew miss that
  sign-off found (7 at SS, 35 at TT, 56 at FF). ``repair_design`` leaves tie
  cells alone.
* Setup is repaired once more, with 10 ps in hand, after the last change to
  the netlist. In r17 the setup repair ended at +0.4 ps, and the clock
  alignment, the hold buffers and the new routes that followed took
  ``u_mem_rd/ms_q[0]`` to -9.0 ps at SS.
* The wires come off every signal net and the block is routed again after
  the repair.
* The alignment of the ``hclk`` tree may change the cell next to the port
  (8f99c2a), run here for the first time.

The repair ran at b0cf3e5 in its own worktree. The sign-off run used that
worktree with the testbench of c86b057 (the ``pilots`` run and the cut
ERROR responses of ``fabric_reset``).

The repair on the routed wires
------------------------------

Slack with r17's extracted wires before the repair is that of r17 (SS setup
-26.7 ps, hold -22.5 ps). The repair ran every step to its end, and no step
was given up::

  eco: 85 slew and 0 capacitance misses
  [INFO RSZ-0042] Inserted 241 tie TIELOx1_ASAP7_75t_L instances.
  [INFO RSZ-0042] Inserted 2 tie TIEHIx1_ASAP7_75t_L instances.
  [INFO RSZ-0038] Inserted 13 buffers in 21 nets.
  align_fabric_clock: clk - hclk mean latency -73.8 ps at SS, -9.5 ps at FF, 0 changes
  align_fabric_clock: hclk_delay_6 (HB1xp67_ASAP7_75t_L) taken off
  align_fabric_clock: clk - hclk mean latency -47.7 ps at SS, 4.0 ps at FF, 1 changes
  align_fabric_clock: hclk_delay_5 (HB4xp67_ASAP7_75t_L) becomes HB2xp67_ASAP7_75t_L
  align_fabric_clock: clk - hclk mean latency -21.7 ps at SS, 18.7 ps at FF, 2 changes
  [INFO RSZ-0032] Inserted 20 hold buffers.
  [INFO RSZ-0032] Inserted 18 hold buffers.
  eco: 0 slew and 0 capacitance misses left
  [INFO RSZ-0051] Resized 29 instances: 12 up, 0 up match, 0 down, 17 VT
  eco: wires taken off 143968 nets, routing the block again

The last setup repair took the 15 endpoints under its 10 ps margin to
+10.2 ps (estimated). The second detailed route went from 38,169 violations
after its first iteration to 0 after the seventh, with 824,099 um of wire
and 1,499,211 vias. The stage took 84.9 minutes at 14 threads. Slack with
the extracted wires after the repair (``5_3_eco_slack.txt``):

======  ========  ==========  ========  ========
corner  setup     setup       hold      hold
        WNS (ps)  TNS (ps)    WNS (ps)  TNS (ps)
======  ========  ==========  ========  ========
SS      +5.0      0           +9.0      0
FF      +111.7    0           +2.4      0
======  ========  ==========  ========  ========

Fill placed 632,040 fillers, and the GDS check found the keep-out clear.

The missing M2 patches
----------------------

The final DEF of r18 held the same wire shapes as r17's: 851 patches,
143,128 nets whose route begins on M1, and 48,246 places where a V1 and a V2
cut stand on one another with no M2 beyond the cut's enclosure. A
DEF written from r17's ``5_2_route.odb`` holds 247,557 patches and no such
stack, and the same database written again after one
``extract_parasitics`` holds 851 patches and 48,251 stacks. The extraction
orders every wire of the block anew and drops the router's patches, and
both r17 and r18 wrote ``5_3_eco.odb`` after an extraction. r16 passed DRC
and LVS because its final database was the unrepaired ``5_2_route.odb``,
copied before any extraction. The second detailed route, first suspected,
is not the cause. Since 67fc275 the repair writes its database before it
extracts the new wires, and the first route's wires, extracted at the start
of the stage, always come off (run r18b below).

Sign-off of r18
---------------

``signoff run signoff/zurna_ofe.toml --record`` (signoff 1.6d) ran on r18's
final database, with the repair of r18b beside it from its second hour. The
pending list of the worktree held only the rows for rtl, the clock balance
and the clock skew.

The machine that ran it was shut down before the run ended, so the run
gave no verdict and its folder is lost. The checks that had reported by
then, as the run's log printed them:

==============  ======  ==================================================
check           result  figure
==============  ======  ==================================================
lock            PASS
size            PASS
structure       PASS
design          PASS
bench           PASS    14 of 14, 133 s (ten testbench runs)
coverage        PASS
grid            PASS    7 of 7
equiv           PASS
mutants         PASS    29 of 30 caught (the P1 done flag survives), 20 of 20
gatesim         PASS    20 of 20, 2,470 s
placement       PASS
macros          PASS
crossings       PASS
electrical      PASS    13 of 13: no slew or capacitance miss in either mode
                        at SS, TT or FF (r17: 7, 35 and 56 slew misses)
parasitics      PASS
slack           PASS    36 of 36: setup and hold met in func and shift at
                        SS, TT and FF (r17: -9.0 ps func setup at SS)
corners         PASS
rebuilt         N/A
frozen          N/A
antenna         N/A
rtl             OPEN    its tool row: 2,821 registers and
                        ``u_p1.u_lag0.u_macro/we_in`` reported as differing
                        after 3,782 s of a whole run
lvs             FAIL    20 M2 wires of the database missing from the GDS, the
                        first at 142.494, 46.557 um
drc             FAIL    the 20 missing wires, V1.M2.EN.2 42,951, M3.S.6 3,166,
                        M2.S.6 409, V1.S.3 20, M4.S.2 2, M2.S.2 1 (2,919 s)
==============  ======  ==================================================

exceptions, constrained, clocks, sdc, power, ir and routing had not reported.
The worst paths of each mode and corner were in the lost folder and were not
read before the machine stopped; the slack check passed all 36 of its items.
The project's own checks on the final database (clock report, loops, scan
shift, SLVT share, clock balance, hold buffers) were not run on r18.

Before and after, r17 against r18, whole sign-off runs:

=========================  ==========================  ==========================
figure                     r17                         r18
=========================  ==========================  ==========================
func setup WNS, SS         -9.0 ps (1 endpoint)        met (slack PASS)
slew misses SS / TT / FF   7 / 35 / 56                 0 / 0 / 0
hold                       met                         met
clk - hclk latency, SS     -47.7 ps (estimate, eco)    -21.7 ps (estimate, eco)
M2 wires missing in GDS    16                          20
V1.M2.EN.2 markers         42,837                      42,951
=========================  ==========================  ==========================

DRC and LVS failed for the cause found above, which r18's database still had.

r18b: the repaired database written before extraction
-----------------------------------------------------

r18b ran the repair stage of 67fc275 on r17's ``5_2_route.odb`` in a
worktree of its own. The stage ended with exit code 0 and its detailed route
with 0 violations; the machine was shut down while fill and the GDS ran, so
its patch count, its GDS and its DRC and LVS are not known, and its logs are
lost. The fix of 67fc275 therefore stands unchecked by sign-off: the next
run from an empty build (r19) is the first to carry it to the GDS.
