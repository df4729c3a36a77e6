Clean sign-off of release 1.2
=============================

A fresh clone of commit a47334e, with build/ an empty folder, ran ``make signoff SIGNOFF_ARGS=--record`` in one go, from 04:57 to 08:18, and exited 0.
Its flow is that of the first clean run (runs/signoff-7.rst) with the balance of the lane's clock taps on the routed lane added to the lane's rounds.
Thread counts were those that the makefiles pin: 8 for the lane flow and its rounds, 4 for the top flow and its rounds, 4 for each sign-off run, and 8 simulations side by side in the pulse check.
For most of its lane flow it shared the machine with the first clean run's top and checks, which changes run time and nothing else.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check writes the figures with ``--record`` and compares nothing, so it is not applicable in this run.
The runs/signoff.csv that the two sign-off runs wrote holds the figures of 1.2, and it is committed as they wrote it.
``signoff run --release`` on the same databases, with the new runs/signoff.csv and each level's output in a folder of its own, then compared them:

.. code-block:: text

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` on the databases of record wrote the 33 views and passed:

.. code-block:: text

    PASS  build/handoff/lane/sbs_lane_wide_slow.lib: 167 pins, 328 timing arcs (94 setup, 94 hold, 69 clock to output, early and late); arcs setup coef_req rise 1.0513, hold ctl_acc_restart rise 1.5377, max ready rise 4.5087, ...
    PASS  build/handoff/top/sbs_top_wide_slow.lib: 401 pins, 764 timing arcs (212 setup, 206 hold, 170 clock to output, early and late); arcs setup axi_araddr[5] fall 1.7168, hold spec_in_data[46] rise 2.7224, ...
    HANDOFF PASS: 33 views at a47334ecc60335bf914a6f1a23642d4bd486f4a5 dirty, listed in build/handoff/MANIFEST.csv

The clone's only changes were runs/signoff.csv, which the record wrote, and runs/top_layout.png, which the picture wrote.
``make picture`` then drew runs/top_layout.png from the top's GDS of record (107,523 logic cells, 20 SRAM macros, 399 pins).
The release runs, the hand-off and the picture ran while the project checks were still running.

Lane
----

Up to its second round the lane is the first clean run's, bit for bit (the rounds printed the same status).
The second round met the margins, and the routed balance then took 32 delay inverters out and put 18 in, on 41 nets:

.. code-block:: text

    clock rebalance: target 2.1544 ns, sink spread 0.2877 to 0.1193 ns slow and 0.1790 to 0.0946 ns fast predicted
    clock rebalance: mean arrival -0.0173 ns slow, -0.0074 ns fast, worst setup 0.1313 and hold 0.0793 ns predicted
    clock rebalance: 18 delay inverters added, 32 taken out
    ECO status: input 0.1501163680296172 0.0898905419986835 0 0
    lane of record: rebalance

The third round found the margins met on its input, so the balanced lane is the lane of record.
``make lane-clock-report`` on it:

.. code-block:: text

    lane of record at the slow corner, sign-off's extraction
    clock arrival: 2.0870 to 2.2181 ns, mean 2.1579 ns, spread 0.1311 ns, at 2100 clock pins
    clock duty: fall later than rise by -0.0285 to 0.0011 ns, mean -0.0171 ns
    clock taps: 1.6916 to 1.8793 ns at 58 tap inputs
    lane of record at the fast corner, sign-off's extraction
    clock arrival: 1.0050 to 1.0981 ns, mean 1.0528 ns, spread 0.0931 ns, at 2100 clock pins

Top
---

The tree step split the same four level-1 buffers as in the first clean run.
The balance put 21, 7 and 27 pairs in front of the north tap, the channel driver and clk_axi's tree, against 22, 8 and 29 on the first clean run's lane, whose mean clock arrival was 16 ps later.
The first round met every check but shift mode's hold at the AXI side, at +0.008 ns on the reset synchronizer's first stage at the slow corner and -0.014 ns on ``u_bridge_axi/u_ack_sync`` at the fast one.
The second round put one delay cell in front of each synchronizer stage and of ``u_ready_sync``, and two in front of ``u_ack_sync``. It met every check, and its detailed route ended with no violation.

Figures
-------

.. list-table:: Release 1.2 (a47334e) beside release 1.1 (b97ff9a)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - lane sign-off, setup and hold
     - +0.353 and +0.085 ns
     - +0.150 and +0.090 ns
   * - top sign-off, setup and hold
     - +0.493 and +0.068 ns
     - +0.487 and +0.069 ns
   * - flat timing, worst setup at slow and hold, every mode
     - +0.405 and +0.068 ns
     - +0.150 and +0.069 ns
   * - lane cells at synthesis, placed
     - 24,579 and 28,507
     - 20,145 and 25,713
   * - placed cells of the block
     - 119,154
     - 107,523
   * - lane, die
     - 860.64 x 1,992.06 um, 3,612.96 x 2,279.34 um
     - 858.72 x 1,961.82 um, 3,605.28 x 2,249.10 um
   * - lane utilization
     - 52.01%
     - 51.61%
   * - lane clock sinks, spread slow and fast
     - 0.479 ns at slow
     - 0.1311 and 0.0931 ns
   * - block clk_core skew, slow and fast
     - 0.544 and 0.318 ns
     - 0.278 and 0.192 ns
   * - clk_core insertion, slow
     - 3.721 ns
     - 3.662 ns (narrow), 3.641 ns (wide)
   * - shortest clk_core phase at every sink, slow and fast
     - 3.519 and 3.580 ns
     - 3.617 and 3.624 ns
   * - hold buffers in the lane
     - 785
     - 521
   * - workload power, typical corner, lane (clock) and block
     - 81.9 (16.0) and 343.8 mW
     - 82.66 (18.95) and 343.24 mW
   * - IR drop, lane and top
     - 0.12% and 0.055%
     - 0.107% and 0.062%

Project checks
--------------

.. list-table:: Project checks of the clean run of a47334e
   :header-rows: 1

   * - check
     - result
   * - ``make check-flat-timing``
     - pass, setup +0.150 ns at slow (a lane path), hold +0.069 ns at fast, every mode
   * - ``make check-clock-skew``
     - pass, skew 0.278 ns slow and 0.192 ns fast, insertion up to 3.662 ns, phase at least 3.617 ns (slow) and 3.624 ns (fast) at every sink
   * - ``make check-pulse``
     - pass, low phase at least 3.635 ns and high phase at least 3.637 ns at slow, 3.636 ns at fast, 17,212 words bit-exact in each of the eight simulations
   * - ``make check-scan-flush``
     - pass, all ten chains (1,045 flops in each lane chain, 772 and 126 in the top's)
   * - ``make check-reset-x``
     - pass on RTL and on the routed netlists, wide and narrow
   * - ``make check-tm2-spacing``
     - pass at both levels
   * - ``make check-outline``
     - pass, lane 51.61%, channels 30.24 um
   * - ``make top-check-duty``
     - pass, +0.3 to +2.2 ps from the ports to the probe for clk_wide and clk_narrow (clk_scan +9.6 to +21.2 ps, not limited)

Not judged here: the top tree's share of the phase (``make top-clock-phase``, runs/top-clock-phase.rst), which misses its 10 ps.
