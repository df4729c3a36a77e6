Clean build and sign-off of both levels
=======================================

A fresh clone of commit 0563f3d, with build/ an empty folder, ran ``make signoff SIGNOFF_JOBS=4`` in one go, from 03:00 to 04:55 (1 h 55 min).
Thread counts were those the makefiles pin: 8 for the lane flow and its rounds, 4 for the top flow and its ECO, 4 for each sign-off run, the lane's beside the top's build.

Lane
----

The base variant came out of detailed routing with the flow's own extraction at +0.09 ns of setup and hold and one slew violation (``u_coefficient_port/_0701_/Y``, 2.74 ns against 2.51 ns).
The first round sized that driver up, routed 6 nets again and met its margins (setup +0.186 ns, hold +0.089 ns, no electrical violation), so it ended the rounds and became the lane of record (``record`` links to eco1).
At global routing the base had read -0.157 ns with the slow corner's capacitance factor, 1,003,468 um2 of design area and 54% utilization, against -0.199 ns, 994,429 um2 and 53% for the lane of commit b8a134c without the factor.

The lane's sign-off in that run gave SIGNOFF PASS, 30 checks.

Top
---

The tree step put 19 delay buffers in front of the north tap, 5 in front of the channel driver and 25 in front of clk_axi's tree, against lane views that now come from the lane's extraction.
Global routing read +0.21 ns of setup.
The clock plan took one of the channel driver's five buffers out (margin to the lane window from 0.049 to 0.088 ns) and none of the north tap's.

.. list-table:: ECO rounds on the routed top (ns)
   :header-rows: 1

   * - round
     - repaired in
     - changes
     - wide and narrow, hold slow / fast
     - shift, hold slow / fast
     - setup, worst
   * - 1
     - flow constraints
     - 1 clock buffer out, 13 hold buffers, 2 diodes, 81 nets routed again
     - +0.230 / +0.061
     - **-0.182** / **-0.013**
     - +0.785
   * - 2
     - shift
     - 3 hold buffers, 44 nets routed again
     - +0.229 / +0.061
     - +0.080 / +0.067
     - +0.785

The top's sign-off in that run failed two checks and passed 29:

.. code-block:: text

    FAIL  crossings    11 of 12 items passed, 106 s
            fail unlisted/shift: 8 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
            u_clock_select.u_wide_enable_sync.stage[1] (clk_wide), rst_core_n (asynchronous) to
            u_clock_select.u_wide_on_sync.stage[1] (clk_narrow).
    FAIL  record       14 of 16 items passed, 0 s
            fail exceptions: 27, recorded as 28 (within 0.02)
            fail timed_endpoints: 9506, recorded as 8604 (within 172)

Both follow from leaving ``scan_en`` free in the top's shift mode.
The crossings check now searches the shift mode's functional paths, where the core reset reaches the clock selection's synchronizers, and the record held the figures of a shift mode with one more case analysis and fewer timed endpoints.
Commit 2dfc060 lists the reset crossing for shift mode in signoff/top.toml, and both levels were then signed off again with ``--record`` at that commit, on the same databases (below).

Project checks
--------------

.. list-table:: Project checks in the clean run
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - pass: setup +0.233 ns (wide, slow), hold +0.061 ns (fast), shift hold +0.080 ns slow and +0.067 ns fast
   * - clk_core insertion and skew
     - pass: insertion 3.831 ns (wide) and 3.853 ns (narrow) at slow, skew 0.547 ns at slow and 0.284 ns at fast
   * - clk_core pulse check
     - **fail**: its default database path named the top ECO's old variant folder (``base``), which the rounds no longer write, so it found no database
   * - scan flush
     - pass, all ten chains (1,298 flops in each lane chain, 772 and 126 in the top's)
   * - four-state reset
     - pass on RTL and on the routed netlists
   * - TopMetal2 spacing
     - pass
   * - outline
     - pass: lane utilization 53.87%, every channel 30.24 um
   * - duty distortion
     - pass: 1.7 to 3.0 ps

Sign-off of record
------------------

``signoff run signoff/lane.toml --record`` and ``signoff run signoff/top.toml --record``, side by side at commit 2dfc060 in the same clone, on the databases of the clean run, wrote runs/signoff.csv.

.. code-block:: text

    SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of record
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup, worst (wide, slow)
     - +0.182 ns
     - +0.785 ns
   * - hold, worst (fast)
     - +0.089 ns
     - +0.061 ns
   * - clock latency, skew at the registers, clock-pin slew
     - 2.06 ns, 0.387 ns, 39 ps
     - 3.37 ns from the pin, 90 ps slew
   * - static IR drop
     - 0.40%
     - 0.085%
   * - DRC, LVS
     - 0, clean
     - 0 with the extra rules, clean
   * - coverage, lines and branches
     - 100%, 100%
     - 98.3%, 98.0%
   * - mutants, all and control
     - 27/30, 19/20
     - 28/30, 17/20
   * - cells at synthesis, placed
     - 31,720, 39,202
     - 2,718, 5,227
   * - utilization
     - 53.87%
     -
   * - power (workload)
     - 96.0 mW
     - 399.9 mW with the lanes
   * - timed endpoints, exceptions
     - 19,798, 2
     - 9,506, 27

Against the databases of commit b8a134c (runs/signoff-2.rst) the lane's setup moved from +0.193 to +0.182 ns and its hold from +0.052 to +0.089 ns, the top's hold from +0.044 to +0.061 ns, and flat hold from +0.040 to +0.061 ns, while clk_core skew fell from 0.567 to 0.547 ns.

Not run at this commit: the clk_core pulse check, which failed in the clean run on its stale database path.

Release runs
------------

``signoff run signoff/lane.toml --release`` and ``signoff run signoff/top.toml --release``, side by side, started with the tree at commit a4ceb83, on the same databases.
The tree moved to commit e26b478 while they ran, which changed only checks/pulse/, which sign-off does not read.
At a release the top's DRC leaves out the extra rules (over 10,000 cells); the runs of record above included them.

.. code-block:: text

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` then wrote all 33 views from these databases at commit e26b478 (``HANDOFF PASS``).

Second clean run
----------------

A fresh clone of commit 651fd70, with build/ an empty folder, ran ``make signoff SIGNOFF_JOBS=4 PULSE_LANE_FORM=rtl`` in one go, from 05:57.
The pulse check ran in its RTL form, since its netlist form takes about six and a half hours a corner.
Lane and top gave SIGNOFF PASS (30 and 31 checks, record included, so its figures match runs/signoff.csv within the command's bounds), and flat timing (setup +0.233 ns, hold +0.061 ns), insertion and skew (0.547 ns), the pulse check in its RTL form (3.634 ns), the scan flush, the four-state reset, TM2 spacing, the outline and the duty distortion all passed; make exited 0 at 07:56 (1 h 59 min). The databases came out identical in their figures to those of the first clean run.
