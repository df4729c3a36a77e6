Lane with one update multiplier
===============================

Release 1.1 sets ``UPDATE_MULTIPLIERS`` to 1 (commit 0849c8c).
These runs took the lane from its first synthesis to a routed database that met the post-route round's margins, in the working build at 8 threads.
They decided the outline, the clock tree's buffers and the area recovery.

First synthesis and outline
---------------------------

The flow's synthesis gave 24,579 standard cells and 315,535 um² (1.0: 31,720 and 402,875 um²), unit by unit in the specification, section Size.
The floorplan script adds 32,543 um² for the scan twins of 2,242 flops and multiplies by 1.14 for the tree and repair.
The routed lane of 1.0 had grown by 1.18 over its scan netlist, and the recovery below was expected to take about 0.04 of that back.
With corridors of 74 um beside the 702.83 um SRAMs the lane is 860.64 x 1,992.06 um, and the die comes out about 1.59:1 (top outline script).

Corridors at global routing
---------------------------

The first run (no tie sharing, a tree of sg13g2_buf_8) was taken to global routing to judge the 74 um corridors before anything else.
With the 1.0 netlist 70 um had overflowed by 3,101 and 80 um had routed.
At 74 um nothing overflowed, and the congestion map showed no hot spot at the mouths of the corridors:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          212971         82434           38.71%             0 /  0 /  0
    Metal3          258392         85121           32.94%             0 /  0 /  0
    Metal4          213660         26532           12.42%             0 /  0 /  0
    Metal5          264208         13813            5.23%             0 /  0 /  0
    Total           949231        207900           21.90%             0 /  0 /  0

So the stack stayed as planned.

Clock tree buffers
------------------

In 1.0 every buffer of the lane's tree was sg13g2_buf_16, and the pulse check found the fall at the lane's reference register 70 ps later than the rise.
At the slow corner buf_16 and buf_8 at the tree's light loads (0.02 to 0.06 pF) delay a fall 4 to 8 ps more than a rise, and about a dozen levels add that up.
buf_4 and buf_2 delay the rise more.
A scratch script outside the flow built the tree on the placed lane of the first or second run with each choice of buffers, and read the fall-minus-rise arrival at every register clock pin at the slow corner, with the kit's wire estimate for placement.
The tree step of the flow now prints the same figure.

.. list-table:: Tree choices at placement, slow corner
   :header-rows: 1

   * - root, trunk, leaves
     - fall after rise at the registers, mean (range)
     - at the SRAM clock pins
     - tree area
   * - buf_16, buf_16, buf_16 (1.0)
     - 87 ps (82 to 91)
     - 121 ps
     - 23,168 um²
   * - buf_8, buf_8, buf_8
     - 72 ps (66 to 77)
     - 108 ps
     - 12,606 um²
   * - buf_16, buf_16, buf_4
     - 58 ps (42 to 88)
     - 121 ps
     - 13,486 um²
   * - buf_8, buf_8, buf_4
     - 42 ps (34 to 77)
     - 108 ps
     - 9,573 um²
   * - buf_2, buf_8, buf_4
     - 17 ps (8 to 51)
     - -24 ps
     - 9,529 um²

The buf_2 root gave the best figure, but the tree builder also uses the root cell for the delay buffers that balance the SRAM branch.
In the second run those nine buf_2 cells ended strung across the SRAM pair from the clock pin at the north edge to the macro branch in band B, and the SRAMs were clocked 1.3 ns after the read registers beside them.
Global routing then reported -0.18 ns on u_acc2's read data and the tree step added 335 hold buffers at SRAM inputs, so that run was stopped after global routing.
The third run used buf_8 for the root, trunk and delay buffers and buf_4 for the leaves and for the buffers that the tree step gives registers hanging on trunk nets.
That halved the fall-minus-rise delay of 1.0 at placement and took 13,600 um² off the tree, but the tree was not kept (section Clock skew of the routed lane).

Area recovery
-------------

The flow gives every tied pin a tie cell of its own, 2,052 sg13g2_tiehi on the reset pins of the registers without reset and 1,097 sg13g2_tielo on the SRAMs' test inputs.
After global placement a script lets the pins in one 20 um square share a tie cell, up to the Liberty fanout limit of eight, and detailed placement legalizes the tie cells that stay.
It removed 1,022 tiehi and 910 tielo cells.

