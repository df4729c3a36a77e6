Lane clock phase
================

A clk_wide phase lasts 3.636 ns at the port and must last at least 3.6 ns at every clk_core sink, at the slow and fast corners, and the lane's tree may take 20 ps of the 36 between them (specification, section Clock distribution).
Release 1.5 missed the limit by 1 ps: the clean ``make signoff SIGNOFF_ARGS=--record`` of commit 7e79c4d found 3.599 ns at ``u_lane2/u_coefficient_port/access_data[29]`` in wide mode at the slow corner (``make check-clock-skew``), and ``make lane-clock-report`` on its lane of record gave a fall behind the rise of -41.1 to -6.7 ps beyond half a period at slow and -12.7 to -1.1 ps at fast (release 1.4: -31.9 to -2.0 ps at slow).
This record traces the loss, and gives the mend in the routed balance of the lane's taps and its runs.

Where the phase goes
--------------------

An OpenSTA session read release 1.5's lane of record with sign-off's slow extraction and the wide constraints, one corner loaded, and followed every register and SRAM clock pin back to the clk_core port.
At each cell it took the high phase (the fall's arrival behind the rise's, or the rise's behind the fall's past an inverting stage) less half a period.
The two sinks below are the worst of the lane and one of a typical tap; the clock pin's loads already see -13.6 ps, which the port's driving cell in the lane's constraints puts there.

.. code-block:: text

    stage                                 bin_count[1] (clock_tap_25)   access_data[29] (u_coefficient_port/clock_tap_43)
    clock pin's loads                     -13.6                          -13.6
    18 trunk inv_16, to the last          -31.8                          -48.8
    delay pairs of inv_2                  -31.2 (3 pairs)                -49.4 (1 pair)
    tap buf_8 and two buf_16 below it     -21.9                          -41.1

Over all 58 taps, each averaged over its sinks, the trunk's inverters took 12.2 to 33.0 ps of the high phase, the delay pairs -5.1 to +4.4 ps, and the buffers below a tap gave back +4.1 to +12.4 ps (+22.0 to +22.4 ps at the SRAM taps, which have three).
The trunk is a balanced tree of identical inverters, but once routed its stages do not see matched loads: one inverter on the branch to u_coefficient_port's tap alone took 8.7 ps.
So the loss is set by each branch's routed wires, and it was already in the lane before its routed balance: on the variant eco2, from which the rebalance of release 1.5 started, the worst tap's share was 26.9 ps beyond the pin's, against 27.5 ps after it.

The routed balance of the taps (flow/lane/clock_rebalance_routed.tcl) moved whole pairs of inv_2 by arrival and slack alone, and a pair moves the phase by only a few ps, so nothing in the flow set the share.

Delay elements that move the phase
-----------------------------------

On the same lane and extraction, elements were put in front of u_coefficient_port's tap, one at a time, each on short unextracted nets, and the phase read at the tap's input against an inv_2 pair in the same place (slow, then fast):

.. code-block:: text

    element              high phase gained   delay over the inv_2 pair
    inv_1, inv_4         +14.2 / +5.0 ps     +0.025 / +0.009 ns
    inv_1, inv_8         +24.7 / +10.0 ps    +0.074 / +0.028 ns
    inv_2, inv_8         +12.2 / +4.4 ps     +0.028 / +0.010 ns
    buf_2                 +5.0 / +1.7 ps     +0.020 / +0.007 ns
    buf_4                -19.7 / -7.8 ps     +0.041 / +0.015 ns
    dlygate4sd1_1        +26.5 / +9.5 ps     +0.138 / +0.054 ns

Then the routed pairs nearest six taps were turned into inv_1 followed by inv_4 in place (their wires kept), and the phase read at one sink of each tap:

.. code-block:: text

    tap (inverters in front)                    first pair, slow / fast      second pair, slow / fast
    u_coefficient_port/clock_tap_43 (2)         +17.7 / +5.8 ps, +26 / +10 ps
    clock_tap_44 (4)                            +20.1 / +6.4 ps, +14 / +6 ps   +13.7 / +4.6 ps, +41 / +15 ps
    clock_tap_1 (6)                             +24.7 / +7.5 ps, -3 / +2 ps    +15.0 / +5.1 ps, +35 / +12 ps
    clock_tap_25 (6)                            +17.9 / +6.0 ps, +23 / +8 ps   +15.2 / +5.1 ps, +41 / +14 ps
    u_coef_l/clock_tap_54, SRAM (10)            +18.4 / +6.1 ps, +25 / +8 ps   +14.4 / +5.0 ps, +35 / +12 ps
    u_acc2/clock_tap_55, SRAM (2)               +16.8 / +5.6 ps, +32 / +11 ps

Each entry gives the phase gained and then the delay added at the sink.
The small first stage rises slower than it falls into the large second one, which lengthens the high phase behind it, and the pair keeps the clock's sense.

Mend
----

The routed balance now reads each tap's share: its worst sink's high-phase loss less the clock pin's loads' own.
A tap whose share is worse than 15 ps gets as many duty pairs as bring it within 15 ps at 14 ps a pair (at most two): its pairs nearest it become an sg13g2_inv_1 followed by an sg13g2_inv_4, new pairs first.
The plan counts each duty pair as 0.025 ns more delay at slow and 0.010 at fast, within -0.005 to +0.045 and 0 to +0.016 ns in its guard, and keeps at least as many pairs at a tap as it has duty pairs.
The duty pairs are legalized with the new cells, and their nets are routed again.
The 5 ps kept from the 20 ps share are for the routes of the changed cells; the stage fails if a tap's chain is odd or holds anything but inv_2, so that it never counts a duty pair as an identical pair.

Trial on release 1.5's lane
---------------------------

The stage was run on a copy of the build of the clean run of 7e79c4d from the variant eco2, as ``make lane-rebalance FROM=eco2`` on 8 threads, and then ``make lane-eco-round ROUND=3 FROM=rebalance``, the same steps as that run's rounds:

.. code-block:: text

    clock rebalance: lane tree's phase share -0.0269 to 0.0078 ns at slow beyond the clock pin's -0.0135 ns, 10 taps under -0.015 ns get 10 duty pairs
    clock rebalance: mean arrival +0.0117 ns slow, +0.0051 ns fast, worst setup 0.1493 and hold 0.0502 ns predicted
    clock rebalance: 36 delay inverters added, 20 taken out
    clock rebalance: 10 duty pairs at 10 taps
    round 3: input setup 0.1537 hold 0.0790 electrical 0 antennas 0 router 0

``flow/lane/clock_report_routed.tcl`` on the result, with the round's extraction, which matched sign-off's on release 1.5's lane to 0.1 ps at every sink:

.. code-block:: text

    slow: clock arrival 2.0760 to 2.1842 ns, spread 0.1082 ns; fall later than rise by -0.0276 to -0.0049 ns
    fast: clock arrival 1.0100 to 1.1025 ns, spread 0.0925 ns; fall later than rise by -0.0101 to 0.0013 ns

The ten taps gained 17.0 to 24.5 ps against release 1.5's lane of record (u_coefficient_port's tap from -41.1 to -22.5 ps), and the worst share is 14.0 ps, at taps that got none.

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of commit 1b8220f, with build/ an empty folder, reproduced the trial: the lane's rounds went down, eco1 (short), eco2 (met), the rebalance with the same ten duty pairs, and round 3 judged it met (setup +0.1537, hold +0.0790 ns), so the variant rebalance is the lane of record.
The lane's sign-off gave SIGNOFF PASS (29 checks) and the strict antenna deck marked no gate on its GDS.
``make lane-clock-report`` on that lane with sign-off's extraction:

.. code-block:: text

    slow: clock arrival 2.0760 to 2.1842 ns, spread 0.1082 ns; fall later than rise by -0.0276 to -0.0049 ns, mean -0.0212 ns
    fast: clock arrival 1.0100 to 1.1025 ns, spread 0.0925 ns; fall later than rise by -0.0101 to 0.0013 ns, mean -0.0056 ns

The top, built on the new lane's views, stopped the run in its second post-route round:

- Its first round's checks listed the removal at rst_axi_n's synchronizer (u_axi_reset_sync, 0.042 ns in shift mode at fast, against 0.05), and the second round ran in wide mode, whose constraints leave that removal untimed. The round's delay-cell loop then subtracted an untimed slack from itself and stopped with a Tcl domain error. Commit 7649690 leaves such an endpoint to a round in a mode that times it, and allows a fourth round.
- With that mend, ``make top-eco`` ran again in the same build, and two rounds in wide mode left one path at +0.005 and +0.006 ns in wide mode at slow: u_walsh_sequencer/hold_count[0] to u_bridge_core/coef_req[3], through a nand3b_1 and a nor2_1 at 1.2 and 1.9 ns of slew, which the top flow's own repair had passed on its estimate. The rounds repaired hold and electrical limits only. Commit e564496 adds repair_timing -setup to the setup margin and 0.02 ns more in each round, which sized one gate up and took that path to +0.784 ns in the round's session.

``make top-eco`` then ran once more in the same build, from the top's base, with both mends:

.. code-block:: text

    round 1 (flow):   short wide slow setup 0.0054, short shift fast hold 0.0418
    round 2 (wide):   repair_timing -setup sized one gate, WNS 0.005 -> 0.784 ns in the session;
                      the two u_axi_reset_sync endpoints left, hold not timed in mode wide
                      met wide slow setup 0.7612, short shift fast hold 0.0419
    round 3 (shift):  one sg13g2_dlygate4sd1_1 in front of each u_axi_reset_sync RESET_B
                      every mode met at both corners (setup 0.7774 wide slow, hold 0.0666 wide fast, 0.0727 shift fast)
    top of record: eco3

The remaining steps of ``make signoff`` then ran at e564496 in the same build, in the order of its recipe except that the checks that don't read the top's sign-off extraction ran beside the top's sign-off:

.. code-block:: text

    SIGNOFF PASS lane: 29 passed        setup +0.1537, hold +0.0790 ns, 26,204 placed cells, 82.84 mW, IR 0.163%
    SIGNOFF PASS top: 30 passed         setup +0.7774, hold +0.0666 ns, 5,246 placed cells, 343.99 mW, IR 0.062%
    check-flat-timing                   PASS, setup +0.154 (wide, slow), hold +0.067 (wide and narrow, fast)
    check-clock-skew                    PASS, insertion 3.644 / 3.663 ns, skew 0.250 ns slow, 0.169 ns fast
      wide, slow:  u_lane2 fall after rise -23.5 to -0.7 ps, top -16.3 to 17.1 ps
                   shortest of all 3.613 ns  u_lane2/u_update/g_path[0].u_product/g_split.real_real_low[6]$_DFF_P_/CLK
      wide, fast:  shortest of all 3.624 ns  u_bridge_core/request_address[9]$_DFFE_PP_/CLK
      narrow:      4.978 ns slow, 4.987 ns fast
    check-scan-flush, check-reset-x, check-tm2-spacing, check-outline, top-check-duty (+1.2 to +3.1 ps),
    lane-check-floorplan, lane-check-supply, top-check-floorplan            PASS
    check-antenna-lane, check-antenna-top   0 gates over a metal ratio, PASS

``make check-pulse`` passed after the others, in all eight simulations:

.. code-block:: text

    probe, slow:  minimum high 3.637 ns, low 3.635 ns;  fast: 3.636 ns
    lane reference register, its lane as the routed netlist, slow: high 3.605, 3.607, 3.601, 3.600 ns (u_lane0 to u_lane3)
    words checked: 5,812 wide, 6,510 narrow, 4,890 wide, 0 bad, in each simulation

The simulated high phase at u_lane3's reference register is 3.600 ns at slow, against the 3.6 ns limit with nothing to spare, where STA's shortest phase at any sink is 3.613 ns; the gap between the two was not traced.

Against release 1.5, the block's shortest phase went from 3.599 to 3.613 ns and the lanes' trees in the block from -36.9 to -23.5 ps at worst.
Since these checks passed in steps in one build folder, across the commits 1b8220f and e564496, and not in one ``make signoff``, release 1.6 is not called signed off; the commits between them change only flow/top/eco.tcl and flow/top_eco.mk, which the lane's build does not read.
