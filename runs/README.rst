Runs
====

Each row is a run that decided something, failed ones included.
WNS and TNS are setup at the slow corner in wide mode; hold is the worst hold slack over the slow and fast corners.
Figures at placement use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first placement
     - lane
     - 3_place
     - -3.18
     - -4,185.9
     - not judged
     - not routed
     - not run
     - 890,726 at synthesis
     - lane-trial.rst
   * - open channels, 70 um
     - lane
     - 5_1_grt (failed)
     - -1.46 after the tree
     - -22.21
     - not judged
     - 3,101
     - not run
     -
     - lane-trial.rst
   * - blocked channels, 80 um
     - lane
     - 6_final
     - -0.06 (flow), -0.28 (sign-off)
     - -0.06 (flow)
     - -0.34 slow, -0.14 fast (sign-off)
     - 0
     - 0
     - 1,890,090 die, 52.6% utilization
     - lane-trial.rst, signoff-lane-1.rst
   * - closure round 1, three post-route rounds (scratch flow)
     - lane
     - 6_final
     - +0.080 (sign-off)
     -
     - +0.054 fast (sign-off)
     - 0
     - 0 router markers; DRC not run
     - 53.2% utilization
     - lane-closure-1.rst
   * - committed closure flow, 100 um channels
     - lane
     - 6_final (base)
     - -0.04 (flow), -0.62 (sign-off extraction)
     - -0.06 (flow)
     - -0.00
     - 0
     - 0 router markers
     - 1,890,148 die, 912.48 x 2,071.44 um
     - lane-closure-2.rst
   * - post-route round 2
     - lane
     - 6_final (eco2)
     - -0.134 (sign-off)
     -
     - +0.052 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 53.4% utilization
     - lane-closure-2.rst
   * - post-route round 3, lane of record
     - lane
     - 6_final (eco3)
     - +0.193 (sign-off)
     - 0
     - +0.052 fast (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 53.4% utilization
     - lane-closure-2.rst
   * - stock clock tree
     - top
     - 4_cts
     - not kept
     -
     -
     -
     -
     - skew 1.13 ns
     - top-trial.rst
   * - clock trunk, run 6
     - top
     - 5_route
     - +0.343 (flow extraction)
     - 0
     - +0.027 (shift, fast)
     - 0
     - 0
     - 8,981,170 die
     - top-trial.rst
   * - routed lane views, run 7
     - top
     - 6_final
     - +0.239 (sign-off)
     - 0
     - -0.229 removal (shift), -0.034 hold (fast)
     - 0
     - not run
     - 8,981,170 die
     - signoff-top-1.rst
   * - hold ECO on run 7
     - top
     - 6_final of the ECO variant
     - +0.242 (sign-off)
     - 0
     - +0.049 (fast)
     - 0
     - not run; router clean
     - 8,981,170 die
     - top-eco-1.rst
   * - top on the lane of record, diodes and scan output gates
     - top
     - 6_final
     - +0.79 (flow)
     - 0
     - 0 violations (flow)
     - 0
     - 0 router markers
     - 9.01 mm2 die, 3,820.32 x 2,358.72 um
     - signoff-2.rst
   * - ECO with sizing (first)
     - top
     - 6_final of the ECO variant
     - +0.775 (sign-off)
     - 0
     - +0.044 fast (sign-off)
     - 0
     - 0 (sign-off DRC)
     - flat skew 0.666 ns, flat hold -0.003 ns
     - signoff-2.rst
   * - ECO with sizing and clock balance, top of record
     - top
     - 6_final of the ECO variant
     - +0.771 (sign-off)
     - 0
     - +0.044 fast (sign-off)
     - 0
     - 0 (sign-off DRC)
     - flat skew 0.567 ns, SIGNOFF PASS
     - signoff-2.rst
   * - clock-selection chain
     - top
     - STA on the synthesized chain
     - duty 15.3 ps
     -
     -
     -
     -
     -
     - clock-selection.rst
   * - flow against sign-off, lane and top of record
     - both
     - 6_final, timing only
     - lane +0.193 (flow now and sign-off), +0.41 (flow before)
     -
     - lane +0.052, top +0.044 (fast, all three)
     -
     -
     - gap 0.0 ps at the ten worst endpoints
     - flow-correlation.rst
   * - top ECO one mode a session, round 1 (trial)
     - top
     - 6_final of eco1
     - +0.771 (flow checks)
     - 0
     - -0.042 shift removal (slow)
     - 0
     - router clean
     - 1 clock buffer out, 15 hold buffers
     - top-eco-2.rst
   * - top ECO one mode a session, round 2 (trial)
     - top
     - 6_final of eco2
     - +0.770 (flow checks)
     - 0
     - +0.056 (fast)
     - 0
     - router clean
     - 2 hold buffers; all six checks met
     - top-eco-2.rst
   * - clean make signoff, lane (0563f3d)
     - lane
     - 6_final of eco1 (one round)
     - +0.182 (sign-off)
     - 0
     - +0.089 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 53.87% utilization, SIGNOFF PASS
     - signoff-3.rst
   * - clean make signoff, top (0563f3d)
     - top
     - 6_final of eco2 (two rounds)
     - +0.785 (sign-off)
     - 0
     - +0.061 (fast, sign-off)
     - 0
     - 0 (sign-off DRC)
     - SIGNOFF FAIL: crossings, record; flat skew 0.547 ns
     - signoff-3.rst
   * - sign-off with --record, both levels (2dfc060)
     - both
     - the clean run's databases
     - lane +0.182, top +0.785
     - 0
     - lane +0.089, top +0.061
     - 0
     - 0
     - SIGNOFF PASS at both
     - signoff-3.rst
   * - sign-off with --release, both levels (a4ceb83)
     - both
     - the clean run's databases
     - lane +0.182, top +0.785
     - 0
     - lane +0.089, top +0.061
     - 0
     - 0 (top without the extra rules, as at a release)
     - SIGNOFF PASS at both, first release 1.0 before sign-off, replaced at ef152d3
     - signoff-3.rst
   * - second clean make signoff, pulse check in its RTL form (651fd70)
     - both
     - 6_final of eco1 and eco2
     - lane +0.182, top +0.785
     - 0
     - lane +0.089, top +0.061
     - 0
     - 0
     - SIGNOFF PASS at both, every project script passed
     - signoff-3.rst
   * - pulse check, all four lanes as netlists in one simulation (databases of b8a134c)
     - top
     - fast corner ended, slow stopped at tick 16,000
     -
     -
     -
     -
     -
     - fast simulation ended after about 4 h 15 min with 3.635 ns and 17,212 words bit-exact; no verdict, since the check waited for the slow corner
     - signoff-4.rst
   * - clean make signoff, pulse check with one netlist lane a simulation (ef152d3)
     - both
     - 6_final of eco1 and eco2
     - lane +0.182, top +0.785
     - 0
     - lane +0.089, top +0.061
     - 0
     - 0
     - SIGNOFF PASS at both, every project script passed, pulse 3.634 ns; signed off
     - signoff-4.rst
   * - sign-off with --record and --release, both levels (ef152d3)
     - both
     - the clean run's databases
     - lane +0.182, top +0.785
     - 0
     - lane +0.089, top +0.061
     - 0
     - 0
     - SIGNOFF PASS at both, release 1.0
     - signoff-4.rst
   * - one update multiplier, 74 um corridors, tree of buf_8 (1.1)
     - lane
     - 5_1_grt
     - -0.179 (flow)
     -
     - +0.050 (flow)
     - 0
     - not routed
     - 397,499 cells' area, 52.0% utilization
     - lane-one-multiplier.rst
   * - shared tie cells, tree with a buf_2 root (1.1)
     - lane
     - 5_1_grt, stopped
     - -0.182 (flow), SRAMs clocked 1.3 ns late
     -
     - +0.043 (flow)
     - 0
     - not routed
     - 381,361, 51.1%
     - lane-one-multiplier.rst
   * - shared tie cells, tree of buf_8 with buf_4 leaves (1.1)
     - lane
     - 6_final of eco1
     - -0.033 (flow, global routing), +0.295 (round's extraction)
     -
     - +0.084 (round's extraction)
     - 0
     - 0
     - 380,999, 51.1%
     - lane-one-multiplier.rst
   * - block on the lane with the buf_8 tree, top rounds at 0.04 ns of hold (1.1)
     - both
     - 6_final of lane eco1 and top eco2
     - lane +0.295, top +0.689 (sign-off and round)
     -
     - lane +0.084, flat +0.042
     - 0
     - 0
     - flat skew 0.748 ns against 0.6 ns; the lane tree went back to buf_16, the top's hold margin up to 0.05 ns
     - lane-one-multiplier.rst
   * - clean make signoff with --record (b97ff9a, release 1.1)
     - both
     - 6_final of lane eco1 and top eco2
     - lane +0.353, top +0.493
     - 0
     - lane +0.085, top +0.068, flat +0.068
     - 0
     - 0
     - SIGNOFF PASS at both; lane 397,018 um², 52.01%; block 119,154 cells; flat skew 0.544 ns
     - signoff-5.rst
   * - sign-off with --release, both levels (b97ff9a)
     - both
     - the clean run's databases
     - lane +0.353, top +0.493
     - 0
     - lane +0.085, top +0.068
     - 0
     - 0
     - SIGNOFF PASS at both (lane 30 checks, top 31)
     - signoff-5.rst
   * - 1.2, every unit mapped for area (map -a), coefficient columns, 63 um channels, stock tree
     - lane
     - 5_1_grt (stopped)
     - -0.909 (flow, repair not converging)
     - -42.2
     - -0.06 after the tree
     - 0
     - not routed
     - 266,435 at synthesis, 18,402 cells
     - lane-area-clock.rst
   * - 1.2, every unit mapped for area, planned tree without balance
     - lane
     - 5_1_grt
     - -0.800 (flow)
     - -7.8
     - +0.05 after the tree
     - 0
     - not routed
     - 266,435 at synthesis
     - lane-area-clock.rst
   * - 1.2, the LMS multiplier mapped for delay
     - lane
     - 5_1_grt (stopped)
     - -0.289 (flow, repair not converging)
     - -8.7
     - +0.05 after the tree
     - 0
     - not routed
     - 19,835 cells at synthesis
     - lane-area-clock.rst
   * - 1.2, the LMS step and its multiplier mapped for delay
     - lane
     - 5_1_grt
     - +0.043 (flow)
     - 0
     - +0.05 after the tree
     - 0
     - not routed
     - 279,873 at synthesis, 20,150 cells
     - lane-area-clock.rst
   * - 1.2 netlist, planned tree without balance
     - lane
     - 5_1_grt
     - +0.139 (flow)
     - 0
     - +0.05 after the tree
     - 0
     - not routed
     - 380,267, 53%; tree spread 0.324 ns at placement
     - lane-area-clock.rst
   * - downsizing on the routed lane of 1.1 (copy of its record)
     - lane
     - 6_final of down, then two rounds
     - +0.042 after down, +0.179 after the rounds (sign-off)
     -
     - +0.0065 after down, +0.083 after the rounds
     - 0
     - not run
     - 870,429 with SRAMs (878,351 before); 81.296 mW (81.947)
     - lane-area-clock.rst
   * - top tree with inverter pairs and buf_8 subtrees, on the placed top of 1.1
     - top
     - 4_cts
     - +0.30 (flow)
     -
     - +0.05 (flow)
     - not routed
     - not run
     - top registers' fall after rise +0.3 to +17.9 ps at slow (+96 before)
     - top-clock-phase.rst
   * - full run of release 1.2 (fresh clone of 2c227d4, moved to cbac28d and 56add4c)
     - both
     - lane 6_final of eco2; top 6_final of eco3
     - lane +0.191 (sign-off); top +0.085 (round); flat -0.057 at one boundary path
     - flat -0.057
     - lane +0.080; top -0.121 in shift mode (removal at the AXI reset synchronizer)
     - 0
     - lane DRC 0; lane antenna 1 net
     - lane SIGNOFF FAIL (antenna); top rounds not met; lane 374,414 um², 51.57%; skew 0.345 ns; phase 3.616 ns at every sink
     - signoff-6.rst
   * - third lane round with the antenna count and repeated repair (0d65419), on the full run's lane
     - lane
     - 6_final of eco3
     - +0.189 (round's extraction)
     -
     - +0.080
     - 0
     - antenna 1 net left after three repair passes
     - status short; the round now stops on antennas
     - signoff-6.rst
   * - antenna repair with diodes at macro pins and larger gates, on the full run's lane (eco2), two sessions
     - lane
     - routed, not reported
     - not read
     -
     - not read
     - 0
     - antenna 0 nets after a diode at u_acc0's A_ADDR[3] and wire13005 swapped to buf_8
     - 3 detailed routes in each session
     - closure-1.2.rst
   * - fourth top round with hold lists, on the full run's third round
     - top
     - 6_final of eco4
     - +0.084 (round's check)
     -
     - shift +0.233 slow, +0.071 fast (-0.121 and -0.069 before)
     - 0
     - not run
     - fanout still 16 at four buffers (database from before the tree fix)
     - closure-1.2.rst
   * - sign-off of the full run's top (third round), scratch output
     - top
     - 6_final of eco3
     - +0.085 (sign-off)
     -
     - -0.121 (shift removal)
     - 0
     - DRC, LVS and antenna pass
     - SIGNOFF FAIL on slack, electrical (fanout), levels and record
     - closure-1.2.rst
   * - routed balance of the lane's taps, two passes that only add pairs, on the full run's lane
     - lane
     - 6_1 of a scratch variant
     - +0.0601 after the second pass (wide, slow)
     -
     - +0.0834 fast
     - 0
     - router 0
     - sink spread 0.2962 to 0.1650 ns at slow; mean arrival +0.13 ns
     - lane-area-clock.rst
   * - routed balance, pairs in and out with a guard on every path, on the full run's lane
     - lane
     - 6_1 of a scratch variant
     - +0.1759 (wide, slow)
     -
     - +0.0867 fast
     - 0
     - router 0
     - sink spread 0.2439 ns at slow
     - lane-area-clock.rst
   * - first clean run of release 1.2 (fresh clone of bde85cb)
     - both
     - lane 6_final of eco2; top 6_final of eco2
     - lane +0.206, top +0.566 (sign-off); flat +0.206
     - 0
     - lane +0.081, top +0.058, flat +0.059
     - 0
     - lane clean; top one TopMetal1 spacing violation (routing, DRC)
     - lane SIGNOFF PASS; top SIGNOFF FAIL (routing, drc); 107,524 placed cells; skew 0.332 ns; phase 3.615 ns at every sink
     - signoff-7.rst
   * - routed balance of the taps as in the flow of a47334e, on the clean run's lane of record, scratch variant
     - lane
     - 6_1 of a scratch variant
     - +0.1502 (wide, slow)
     -
     - +0.0899 fast
     - 0
     - router 0 after one antenna pass
     - sink spread 0.2877 to 0.1311 ns at slow, 0.1790 to 0.0931 ns at fast
     - lane-area-clock.rst
   * - clean run of release 1.2 (fresh clone of a47334e), the release
     - both
     - lane 6_final of rebalance; top 6_final of eco2
     - lane +0.150, top +0.487 (sign-off); flat +0.150
     - 0
     - lane +0.090, top +0.069, flat +0.069
     - 0
     - clean at both levels
     - SIGNOFF PASS at both levels, --release passing; 107,523 placed cells; lane sink spread 0.1311 ns; skew 0.278 ns; phase 3.617 ns at every sink
     - signoff-8.rst
   * - clean run of commit 446e630 (fresh clone), the base of release 1.3
     - both
     - lane 6_final of rebalance; top 6_final of eco2
     - lane +0.150, top +0.487 (sign-off); flat +0.150
     - 0
     - lane +0.090, top +0.069, flat +0.069
     - 0
     - clean at both levels
     - SIGNOFF PASS at both levels, every project check passing; DEF files byte for byte release 1.2's
     - release-1.3-eco.rst
   * - ECO of release 1.3, first copy of whole cones, held routing alone, on release 1.2's top
     - top
     - detailed routing of the scratch session, stopped
     - not read
     -
     - not read
     - 0
     - over 110 router violations after 20 minutes
     - 217 cells added, 330 nets to route
     - release-1.3-eco.rst
   * - ECO with reuse of start nets and placement clear of clock wiring, on release 1.2's top
     - top
     - 6_final of swap; sign-off
     - +0.467 (wide, slow)
     - 0
     - +0.059 fast
     - 0
     - router 0 after three passes; sign-off antenna failed on one net
     - 84 cells added, 22 removed, 250 nets rerouted; SIGNOFF FAIL (antenna, and frozen without its exceptions)
     - release-1.3-eco.rst
   * - ECO trial on the base of the clean run of 446e630
     - top
     - 6_final of swap; sign-off
     - +0.463 (wide, slow)
     - 0
     - +0.059 fast
     - 0
     - router 0; antenna clean
     - 84 cells added, 22 removed, 0 moved, 251 nets rerouted; SIGNOFF PASS (top_swap, before its goals were set from it); skew 0.276 ns; phase 3.617 ns at every sink
     - release-1.3-eco.rst
   * - ECO with the port mends on the base top of the clean run of ca7f582, the first routing
     - top
     - 6_final of swap; rounds' checks and sign-off's frozen, goals, electrical, routing and antenna checks
     - +0.175 (wide, slow)
     - 0
     - +0.065 fast
     - 0
     - router 2 after three passes, 0 after the antenna pass; routing check passed
     - 333 cells added, 189 removed, 892 nets rerouted, 34 diodes; electrical failed, place1760/X 313.1 fF against 300
     - signoff-9.rst
   * - the same with the fix stage (make top-swap-fix), release 1.3
     - both
     - lane 6_final of rebalance; base top 6_final of eco2; ECO top 6_final of swap
     - lane +0.150, ECO top +0.174 (sign-off); flat +0.150
     - 0
     - lane +0.090, ECO top +0.065, flat +0.065
     - 0
     - clean at all three levels
     - SIGNOFF PASS lane, top and top_swap; 334 cells added, 189 removed, 0 moved, 893 nets rerouted; 107,701 placed cells; skew 0.284 ns; phase 3.617 ns at every sink
     - signoff-9.rst
   * - top from the patched RTL on release 1.2's lane views (trial)
     - top
     - 6_final of eco2; sign-off without bench, drc and levels
     - +0.107 (wide, slow)
     - 0
     - +0.069 fast
     - 0
     - clean (routing, antenna)
     - 4,664 placed cells; LVS and goals waited on a lane run of its own
     - signoff-10.rst
   * - clean ``make signoff`` of 13d78b3, both levels from the patched sources, release 1.4
     - both
     - lane 6_final of rebalance; top 6_final of eco2
     - lane +0.145, top +0.724 (sign-off); flat +0.145
     - 0
     - lane +0.090, top +0.069, flat +0.069
     - 0
     - clean at both levels
     - SIGNOFF PASS lane and top; 107,312 placed cells; skew 0.264 ns; phase 3.604 ns at every sink
     - signoff-10.rst
   * - release 1.4's lane flow without diodes, from its placed tree through ``lane-finish`` on 4 threads
     - lane
     - 6_final of base
     - not read
     - not read
     - not read
     - 0
     - not run
     - check_antennas 0 nets; strict deck 12 gates marked behind six SRAM inputs, ratios 200.3 to 241.0
     - antennas.rst
   * - clean ``make signoff`` of 7e79c4d, diodes at block edges, release 1.5
     - both
     - lane 6_final of rebalance; top 6_final of eco2
     - lane +0.180, top +0.755 (sign-off); flat +0.180
     - 0
     - lane +0.077, top +0.064, flat +0.065
     - 0
     - clean at both levels
     - SIGNOFF PASS lane and top; strict deck clean at both levels; 110,243 placed cells; skew 0.221 ns; phase 3.599 ns at a lane register (missed by 1 ps)
     - antennas.rst
   * - duty pairs in the lane's routed balance, on a copy of the build of 7e79c4d from its variant eco2, 8 threads
     - lane
     - 6_final of rebalance, judged by round 3
     - +0.154 (round's extraction)
     - 0
     - +0.079
     - 0
     - router 0
     - 10 duty pairs at 10 taps; fall after rise -27.6 to -4.9 ps at slow (7e79c4d: -41.1 to -6.7)
     - lane-clock-phase.rst
   * - clean ``make signoff`` of 1b8220f, duty pairs, release 1.6
     - both
     - lane 6_final of rebalance; top stopped in its second round (Tcl domain error in eco.tcl)
     - lane +0.154 (sign-off)
     - 0
     - lane +0.079
     - 0
     - clean in the lane
     - SIGNOFF PASS lane; strict deck clean on the lane; the top's rounds failed
     - lane-clock-phase.rst
   * - ``make top-eco`` at 7649690 in the same build
     - top
     - two rounds in wide mode, stopped by hand
     - +0.005 and +0.006 on the round's checks
     - not read
     - +0.042 (shift, fast)
     - 0
     - router 0
     - one setup path under the margin that the rounds did not repair
     - lane-clock-phase.rst
   * - ``make top-eco`` and the rest of ``make signoff`` at e564496 in the same build, release 1.6
     - both
     - top 6_final of eco3
     - top +0.777 (sign-off); flat +0.154
     - 0
     - top +0.067, flat +0.067
     - 0
     - clean at both levels
     - SIGNOFF PASS lane and top; strict deck clean at both levels; 110,062 placed cells; skew 0.250 ns; phase 3.613 ns at slow
     - lane-clock-phase.rst

The own checks were each seen to fail once on a bad input:

- ``flow/check_floorplan.py`` (lane): a copy with coef_l turned to R0 and clk_core moved to the east edge (7 failures), a cut scan connection (chain broken after 901 flops) and a missing database.
- ``flow/check_floorplan_top.py``: a lane moved by 20 um and mirrored with two pins swapped (5 failures), an extra TopMetal2 strap 3 um from another with MAX_ROUTING_LAYER = TopMetal2 (2 failures), a cut chain with an AXI flop in the clk_core chain (4 failures), and a missing database.
- ``flow/check_floorplan_top.py`` on tops after the clock tree: the hold repair's delay cells on shift and port paths made it fail 134 times (no flop in chains 8 and 9, ports reaching no register) on every top from 4_cts on, until it followed them. It then passed on the base top of record of a clean run, and a copy of that top with one scan input of chain 8 cut and a port register moved 300 um north failed 4 times (lane row, port register reach, chain end, 44 flops in no chain).
- ``flow/top/check_duty.tcl``: the former OR-based chain (+66.7 ps) and a missing database.
- ``flow/top/check_clock.tcl``: the stock clock tree (skew 1.13 ns).
- ``flow/top/check_clock_chain.tcl``: the flow without the chain protection (18 findings: buffers removed, tree buffers inserted).
- ``checks/flat_timing.py`` (flat timing, insertion and skew): a lane netlist with one clock buffer deleted (48 unparsed lines, 20 SRAM clock pins lost from the tree), a missing fast-corner SPEF, a lane SPEF with 195 nets cut (780 loaded nets without parasitics, clock input annotated on 0 of 4 lanes, skew 0.649 ns), and results made from other inputs (refused). On the first final top it failed for real: skew 0.666 ns and one boundary hold path at -0.003 ns, which the clock ECO then fixed.
- ``checks/pulse/run_pulse.py``: an SDF with the test mux's fall delay stretched by 100 ps (low phase 3.534 ns, 12,374 phases under the limit), a clock selection whose wide side enables without waiting for the narrow gate (12 phases down to 0.191 ns), cells written without typical delays (caught by the STA comparison), the top's extraction from before its ECO (349 loaded nets without parasitics) and a missing SPEF. With one lane slot as a netlist in each simulation (commit ef152d3), a lane SDF with the output buffer of ``spec_out_data[0]`` delayed by 8 ns failed all four slow-corner simulations at ticks 405 to 413; 6 ns was still captured in its cycle and passed.
- ``checks/scan/scan_flush.py``: a lane netlist with one flop's scan input tied low (chains 0, 2, 4 and 6 broken after 601 flops), a top netlist with a scan input swapped between chains 8 and 9 (mixed clocks, 256 mismatches on each), and the kit's zero-delay models (chain 8 one bit short).
- ``checks/reset/reset_x.py``: an RTL copy and a netlist copy without the reset of axi_bvalid (unknown in 8 of 622 samples). On the first routed top it failed for real, with scan_out[8:0] unknown after reset, which led to the scan output gates.
- ``checks/tm2_spacing.py``: a copy of the top's GDS with a 10 x 100 um TopMetal2 rectangle 3 um from a strap (one violation; a 40 um control run not counted), the lane's GDS given as the top (no TopMetal2) and a missing file.
- ``checks/outline.py``: a top with lane 3 moved 19.76 um east (a 50 um channel), a lane with a sixth SRAM placed (57.8% utilization), the lane database given as the top (no lane instance) and a missing database.
- ``checks/antenna_markers.py`` with the strict deck (removed later, since it judged the same nets as the sign-off command's antenna and DRC checks): the routed top before the lane pin diodes, 340 markers (84 places counted once for each of Metal4 to TopMetal2, and 4 on Metal3), at gates behind the lanes' north inputs.
- ``checks/antenna_strict.py`` with the strict deck (``make check-antenna-lane`` and ``check-antenna-case``): the case's bare gate on a 300 um Metal2 wire, marked at 382.1 on Metal2 (the case passes only if that gate alone is marked, and fails when told to expect the protected gate), and the lane of release 1.4's flow without diodes, 12 gates marked (antennas.rst).
- ``flow/check_floorplan.py`` (lane, release 1.2): a copy of the placed lane with u_coef_l turned R90 (3 failures: orientation, pin edge facing east, cells inside the keep-out).
- ``flow/check_supply.py`` (``make lane-check-supply``), on copies of the placed lane written by tests/cases/break_supply.py: the via on one VSS! bar of u_coef_u removed, which check_power_grid passed and the bar count failed (39 of 40 bars), and the VSS TopMetal1 strap over u_coef_u removed with its vias (PSM-0039 on u_coef_u/u_macro/VSS!, 0 of 40 bars). A copy with VSS made a signal net (no ground net, 3 failures), a truncated database and a missing one failed too.
- ``checks/flat_timing.py`` phase at every clk_core sink: the databases of release 1.1, 3.519 ns at u_lane3/u_acc0/u_macro/A_CLK at the slow corner and 3.580 ns at the fast one.
- ``flow/top/clock_phase_report.tcl``: the placed top of release 1.1, up to +96 ps in the top's tree at slow against its 10 ps share.
- ``flow/top/eco_cones.py`` (proof of the edited netlist against the patched synthesis): a copy that takes every random-signature match without its proof stopped with ``u_axi_regs/axi_rdata[1]$_DFFE_PN0P_/D`` patched 1 edited 0, and no database was written; a register list without axi_rdata[1] failed its register comparison; a register name that the patched synthesis lacks (``u_axi_regs/control_invert``) stopped the ECO step.
- ``flow/common/route_changed_nets.tcl``: a net name that the block lacks, an unwired net left out of the list and the supply net VDD each stopped it, and a mux placed with its output pin under a held Metal2 wire left 2 router violations, which its caller refuses.