OpenROAD's own power recovery, ``repair_timing -recover_power 100`` with a setup margin of 0.15 ns, was tried on the 1.0 lane after its tree: it resized 493 cells, saved 0.2% of the area and took the worst slack from +0.345 to +0.174 ns.
It only swaps a cell for one of the same or larger width, so it saves power and no area on this kit, and it is not used.
Downsizing after routing by a script of our own and a separate mapping of the units off the critical paths were not tried.

The figures at global routing are the flow's, with its own parasitic estimate and its default activity for power:

.. list-table:: Lane at global routing
   :header-rows: 1

   * - run
     - cells
     - cell area
     - utilization
     - power (flow)
     - setup (flow)
   * - 1.0, two multipliers (clean run of ef152d3)
     - 39,150
     - 522,135 um²
     - 53.85%
     - 277.8 mW
     - -0.157 ns
   * - 1.1, first run: buf_8 tree, a tie cell for each pin
     - 30,302
     - 397,499 um²
     - 52.04%
     - 213.8 mW
     - -0.179 ns
   * - 1.1, second run: buf_2 root, shared tie cells
     - 28,429
     - 381,361 um²
     - 51.08%
     - 212.2 mW
     - -0.182 ns
   * - 1.1, third run: buf_8 and buf_4 tree, shared tie cells
     - 28,366
     - 380,717 um²
     - 51.04%
     - 212.1 mW
     - -0.033 ns

The shared tie cells and the smaller tree took 1,936 cells and 16,782 um² (4.2%) off the first run, and 51.0% stays inside the 52% target with 3 points of tolerance, so the outline was not derived again.

Routed lane of the third run
----------------------------

The third run routed with no violation after the router's third pass, and the post-route round's extraction met its margins in the first round (``make lane-eco``):

.. code-block:: text

    met setup 0.29496317334612016 hold 0.08352263561624429 electrical 0
    lane of record: eco1

That lane has 28,404 cells and 380,999 um² of standard cells, 51.06% of its core (1.0: 39,202 cells, 522,433 um², 53.87%).
The worst path at global routing ran from the select register of the shared multiplier (``u_update/upper_delay[4]``) through the 48 input multiplexers into the multiplier's first stage.

Clock skew of the routed lane
-----------------------------

The lane of the third run passed its own sign-off, apart from the record check against the figures of 1.0, with setup +0.295 ns and hold +0.084 ns.
The top was then built on it, and the project's flat skew check of the block failed:

.. code-block:: text

    wide slow_1p08V_125C: skew 0.748 ns over 0.6 ns
    narrow slow_1p08V_125C: skew 0.748 ns over 0.6 ns
    u_lane0    2100 sinks (10 SRAM)   3.256 to   3.934 ns
    latest of all: 4.001 ns  u_lane3/u_coef_u/u_macro/B_CLK

Timed alone with sign-off's extraction at the slow corner, the lane's register clock pins spread from 2.038 to 2.641 ns and its SRAM clock pins reached 2.733 ns.
The lane of 1.0, with its tree of buf_16, spread from 2.036 to 2.442 ns, with its SRAMs at up to 2.578 ns.
The weaker leaves and trunk follow the uneven loads of the clusters, and the delay buffers of buf_8 on the SRAM branch overshoot.
The skew limit is a requirement and the duty at the lane's registers is not, so the lane went back to the tree builder's buf_16 throughout, with the shared tie cells kept.
The duty distortion inside the lanes stays a known weakness, and the tree step now prints its fall-minus-rise figure in every run.

.. list-table:: Lane clock arrivals at sign-off extraction, slow corner, lane alone
   :header-rows: 1

   * - tree
     - register clock pins
     - SRAM clock pins
     - spread of all
   * - 1.0: buf_16 (clean run of ef152d3)
     - 2.036 to 2.442 ns
     - 2.442 to 2.578 ns
     - 0.54 ns
   * - 1.1, third run: buf_8 with buf_4 leaves
     - 2.038 to 2.641 ns
     - 2.614 to 2.733 ns
     - 0.70 ns

