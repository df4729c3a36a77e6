Sign-off of release 1.4
=======================

Release 1.4 adds one mend in the lane to the sources of release 1.3: a coefficient write that meets a port A read of its address goes one cycle later even if port A reads that address again (specification, section Memories).
Under frame starts in consecutive cycles a lane's bin counter stays at 0, and the coefficient port held a write of lane bin 0 for as long as they lasted, in the lane, where an AXI reset cannot drop it.
Since the lane changes, the ECO of release 1.3 on the routed top could not carry the mend, and both levels are now built by their own flows from the patched copies of rtl/ and tb/.

The bench cases of the mend (``test=resync`` and ``test=reset_axi``, specification, section Testbench) fail without eco/rtl_lane.patch:

.. code-block:: text

    fail run/test=resync: BENCH FAIL 430938.720 ns tick 59258: write response not finished by tick 59257
    fail run/test=reset_axi: BENCH FAIL 431171.424 ns tick 59290: read response not finished by tick 59288

With it all twelve runs pass at both levels, and resync prints ``write 000c answered after 9 clk_axi cycles, bound 16``.

Trials
------

Two trials came first, each in a build folder of its own.

- The top from the patched RTL, on release 1.2's lane views, through ``make top-finish top-eco``: its second round met every mode at both corners (+0.107 ns setup, +0.069 ns hold), and the sign-off command's layout, logic and timing groups passed on it. Its LVS and goals waited on a lane run of its own.
- The lane from the patched RTL through ``make lane-eco``, on 8 threads as in ``make signoff``, then the lane's sign-off, the top's build on that lane and the project checks but the pulse check. Its every status line and figure equals the clean run's below, so it is not listed apart. Its sign-off runs, without ``--record``, failed only the record check (and the top's levels check with it), since their figures moved from release 1.3's.

The run
-------

A fresh clone of commit 13d78b3, with build/ an empty folder, ran ``make signoff SIGNOFF_ARGS=--record`` from 04:30 to 08:31, and it exited 0.
Thread counts were those that the makefiles pin: 8 for the lane flow and its rounds, 4 for the top flow and its rounds, 4 for each sign-off run, and 8 simulations side by side in the pulse check.
CI (``.ci/run`` with an empty HOME) passed on a fresh clone of the same commit in 9 minutes.

The lane synthesized to 20,113 cells (release 1.2: 20,145) and kept release 1.2's outline and stack, 858.72 x 1,961.82 um.
Its rounds ended on the routed balance of its clock taps:

.. code-block:: text

    downsize status: short setup 0.145067961749263 hold 0.07970846430727244 electrical 5 worse 0
    ECO status: met 0.15352519690083455 0.0816030599523781 0 0 0
    clock rebalance: mean arrival -0.0129 ns slow, -0.0057 ns fast, worst setup 0.1253 and hold 0.0787 ns predicted
    clock rebalance: 22 delay inverters added, 34 taken out
    ECO status: input 0.14533441528270885 0.09025536129489312 0 0 0
    lane of record: rebalance

The top's tree split the same four level-1 buffers as release 1.2's, and its second round is the top of record:

.. code-block:: text

    met wide slow setup 0.7235332537895521 hold 0.24664637697024347 electrical 0
    met wide fast setup 1.6771455809958236 hold 0.07121081703646161 electrical 0
    met shift fast setup 5.403324163260965 hold 0.06884804032863047 electrical 0
    top of record: eco2

Sign-off and checks
-------------------

Both sign-off runs passed, the lane's beside the top's build and the top's after it:

.. code-block:: text

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every project check of ``make signoff`` passed:

.. code-block:: text

    PASS flat timing: setup at slow and hold at slow and fast met in every mode, lanes flat
    PASS clk_core insertion within 5.1 ns, skew within 0.6 ns and phase at least 3.6 ns at every sink, in wide and narrow mode at both corners
    PASS clk_core pulse check, slow corner, every lane as its routed netlist with SDF in 4 simulations
    PASS clk_core pulse check, fast corner, every lane as its routed netlist with SDF in 4 simulations
    check-scan-flush: PASS
    check-reset-x (rtl): PASS
    check-reset-x (netlist): PASS
    PASS tm2_spacing
    PASS outline
    PASS duty distortion within 6.0 ps for clk_wide and clk_narrow
    PASS floorplan of the top: 0 violations in 7 checks

