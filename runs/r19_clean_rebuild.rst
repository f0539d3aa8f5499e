r19: a rebuild from an empty build folder, with the repair written before extraction
====================================================================================

r19 ran ``make flow-final`` at 67fc275 from an empty build folder on a new
machine (synthesis 09:38, routed 11:01, repair 35.3 minutes, views 11:43),
then ``signoff run signoff/zurna_ofe.toml --record -j 10`` with the pending
list holding no sign-off row, and the project's own checks on the final
database beside it. The record was committed at d5e0972's successor.

Stages (slack from the flow's own reports, ps):

================================  ======  ========  =========  ========
point                             corner  setup     setup TNS  hold
================================  ======  ========  =========  ========
tree stage                        SS      -81.3     -126.5     +12.1
global route, after repair        SS      -46.3     -413.0     +14.5
detailed route, extracted         SS      -42.5     -243.7     -15.7
detailed route, extracted         FF      +94.2     0          -23.6
repair on the routed wires        SS      -3.9      -3.9       +8.3
repair on the routed wires        FF      +113.4    0          +0.1
================================  ======  ========  =========  ========

The repair (``5_3_eco.log``): 86 slew misses, 241 TIELO and 2 TIEHI ties,
13 buffers in 18 nets, the ``hclk`` alignment from -46.0 to -18.7 ps at SS
(``hclk_delay_5`` HB4xp67 to HB2xp67), 21 and 12 hold buffers, 0 slew and
capacitance misses left, the last setup repair on 15 endpoints, wires taken
off 143,957 nets and the block routed again to 0 violations. The final DEF
holds 247,650 M2 patches (r18: 851): the router's patches survive since the
repair writes its database before extraction.

Sign-off: ``SIGNOFF FAIL zurna_ofe (not signed off): 26 passed; failed:
rtl, slack``. lvs 7 of 7 and drc 3 of 3 pass (r17, r18: both failed);
electrical 13 of 13, ir 2 of 2, routing 5 of 5, gatesim 20 of 20, mutants,
coverage, equiv, crossings, clocks, sdc, power and the rest pass. The two
failures, as the tool printed them::

  FAIL  slack        35 of 36 items passed, 2438 s
        fail setup/func/SS: -0.003894 ns (at least 0), u_mem_rd/u_main/read_index[3]$_SDFFE_PP0P_/QN to u_mem_rd/ms_q[0]$_DFFE_PP_/D; 1 of 44961 endpoints miss, by 0.003894 ns in all
  FAIL  rtl          4 of 6 items passed, 2390 s
        fail registers: 2820 of 21313 registers' next states differ from the RTL: u_fft.kind, u_fft.phase, u_fft.size, u_guard.setup, u_p1.u_shift1084.turn[0] and 2815 more
        fail macros: 1 of 984 macro inputs differ from the RTL: u_p1.u_lag0.u_macro/we_in

The slack miss is the endpoint of r17 (``u_mem_rd/ms_q[0]``) again; the
flow's estimate after the repair was the same -3.9 ps, so the last setup
repair, sizing only with 10 ps in hand, did not reach it. The rtl failure is
the check's time-limit fault listed since r16; it was not run alone on r19.
The worst paths of the other modes and corners were in the run folder and
were not copied into this record for want of time.

Own checks on the final database:

* clock balance: SS hclk - clk +21.4 ps (within 40), FF -18.7 ps (within 25), PASS
* loops: PASS, loop A +428.9 ps, loop B +568.3 ps (guard), +567.9 ps (P1
  prefix), +622.0 ps (P1 postfix), all single cycle
* scan shift through all 16 chains of the final netlist: PASS
* SLVT share 11.6% of 143,145 cells (limit 32%): PASS
* utilization over the core less the keep-out 53.9%: PASS
* clock report: clk skew 91.6 ps at SS, insertion 341.2 to 432.8 ps; hclk
  skew 94.5 ps; the plan's 35 ps and 300 ps are missed
* hold buffers: 2,645 buffered chain links, none between flops of one clock net

.. image:: pictures/r19_layout.png
