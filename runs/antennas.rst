Antennas at hardened blocks
===========================

Release 1.5 is release 1.4 with antenna diodes at the edges of the hardened blocks, the SRAMs in the lane and the lanes at the top.
The RTL, the bench, the constraints and the limits are those of release 1.4.

Cause
-----

The antenna ratio counts the metal joined to a gate, summed up the layers, until a diode or a driver is joined to it on that layer or below.
Sign-off's antenna check runs OpenROAD's check_antennas, which sees only the metal outside a hardened block and counts a block's output driver on every layer.
In the GDS the SRAM's own wire to an input gate adds up to 82.4 of the limit of 200 (the macro's ANTENNAMAXAREACAR), and a lane output's driver is joined to the top's wire only through the lane's own route to its pin.
The kit's antenna deck misses both as well, since it takes a net as protected wherever a diode or driver is on it, even one that only a higher metal joins.

A copy of the kit's deck that counts a diode or driver only from the layer that joins it (``make check-antenna-lane``, ``check-antenna-top``) marked gates on the GDS of a clean build of commit 1e86abd (release 1.4), where sign-off's antenna check had passed both levels:

.. code-block:: text

    lane: u_coef_l/u_macro/B_ADDR[5] (net u_coef_l/net9982): 226 on Metal3, against 200
          u_acc0/u_macro/B_ADDR[7] (net net10978):          222 on Metal2, against 200
    top:  26 nets, the worst u_bridge_core/_1128_/B (net coef_rdata[68]): 1118 on Metal4, against 200

Here the flow of release 1.4 was run once more on the lane, from its placed tree through ``lane-finish`` on 4 threads and without the post-route rounds, and the deck marked 12 gates behind six SRAM inputs, while check_antennas found no net over its ratio on the same routed lane:

.. code-block:: text

    sbs_lane  polygon: (430.64,1807.47;430.64,1808.03;430.77,1808.03;430.77,1807.47)   Metal2  240.3  241.0
    sbs_lane  polygon: (763.93,353.6;763.93,353.73;764.49,353.73;764.49,353.6)          Metal3  230.0  230.0
    ...
    31 rules checked, 12 gates over a metal ratio, 0 other markers
    FAIL antenna (strict deck)

Fix
---

Ahead of global routing (``PRE_GLOBAL_ROUTE_TCL``, flow/common/block_diodes.tcl) every signal input of a hardened block gets an sg13g2_antennanp on the row in front of its pin, and every gate that a block output drives gets one beside it.
The diodes are legalized with every other cell locked, and global_connect ties their supplies.
Clock nets get none, so that the trees' phase budget carries no extra load, and nets held by a tie cell get none either.
The repair after global routing and the post-route rounds' antenna passes stay as they were.

.. code-block:: text

    lane: block_diodes: 545 diodes, 321 at block inputs and 224 beside gates that blocks drive, moved at most 67.1 um by legalization
    top:  block_diodes: 653 diodes, 380 at block inputs and 273 beside gates that blocks drive, moved at most 79.6 um by legalization

On the lane the step takes 2 s.
Most diodes sit 10 to 20 um from their pin, beyond the SRAM's halo, and nine sit over 40 um away, at the corners of the coefficient columns.

The deck was seen to fail on its test case (``make check-antenna-case``, tests/cases/antenna/long_wire.py): a 0.2 x 1 um gate on a 300 um Metal2 wire is marked at 382.1 on Metal2, and the same gate with a diode joined on Metal1 is not.
The case runs in CI.

The run
-------

A fresh clone of commit 7e79c4d, with build/ an empty folder, ran ``make signoff SIGNOFF_ARGS=--record`` from 20:24 to 00:44, and it exited 2 on one project check.
Thread counts were those that the makefiles pin: 8 for the lane flow and its rounds, 4 for the top flow and its rounds, 4 for each sign-off run and for each strict deck, and 8 simulations side by side in the pulse check.

The lane's global routing took the 545 diodes, and its repair found fewer nets over their ratio than the flow without them (88 against 99 before the first pass).
Its rounds ended on the routed balance of its clock taps, and the top's second round is the top of record:

.. code-block:: text

    ECO status: short setup 0.15364332463399555 hold 0.08209100298550082 electrical 3 antennas 0 router 0
    ECO status: met setup 0.15358559303508226 hold 0.08733680692521616 electrical 0 antennas 0 router 0
    ECO status: input setup 0.17980462072615472 hold 0.077086894605082 electrical 0 antennas 0 router 0
    lane of record: rebalance
    top of record: eco2

Both sign-off runs passed, with a note under each antenna row of signoff/pending, since check_antennas finds nothing to fail:

.. code-block:: text

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record
    note: nothing fails under the pending row top:antenna in signoff 1.6d: remove the row if its fault is mended

The strict deck marked nothing on either GDS (the lane in about 10 minutes, the top with its lanes in about 18):

.. code-block:: text

    31 rules checked, 0 gates over a metal ratio, 0 other markers
    PASS antenna (strict deck)

Every other project check passed but the phase at every sink, which missed by 1 ps at the slow corner:

.. code-block:: text

    wide slow_1p08V_125C, half period 3.636 ns:
      top      fall after rise  -17.4 to   15.7 ps, shortest phase 3.619 ns
      u_lane2  fall after rise  -36.9 to   -2.5 ps, shortest phase 3.599 ns
      u_lane3  fall after rise  -36.8 to   -2.4 ps, shortest phase 3.600 ns
      wide slow_1p08V_125C: clk_core phase 3.599 ns at u_lane2/u_coefficient_port/access_data[29]$_DFFE_PP_/CLK, under 3.6 ns
    FAIL clk_core insertion, skew and phase: 1 misses

The diodes sit on no clock net, but they changed the lane's routing, and with it the delay pairs that the routed balance of its taps chose.
The lane's tree now delays the rise up to 36.9 ps more than the fall in the block, against 32.8 ps in release 1.4, where the same check passed by 4 ps.
On the lane of record alone, after the run, ``make lane-clock-report`` read the fall later than the rise by -41.1 to -6.7 ps at slow and -12.7 to -1.1 ps at fast (release 1.4: -31.9 to -2.0 ps at slow), with the arrivals spread over 0.1076 ns at slow, so the lane's own tree takes more than its 20 ps share of the phase budget.
The cause was not traced further, and no fix was tried.
The pulse check at the probe passed (3.633 ns low and 3.639 ns high at slow, 3.636 ns at fast, every word bit-exact), since it measures ahead of the trees.
The miss stands in signoff/pending as ``clock_phase``, so release 1.5 is not signed off.
``signoff run --release`` and ``make handoff`` were not run on it, and ``make picture`` drew runs/top_layout.png from it.
CI (``.ci/run`` with an empty HOME) passed on a fresh clone of commit 1527dcc in 9 minutes, the strict deck's test case among its checks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (13d78b3)
     - release 1.5 (7e79c4d)
   * - gates marked by the strict deck
     - lane 2 nets, top 26 nets (a clean build of 1e86abd)
     - none at either level
   * - antenna diodes at block edges
     - none
     - lane 545, top 653
   * - placed cells, lane and top
     - 25,669 and 4,636
     - 26,216 and 5,379
   * - lane utilization
     - 51.68%
     - 51.83%
   * - setup and hold, lane
     - +0.145, +0.090 ns
     - +0.180, +0.077 ns
   * - setup and hold, top
     - +0.724, +0.069 ns
     - +0.755, +0.064 ns
   * - setup and hold, flat
     - +0.145, +0.069 ns
     - +0.180, +0.065 ns
   * - clk_core insertion, skew (slow)
     - 3.572 ns, 0.264 ns
     - 3.571 ns, 0.221 ns
   * - shortest clk_core phase at every sink, slow and fast
     - 3.604 and 3.623 ns
     - 3.599 (missed) and 3.624 ns
   * - power, workload, typical (lane)
     - 343.81 mW (82.81 mW)
     - 344.06 mW (82.86 mW)
   * - IR drop, lane and top
     - 0.164% and 0.064%
     - 0.163% and 0.068%