The lane's floorplan and supply checks printed ``PASSED: 0 failures`` each.
After the run, in the same folder, ``signoff run --release`` passed on both levels (lane 30 checks, top 31), ``make handoff`` ended with ``HANDOFF PASS: 33 views``, and ``make picture`` drew runs/top_layout.png.
The run wrote runs/signoff.csv with ``--record``; its lane and top rows now hold the figures below, and the rows of release 1.3's ECO top are as they were.

The clock phase at every sink passed by 4 ps at the slow corner:

.. code-block:: text

    wide slow_1p08V_125C, half period 3.636 ns:
      top      fall after rise  -17.8 to   16.0 ps, shortest phase 3.619 ns
      u_lane3  fall after rise  -32.8 to   -2.9 ps, shortest phase 3.604 ns
      shortest of all: 3.604 ns  u_lane3/u_coefficient_port/access_data[27]$_DFFE_PP_/CLK

The new lane's tree delays the rise more than the fall, by 2.0 to 31.9 ps at slow on the lane alone (``make lane-clock-report``, release 1.2: -12.5 to +18.6 ps), so the lane takes more than its 20 ps share of the phase budget.
The lane's rounds do not judge the phase, and the block's check, which does, passed.
The top tree's share was read too (``make top-clock-phase``, outside ``make signoff``): -18.4 to +15.4 ps at slow, with 368 sinks over its 10 ps, as in releases 1.2 and 1.3.

The pulse check's simulations found no phase under the limit at the probe:

.. code-block:: text

    minimum high phase   3.6370 ns (slow, each simulation)   3.6360 ns (fast)
    minimum low phase    3.6340 ns (slow)                    3.6360 ns (fast)
    words checked        wide: 5812, narrow: 6510, wide: 4890, 0 bad, in each of the eight

Before and after
----------------

Release 1.3's figures are those of the steps in runs/signoff-9.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - lane cells at synthesis, placed
     - 20,145, 25,713
     - 20,113, 25,669
   * - top placed cells
     - 4,849 (ECO top)
     - 4,636
   * - lane setup and hold
     - +0.150, +0.090 ns
     - +0.145, +0.090 ns
   * - top setup and hold
     - +0.174, +0.065 ns
     - +0.724, +0.069 ns
   * - flat setup and hold
     - +0.150, +0.065 ns
     - +0.145, +0.069 ns
   * - clk_core insertion, slow, wide and narrow
     - 3.666, 3.695 ns
     - 3.536, 3.572 ns
   * - skew, slow and fast
     - 0.284, 0.192 ns
     - 0.264, 0.191 ns
   * - shortest phase at every sink, slow and fast
     - 3.617, 3.624 ns
     - 3.604, 3.623 ns
   * - pulse check at the probe, slow
     - 3.634 ns low, 3.638 ns high
     - 3.634 ns low, 3.637 ns high
   * - static IR drop, lane and top (VSS)
     - 0.107%, 0.063%
     - 0.164%, 0.064%
   * - workload power (lane)
     - 343.32 mW (82.66 mW)
     - 343.81 mW (82.81 mW)
   * - coverage and mutants, lane
     - 100%, 100%, 27/30, 19/20 (frozen bench)
     - 100%, 100%, 26/30, 20/20
   * - coverage and mutants, top
     - 99.4%, 99.1%, 28/30, 17/20
     - 99.4%, 99.1%, 28/30, 17/20

The lane's worst VSS drop moved to ``u_coef_u/a_read_data[0]`` at the lane's south-west corner (1.97 mV), still far under its 2%.
Nothing was left unchecked that ``make signoff`` runs. The stricter antenna deck and metal density were not run, as before.
