Release 1.3: the Walsh state swap as a functional ECO
=====================================================

The swap was added to the routed base top by ``make top-swap`` (flow/eco.mk), and the result was signed off with signoff/top_swap.toml.
The base top is the one that ``make signoff`` builds from the frozen RTL and scripts.
The clean run of commit 446e630 (fresh clone, build/ empty, ``make signoff SIGNOFF_ARGS=--record``, 08:51 to 12:30) built it with the rounds of commit 32edadc and signed off both levels.
Its lane and top DEF files are byte for byte those of release 1.2, and its sign-off figures equal release 1.2's in runs/signoff.csv, so the base of release 1.3 is release 1.2's routed top.

The ECO was first tried on release 1.2's own databases (the clean run of a47334e), and the final trial ran on the databases of the clean run of 446e630, in a scratch clone.
The trial's scripts are those of the commit that carries this record, except that the start's dont_touch marks were restored afterwards by a separate script (section Results).
No ``make signoff`` of a fresh clone has been run of release 1.3.

Copying the cones
-----------------

The patched RTL is synthesized by the base top's own synthesis (``make top-swap-synth``).
flow/top/eco_cones.py compares the two syntheses register by register and stops unless the changed registers are exactly the five new ones (control_swap, held_swap, bundle_swap, pending_swap, active_swap) and the ten whose next state changes (axi_rdata[1], response_data[3] and the eight Walsh distribution registers).
It then copies their fan-in cones from the patched synthesis into the routed database.

The first copy took every cone back to register outputs and ports.
It added 207 gates and rewired 113 start nets, because the address decodes and the read multiplexers of axi_rdata[1] and response_data[3] were copied whole.
The copy now stops at a start net that carries the same signal: both netlists are simulated with the same 4,096 random bits on every register, macro output and input, and a match is accepted only when an exhaustive check (up to 20 inputs) or a SAT proof in Yosys confirms it.
This rejected two false matches on the way, among them the old input of axi_rdata[1], whose random words equal the new one's because the decode that lets the new bit through almost never fires.
The edited netlist is proved against the patched synthesis before the database is written (3,303 points, scan enable and test mode at 0).

