============================
Levice-2SB integration notes
============================

Levice-2SB is a hard block of 3,605.28 x 2,249.10 um that sits beside the spectrometer with its spectral port along its south edge.
Four lanes (``u_lane0`` to ``u_lane3``) stand in a row, each over its own port slot.
The top's south strip holds the spectral port registers, the distribution and the sequencer, and its north strip the clock selection, the AXI4-Lite port and the bridge.
The ports and registers are given in Levice-2SB interface, and the arithmetic, sequencing, clocks and resets in Levice-2SB specification.

These notes go with release 1.4 (README, section Releases), whose lanes and top are both built from the release's patched sources.
Unless stated otherwise, figures come from the run of the run record Sign-off of release 1.4, one ``make signoff`` of commit 13d78b3: the sign-off runs of the lane and the top, and the project checks on the block.

.. figure:: ../runs/top_layout.png
   :alt: the top with its four lanes merged

   The top with its lanes merged, drawn by ``make picture``: standard-cell area per pixel without fillers (lanes orange, top green), SRAM macros blue, Metal4 pins yellow, and no routing or supply layer.


Outline and pins
================

.. list-table:: Outline as built
   :header-rows: 1
   :widths: 35 65

   * - item
     - figure
   * - die
     - 3,605.28 x 2,249.10 um (1.60:1)
   * - core edge inside the die edge
     - 9.60 um west and east, 11.34 um south and north
   * - lanes
     - 858.72 x 1,961.82 um, R0, south-west corners at x = 39.84, 928.80, 1,817.76 and 2,706.72 um, y = 173.88 um
   * - channels between lanes, and from the outer lanes to the core edge
     - 30.24 um
   * - south strip, north strip
     - 162.54 um, 102.06 um
   * - signal pins
     - Metal4, 0.24 x 0.96 um, on the die edge
   * - routing layers used
     - signals up to TopMetal1, supply straps on TopMetal1 and TopMetal2

All 260 spectral pins sit on the south edge.
Their order is kept in the committed table flow/top/spectral_pin_order.csv (order, pin, edge, slot), from which the flow places them.
Each bit sits straight below the lane pin that it feeds, so the 64 pins of slot s lie under lane s, with ``spec_in_data`` first and ``spec_out_data`` after it, each in ascending bit order from west to east.
The four control pins (``spec_in_frame``, ``spec_in_walsh[1:0]``, ``spec_out_frame``) sit in the middle channel between lanes 1 and 2.

.. list-table:: Spectral pin groups, pin centres read from the top's final database
   :header-rows: 1

   * - group
     - pins
     - x (um)
   * - slot 0
     - ``spec_in_data[31:0]``, ``spec_out_data[31:0]``
     - 213.60 to 724.32
   * - slot 1
     - ``spec_in_data[63:32]``, ``spec_out_data[63:32]``
     - 1,102.56 to 1,613.28
   * - controls
     - ``spec_in_frame``, ``spec_in_walsh[1:0]``, ``spec_out_frame``
     - 1,795.68 to 1,810.08
   * - slot 2
     - ``spec_in_data[95:64]``, ``spec_out_data[95:64]``
     - 1,991.52 to 2,502.24
   * - slot 3
     - ``spec_in_data[127:96]``, ``spec_out_data[127:96]``
     - 2,880.48 to 3,391.20

The pin table of the hand-off (section Hand-off views) gives every pin's position from the final database, and the chip should take the positions from there.

The 139 north pins sit at a pitch of 4.8 um from x = 1,452.48 to 2,114.88 um.
From west to east they are the AXI write address, write data and write response channels, ``scan_in[9:0]``, ``scan_en``, ``test_mode``, ``rst_axi_n``, ``clk_axi``, ``clk_scan``, ``clk_wide`` (at 1,802.88 um), ``clk_narrow``, ``clk_sel``, ``rst_core_n``, ``scan_out[9:0]`` and the AXI read channels.

Supply
------

