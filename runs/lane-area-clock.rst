Lane area and clock tree
========================

Release 1.2 keeps the RTL of 1.1 (frozen at 0849c8c) and changes the lane's mapping, outline and clock tree.
These runs were made in the working build at four to eight threads, each judged at global routing before the next was started.

Where the lane's cells went
---------------------------

We synthesized the lane of 1.1 again with the flow's front end (read_slang, ``-booth``, hierarchy kept, the same flop mapping) and a different ABC script, and split every unit's cells by kind.
The flow's area script (``strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c``) holds no ``{D}``, so the clock period given with ``-D`` never reaches ABC: a run without ``-D`` gave the same netlist.
Its delay-biased cover and its sizing then chase the least delay they can reach.

.. list-table:: Lane at synthesis, release 1.1 flow mapping against ABC's area mappings (cells / um²)
   :header-rows: 1

   * - unit
     - flow (1.1)
     - ``map -a``
     - ``amap``
   * - ``u_former.u_lower_product``
     - 6,382 / 67,272
     - 4,552 / 52,550
     - 4,137 / 47,187
   * - ``u_former.u_upper_product``
     - 6,384 / 67,079
     - 4,552 / 52,568
     - 4,162 / 47,209
   * - ``u_update.g_path[0].u_product``
     - 5,717 / 61,669
     - 4,284 / 50,925
     - 3,869 / 45,619
   * - ``u_update``, own logic
     - 1,812 / 31,049
     - 1,497 / 28,355
     - 1,461 / 27,099
   * - ``u_accumulate``
     - 1,944 / 32,465
     - 1,444 / 28,361
     - 1,357 / 27,581
   * - other units
     - 2,340 / 56,001
     - 2,068 / 53,676
     - 2,083 / 52,583
   * - lane
     - 24,579 / 315,535
     - 18,397 / 266,435
     - 17,069 / 247,278

.. list-table:: Lane standard cells per unit at synthesis, split by kind, release 1.1 flow mapping / amap (slow Liberty areas)
   :header-rows: 1

   * - unit
     - cells
     - area (um²)
     - flops
     - buffers and inverters
     - upsized logic
     - smallest-drive logic
     - ties
   * - u_former.u_lower_product
     - 6,382 / 4,137
     - 67,272 / 47,187
     - 214
     - 1,109 / 779
     - 231 / 0
     - 4,827 / 3,143
     - 1
   * - u_former.u_upper_product
     - 6,384 / 4,162
     - 67,079 / 47,209
     - 214
     - 1,095 / 814
     - 229 / 0
     - 4,845 / 3,133
     - 1
   * - u_update.g_path[0].u_product
     - 5,717 / 3,869
     - 61,669 / 45,619
     - 198
     - 957 / 665
     - 126 / 0
     - 4,435 / 3,005
     - 1
   * - u_former, own logic
     - 674 / 508
     - 7,296 / 5,524
     - 32
     - 96 / 108
     - 32 / 0
     - 514 / 368
     - 0
   * - u_update, own logic
     - 1,812 / 1,461
     - 31,049 / 27,099
     - 356
     - 292 / 295
     - 124 / 0
     - 1,039 / 809
     - 1
   * - u_accumulate
     - 1,944 / 1,357
     - 32,465 / 27,581
     - 393
     - 258 / 161
     - 48 / 0
     - 1,244 / 802
     - 1
   * - u_coefficient_port
     - 712 / 578
     - 9,419 / 8,166
     - 82
     - 206 / 202
     - 19 / 0
     - 404 / 293
     - 1
   * - u_clear
     - 46 / 40
     - 757 / 688
     - 9
     - 6 / 12
     - 3 / 0
     - 28 / 19
     - 0
   * - u_acc0
     - 67 / 67
     - 3,157 / 3,155
     - 64
     - 1 / 1
     - 0 / 0
     - 0 / 0
     - 2
   * - u_acc1
     - 67 / 67
     - 3,157 / 3,155
     - 64
     - 1 / 1
     - 0 / 0
     - 0 / 0
     - 2
   * - u_acc2
     - 67 / 67
     - 3,157 / 3,155
     - 64
     - 1 / 1
     - 0 / 0
     - 0 / 0
     - 2
   * - u_coef_u
     - 67 / 67
     - 3,157 / 3,155
     - 64
     - 1 / 1
     - 0 / 0
     - 0 / 0
     - 2
   * - u_coef_l
     - 67 / 67
     - 3,157 / 3,155
     - 64
     - 1 / 1
     - 0 / 0
     - 0 / 0
     - 2
   * - sbs_lane, top level
     - 573 / 622
     - 22,744 / 22,429
     - 424
     - 26 / 86
     - 9 / 0
     - 112 / 110
     - 2
   * - lane
     - 24,579 / 17,069
     - 315,535 / 247,278
     - 2,242
     - 4,050 / 3,127
     - 821 / 0
     - 17,448 / 11,682
     - 18

