Sign-off of both levels, second pass
====================================

This record covers the top built on the lane of runs/lane-closure-2.rst, its ECO, the sign-off runs of both levels and the project's own checks.
The top's ECO is that of commit b8a134c, and its flow up to routing that of commit 23cd519.
The lane's base variant was placed and routed with the flow of commit 269ef76, before commit 78aafd0, which gave the flow's constraints the setup uncertainty on the SRAM clock pins again, and its three post-route rounds ran with that commit's scripts.
A rebuild from a clean checkout therefore starts the lane from a slightly stricter flow than the lane of record.

Top flow
--------

The top was rebuilt on the views of the lane of record, each corner written in a session of its own.
Three changes came in with it:

- An antenna diode beside each lane input pin and beside each top gate that a lane output drives (380 and 273), before global routing.
  The lane's abstract has no antenna areas, so neither the router nor sign-off's antenna check sees those nets.
- Each scan output passes an AND with ``test_mode`` and a buffer to its port.
  The four-state reset simulation on the first routed top showed ``scan_out[8:0]`` unknown after reset, because every chain ends on a flop without reset.
- The ECO mends slew and load by sizing drivers (a lane distribution flop drove 306.7 fF against 300), and takes delay buffers out of the clock tree where the routed arrivals call for it.

The die is 3,820.32 x 2,358.72 um (1.62:1), with 30.24 um channels.
Global routing had no overflow, and detailed routing ended with no violation.

Clock balance on the routed top
-------------------------------

The balance after the tree put the south strip's registers 0.06 ns inside the lane window.
On sign-off's extraction the south branch came out 0.38 ns slower than estimated, and flat timing read:

.. list-table:: clk_core arrivals at the slow corner, wide mode (ns, late)
   :header-rows: 1

   * - group
     - before the clock ECO
     - after it
   * - spectral port registers (261)
     - 3.816 to 3.916
     - 3.717 to 3.817
   * - other clk_core registers of the top (513)
     - 3.814 to 3.929
     - 3.715 to 3.896
   * - lane registers and SRAM clock pins (4 x 2,606)
     - 3.250 to 3.794
     - 3.251 to 3.794
   * - skew across the lanes and the port registers
     - 0.666
     - 0.567
   * - skew at the fast corner
     - 0.326
     - 0.283

The ECO's own session chose one of the eight delay buffers in front of the channel driver (margin to the lane window -0.042 to +0.043 ns) and none of the north tap's 21.
The same change took the one flat hold miss, 3 ps at the fast corner from lane 1's ``sidebands[14]`` into ``u_lane_distribution1/return_data[14]``, to a pass.

Two faults of the ECO script were found on the way.
``remove_buffers`` inside incremental routing stopped with GRT-0703 on the joined net's old route, so the buffer is now taken out by hand before it.
The ECO's two modes share one set of clocks in this OpenSTA (``set_mode shift`` renamed the default mode), so the clock choice runs in a session of its own with the wide-mode constraints.
The ECO's hold repair is therefore judged on the merged constraints, and only sign-off's run shows the result.

Sign-off
--------

Lane (``signoff run signoff/lane.toml --record``, database of the third post-route round): SIGNOFF PASS, 28 checks passed.

Top (``signoff run signoff/top.toml --record``, the ECO database): SIGNOFF PASS, 30 checks passed, among them levels, which reads the lane's run.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup, wide, slow (ns)
     - +0.193
     - +0.771
   * - hold, worst corner (ns)
     - +0.052 (fast)
     - +0.044 (fast)
   * - clock latency and skew (ns)
     - 2.03, 0.33
     - 3.61, port skew 0.10
   * - static IR drop
     - 0.42% (VSS)
     - 0.08% (VSS)
   * - DRC markers, LVS
     - 0, clean
     - 0 (with the extra rules), clean
   * - coverage, lines and branches
     - 100%, 100%
     - 98.3%, 98.0%
   * - mutants caught
     - 27 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - power on the workload run
     - 95.2 mW
     - 396.7 mW, lanes included

Project checks
--------------

All ran on the databases of record (``make`` targets of each, default inputs), after the sign-off runs above.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``check-flat-timing``)
     - pass; worst setup +0.193 ns (wide, slow), worst hold +0.040 ns (fast), every mode, no unannotated net, no unconstrained endpoint
   * - insertion and skew (``check-clock-skew``)
     - pass; insertion 3.90 ns (wide) and 3.92 ns (narrow) at slow, skew 0.567 ns at slow and 0.283 ns at fast in both modes, over 10,685 sinks
   * - clk_core pulse check (``check-pulse``)
     - pass; shortest high and low phase 3.641 and 3.631 ns at slow, 3.635 ns at fast, 20,841 of each checked, 17,212 output words bit-exact over the two switches
   * - scan flush (``check-scan-flush``)
     - pass; eight lane chains of 1,298 flops, 772 and 126 in the top's own chains
   * - four-state reset (``check-reset-x``)
     - pass on the RTL and on the routed netlists, wide and narrow
   * - TopMetal2 spacing (``check-tm2-spacing``)
     - pass; no violation, closest wide neighbours 20 um apart
   * - utilization and channels (``check-outline``)
     - pass; lane 53.4%, channels 30.24 um, die 1.62:1
   * - duty distortion (``top-check-duty``)
     - pass; 1.6 to 2.6 ps at the probe for clk_wide and clk_narrow
   * - strict antenna deck (``check-antenna-strict``)
     - **fail**; 18 markers (Ant.b from Metal3 up to TopMetal2) at four gates, against 340 markers before the lane pin diodes. The deck reports them once in the lane cell's own coordinates, and a run on the lane's GDS alone gives the same 18. The gates lie inside the kit's SRAM macros, two in u_coef_u at (454.5, 577 to 579) um and two in u_acc2 at (430.5, 1915 to 1917) um, behind input pins that the lane drives with no diode of its own on the net. The kit's own deck and sign-off's antenna check pass these nets, and the deck prints no ratio, so it is not known whether they stay within the 220 that may stand against the limit of 200. The fix, a diode joined at Metal1 beside each of those SRAM input pins in a lane round, was not made in this pass.

Not run or not judged
---------------------

- The pulse check simulates the lanes as their RTL behind fixed delays from their timing view, and Icarus applies no timing checks.
- The four-state and scan simulations run with zero delay, apart from 100 ps on every flop output.
- The strict antenna deck was run on the top's GDS only, which holds the lanes.
- ``make signoff`` was not run from a clean checkout in one go; its targets were run in order, and the checks one by one.
