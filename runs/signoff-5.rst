Clean sign-off of release 1.1
=============================

A fresh clone of commit b97ff9a, with build/ an empty folder, ran ``make signoff SIGNOFF_ARGS=--record`` in one go, from 18:55 to 21:22 (2 h 27 min), and exited 0.
It rebuilt the lane with one update multiplier and the top from RTL to GDS with their post-route rounds, ran the sign-off command at both levels with ``--record``, and ran every project check.
The runs/signoff.csv that the two sign-off runs wrote holds the figures of 1.1, and it is committed as they wrote it.
Thread counts were those the makefiles pin, with the whole run held to eight cores: 8 for the lane flow and its rounds, 4 for the top flow and its rounds, 4 for each sign-off run, and 8 simulations side by side in the pulse check.

Four earlier starts of this run were stopped within 50 minutes and their clones discarded, each when the working build showed a fault that the run would meet: the view check read the wrong pin capacitance on the 1.1 lane (commit 6b3acf1), the die-area goals were tightened (d6f6d85), the top's rounds held only 0.04 ns of hold (587b137), and the lane's tree of buf_8 with buf_4 leaves took the block's skew to 0.748 ns (b97ff9a, runs/lane-one-multiplier.rst).

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check writes the figures with ``--record`` and compares nothing, so it is not applicable in this run.
``signoff run --release`` on the same databases, with the new runs/signoff.csv, then compared them:

.. code-block:: text

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS top: 31 passed; not applicable: frozen, rebuilt, faults

The lane of record is the first post-route round (setup +0.353 ns and hold +0.085 ns at the round's extraction), and the top of record the second (the first left shift mode at -0.050 ns of hold at the slow corner).

.. list-table:: Figures of the clean run, release 1.1 beside 1.0 (commit ef152d3)
   :header-rows: 1

   * - figure
     - lane, 1.1
     - lane, 1.0
     - top, 1.1
     - top, 1.0
   * - cells at synthesis
     - 24,579
     - 31,720
     - 2,659
     - 2,718
   * - cells placed
     - 28,507
     - 39,202
     - 5,126
     - 5,227
   * - standard-cell area
     - 397,018 um²
     - 522,433 um²
     - 106,663 um²
     - 106,514 um²
   * - die
     - 860.64 x 1,992.06 um
     - 912.48 x 2,071.44 um
     - 3,612.96 x 2,279.34 um
     - 3,820.32 x 2,358.72 um
   * - utilization
     - 52.01%
     - 53.87%
     -
     -
   * - setup, worst mode, slow
     - +0.353 ns
     - +0.182 ns
     - +0.493 ns
     - +0.785 ns
   * - hold, worst mode and corner
     - +0.085 ns
     - +0.089 ns
     - +0.068 ns
     - +0.061 ns
   * - static IR drop, worst rail
     - 0.12%
     - 0.40%
     - 0.055%
     - 0.085%
   * - power, workload in wide mode, typical corner
     - 81.9 mW
     - 96.0 mW
     - 343.8 mW with the lanes
     - 399.9 mW with the lanes
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 98.3%, 98.0%
     - 98.3%, 98.0%
   * - mutants, all and control
     - 27/30, 19/20
     - 27/30, 19/20
     - 28/30, 17/20
     - 28/30, 17/20

The top's worst setup path now runs from a lane's ``coef_rdata`` into the bridge's read data register, because the lane models bound both ends with sign-off's derates and count them once more at the top.
The worst input setup path, ``spec_in_data[25]`` into its port register, has +0.832 ns in wide mode.

Project checks
--------------

Every project check passed in the run:

.. code-block:: text

    PASS flat timing: setup at slow and hold at slow and fast met in every mode, lanes flat
    PASS clk_core insertion within 5.1 ns and skew within 0.6 ns in wide and narrow mode at both corners
    PASS clk_core pulse check, slow corner, every lane as its routed netlist with SDF in 4 simulations
    PASS clk_core pulse check, fast corner, every lane as its routed netlist with SDF in 4 simulations
    check-scan-flush: PASS
    check-reset-x (rtl): PASS
    check-reset-x (netlist): PASS
    PASS tm2_spacing
    PASS outline
    PASS duty distortion within 30.0 ps for clk_wide and clk_narrow

.. list-table:: Project checks, release 1.1 beside 1.0
   :header-rows: 1

   * - figure
     - 1.1 (b97ff9a)
     - 1.0 (ef152d3)
   * - flat setup, worst mode, slow
     - +0.405 ns
     - +0.233 ns
   * - flat hold, worst mode and corner
     - +0.068 ns (fast)
     - +0.061 ns (fast)
   * - clk_core insertion, slow, wide and narrow
     - 3.697 and 3.721 ns
     - 3.831 and 3.853 ns
   * - clk_core skew over the lanes and port registers, slow and fast
     - 0.544 and 0.318 ns
     - 0.547 and 0.284 ns
   * - shortest high and low phase at the probe, slow and fast
     - 3.637 and 3.635 ns at both
     - 3.638 and 3.634 ns, 3.637 and 3.635 ns
   * - words bit-exact after the switches, every simulation
     - 17,212 (5,812 wide, 6,510 narrow, 4,890 wide)
     - 17,212
   * - lane clock pin to reference register, rise and fall, slow
     - 2.011 and 2.077 ns
     - 2.059 and 2.129 ns
   * - shortest low phase at the lane's reference register, slow and fast
     - 3.576 to 3.580 ns, 3.600 to 3.603 ns
     - 3.569 to 3.570 ns, 3.603 to 3.605 ns
   * - one pulse simulation, time and peak memory
     - 2,280 to 2,526 s, 397 MB
     - 2,924 to 3,490 s, 429 MB
   * - duty distortion, port to probe
     - 1.9 to 3.3 ps
     - 1.7 to 3.0 ps
   * - scan chains flushed
     - 10 (1,045 flops in each lane chain, 772 and 126 in the top's)
     - 10 (1,298, 772 and 126)
   * - lane utilization, channels
     - 52.01%, 30.24 um
     - 53.87%, 30.24 um

The lane's tree is again the tree builder's sg13g2_buf_16, so its fall still comes 66 ps after its rise at the slow corner, and the low phase at the lane's reference register is 3.576 ns against 3.635 ns at the probe.
The limit is judged at the clock selection's output, as the specification defines it.
The pulse check's bad input of 1.0 (a lane SDF with an output buffer delayed by 8 ns) was not run again, since the check did not change.

Hand-off and picture
--------------------

``make handoff`` on the databases of record wrote the 33 views and passed, with every timing model's sampled arcs within 2 ps of OpenSTA on the same database:

.. code-block:: text

    PASS  build/handoff/lane/sbs_lane_wide_slow.lib: 167 pins, 328 timing arcs (94 setup, 94 hold, 69 clock to output, early and late); arcs setup coef_req rise 1.0715, hold ctl_update_u fall 1.3220, ...
    PASS  build/handoff/top/sbs_top_wide_slow.lib: 401 pins, 764 timing arcs (212 setup, 206 hold, 170 clock to output, early and late); arcs setup axi_araddr[10] fall 1.9366, hold spec_in_data[43] rise 2.5741, ...
    HANDOFF PASS: 33 views at b97ff9ac5944aed8419b5ff16e721269df35ccc0 dirty, listed in build/handoff/MANIFEST.csv

The clone was dirty only by the runs/signoff.csv that the sign-off runs had written.
``make picture`` then drew runs/top_layout.png from the top's GDS of record (119,154 logic cells, 20 SRAM macros, 399 pins).