Upsized logic is a cell whose function the library has at a smaller drive, and smallest-drive logic is every other combinational cell that is no buffer or inverter.
Against ``amap`` the flow's mapping spends 7,510 cells and 68,257 um², and the three multipliers hold 84% of that.
The delay-biased cover accounts for about 6,350 gates and 51,700 um² (5,328 nand2_1 and 1,567 nand3_1, against 1,673 and 90 with ``amap``).
``upsize`` and ``dnsize`` leave 821 upsized cells (9,455 um²), and ``buffer`` adds 1,249 buffers that the floorplan step removes again.
The Booth encoders and the flops are the same in every mapping.
By ABC's own estimate the cover buys almost no delay (multipliers at 9.9 to 12.3 ns after ``map -B``, 10.8 to 12.1 ns after ``map -a``), and the 5.4 to 5.8 ns of the flow's netlist come from sizing.
``amap`` gave the fewest cells but times the multipliers at 14.5 to 17.4 ns, so the trials used ``map -a``.

Mapping trials
--------------

``flow/lane/synth.tcl`` wraps the flow's synthesis and maps every unit with ``flow/lane/abc_area.script`` except the modules in ``LANE_DELAY_MAPPED``, which keep the flow's script.
Each trial ran to global routing on the floorplan below, and was judged by the flow's repair at that stage (setup margin 0.15 ns).

.. list-table:: Mapping trials at global routing
   :header-rows: 1

   * - trial
     - cells at synthesis
     - worst setup at global routing
     - endpoints under the 0.15 ns margin
   * - every unit ``map -a``, stock tree
     - 18,402
     - -0.909 ns (repair stopped)
     - 228
   * - every unit ``map -a``, planned tree
     - 18,402
     - -0.800 ns
     - 47
   * - LMS multiplier mapped for delay
     - 19,835
     - -0.289 ns (repair stopped)
     - 243
   * - LMS step and its multiplier mapped for delay
     - 20,150
     - +0.043 ns
     - 6

With every unit mapped for area the worst path ran from the LMS step's operand select register ``u_update/upper_delay[4]`` through the 48 operand multiplexers into the multiplier, the path that also bound 1.1.
The flow's repair strung 21 ``rebuffer`` cells (2.3 ns) on a side branch of it and did not recover.
With the multiplier alone mapped for delay, the select still missed, and the misses moved into the former's multipliers as well.
The lane is built with the last setting: 20,150 cells and 279,873 um² at synthesis, 18% fewer cells and 11% less area than 1.1.

Outline
-------

The floorplan script now derives the lane's width from the top's outline script, as the narrowest at which the die reaches 1.6:1.
The coefficient pair stands in two columns at the sides of band A: ``u_coef_u`` turned R90 at the west edge and ``u_coef_l`` turned MXR90 at the east edge, so that both pin edges face the band.
The macro placer sizes an R270 or mirrored turned macro as if it were not turned (``MPL-0034 Cannot place u_coef_l/u_macro at (696.96, 3.78) (1399.79, 140.75)``), so ``flow/lane/macro_place.tcl`` sets the macros through the database and checks their corners.