The supply pins are 74 horizontal TopMetal2 straps, 10 um wide, alternately VSS and VDD at a pitch of 30 um.
The first, a VSS strap, lies at y = 26.34 to 36.34 um and the last, a VDD strap, at 2,216.34 to 2,226.34 um, 37 of each net.
Each runs from x = 9.60 um to 3,595.68 um, so both its ends lie inside the die edge.
TopMetal2 is the kit's top metal, so the chip's grid must join our straps on TopMetal2, at their ends or with straps of the same net laid over them.
A chip strap that runs beside one of ours for over 50 um must keep 5 um from it (the kit's rule TM2.bR), since ours are wider than 5 um.

Under the TopMetal2 straps, the top's vertical TopMetal1 straps (4 um wide, 75.6 um pitch) feed the strips' Metal1 rails.
A lane's supply pins are vertical TopMetal1 straps, which the TopMetal2 straps join through vias: nine VDD and VSS pairs at a pitch of 65.76 um between the lane's two columns of turned coefficient SRAMs, and over each column two VDD straps and one VSS strap, placed to cross every supply bar of the turned SRAMs.
The block uses every routing layer over its whole outline, so we plan for no chip wiring across it.


Clocks
======

.. list-table:: Clocks at our pins
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - frequency
     - what the chip supplies
   * - ``clk_wide``
     - 137.5 MHz, 7.2727 ns
     - Runs in every mode. In narrow and shift mode it clocks only the clock selection's own synchronizers.
   * - ``clk_narrow``
     - 100 MHz, 10 ns
     - Asynchronous to clk_wide. Runs in every mode, and in wide and shift mode it clocks only the clock selection's own synchronizers.
   * - ``clk_axi``
     - 68.75 MHz, 14.5454 ns
     - clk_wide divided by two in the chip's clock block. Not used in shift mode, where clk_scan replaces it.
   * - ``clk_scan``
     - 25 MHz, 40 ns
     - Shift mode only.

clk_core is made inside the block.
The clock selection in the middle of the north strip picks clk_wide or clk_narrow under ``clk_sel``, and a test multiplexer behind it passes clk_scan when ``test_mode`` is 1.
One tree then feeds the four lane clock pins and the top's registers.

In wide mode our constraints put each rising edge of clk_axi on every second rising edge of clk_wide at our pins, as a divider would.
The RTL never relies on that phase.
Every path between clk_axi and clk_core is a crossing of the bridge, bounded by ``set_max_delay -ignore_clock_latency`` at one clk_core period and not checked for hold, so a divider with its own delay changes no timing of ours.
In narrow mode clk_axi is asynchronous to clk_core.

The 3.6 ns limit on each clk_core phase is judged at every clk_core sink of the block, top and lanes, against the 3.636 ns half period of clk_wide at our pin.
The shortest phase at any sink is 3.613 ns at the slow corner and 3.624 ns at the fast one in release 1.6 (``make check-clock-skew``), so the chip may shorten either phase of clk_wide at our pin by at most 13 ps.
The pulse check drives clk_wide at exactly 50% duty and finds the shortest phase at the probe point 3.635 ns at the slow corner and 3.636 ns at the fast one in release 1.6, with every lane as its routed netlist in one of four simulations a corner (``make check-pulse``).
Our timing carries 3% of each period as setup uncertainty and 50 ps as hold uncertainty, and jitter beyond that is not covered.

clk_core as built
-----------------

.. list-table:: clk_core insertion delay, skew and phase
   :header-rows: 1
   :widths: 34 12 12 10 32

   * - figure
     - wide
     - narrow
     - limit
     - run
   * - insertion delay, slow corner
     - 3.644 ns
     - 3.663 ns
     - 5.1 ns
     - ``make check-clock-skew``
   * - insertion delay, fast corner
     - 1.748 ns
     - 1.754 ns
     - 5.1 ns
     - the same
   * - skew over the lanes and the spectral port registers, slow
     - 0.250 ns
     - 0.250 ns
     - 0.6 ns
     - the same
   * - the same, fast
     - 0.169 ns
     - 0.169 ns
     - 0.6 ns
     - the same
   * - shortest clk_core phase at any sink, slow
     - 3.613 ns
     - 4.978 ns
     - 3.6 ns
     - the same
   * - the same, fast
     - 3.624 ns
     - 4.987 ns
     - 3.6 ns
     - the same
   * - duty distortion from the port to the probe, slow and fast
     - +1.2 and +1.7 ps
     - +3.1 and +2.4 ps
     - 6 ps
     - ``make top-check-duty``

Insertion is the latest arrival at any register or SRAM clock pin, from our clock pin. The figures are release 1.6's (run record Lane clock phase).

Switching clk_sel
-----------------

``clk_sel`` = 0 selects clk_wide and 1 selects clk_narrow.
The pin is asynchronous and is synchronized in each source domain and in clk_core, so it needs no timing relation to any clock.
Our constraints bound its paths to 7.27 ns from the pin.

The chip must keep to these rules:

- Both sources keep running through every switch, since each side's gate closes and opens on its own clock.
- ``clk_sel`` stays stable for at least 100 ns after each change, and from 100 ns before to 100 ns after the release of ``rst_core_n``.
  Two changes closer together can reach the two sides' synchronizers in different orders and enable both gates at once.
- The spectrometer switches on the same ``clk_sel``, so that its interface registers follow clk_core edge for edge.

After a change clk_core carries two more rising edges of the old source and then pauses.
Its first edge from the new source is the fifth edge of that source after the last old edge.
In silicon each count can be one edge longer, because the synchronizers can go metastable.
The pipeline waits during the pause, and an AXI access that is open finishes after clk_core resumes.

A switch is a resynchronization, so the Walsh cycle in progress makes no update, and a new cycle begins with the next frame start.
Inside spectrum 15 the update stops at an exact cut (specification, section The cut in spectrum 15).
Outside spectrum 15 the output stays bit-exact.
We have not checked a spectrometer's clock selection against ours, and a bin lost or repeated at a switch shows at our port as an early or late frame start.


Walsh states
============

The spectrometer drives ``spec_in_walsh`` with each frame start.
The block takes the states in that cycle and holds them through the spectrum, so the pins may carry anything in the other cycles.

The front end of one board variant switches the upper tone copy with the second Walsh state and the lower one with the first.
For such a board, software sets CONTROL bit 1 (WALSH_SWAP) once, before it enables calibration.
The lanes then see the two states exchanged from the next spectrum 0 on, and STATUS bit 3 shows the swap in force.
The outputs, latency and throughput do not change.
The bit, its reset and when it takes effect are given in Levice-2SB interface (section CONTROL) and Levice-2SB specification (section Walsh state swap).


Port budgets
============

The budget of a port is the part of the period left to the outside, counted from the mean clock arrival at our registers.
The input and output delays at minimum are 0, and the drivers and loads are those of the constraints.

.. list-table:: Port budgets (ns)
   :header-rows: 1
   :widths: 30 26 14 14 16

   * - ports
     - share
     - wide
     - narrow
     - shift
   * - ``spec_in_*``, ``spec_out_*``
     - 65% of clk_core (50% in shift)
     - 4.727
     - 6.500
     - 20.0
   * - ``axi_*``
     - 40% of clk_axi (50% of clk_scan in shift)
     - 5.818
     - 5.818
     - 20.0
   * - ``scan_in[8:0]``, ``scan_en``, ``scan_out[8:0]``
     - 50% of clk_core
     - 3.636
     - 5.000
     - 20.0
   * - ``scan_in[9]``, ``scan_out[9]``
     - 50% of clk_axi
     - 7.273
     - 7.273
     - 20.0
   * - ``rst_core_n``, ``rst_axi_n``
     - asynchronous in the functional modes, 50% of clk_scan in shift
     - at most 7.27 and 14.55 from the pin
     - at most 7.27 and 14.55 from the pin
     - 20.0
   * - ``clk_sel``
     - asynchronous
     - at most 7.27 from the pin
     - at most 7.27 from the pin
     - at most 7.27 from the pin
   * - ``test_mode``
     - static
     -
     -
     -

In the functional modes ``scan_en`` and ``test_mode`` are 0, so no register takes a scan input and the scan outputs are held low.

The mean clock arrival is the midpoint of the early and late arrival (5% OCV each way), averaged over the top's registers of that clock.
Sign-off measures it on our layout and takes the register nearest to it as the reference of every port delay.

.. list-table:: Mean clock arrival at our registers, from our clock pin (ns), from the flat timing check
   :header-rows: 1

   * - clock
     - mode
     - slow
     - fast
   * - clk_wide
     - wide
     - 3.235
     - 1.490
   * - clk_narrow
     - narrow
     - 3.269
     - 1.500
   * - clk_axi
     - wide and narrow
     - 3.022
     - 1.339
   * - clk_scan
     - shift
     - 3.000
     - 1.381

For the budgets to hold, the neighbours must meet these conditions:

- The registers of the spectrometer and of the AXI master that face our ports are clocked at our mean arrival, corner by corner, as if they were sinks of our tree.
  Any offset between their clock and ours comes out of their share or ours.
- Data at an input pin arrives within the budget after that arrival, and changes no earlier than that arrival.
- An output pin is captured within the budget after that arrival, and the capturing register's hold time, less its route from our pin, stays at or below 0 ns.
- Spectral inputs are driven at least as strongly as an ``sg13g2_buf_2``, the AXI and other inputs as an ``sg13g2_buf_4`` and the clock pins as an ``sg13g2_buf_8``.
- Spectral outputs drive at most 20 fF, and the AXI and scan outputs at most 10 fF, pin and wire together.

With these conditions the top's sign-off leaves the following slack on the port paths, which is our margin against a neighbour that falls short.

.. list-table:: Worst port slack, with sign-off's extraction and constraints of the top (ns)
   :header-rows: 1

   * - check
     - wide
     - narrow
     - path
   * - input setup, slow
     - +0.724
     - +1.593
     - ``spec_in_data[106]`` into its port register
   * - output setup, slow
     - +1.458
     - +2.330
     - ``spec_out_data[82]``
   * - input hold, fast
     - +0.082
     - +0.082
     - ``axi_wstrb[3]`` into the bridge's held strobes
   * - output hold, fast
     - +0.115
     - +0.115
     - ``spec_out_data[113]``

Resets
======

``rst_core_n`` and ``rst_axi_n`` are active low, asserted asynchronously at any time and released through a two-flop synchronizer in their own domain.
They may be asserted together or apart, in either order.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 30 70

   * - rule
     - figure
   * - ``rst_core_n`` low
     - at least 50 ns
   * - ``rst_axi_n`` low
     - at least 30 ns
   * - ``clk_sel`` stable around the release of ``rst_core_n``
     - from 100 ns before to 100 ns after
   * - clocks during reset
     - none needed while asserted, clk_wide, clk_narrow and clk_axi running for the release

After power-up we expect this sequence:

1. Both resets low, all three functional clocks running, ``clk_sel`` at the wanted mode and ``test_mode`` at 0.
2. Release both resets. The selected source is enabled through its synchronizer, and the core reset synchronizer releases the core two clk_core edges later.
   The AXI reset synchronizer releases after two clk_axi edges, and the AXI half opens 16 clk_axi cycles later and sends the CONTROL bundle with calibration disabled.
3. Each lane clears its coefficients in 256 clk_core cycles, and ``spec_out_data`` and ``spec_out_frame`` stay 0.
   Frame starts during the clear are ignored.
4. Software waits for BRIDGE_STATUS to read CORE_RESET = 0 and CORE_READY = 1, then loads the coefficients and writes CONTROL.
   A coefficient access during the clear waits, and one during the core reset ends with SLVERR.
5. The lanes lock on the first frame start that reaches them after the clear, and ``spec_out_data`` carries data 9 cycles after the port register sampled it.
   The sequencer begins its first Walsh cycle with the first frame start that it samples after the clear.
   A frame start sampled up to two cycles before the end of the clear therefore locks the lanes but starts no cycle, and the first cycle begins with the next frame start.

.. list-table:: Effect of one reset alone
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - core side
     - AXI side
   * - ``rst_core_n``
     - clk_core stops after each gate finishes its pulse. The sequencer, the counters, the parity bit and the control bundle clear, ``ready`` falls and the spectral outputs go to 0. After the release the lanes clear their coefficients again, and calibration stays disabled until the AXI half resends CONTROL.
     - CONTROL and BRIDGE_STATUS stay usable. Coefficient accesses and core register reads end with SLVERR, and so does an access that was open. CONTROL is resent once the core is ready.
   * - ``rst_axi_n``
     - The core keeps streaming with the last coefficients, with calibration disabled until the first bundle from the restarted AXI half arrives. A coefficient write already sent to the SRAM finishes, and one still waiting is dropped.
     - The port accepts nothing and its ready and valid outputs are 0. CONTROL returns to 0, and a transaction open at the reset gets no response.

The full behaviour of each reset is given in Levice-2SB specification, section Resets, and in Levice-2SB interface, section Where requests meet.


Power and IR drop
=================

The workload run (wide mode, typical corner) draws 343.81 mW, the four lanes' 82.81 mW each included, from the top's sign-off.
The activity comes from a simulation without cell delays, so glitch power is left out.

The static drop limit of 3% per rail is split as 2% inside a lane and 1% in the top.

.. list-table:: Static IR drop, sign-off of the lane and the top
   :header-rows: 1

   * - level
     - share
     - VSS
     - VDD
     - supply held ideal at
   * - lane
     - 2%
     - 0.164%
     - 0.083%
     - its 15 VSS and 17 VDD TopMetal1 pin shapes
   * - top, lanes as blocks
     - 1%
     - 0.064%
     - 0.058%
     - the 37 VSS and 37 VDD TopMetal2 straps

Both figures hold each strap at the ideal supply over its whole length, and the drops of the two levels add to at most 0.23% on VSS.
The chip's grid must therefore feed every one of the 74 TopMetal2 straps, and its own drop up to and along them comes on top of ours.
The block's plan gives all of the 3% to the block, so it leaves the chip's grid no share.
With the measured drops, the chip's grid can take up to 2.7% on either rail before the sum reaches 3%, and the chip team must decide whether it may.


Scan and test
=============

Scan was inserted by the flow.
Ten chains reach the top's ports, and no chain mixes clock domains.

.. list-table:: Scan chains, from ``make check-scan-flush`` in the clean run
   :header-rows: 1

   * - ports
     - chain
     - flops
     - domain
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - lane 0, two chains
     - 1,045 each
     - clk_core
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - lane 1, two chains
     - 1,045 each
     - clk_core
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - lane 2, two chains
     - 1,045 each
     - clk_core
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - lane 3, two chains
     - 1,045 each
     - clk_core
   * - ``scan_in[8]``, ``scan_out[8]``
     - top
     - 781
     - clk_core
   * - ``scan_in[9]``, ``scan_out[9]``
     - top
     - 128
     - clk_axi

The 12 flops of the clock selection's synchronizers and of the reset synchronizers are not scanned.
A load of the longest chain takes 1,045 clk_scan cycles, 41.8 us at 40 ns.

``test_mode`` is static.
At 1 it clocks both domains from clk_scan through the test multiplexers, lets both resets bypass their synchronizers so the tester drives them directly, and opens the AND gate in front of each scan output.
At 0 every scan output is held low.
``scan_en`` at 1 shifts and at 0 captures, and it must be 0 in the functional modes.
Scan timing covers clk_scan at 40 ns only, so there is no capture at functional speed.

The SRAM macros sit outside the chains, and their test pins are tied off in the wrapper ``sram_2p_256x32``:

- ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` and the same pins of port B are tied to 0.
- ``A_DLY`` and ``B_DLY`` are tied to 1.
- Port A is read only (``A_WEN`` 0, ``A_REN`` 1, ``A_DIN`` and ``A_BM`` 0).

The macros' own BIST therefore cannot be used.
The eight coefficient SRAMs can be written and read word by word over AXI (COEF_U and COEF_L), which allows a functional memory test.
The twelve accumulator SRAMs have no access path of their own and are reached only through the calibration.


Hand-off views
==============

``make handoff`` writes the views of both levels from the databases of record into build/handoff/lane and build/handoff/top, checks that each is complete and reads back, and lists every file in build/handoff/MANIFEST.csv with its size, its source database and the commit.

.. list-table:: Views of the top (``sbs_top``), the lane's alike
   :header-rows: 1
   :widths: 30 70

   * - view
     - files
   * - GDS with the four lanes merged
     - ``sbs_top.gds``
   * - LEF abstract, pins and obstructions as routed
     - ``sbs_top.lef``
   * - Liberty timing models, slow, typical and fast, wide and narrow mode
     - ``sbs_top_wide_slow.lib`` and the like, each with a library name of its own
   * - netlists without and with supply pins
     - ``sbs_top.v``, ``sbs_top.pg.v``
   * - parasitics of sign-off's extraction at each corner
     - ``sbs_top_slow_1p08V_125C.spef``, ``sbs_top_typ_1p20V_25C.spef``, ``sbs_top_fast_1p32V_m40C.spef``
   * - constraints of each mode, written out flat
     - ``sbs_top_wide.sdc``, ``sbs_top_narrow.sdc``, ``sbs_top_shift.sdc``
   * - spectral pin order with positions from the final database
     - ``sbs_top_spectral_pins.csv``

The chip times against the top's models, which hold the lanes through the same lane views as the top's sign-off.
Each model is written with sign-off's derates in every arc, 0.95 early and 1.05 late, because OpenSTA's model writer sets derates aside.
The input setup arcs therefore come from the early clock arrival at our registers and the hold arcs from the late one.
Each clock-to-output arc has an early twin for minimum delay (``min_delay_flag`` with ``sdf_cond : "early"``, which OpenSTA needs to keep both arcs) beside the late arc for maximum delay.
A chip-level check on the models is then not optimistic at either end.
A tool that derates the models again counts the derate twice, about 5% of each arc, on the pessimistic side.

The hand-off check reads every view, compares its ports with the netlist and times one arc of each kind in each model (the largest setup and hold arcs, the latest late and the earliest early clock-to-output) against OpenSTA on the same database, parasitics and constraints, within 2 ps.
OpenSTA's model writer builds the clock-tree arcs from the network latency alone and leaves out a block's internal clock latency, so on the top the late insertion would end at the lane clock pins at every corner.
``make handoff`` therefore sets those arcs from the session's latency report, without derates, and prints each change.

The lane's LEF abstract carries the antenna areas of its pins, ``ANTENNAGATEAREA`` on each input and ``ANTENNADIFFAREA`` on each output, taken from the cells' antenna models in the lane's database, so an antenna check at the chip counts the nets into the lanes.
A check that counts an output's diffusion on every layer takes a lane output's driver as joined on every layer, where only the lane's own route to its pin joins it, so the top puts a diode beside every gate that a lane output drives and in front of every lane input.
The top's own LEF has no antenna areas, and its ports have no diode of their own: a chip wire into a top input counts against the gates that the input drives inside the top.


Layout details
==============

These facts of the layout can matter to the chip's own checks:

- The spectral pins sit in their slots, each under its lane's band A between the lane's two coefficient columns.
- clk_core is distributed by trunks of inverter pairs in the lanes and by inverter pairs in the top's balance, with buf_8 cells below the top's taps.
- Under the top's south taps 0 and 3, four level-1 clock buffers each have a copy on the same input (``clkbuf_1_*_0_clk_core_south_tap*_split1``), so that no clock buffer drives more than eight loads.
- ``rst_axi_n`` reaches each stage of the AXI reset synchronizer through an sg13g2_dlygate4sd1_1 cell (``hold_list_*``), for removal against clk_scan in shift mode, where its port budget counts from clk_scan's mean arrival and the AXI tree arrives later. Two more such cells sit in front of the bridge's acknowledge synchronizer and one in front of its ready synchronizer. They delay those paths in every mode, and sign-off's recovery, removal and hold checks pass in every mode with them.
- Antenna diodes (sg13g2_antennanp) sit on the row in front of every signal input of an SRAM in a lane and of a lane at the top, and beside every gate that an SRAM or a lane output drives, clock and tie nets excepted (specification, section Antennas). The antenna repair adds more where a net needed one.
- The hand-off views (``make handoff``) come from the lane and the top of record.


Open items and unchecked areas
==============================

The chip team inherits the following:

- The pulse check simulates the top as its routed netlist with SDF, and in each of its four simulations a corner one lane slot as the routed lane netlist with SDF and the other three as the lane's RTL behind its timing view.
  Every slot runs as a netlist over the whole switch vectors, but never all four at once.
- The top tree's own share of the clk_core phase is over its budget of 10 ps at some sinks (README, section What is closed and what is open). The phase at every sink stays above 3.6 ns.
- Surviving mutants that no test at the ports reaches are listed in the README with the reason for each.
- Sign-off's antenna check does not see metal inside a hardened block, so the project's strict antenna deck stands in for it on the GDS of both levels (specification, section Antennas).
- Metal density was not checked at either level, and the SRAM macros are black boxes in DRC and LVS.
- The IR drop was analysed statically with each strap held at the ideal supply.
  The drop along the 3.6 mm TopMetal2 straps fed from their ends, and dynamic drop, were not analysed.
- Capture at clk_scan is timed at both levels, but no ATPG patterns were made, so no fault coverage is known, and the scan check only flushes the chains.
- Icarus applies no timing checks in the pulse check.
  The four-state reset and scan simulations run with zero delay, apart from 100 ps on every flop output.
- The clock switch was simulated with our own bench as the spectrometer, never with the spectrometer's clock selection.
