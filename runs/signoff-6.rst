Release 1.2: full runs
======================

These runs took the flow of release 1.2 from a fresh clone with an empty build/ through ``make signoff SIGNOFF_ARGS=--record``, with the make's jobs pinned to twelve cores.
None of them is a clean run of one commit from start to end, and release 1.2 is not signed off.

Runs that stopped
-----------------

The first run, of commit 5aca9b0, was stopped by hand during the lane's detailed routing.
A working top built at the same time on the lane views of 1.1 had shown that the post-route rebalance of the top could not find clk_axi's tree behind its new delay inverters:

.. code-block:: text

    Error: clock_rebalance_plan.tcl, 17 invalid command name "NULL"

The first load of clk_axi_int is now a delay inverter, which has no X pin.
Commit 2c227d4 finds the root behind the inverters, and with it the working top's rounds met every margin in every mode (setup +0.682 ns, hold +0.069 ns at fast) after two rounds, and its duty from the ports to the probe was +1.6 to +3.2 ps against the new limit of 6 ps.

The second run, of a fresh clone of commit 2c227d4, built the lane to its base GDS and stopped in the downsizing stage:

.. code-block:: text

    Error: downsize.tcl, 244 TypeError in method 'sta_to_db_inst', argument 1 of type 'Instance *'

On the lane of 1.2 the endpoints close to the margins include port paths, whose points belong to no leaf cell, and the stage had been tried only on the lane of 1.1.
Commits 1c3b254 and cbac28d skip those points.

The run of record for these figures
-----------------------------------

The clone of the second run was moved to commit cbac28d with ``git pull`` and ``make signoff SIGNOFF_ARGS=--record`` was started again in it.
The two commits change only flow/lane/downsize.tcl, which no stage of the lane's base flow reads, so make reused the lane's base databases of the second run and went on from the downsizing.
The lane's rounds met their margins in the second round, and ``make signoff-lane`` ran beside the top's build.
The top's first round then stopped:

.. code-block:: text

    clock balance: 2 delay buffers taken out
    Error: eco.tcl, 94 Empty command name ""

Taking out the second inverter of a pair destroyed the net that taking out the first had joined, which stayed in the list of nets to route.
Commit 56add4c drops it from the list; the clone was moved to it and ``make top-eco`` was run again on the top's base database, whose stages do not read flow/top/eco.tcl.
The three rounds then did not meet the margins, and the top's sign-off, the pulse, scan, reset and layout checks, ``--release``, the hand-off views and the picture were not run.
The flat timing and clock checks were run on the top of the third round with its rounds' extraction and the lane of record with sign-off's extraction (``make check-clock-skew check-flat-timing`` with FLAT_TOP_NETLIST and FLAT_TOP_SPEF_DIR pointing at them).

Lane
----