The turned macros' Metal4 supply bars run east to west, along the Metal5 straps.
In R0 the VDD! bars run 0 to 47.0 um or the full 137 um of the macro's height, VDDARRAY! 53.4 to 137 um and VSS! the full height, so one VDD strap over a column reached either VDD! or VDDARRAY!, never both.
The floorplan script reads the bars from the LEF and places the fewest TopMetal1 straps that cross every bar, clear of the side channels: two VDD and one VSS over each column.
``add_pdn_connect -layers {Metal4 TopMetal1}`` in a macro grid for the turned orientations drops a stacked via through Metal5 at every crossing, and a count on the floorplan's database found a via on every supply bar of all five macros (40 VDD!, 32 VDDARRAY! and 40 VSS! each).

At global routing the first trial had no overflow with 63 um side channels (Metal2 41.8%, Metal3 32.5%), and the congestion report was empty.
The lane of record came out wider, 858.72 x 1,961.82 um with 73 um channels, once the growth factor was raised from 1.14 to 1.22 to hold the routed lane at 52%.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          191779         80070           41.75%             0 /  0 /  0
    Metal3          236090         76783           32.52%             0 /  0 /  0
    Metal4          192428         36154           18.79%             0 /  0 /  0
    Metal5          243063          5781            2.38%             0 /  0 /  0

The floorplan check names each macro's orientation and pin edge.
On a copy of the placed lane with ``u_coef_l`` turned R90 it failed as it should (``FAIL pins u_coef_l signal pins on the east edge (wanted west)``).

Clock tree
----------

``flow/lane/clock_tree.tcl`` builds the trunk before the tree builder runs.
Registers are grouped by band into groups of about 40, each SRAM gets its own tap, and a balanced binary tree of sg13g2_inv_16 reaches all 58 taps at one depth from the north clock pin.
The tree builder then works on the tap nets alone, with sg13g2_buf_16 below each tap.
Per stage at the slow corner, buf_16 and buf_8 delay a fall 4 to 8 ps more than a rise, buf_4 delays the rise 22 to 50 ps more, and identical inverters in pairs cancel.

On the placed lane of 1.1 the planned trunk alone brought the spread of clock arrivals from 0.446 to 0.201 ns and the fall behind the rise from 77 to 119 ps down to -12 to +10 ps.
On the lane of 1.2 the taps' arrivals spread by 0.36 ns, for two causes:

- Trunk points that fell between the two SRAMs of the accumulator pair were moved by the legalizer up to 155 um, since the gap has no rows. The script now merges obstacles whose margins meet and moves points out of the merged box.
- Branches that detour round the SRAMs are longer. The script now legalizes the trunk, reads each tap's arrival and puts pairs of identical sg13g2_inv_2 ahead of the early taps until each lies within one pair of the latest.

.. list-table:: Lane clock tree at placement, slow corner, the flow's wire estimate
   :header-rows: 1

   * - tree
     - arrival spread, registers and SRAM clock pins
     - fall after rise
     - tree cells
     - hold buffers at the tree step
   * - stock, lane of 1.1
     - 0.446 ns
     - 77 to 119 ps
     - 624 (24,396 um²)
     - 702
   * - planned, lane of 1.1
     - 0.201 ns
     - -12 to +10 ps
     - 883 (32,033 um²)
     - 542
   * - planned, lane of 1.2, no balance
     - 0.324 ns
     - -9 to +8 ps
     - 848 (32,278 um²)
     - 219
   * - planned and balanced, lane of 1.2
     - 0.257 ns
     - -15 to +14 ps
     - 1,131 (33,710 um²)
     - 167

The balance took the taps' spread from 0.178 to 0.081 ns with 324 delay inverters.
A first balance with sg13g2_inv_1 pairs drove each tap's input slowly and left the fall 28 ps ahead of the rise, so the pairs are inv_2.

Downsizing after routing
------------------------

