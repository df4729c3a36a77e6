Release 1.2: first clean run
============================

A fresh clone of commit bde85cb, with build/ an empty folder, ran ``make signoff SIGNOFF_ARGS=--record`` from 03:13 to 06:38.
It carried the fixes of runs/closure-1.2.rst: diodes at the SRAM pins, port-path cells kept at their size, the split of clock buffers over the fanout limit, and the hold lists of the top's rounds.
The make's jobs used the thread counts that the makefiles pin: 8 for the lane flow and its rounds, 4 for the top flow and its rounds, and 4 for each sign-off run.

The lane signed off. The top failed on one router violation that its second round left, so release 1.2 is not signed off by this run.

Lane
----

The downsizing took 1,315 cells in its first pass and 303 in its second, and restored those that broke a margin.
The 832 cells on port paths kept their size.
The first round found six antenna nets and mended them in one pass. The second round met every margin:

.. code-block:: text

    short setup 0.20646329674741282 hold 0.08198864041973537 electrical 2 antennas 0
    met setup 0.20586555265404927 hold 0.0783195752641859 electrical 0 antennas 0
    lane of record: eco2
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The tree step split the four level-1 buffers under the south taps 0 and 3, and the balance put 22, 8 and 29 pairs of delay inverters in front of the north tap, the channel driver and clk_axi's tree.
The first round met every check but shift mode's hold, at -0.166 ns at the slow corner on ``rst_axi_n`` into the AXI reset synchronizer.
The second round put four delay cells in front of each synchronizer stage and one or two in front of five other listed endpoints, and met every check:

.. code-block:: text

    met shift slow setup 2.9586183229658856 hold 0.14822632429904126 electrical 0
    met shift fast setup 5.36324244640315 hold 0.05845935012649326 electrical 0
    met wide slow setup 0.5661533624382008 hold 0.24452573991093124 electrical 0
    top of record: eco2

Its detailed route, though, ended with one violation, which the round did not count:

.. code-block:: text

    violation type: Metal Spacing
        srcs: net:VSS net:u_bridge_core/net1882
        bbox = (2673.4600, 293.1800) - (2673.6000, 294.8200) on Layer TopMetal1

The net, which the round rerouted, runs on TopMetal1 over u_lane2 and drops to Metal5 beside the top's VSS strap at x = 2673.6 to 2677.6 um, which overlaps the lane's right edge (2676.48 um) by 2.9 um.
Sign-off failed the top on it in two checks and passed every other check:

.. code-block:: text

    FAIL  routing      5 of 6 items passed, 930 s
            fail rules/Metal_Spacing/TopMetal1: 1 in .../violations.txt: VSS and u_bridge_core/net1882 at 2673.530 294.000 um
    FAIL  drc          3 of 4 items passed, 1378 s
            fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (2673.53, 294.00) in sbs_top
    SIGNOFF FAIL top (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, rebuilt, faults, record

A reroute of that net with a new global route was tried on the round's database in a session of its own, and the router ended with 8 violations after 43 iterations.
Commit 32edadc makes the rounds count the router's violations, so that such a round is not taken, but it does not mend this case.

Figures
-------

.. list-table:: First clean run of release 1.2 (bde85cb) beside release 1.1
   :header-rows: 1

   * - figure
     - 1.1 (b97ff9a)
     - 1.2 (bde85cb)
   * - lane sign-off, setup and hold
     - +0.353 and +0.085 ns
     - +0.206 and +0.081 ns
   * - top sign-off, setup and hold
     - +0.493 and +0.068 ns
     - +0.566 and +0.058 ns
   * - flat timing, worst setup at slow and hold, every mode
     - +0.405 and +0.068 ns
     - +0.206 and +0.059 ns
   * - placed cells, lane and block
     - 28,507 and 119,154
     - 25,727 and 107,524
   * - lane utilization
     - 52.01%
     - 51.61%
   * - block clk_core skew, slow and fast
     - 0.544 and 0.318 ns
     - 0.332 and 0.218 ns
   * - clk_core insertion, slow
     - 3.721 ns
     - 3.687 ns (narrow), 3.652 ns (wide)
   * - shortest clk_core phase at every sink, slow and fast
     - 3.519 and 3.580 ns
     - 3.615 and 3.623 ns
   * - lane clock sinks, spread at slow, sign-off's extraction
     - 0.479 ns
     - 0.2877 ns
   * - workload power, typical corner, lane (clock) and block
     - 81.9 (16.0) and 343.8 mW
     - 82.69 (18.99) and 343.39 mW
   * - IR drop, lane and top
     - 0.12% and 0.055%
     - 0.108% and 0.062%

Project checks
--------------

Every project check passed on the databases of record, and ``make signoff`` exited 2 because of the top's sign-off alone:

.. list-table:: Project checks of the clean run of bde85cb
   :header-rows: 1

   * - check
     - result
   * - ``make check-flat-timing``
     - pass, setup +0.206 ns at slow (a lane path), hold +0.059 ns (shift, fast), every mode
   * - ``make check-clock-skew``
     - pass, skew 0.332 ns slow and 0.218 ns fast, insertion up to 3.687 ns, phase at least 3.615 ns at every sink
   * - ``make check-pulse``
     - pass, low phase at least 3.632 ns (slow) and 3.636 ns (fast), high phase at least 3.636 ns, 17,212 words bit-exact in each of the eight simulations
   * - ``make check-scan-flush``
     - pass, all ten chains (1,045 flops in each lane chain, 772 and 126 in the top's)
   * - ``make check-reset-x``
     - pass on RTL and on the routed netlists, wide and narrow
   * - ``make check-tm2-spacing``
     - pass at both levels
   * - ``make check-outline``
     - pass, lane 51.61%, channels 30.24 um
   * - ``make top-check-duty``
     - pass, +0.8 to +1.9 ps from the ports to the probe for clk_wide and clk_narrow (clk_scan +9.7 to +21.8 ps, not limited)

``signoff run --release``, ``make handoff`` and ``make picture`` were not run, since the top did not sign off.
