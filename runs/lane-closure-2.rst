Lane: closure in the committed flow
===================================

This run took the first closure round into the committed flow and added the post-route rounds as make stages (``make lane-eco``).
It also widened the lane's side channels from 80 to 100 um, so that the die comes out about 1.6:1.
The lane was built from a fresh work area with the flow of commit 78aafd0, at eight threads.

Flow changes
------------

- Registers are moved after global placement: 224 SRAM read registers beside their DOUT pins, 64 forward data registers with the read register of their bit, and 36 access data and mask registers under their north ports.
  The forward delay line is left to the placer, since moving it to the macro edge cost setup in the first closure round.
- Registers that the tree builder hangs on trunk nets get a buf_16 of their own (22 in this run).
- SLEW_MARGIN 20, CAP_MARGIN 25, SETUP_SLACK_MARGIN 0.15 and a flow-only hold uncertainty of 0.40 ns on the SRAM clock pins.
- Three post-route rounds, each on sign-off's extraction of the round before.

Outline
-------

The floorplan script gave a lane of 912.48 x 2,071.44 um (core 902.88 x 2,063.88 um) with bands of 522, 601 and 163 um.
The die is now 3,820.32 x 2,358.72 um, 1.62:1, against 3,660.96 x 2,453.22 um (1.49:1) before.
Global routing had no overflow (Metal2 42%, Metal3 35% used) and detailed routing ended with no violation.

Post-route rounds
-----------------

The flow's own report on the base variant read setup -0.04 ns, where sign-off's extraction read -0.62 ns at coef_u B_DIN[24].
The first form of the rounds failed twice:

- repair_design in the first round put a buf_1 on a 0.44 pF net (2.8 ns of slew), because the resizer judged the new net with no wire at all.
  Setup then read -1.57 ns on the next extraction.
- Buffer removal in the second round's setup repair crashed the resizer (signal 11 in ``UnbufferMove``).

The rounds now mend slew and load by sizing drivers up, or by a buf_8 beside a driver that has no larger size, and setup repair only sizes and swaps pins.
Cells whose pins were swapped have their old and new nets routed again.

A second fault was found by comparing the round's timing with sign-off's on the same extraction.
The flow's hold uncertainty on the SRAM clock pins replaced the clock's setup uncertainty there, so the flow and the rounds timed SRAM inputs 0.218 ns optimistic.
The round read +0.04 ns where sign-off read -0.134 ns at coef_u B_ADDR[7].
The flow constraints now give the setup uncertainty on those pins again.

.. list-table:: Sign-off's slack after each round (wide mode, ns)
   :header-rows: 1

   * - database
     - setup, slow
     - hold, worst corner
     - electrical misses
     - nets routed again
   * - base (flow), on sign-off's extraction
     - -0.62
     - -0.00
     - 8 slew, 5 load (round's count)
     -
   * - round 1
     - +0.02 (round's view, optimistic at the SRAMs)
     - +0.05
     -
     - 90
   * - round 2, full sign-off
     - -0.134
     - +0.052
     - 4 slew (xor2_1 at 3.08 ns)
     - 10
   * - round 3, full sign-off
     - +0.193
     - +0.052 (fast)
     - 0
     - 25

Sign-off of the third round
---------------------------

``signoff run signoff/lane.toml --record`` on the third round's database passed every check: DRC (862 rules, no marker), LVS, routing, antenna, grid, IR drop (0.42% on VSS, 0.17% on VDD), equivalence, the RTL comparison, gatesim, coverage (100% of lines and branches), mutants (27 of 30, 18 of 20), crossings, slack, clocks and electrical.
It printed SIGNOFF FAIL only because the pending rows of slack and electrical no longer had anything under them, and those rows were then removed.

Figures: setup +0.193 ns (wide, slow), hold +0.052 ns (fast), clock latency 2.03 ns, clock skew 0.33 ns, port skew 0.22 ns, clock-pin slew 39 ps, utilization 53.4%, 95.2 mW on the workload run.

What was not checked here: the rounds' own timing is only a guide, since each one's new nets have no extraction until the next round.