``flow/lane/downsize.tcl`` runs on the routed lane before the post-route rounds (``make lane-downsize``, called by ``make lane-eco``).
It reads sign-off's extraction at the slow and fast corners and times the flow's constraints, wide mode with scan enable free, whose setup slack is at most that of any sign-off mode and which hold every hold check of the three.
OpenSTA 26Q2 took one SDC per session here: with ``define_scene -mode`` the second mode's SDC replaced the first.
Every cell with over 0.5 ns of setup slack and a smaller twin with the same pins is tried one drive lower, clock nets, ties and macros left out.
A swap is kept only where every endpoint stays 0.1 ns clear of the margins and no driver's slew or load gets worse, and a second pass tries one drive lower again.
The stage then legalizes with the other cells locked, reroutes the nets it touched and writes the variant ``down``.

It was tried on the routed lane of 1.1 (record eco1), and the figures are sign-off's on copies of that lane:

.. list-table:: Downsizing on the routed lane of 1.1
   :header-rows: 1

   * - figure
     - lane of record (1.1)
     - down
     - after two rounds
   * - cells downsized
     -
     - 1,613
     - 1,595
   * - design area, SRAMs included
     - 878,351 um²
     - 870,190 um²
     - 870,429 um²
   * - workload power, typical (clock)
     - 81.947 mW (15.954)
     - 81.293 mW (15.953)
     - 81.296 mW (15.954)
   * - setup, wide, slow
     - +0.353 ns
     - +0.042 ns
     - +0.179 ns
   * - hold, fast
     - +0.085 ns
     - +0.0065 ns
     - +0.083 ns

Most swaps were nand2_2 to nand2_1 (554), buf_2 to buf_1 (257), nor2_2 to nor2_1 (175) and buf_8 to buf_2 (165).
Before rerouting the worst setup slack was +0.16 ns, and the rerouting of 3,579 nets took 0.12 ns of it and left 27 slew and load items, so the stage alone does not meet the margins and the rounds restore them.
A first version without the guard let drivers already over their slew limit get worse (an SRAM ``B_DIN`` from 0.74 to 1.41 ns), and was discarded.
The saving is small, 0.8% of the lane's workload power, because the lane of 1.1 had little slack to spare off its critical paths.
A larger guard, or rerouting only the nets whose pins moved, was not tried, and sign-off's antenna, DRC and LVS checks were not run on these copies.

Routed lane of 1.2
------------------

The lane of the full run (runs/signoff-6.rst) was read with the extraction of its last post-route round, which extracts as sign-off does, by ``make lane-clock-report``'s script, one corner a session.

.. code-block:: text

    lane of record at the slow corner, sign-off's extraction
    clock arrival: 2.0362 to 2.3324 ns, mean 2.1709 ns, spread 0.2962 ns, at 2100 clock pins
    clock duty: fall later than rise by -0.0294 to 0.0017 ns, mean -0.0172 ns
    clock taps: 1.6831 to 1.9084 ns at 48 tap inputs
    lane of record at the fast corner, sign-off's extraction
    clock arrival: 1.0006 to 1.1793 ns, mean 1.0584 ns, spread 0.1787 ns, at 2100 clock pins
    clock duty: fall later than rise by -0.0079 to 0.0045 ns, mean -0.0017 ns

The lane's constraints drive clk_core from an sg13g2_buf_8, and that driver alone puts the fall 16.9 ps ahead of the rise at the first trunk inverter at the slow corner (15.3 ps at the first buffer of 1.1's tree).
Inside the lane the worst sink, ``u_coefficient_port/access_data[30]``, lost a further 12.5 ps, most of it in the trunk's inverter pairs (about -1 to -9 ps each), while the tap buffer and the two buf_16 levels below it added back 7 ps.
So the lane's own share stays within its 20 ps, and the block's phase is judged on the flat design, where the top's feed stands in for the buf_8.