.. code-block:: text

    FAIL  antenna      0 of 1 items passed, 212 s
            fail nets: 1 nets break an antenna rule: net11375 on Metal3 at u_acc0/u_macro/A_ADDR[3] (ratio 323.83, at most 200.00)
    SIGNOFF FAIL lane (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

The post-route rounds repaired antennas once after their detailed routing, and their status counted setup, hold and slew, not antennas, so the net that the second round's routing left over its ratio went unnoticed until sign-off.
Commit 0d65419 counts antenna nets in the rounds' status and repairs until the check is clean, three times at most.
A third round with it on the lane of record (``make lane-eco-round ROUND=3 FROM=eco2`` in the same clone) ran the repair three times and still left the same net:

.. code-block:: text

    [INFO ANT-0002] Found 2 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 1 net violations.
    short setup 0.18947954852557383 hold 0.08033984815923352 electrical 0 antennas 1

The pin lies on the SRAM's pin edge inside the 15 um keep-out that the macro's halo leaves free of cells, and no diode placed outside it mended the Metal3 run.
The next step is a diode allowed inside the halo next to the pin, or a layer change near the pin; neither was tried.
With the new status ``make lane-eco`` stops at this lane, where before it went on and sign-off failed.

.. list-table:: Lane at sign-off, release 1.1 against the full run of 1.2
   :header-rows: 1

   * - figure
     - 1.1 (clean run of b97ff9a)
     - 1.2 (lane eco2)
   * - cells at synthesis, logic cells
     - 24,579, 23,312
     - 20,145, 19,666
   * - placed cells, cell area, utilization
     - 28,507, 397,018 um², 52.01%
     - 25,735, 374,414 um², 51.57%
   * - outline
     - 860.64 x 1,992.06 um
     - 858.72 x 1,961.82 um
   * - setup, hold (worst of all modes and corners)
     - +0.353 ns, +0.085 ns
     - +0.191 ns, +0.080 ns
   * - clock skew inside the lane (sign-off's figure)
     - 0.378 ns
     - 0.243 ns
   * - IR drop
     - 0.12%
     - 0.108%
   * - workload power, typical (clock, combinational)
     - 81.95 mW (15.95, 15.23)
     - 82.70 mW (18.99, 13.16)
   * - coverage, mutants
     - 100%, 100%, 27/30, 19/20
     - 100%, 100%, 27/30, 19/20

The same power check on the lane's base database, ahead of the downsizing, read 83.24 mW (clock 18.99, combinational 13.67 mW), so the downsizing of 1,063 cells took 0.54 mW and 6,265 um² of cell area (379,469 to 373,204 um² in the stage's own count).
The planned tree draws 3.0 mW more than the tree of 1.1, which outweighs what the area mapping and the downsizing saved.

The downsizing stage reported:

.. code-block:: text

    before: 201 endpoints within 0.1 ns of the margins, 1 drivers over slew or load
    pass 1: 1411 cells with more than 0.5 ns of setup slack and a smaller twin
    pass 2: 354 cells with more than 0.5 ns of setup slack and a smaller twin
    downsized cells: 1063
    short setup 0.09476020236701777 hold 0.04816136514803326 electrical 11 worse 1

and the rounds brought it back: ``short setup 0.188 hold 0.080 electrical 1`` after eco1, ``met setup 0.189 hold 0.079 electrical 0`` after eco2.

Top
---

.. code-block:: text

    short wide slow setup 0.08527578884401243 hold 0.2445599347810568 electrical 4
    short shift slow setup 2.913125823022229 hold -0.12115819801472133 electrical 4
    short shift fast setup 5.392491938947946 hold -0.06886369447372041 electrical 4
    top rounds: margins not met after 3 rounds

The shift-mode misses are removal checks of ``rst_axi_n`` at the two stages of the AXI reset synchronizer against clk_scan.
The balance delays clk_axi's tree with 28 pairs of inverters, and the rounds' hold repair found no violation to repair in its own session. The balance also left the north group at a margin of -0.066 ns to the lanes' window at the tree step (22 pairs), where the working top had +0.048 ns.
The electrical items are four level-one buffers below the south taps (``clkbuf_1_*_0_clk_core_south_tap0`` and ``tap3``) that drive 16 loads against the Liberty's fanout limit of 8, which the tree builder left with sg13g2_buf_8 as its root and buffer.
The top of the working build, on the lane views of 1.1, had met every margin in two rounds with the same scripts.

The top has 34 antenna diodes, all placed by the antenna repair, against 693 in 1.1, which placed one beside every lane input.

Block
-----

.. code-block:: text

    wide   slow_1p08V_125C    9174    8661        3.630       3.285     3.630   0.345          0.312                0.345
    wide   fast_1p32V_m40C    9174    8661        1.775       1.489     1.775   0.285          0.258                0.285
    wide slow_1p08V_125C, half period 3.636 ns:
      port     fall after rise  -12.0 to   19.7 ps, shortest phase 3.617 ns
      top      fall after rise  -11.7 to   20.7 ps, shortest phase 3.616 ns
      u_lane0  fall after rise  -15.8 to   15.4 ps, shortest phase 3.621 ns
      shortest of all: 3.616 ns  u_bridge_core/coef_wdata[13]$_DFFE_PP_/CLK
    PASS clk_core insertion within 5.1 ns, skew within 0.6 ns and phase at least 3.6 ns at every sink, in wide and narrow mode at both corners
      wide slow_1p08V_125C setup: worst slack -0.0565 ns, 1 endpoints below 0 (boundary paths)
      shift slow_1p08V_125C hold: worst slack -0.1212 ns, 2 endpoints below 0 (top paths)
      shift fast_1p32V_m40C hold: worst slack -0.0689 ns, 3 endpoints below 0 (top paths)
    FAIL flat timing: 3 misses

.. list-table:: Block clock figures, release 1.1 against the full run of 1.2
   :header-rows: 1

   * - figure
     - 1.1 (clean run of b97ff9a)
     - 1.2 (lane eco2, top of the third round)
   * - skew across lanes and port registers, slow and fast
     - 0.544 ns, 0.318 ns
     - 0.345 ns, 0.285 ns
   * - insertion, slow
     - 3.721 ns
     - 3.648 ns
   * - shortest clk_core phase at any sink, slow and fast
     - 3.519 ns, 3.580 ns
     - 3.616 ns, 3.621 ns
   * - placed cells of the block
     - 119,154
     - about 107,500 (lanes 4 x 25,735; top 4,537 cells and 34 diodes)

Not run on 1.2: the top's sign-off, the pulse check, the scan flush, the four-state reset, the TopMetal2 spacing and outline checks, ``--release``, the hand-off views and the layout picture.