.. list-table:: Copy before and after the reuse of start nets (release 1.2's top)
   :header-rows: 1

   * - figure
     - whole cones
     - with reuse
   * - cells added
     - 217
     - 84
   * - start cells removed
     - 27
     - 23
   * - start nets rewired
     - 113
     - 79
   * - nets to route
     - 330
     - 163

Every start cell is locked and dont_touch before the edit, so the repair that follows sizes and buffers only new cells and nets.
Each new flop hangs on a clock leaf that had a free load under the fanout limit of 8, and on reset and scan enable nets with a free load, and is stitched into its domain's chain next to the nearest chain neighbours (chain 8 from 772 to 775 flops, chain 9 from 126 to 128).

Routing the changed nets
------------------------

The changed nets are routed in a scratch session read from a DEF of the block, in which every other net is held as special wiring, and the new wiring is copied back (flow/common/route_changed_nets.tcl).
Three attempts were needed on release 1.2's top:

1. Held wiring alone, with the first copy's 330 nets: the router stayed above 110 violations for over 20 minutes and was stopped.
   The report showed shorts and spacing violations on Metal2 between the new cells' pins and held wires, for example ``control_step[2]`` against ``eco_core_in_reset``.
   The new cells stand on sites that held only fill, and the start nets had been routed over that fill on Metal1 and Metal2, where the held wires now cover the new pins.
   205 start nets crossed the new cells, 16 of them clock nets.
2. The placement of new cells kept clear of every clock wire and via on Metal1 and Metal2 by temporary blockages, and the 43 start nets that still crossed a new cell (Metal1 or Via1 in the cell, or Metal2 over one of its pins) routed again with the changed nets.
   The router came down from 714 to 21 violations in six iterations and then stalled at 18 to 20.
3. Where a pass ends with violations, the held signal nets named in them are released and every changed net is routed again, at most three passes of 12 iterations, with clock nets never released.
   A first try released only 11 of the named nets, since the report's names lose the database's escapes of bus brackets. With that mended:

.. code-block:: text

    route_changed_nets: 43 start nets cross new cells and are routed again
    route_changed_nets: pass 0, 206 nets, router violations 19
    route_changed_nets: pass 0 releases 16 held nets: ...
    route_changed_nets: pass 1, 222 nets, router violations 8
    route_changed_nets: pass 1 releases 7 held nets: ...
    route_changed_nets: pass 2, 229 nets, router violations 0
    route_changed_nets: 229 nets routed in 1494.9 s, router violations 0

After routing, seven changed nets broke the antenna ratio: the four lane outputs ``coef_rdata[3]``, ``[35]``, ``[67]`` and ``[99]``, which the copy of response_data[3]'s cone reads across the die, and three new nets.
Each got an ``sg13g2_antennanp`` beside its sinks, placed clear of clock wiring, and was routed again the same way.
On release 1.2's top the sign-off's antenna check then still found ``u_bridge_core/net1874`` on Metal3 at ratio 257.37, a start net that had been routed again around a diode and was left out of the script's own check.
The check now covers every net that a pass routed, and on the final trial it found that net and mended it with an eighth diode (233 nets routed in all).

The five clock leaves that took a new flop are among the routed nets, since their pins changed. No other clock net was released.

Results
-------

Timing from the round checks (``make top-swap-check``), each mode and corner in a session of its own with the ECO top's extraction, against the base top of record:

.. list-table:: Worst slack (ns), base top and ECO top
   :header-rows: 1

   * - mode, corner
     - setup, base
     - setup, ECO
     - hold, base
     - hold, ECO
   * - wide, slow
     - 0.487
     - 0.463
     - 0.245
     - 0.246
   * - wide, fast
     - 1.680
     - 1.680
     - 0.069
     - 0.059
   * - narrow, slow
     - 1.641
     - 1.632
     - 0.245
     - 0.246
   * - narrow, fast
     - 2.552
     - 2.551
     - 0.069
     - 0.059
   * - shift, slow
     - 3.012
     - 3.003
     - 0.245
     - 0.246
   * - shift, fast
     - 5.384
     - 5.384
     - 0.074
     - 0.074

The hold at fast now ends at ``u_axi_regs/control_step[4]`` (0.059 ns), whose clock leaf ``clknet_5_13__leaf_clk_axi_int`` took control_swap as its fifth load and arrives later.

The ECO top's sign-off, with signoff/top_swap.toml before its goals were added, passed on the final trial:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 76 s
    PASS  frozen       7 of 7 items passed, 82 s
    PASS  slack        63 of 63 items passed, 694 s
    PASS  drc          3 of 3 items passed, 1392 s
    SIGNOFF PASS top_swap: 31 passed; not applicable: rebuilt, faults, record

Its figures went into runs/signoff.csv (``--record``), under top_swap.
The goals were then set from them, and a run of the frozen and goals checks alone passed all four (cells moved 0, added 84 at most 84, removed 22 at most 22, nets rerouted 251 at most 251).
That run also reported the goals whose figures only a whole run measures as errors, which is expected for a run of two checks.
On release 1.2's own top the same sign-off had failed antenna (net1874, above) and frozen, since the dead gates and the new flops were not yet listed as exceptions.

.. list-table:: Base top and ECO top
   :header-rows: 1

   * - figure
     - base top (clean run of 446e630)
     - ECO top (trial)
   * - setup and hold at sign-off
     - +0.487 and +0.069 ns
     - +0.463 and +0.059 ns
   * - flat setup and hold (``make check-flat-timing``)
     - +0.150 and +0.069 ns
     - +0.150 and +0.059 ns
   * - placed cells of the top, logic cells
     - 4,671 and 2,451
     - 4,740 and 2,482
   * - cells added, removed, moved, nets rerouted
     -
     - 84, 22, 0, 251
   * - clk_core skew, slow and fast (``make check-clock-skew``)
     - 0.278 and 0.192 ns
     - 0.276 and 0.190 ns
   * - shortest clk_core phase at every sink, slow and fast
     - 3.617 and 3.624 ns
     - 3.617 and 3.623 ns
   * - workload power, typical
     - 343.24 mW
     - 343.27 mW
   * - static IR drop, top
     - 0.062%
     - 0.062%

The project checks on the block with the ECO top, in the scratch clone: the scan flush passed on all ten chains (chain 8 with 775 flops, chain 9 with 128), the four-state reset passed on the patched RTL and on the netlists, TopMetal2 spacing and the outline passed, flat timing and the clock skew and phase passed.
The duty check failed at first, because the ECO step had cleared dont_touch on every net and the check requires it on the 11 nets of the clock selection chain.
The step now lists the start's dont_touch nets and the routing step marks them again, and the check passed on a copy of the trial's top with those marks set again (distortion within 6 ps).
The pulse check passed on the block with the ECO top: shortest high phase 3.638 ns and low phase 3.634 ns at slow (3.636 ns at fast), no phase under 3.6 ns, and 17,212 words bit-exact after the switches in each of the eight simulations.
``make handoff`` from the ECO top passed in the same clone with 33 views.
``signoff run signoff/top_swap.toml --release`` then passed there as well, with the goals in the configuration and the recorded figures:

.. code-block:: text

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS top_swap: 32 passed; not applicable: rebuilt, faults

Open and unchecked
------------------

- No fresh-clone ``make signoff`` of release 1.3 has been run, so 1.3 is not signed off. ``make picture`` drew the ECO top in the trial's clone (107,592 cells), but the committed runs/top_layout.png stays release 1.2's until the release run draws it.
- A later antenna pass clears its crossing nets around every diode so far, not only its new ones, so 11 start nets were routed twice in the final trial.
- The routing takes about 25 minutes for 233 nets, most of it in the first two passes, which end at their iteration limit.
- The copy reads the lane outputs coef_rdata and coef_done and the spectral port's in_frame, as the synthesis of the patched RTL does. Those nets gained loads.