.. list-table:: Lane clock tree, release 1.1 against 1.2, routed, slow corner, extraction as sign-off
   :header-rows: 1

   * - figure
     - 1.1 (clean run of b97ff9a)
     - 1.2 (full run, lane eco2)
     - target of 1.2
   * - spread of clock arrivals, registers and SRAM clock pins
     - 0.479 ns
     - 0.296 ns
     - 0.25 ns
   * - fall after rise at the sinks, lane constraints' driver included
     - +62 to +98 ps
     - -29 to +2 ps
     -
   * - the lane's own share, from its clock pin
     - +77 to +113 ps
     - -12.5 to +18.6 ps
     - within 20 ps
   * - tree cells, area
     - 612, 23,852 um²
     - 1,131, 33,710 um²
     -
   * - hold buffers in the routed lane
     - 785, 12,801 um²
     - 521, 8,508 um²
     - counted

The spread misses its 0.25 ns.
The taps, balanced to 0.081 ns with the flow's wire estimate, spread over 0.225 ns with extraction, since the balance was judged before routing.
Cells are counted by name: the tree's own cells (``clock_*``, ``clkbuf_*``, ``clkload*`` and in 1.1 ``trunk_sink_buffer_*``) and the hold buffers that the repairs name ``hold*``.

Balance on the routed lane
--------------------------

A second balance was tried on the lane of record of the full run, as a scratch post-route stage that is not in the flow.
It read each tap's arrival from the routed lane with sign-off's extraction and moved every tap toward one target arrival by whole pairs of ``sg13g2_inv_2`` placed beside the tap.
Only the new inverters were legalized and routed.
A pair delays by 0.070 to 0.106 ns once routed, against the 0.095 ns that the stage expected, so the stage was run a second time on its own result, with the measured delays and a guard that leaves a tap alone where the register paths that it launches or captures would fall under 0.05 ns.

.. list-table:: Routed balance of the taps, lane of the full run, wide mode, sign-off's extraction
   :header-rows: 1

   * - figure
     - lane of record
     - first pass
     - second pass
   * - tap inputs, 58 taps, spread slow / fast
     - 0.2307 / 0.1559 ns
     - 0.1234 / 0.1044 ns
     - 0.0870 / 0.0799 ns
   * - clock sinks, 2,100 pins, spread slow / fast
     - 0.2962 / 0.1787 ns
     - 0.2112 / 0.1306 ns
     - 0.1650 / 0.1027 ns
   * - mean sink arrival, slow
     - 2.1709 ns
     - 2.2712 ns
     - 2.3026 ns
   * - worst setup / hold, slow
     - 0.1914 / 0.3002 ns
     - 0.0916 / 0.2953 ns
     - 0.0601 / 0.3279 ns
   * - worst setup / hold, fast
     - 2.1993 / 0.0803 ns
     - 2.1546 / 0.0663 ns
     - 2.1406 / 0.0834 ns
   * - inverters added
     - 
     - 130
     - 42
   * - detailed routing violations
     - 
     - 0
     - 0

A third version started again from the lane of record.
It aims each tap at one target for the middle of its sinks, chosen so that the mean sink arrival moves by 20 ps at most, and takes pairs out of late taps as well as adding them to early ones.
Its guard reads, for every tap, the worst setup and hold of the paths that start or end under it, port paths included, and holds back any move that would leave less than 0.10 ns of setup or 0.05 ns of hold by its estimate.

.. list-table:: Third version, lane of record of the full run, wide mode, sign-off's extraction
   :header-rows: 1

   * - figure
     - lane of record
     - third version
   * - tap inputs, 58 taps, spread slow / fast
     - 0.2307 / 0.1559 ns
     - 0.2226 / 0.1506 ns
   * - clock sinks, 2,100 pins, spread slow / fast
     - 0.2962 / 0.1787 ns
     - 0.2439 / 0.1661 ns
   * - mean sink arrival, slow
     - 2.1709 ns
     - 2.1830 ns
   * - worst setup / hold, slow
     - 0.1914 / 0.3002 ns
     - 0.1759 / 0.3093 ns
   * - worst setup / hold, fast
     - 2.1993 / 0.0803 ns
     - 2.1938 / 0.0867 ns
   * - inverters added / taken out
     -
     - 40 / 18
   * - detailed routing violations
     -
     - 0

