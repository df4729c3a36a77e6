Clean sign-off with the pulse check on the lane netlists
=========================================================

A fresh clone of commit ef152d3, with build/ an empty folder, ran ``make signoff`` in one go, from 10:56 to 13:38 (2 h 41 min), and passed: SIGNOFF PASS at both levels and every project check.
No variable was given on the command line, so the pulse check ran in its form of record, with the lanes as routed netlists.
Thread counts were those the makefiles pin: 8 for the lane flow and its rounds, 4 for the top flow and its ECO, 4 for each sign-off run, and 8 simulations side by side in the pulse check.

Pulse check on four lane netlists at once
-----------------------------------------

With all four lanes as netlists with SDF in one Icarus simulation, one corner of the switch vectors took about four and a quarter hours.
On the databases of commit b8a134c the fast corner ran from 06:06 to 10:21, and the slow corner, started beside it, had reached tick 16,000 of 17,324 when it was stopped.
The check itself never printed a verdict, since it waited for the slow corner; the fast simulation's own summary lines follow.
That is longer than the rest of ``make signoff`` together, so no single run of it fitted a working day.

.. code-block:: text

    PULSE pulses high 20841 low 20841 min_high_ns 3.6350 at 55580.155 min_low_ns 3.6350 at 146011.112 short 0 unknown 0 limit_ns 3.6000
    PULSE segment 0 select wide from_tick 0 words 5812 errors 0
    PULSE segment 1 select narrow from_tick 5814 words 6510 errors 0
    PULSE segment 2 select wide from_tick 12374 words 4890 errors 0
    PULSE bench ended ticks 17323 of 17324 errors 0

The lanes do not interact except through the top, and every lane is the same hardened netlist.
Commit ef152d3 therefore gives each simulation one lane slot as the routed netlist with SDF and runs the other three slots as the lane's RTL behind the delays of its timing view, which is how the RTL form runs every lane.
Four simulations a corner cover every slot as a netlist, each over the whole switch vectors, and all eight run side by side.
The top is the routed netlist with its SDF in every simulation, so the clock selection and the tree to the lane pins are the same in all of them.
One simulation then took 49 to 58 minutes, and the whole check about an hour, with a sign-off run of the lane beside it.
``PULSE_NETLIST_LANES=0123`` still runs all four netlists in one simulation.

The check was seen to fail on a bad input in this form: a lane SDF with one output buffer of ``spec_out_data[0]`` delayed by 8 ns failed all four slow-corner simulations after eight output mismatches, at ticks 405 to 413.
A delay of 6 ns on the same buffer was not caught, since the return path of the top still captured the bit within its cycle.

Results
-------

.. code-block:: text

    PASS clk_core pulse check, slow corner, every lane as its routed netlist with SDF in 4 simulations
    PASS clk_core pulse check, fast corner, every lane as its routed netlist with SDF in 4 simulations

The four simulations of a corner agree in every figure at the probe, so the table gives one column a corner, with the spread over the four where they differ.

.. list-table:: Pulse check in the clean run (commit ef152d3)
   :header-rows: 1

   * - item
     - slow
     - fast
   * - shortest high and low phase at the probe
     - 3.638 ns, 3.634 ns
     - 3.637 ns, 3.635 ns
   * - phases checked, under 3.6 ns, unknown
     - 20,840 each, 0, 0
     - 20,841 each, 0, 0
   * - both gated clocks high together
     - 0
     - 0
   * - core resets in narrow mode, idle switches, resumed
     - 32, 32, 82
     - 32, 32, 82
   * - output words checked after the switches (wide, narrow, wide), mismatches
     - 5,812, 6,510, 4,890, 0
     - 5,812, 6,510, 4,890, 0
   * - clk_wide port to probe, rise and fall (simulation against STA)
     - 0.602/0.6018, 0.604/0.6035 ns
     - 0.257/0.2553, 0.258/0.2565 ns
   * - lane clock pin to the lane's reference register, rise and fall (simulation against STA)
     - 2.059/2.057, 2.129/2.127 ns
     - 0.965/0.9648, 0.996/0.9951 ns
   * - shortest high and low phase at the lane's reference register
     - 3.702 to 3.703 ns, 3.569 to 3.570 ns
     - 3.667 to 3.669 ns, 3.603 to 3.605 ns
   * - lane SDF in the netlist: cell arcs, wires
     - 69,642, 79,029
     - 69,642, 79,029
   * - simulation time of the four
     - 3,199 to 3,490 s
     - 2,924 to 3,235 s
   * - peak memory of one simulation
     - 429 MB
     - 429 MB

The limit is judged at the clock selection's output, as the specification defines the probe point.
Inside the lane the tree's fall arrives 70 ps after its rise at the slow corner, so the low phase at the lane's registers is 3.569 ns, under 3.6 ns.
The flops' minimum pulse width at the tree's slew is about 0.2 ns and the SRAM's 0.4 ns at the slow corner, so this costs no function, but it is listed in the README as a weakness of the lane's tree.

Lane and top
------------

Both levels came out of the flow with the figures of the clean run of commit 0563f3d (runs/signoff-3.rst): the lane's first post-route round met its margins (setup +0.186 ns and hold +0.089 ns in the flow's extraction), and the top's second ECO round was its record.

.. code-block:: text

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with runs/signoff.csv and passed the record check.

.. list-table:: Project checks in the clean run
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - pass: setup +0.233 ns (wide, slow), hold +0.061 ns (fast), shift hold +0.080 ns slow and +0.067 ns fast
   * - clk_core insertion and skew
     - pass: insertion 3.831 ns (wide) and 3.853 ns (narrow) at slow, skew 0.547 ns at slow and 0.284 ns at fast
   * - clk_core pulse check
     - pass, lanes as routed netlists, one slot a simulation (above)
   * - scan flush
     - pass, all ten chains (1,298 flops in each lane chain, 772 and 126 in the top's)
   * - four-state reset
     - pass on RTL and on the routed netlists, wide and narrow
   * - TopMetal2 spacing
     - pass at both levels
   * - outline
     - pass: lane utilization 53.87%, every channel 30.24 um
   * - duty distortion
     - pass: 1.7 to 3.0 ps for clk_wide and clk_narrow at slow and fast

The duty check reads the top flow's database ahead of the ECO rounds.
On the database of record the pulse check measured the distortion at the probe as +1.0 to +2.0 ps.

Sign-off of record and release runs
-----------------------------------

``signoff run signoff/lane.toml --record`` and ``signoff run signoff/top.toml --record`` ran in the same clone at commit ef152d3, on the databases of the clean run, the lane's beside the clean run's last project checks, and wrote runs/signoff.csv.
Every figure came out as recorded before, so the file is unchanged (runs/signoff-3.rst has the table of figures).

.. code-block:: text

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` then passed at both levels on the same databases, and ``make handoff`` wrote the 33 views from them.
These are the databases and views of release 1.0.

.. code-block:: text

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS top: 31 passed; not applicable: frozen, rebuilt, faults
    HANDOFF PASS: 33 views at ef152d3ce0770acf8a0e1cd2aacdbd0bfe45c4c6, listed in build/handoff/MANIFEST.csv

Not run: a second simulation of all four lane netlists at once on these databases.