It met the 0.25 ns target with 0.176 ns of setup left.
The latest tap, ``u_coefficient_port/clock_tap_4411932``, captures the ``coef_req`` port path and could not lose a pair, so it fixes the top of the spread at about 2.332 ns.
The pair delays that the plan assumed were off by up to 30 ps a tap, which left the spread 27 ps above the plan's 0.217 ns.
Only wide mode was timed, and the sign-off command, the other modes and the typical corner were not run on the result.
The stage came after the clean run of commit bde85cb had started, so it is not in that run's flow, and that run's lane misses the target (0.2877 ns).

Commit a47334e puts this version into the lane's rounds (``make lane-rebalance``), timed in the flow's constraints, which bound every sign-off mode.
It runs once a round meets the margins, and the next round judges its result.
Run in the same way on the lane of record of the clean run of bde85cb, in a scratch folder, it planned a target of 2.1544 ns and took 32 delay inverters out and put 18 in:

.. list-table:: Routed balance as in commit a47334e, lane of record of the clean run of bde85cb, sign-off's extraction
   :header-rows: 1

   * - figure
     - lane of record
     - balanced
   * - clock sinks, 2,100 pins, spread slow / fast
     - 0.2877 / 0.1790 ns
     - 0.1311 / 0.0931 ns
   * - tap inputs, 58 taps, slow
     - 1.6876 to 1.9110 ns
     - 1.6916 to 1.8793 ns
   * - mean sink arrival, slow
     - 2.1737 ns
     - 2.1579 ns
   * - fall after rise at the sinks, slow
     - -0.0291 to +0.0014 ns
     - -0.0285 to +0.0011 ns
   * - worst setup / hold in wide mode, slow
     - 0.2059 / 0.2995 ns
     - 0.1502 / 0.3159 ns
   * - worst hold in wide mode, fast
     - 0.0810 ns
     - 0.0899 ns
   * - cells changed, nets routed again, router violations
     -
     - 41, 41, 0

No clean run of the whole flow has been made with it.

The balance meets the 0.25 ns target with room, but it only ever adds delay, so the lane's mean clock arrival rose by 0.13 ns.
The lane's port budgets count from that mean arrival, and the worst path became ``coef_req`` into ``u_coefficient_port/access_mask[24]`` at +0.060 ns of setup, under the latest tap, which did not move.
The guard covered register paths only.
With the taps within one pair, the rest of the spread lies below them: a register tap's own tree takes 0.39 to 0.48 ns, and the SRAM taps' about 0.32 ns.
Other modes, the typical corner, the top's balance against the later lane latency and the sign-off command were not run on the result.
The tap line of the flow's own clock report reads 48 taps, because ``get_pins -hierarchical clock_tap_*/A`` misses the ten taps inside submodules.
Its spread over all 2,100 sinks is not affected.

Supply of the turned macros
---------------------------

Sign-off's power-grid and IR checks of the lane of the full run passed (grid 7 of 7, ir 2 of 2).
Its node voltages at the SRAMs' supply terminals, from the IR check's own tables, give the drop at the turned macros against the lane's share of 2%:

.. list-table:: Static drop at the SRAM supply terminals, lane of the full run
   :header-rows: 1

   * - macro
     - VDD, worst
     - VSS, worst
   * - ``u_coef_u`` (R90)
     - 1.199931 V (0.006%)
     - 0.000173 V (0.014%)
   * - ``u_coef_l`` (MXR90)
     - 1.199930 V (0.006%)
     - 0.000175 V (0.015%)
   * - ``u_acc0`` (R0)
     - 1.199834 V (0.014%)
     - 0.000178 V (0.015%)

The worst drop in the lane was 0.892 mV (0.07%) on VDD.
