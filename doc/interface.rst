====================
Levice-2SB interface
====================

Levice-2SB has a spectral port on clk_core along its south edge, and an AXI4-Lite register port on clk_axi, the clocks, the resets and the test pins along its north edge.
The spectral port takes four bins per cycle from the spectrometer and returns their sidebands at a fixed latency.
The AXI port loads and reads the coefficients and sets and reads the calibration.
The arithmetic and the sequencing behind these ports are given in Levice-2SB specification.


Top ports
=========

``sbs_top`` declares one port per line.
A reset value is the value while the named reset is asserted and until the first clocked change after its release.

.. list-table:: Ports of sbs_top
   :header-rows: 1
   :widths: 22 6 6 14 14 38

   * - port
     - dir
     - width
     - clock
     - reset value
     - function
   * - ``clk_wide``
     - in
     - 1
     -
     -
     - wide-mode source, 137.5 MHz
   * - ``clk_narrow``
     - in
     - 1
     -
     -
     - narrow-mode source, 100 MHz, asynchronous to clk_wide
   * - ``clk_axi``
     - in
     - 1
     -
     -
     - AXI clock, 68.75 MHz, clk_wide divided by two outside the block
   * - ``clk_scan``
     - in
     - 1
     -
     -
     - shift clock, 25 MHz
   * - ``clk_sel``
     - in
     - 1
     - asynchronous
     -
     - 0 selects clk_wide, 1 selects clk_narrow, stable for 100 ns after each change and around the release of ``rst_core_n``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - asynchronous
     -
     - AXI reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 clocks both domains from clk_scan and lets the resets bypass their synchronizers
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     -
     - shift enable, 0 in the functional modes
   * - ``scan_in[9:0]``
     - in
     - 10
     - clk_scan
     -
     - scan chain inputs
   * - ``scan_out[9:0]``
     - out
     - 10
     - clk_scan
     - 0 in RTL
     - scan chain outputs, connected by the flow
   * - ``spec_in_data[127:0]``
     - in
     - 128
     - clk_core
     -
     - four input slots
   * - ``spec_in_frame``
     - in
     - 1
     - clk_core
     -
     - high in the cycle that carries bins 0 to 3 of a spectrum
   * - ``spec_in_walsh[1:0]``
     - in
     - 2
     - clk_core
     -
     - Walsh states of the upper [0] and lower [1] tone copy, sampled with the frame start
   * - ``spec_out_data[127:0]``
     - out
     - 128
     - clk_core
     - 0 (``rst_core_n``)
     - four output slots
   * - ``spec_out_frame``
     - out
     - 1
     - clk_core
     - 0 (``rst_core_n``)
     - high in the cycle that carries bins 0 to 3 of an output spectrum
   * - ``axi_awaddr[13:0]``
     - in
     - 14
     - clk_axi
     -
     - write byte address
   * - ``axi_awvalid``
     - in
     - 1
     - clk_axi
     -
     -
   * - ``axi_awready``
     - out
     - 1
     - clk_axi
     - 0 (``rst_axi_n``)
     -
   * - ``axi_wdata[31:0]``
     - in
     - 32
     - clk_axi
     -
     -
   * - ``axi_wstrb[3:0]``
     - in
     - 4
     - clk_axi
     -
     - byte strobes
   * - ``axi_wvalid``
     - in
     - 1
     - clk_axi
     -
     -
   * - ``axi_wready``
     - out
     - 1
     - clk_axi
     - 0 (``rst_axi_n``)
     -
   * - ``axi_bresp[1:0]``
     - out
     - 2
     - clk_axi
     - 0 (``rst_axi_n``)
     - OKAY (0) or SLVERR (2)
   * - ``axi_bvalid``
     - out
     - 1
     - clk_axi
     - 0 (``rst_axi_n``)
     -
   * - ``axi_bready``
     - in
     - 1
     - clk_axi
     -
     -
   * - ``axi_araddr[13:0]``
     - in
     - 14
     - clk_axi
     -
     - read byte address
   * - ``axi_arvalid``
     - in
     - 1
     - clk_axi
     -
     -
   * - ``axi_arready``
     - out
     - 1
     - clk_axi
     - 0 (``rst_axi_n``)
     -
   * - ``axi_rdata[31:0]``
     - out
     - 32
     - clk_axi
     - 0 (``rst_axi_n``)
     -
   * - ``axi_rresp[1:0]``
     - out
     - 2
     - clk_axi
     - 0 (``rst_axi_n``)
     - OKAY (0) or SLVERR (2)
   * - ``axi_rvalid``
     - out
     - 1
     - clk_axi
     - 0 (``rst_axi_n``)
     -
   * - ``axi_rready``
     - in
     - 1
     - clk_axi
     -
     -

clk_core is clk_wide in wide mode, clk_narrow in narrow mode and clk_scan in shift mode.
The spectrometer switches on the same ``clk_sel``, so its stream follows clk_core through a switch.
There are no AXI protection signals.


Spectral slot layout
====================

Slot s (0 to 3) occupies bits 32s+31 to 32s of ``spec_in_data`` and ``spec_out_data``.
In the cycle k after a frame start (k = 0 in the frame cycle), input slot s carries global bin 4k+s, which belongs to lane s as lane bin k.
Every byte is 8-bit two's complement.

.. list-table:: Bytes of slot s
   :header-rows: 1

   * - bits
     - ``spec_in_data``
     - ``spec_out_data``
   * - 32s+7 .. 32s
     - IF1 I (x1.I)
     - USB I
   * - 32s+15 .. 32s+8
     - IF1 Q (x1.Q)
     - USB Q
   * - 32s+23 .. 32s+16
     - IF2 I (x2.I)
     - LSB I
   * - 32s+31 .. 32s+24
     - IF2 Q (x2.Q)
     - LSB Q

Output slot s carries the sidebands of input slot s after the fixed latency of Levice-2SB specification, section Lane pipeline and latency, and ``spec_out_frame`` is ``spec_in_frame`` delayed by the same number of cycles.
The outputs never carry -128.
``spec_out_data`` and ``spec_out_frame`` stay 0 from the assertion of ``rst_core_n`` until the first locked spectrum leaves the block.
The inputs are ignored during the coefficient clear.


AXI4-Lite port
==============

The AXI port runs on clk_axi and is reset by ``rst_axi_n`` through its synchronizer.
Addresses are 14-bit byte addresses, and the two low bits are ignored.

- The port handles one transaction at a time.
- A write is accepted only when AWVALID and WVALID are both high.
  AWREADY and WREADY then rise together for one cycle.
- A write is presented when AWVALID and WVALID are both high.
  If a write and a read are presented in the same cycle while the port is idle, the write goes first and the read is accepted after the write's response has been taken.
- BVALID and RVALID, with their response and data, stay until BREADY or RREADY is high.
- A new request is accepted no earlier than the cycle after the previous response was taken.
- While the AXI side is in reset, AWREADY, WREADY, ARREADY, BVALID and RVALID are 0 and nothing is accepted.
  A transaction open at the reset gets no response.
- CONTROL and BRIDGE_STATUS are local to the AXI side and answer without the core, with BVALID or RVALID high in the cycle after the handshake.
  Coefficients, STATUS and the counters go through the bridge and answer when the core has done the access, within 32 clk_core cycles of the later of the handshake and the end of any wait that section Where requests meet gives, outside a clock switch.
- Errors answer SLVERR with read data 0, and an erroneous write changes nothing.


Register map
============

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 18 14 12 40

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000 + 4g
     - COEF_U[g]
     - RW, bridge
     - 0 after the clear
     - cu of global bin g (0 to 1023), lane g mod 4, lane bin g div 4
   * - 0x1000 + 4g
     - COEF_L[g]
     - RW, bridge
     - 0 after the clear
     - cl of global bin g
   * - 0x2000
     - CONTROL
     - RW, local
     - 0 (``rst_axi_n``)
     - calibration enable and step
   * - 0x2004
     - STATUS
     - RO, bridge
     - see fields
     - sequencer state
   * - 0x2008
     - UPDATE_COUNT
     - RO, bridge
     - 0 (``rst_core_n``)
     - updates run, 32-bit, wrapping
   * - 0x200C
     - RESYNC_COUNT
     - RO, bridge
     - 0 (``rst_core_n``)
     - resync events, 32-bit, wrapping
   * - 0x2010
     - BRIDGE_STATUS
     - RO, local
     - 0 (``rst_axi_n``)
     - the core's state as the AXI side sees it
   * - other addresses from 0x2000 to 0x3FFF
     -
     -
     -
     - SLVERR, read data 0, write ignored

A write to a read-only register is ignored and answers SLVERR.

Coefficient word
----------------

.. list-table:: COEF_U[g] and COEF_L[g]
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - I
     - two's complement, 14 fraction bits
   * - 31:16
     - Q
     - two's complement, 14 fraction bits

Coefficient writes honour WSTRB byte by byte.

CONTROL
-------

.. list-table:: CONTROL (0x2000)
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - function
   * - 0
     - CAL_ENABLE
     - RW
     - 0
     - calibration enable
   * - 1
     - WALSH_SWAP
     - RW
     - 0
     - from release 1.3: exchange the two Walsh states before the lanes (read 0 and write ignored in 1.2 and earlier)
   * - 12:8
     - STEP
     - RW
     - 0
     - LMS step shift, 0 to 31
   * - all others
     -
     - RO
     - 0
     - read 0, writes ignored

Byte strobes are honoured (WSTRB[0] for CAL_ENABLE and WALSH_SWAP, WSTRB[1] for STEP).
Every write of CONTROL answers OKAY at once, whatever its strobes, and queues the bundle {CAL_ENABLE, WALSH_SWAP, STEP} for the core (WALSH_SWAP from release 1.3).
When the swap takes effect, and what each reset does to it, is given in Levice-2SB specification, section Walsh state swap.
When the bundle takes effect is given in Levice-2SB specification, section Control bundle.

STATUS
------

STATUS is sampled in the core domain when the bridge does the read.
CLK_SEL changes at the edge that registers a clk_sel event, and RUNNING and SPECTRUM one edge later.
Reads wait for the end of the clear, so READY always reads 1.

.. list-table:: STATUS (0x2004)
   :header-rows: 1

   * - bits
     - field
     - reset (``rst_core_n``)
     - function
   * - 0
     - ENABLE
     - 0
     - ``active.enable``
   * - 1
     - CLK_SEL
     - pin value
     - ``clk_sel`` as the sequencer's synchronizer sees it
   * - 2
     - RUNNING
     - 0
     - a Walsh cycle is running
   * - 3
     - SWAP
     - 0
     - ``active.swap``, from release 1.3 (0 in 1.2 and earlier)
   * - 7:4
     - SPECTRUM
     - 0
     - spectrum index in the Walsh cycle, 0 while idle
   * - 8
     - PARITY
     - 0
     - coefficient that the next update steps (0 cu, 1 cl); toggles only at a spectrum 15 whose update runs
   * - 20:16
     - STEP
     - 0
     - ``active.step``
   * - 24
     - READY
     - 0
     - coefficient clear finished
   * - all others
     -
     - 0
     - read 0

BRIDGE_STATUS
-------------

BRIDGE_STATUS is sampled in the cycle of the read handshake.

.. list-table:: BRIDGE_STATUS (0x2010)
   :header-rows: 1

   * - bits
     - field
     - reset (``rst_axi_n``)
     - function
   * - 0
     - CORE_RESET
     - 0
     - ``rst_core_n`` synchronized into clk_axi, 1 while the core is in reset, two clk_axi edges late
   * - 1
     - CORE_READY
     - 0
     - the core's ``ready`` synchronized into clk_axi
   * - all others
     -
     - 0
     - read 0


Lane partition ports
====================

``sbs_lane`` is the hardened lane.
Every port is on clk_core.
The spectral inputs come from the top's distribution registers, and the spectral outputs leave the lane output register, at the edges given in Levice-2SB specification, section Lane pipeline and latency.

.. list-table:: Ports of sbs_lane
   :header-rows: 1
   :widths: 22 6 6 16 50

   * - port
     - dir
     - width
     - reset value
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     -
     - from the top's core reset synchronizer, asynchronous assertion, synchronous release
   * - ``spec_in_data[31:0]``
     - in
     - 32
     -
     - the lane's slot, layout as in section Spectral slot layout
   * - ``spec_in_frame``
     - in
     - 1
     -
     - frame marker of the bin
   * - ``spec_in_walsh[1:0]``
     - in
     - 2
     -
     - Walsh states of the bin's spectrum
   * - ``ctl_acc_restart``
     - in
     - 1
     -
     - spectrum 0, or no Walsh cycle running
   * - ``ctl_acc_odd``
     - in
     - 1
     -
     - odd spectrum
   * - ``ctl_update_u``
     - in
     - 1
     -
     - update cu of this bin
   * - ``ctl_update_l``
     - in
     - 1
     -
     - update cl of this bin
   * - ``ctl_step[4:0]``
     - in
     - 5
     -
     - active step
   * - ``spec_out_data[31:0]``
     - out
     - 32
     - 0
     - the lane's output slot, 0 until locked
   * - ``spec_out_frame``
     - out
     - 1
     - 0
     - frame marker, 0 until locked
   * - ``coef_req``
     - in
     - 1
     -
     - one-cycle request pulse, the fields below are valid in that cycle
   * - ``coef_write``
     - in
     - 1
     -
     - 1 write, 0 read
   * - ``coef_sideband``
     - in
     - 1
     -
     - 0 cu (USB), 1 cl (LSB)
   * - ``coef_bin[7:0]``
     - in
     - 8
     -
     - lane bin, 0 to 255
   * - ``coef_wdata[31:0]``
     - in
     - 32
     -
     - write data, coefficient word
   * - ``coef_wstrb[3:0]``
     - in
     - 4
     -
     - byte strobes of the write
   * - ``coef_done``
     - out
     - 1
     - 0
     - one-cycle pulse when the access has finished
   * - ``coef_rdata[31:0]``
     - out
     - 32
     - not reset
     - read data, valid with ``coef_done`` and held after
   * - ``ready``
     - out
     - 1
     - 0
     - the coefficient clear has finished since the last reset
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable
   * - ``scan_in[1:0]``
     - in
     - 2
     -
     - the lane's two chains
   * - ``scan_out[1:0]``
     - out
     - 2
     - 0 in RTL
     - connected by the flow

The top raises ``coef_req`` at most once per ``coef_done``, so a lane has one access open at most.
The lane keeps the fields of a request and waits as the memory rules require (Levice-2SB specification, section Memories) before it answers.


Where requests meet
===================

The table lists every case in which two requests can meet on one address or resource, with the outcome.
Where the order is free, the table says so.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - AXI coefficient access and the expected frame start of a spectrum 15
     - The access waits in the bridge from two cycles before that frame start is due at the input port register until 15 cycles after its last flagged bin, or until 15 cycles after it was due where no update runs.
   * - AXI coefficient write and the update of a spectrum 15 whose update runs
     - The AXI value stays until the next update.
   * - AXI coefficient write handed to the lane before that wait
     - The update reads the written value and steps from it.
   * - AXI coefficient read and the update
     - The read waits likewise and returns the value after the update, the new one for updated bins and the old one for bins after a cut.
   * - AXI coefficient access and the coefficient clear
     - The access waits until the clear has finished, then returns or writes normally.
   * - AXI coefficient write and a port A read of the same address
     - The write is delayed by one cycle. It then goes even if port A reads that address again, as under frame starts in consecutive cycles, and the bin of that cycle is formed with the old word. Nothing else is seen at the ports but the latency.
   * - AXI coefficient read and a port A read of the same address
     - Both go in the same cycle.
   * - AXI write and AXI read presented in the same cycle
     - The write goes first.
   * - CONTROL write during a Walsh cycle
     - Takes effect at the first frame start of the next Walsh cycle. A disable that reaches the core before the frame start of spectrum 15 also stops the current cycle's update.
   * - WALSH_SWAP write during a Walsh cycle (release 1.3)
     - The lanes keep the cycle's states as they are until the next spectrum 0, whose first bins already take the new value. A bundle within 16 clk_core cycles of that frame start may reach either cycle, so the order is free there.
   * - WALSH_SWAP set and a resync
     - The resync drops the cycle, and the next cycle start takes the pending value.
   * - WALSH_SWAP set and an AXI reset alone
     - CONTROL reads 0 at once. The lanes keep the swap until the reset bundle has reached ``active`` at a spectrum 0.
   * - WALSH_SWAP set and a core reset alone
     - STATUS.SWAP and the lanes' swap are 0 from the reset until the resent CONTROL bundle reaches ``active`` at a spectrum 0. CONTROL keeps its value.
   * - Two CONTROL writes in quick succession
     - The core ends with the newer value. Bundles never overtake each other.
   * - CONTROL bundle and a coefficient or core register access, both waiting
     - The bundle goes first.
   * - CONTROL write while the core is in reset
     - OKAY. The value is sent to the core as soon as its clear has finished.
   * - CONTROL or BRIDGE_STATUS access while the core is in reset or clearing
     - Served at once.
   * - Coefficient access or STATUS or counter read while BRIDGE_STATUS[0] is 1
     - SLVERR, read data 0, write ignored.
   * - Coefficient access or STATUS or counter read during the clear (BRIDGE_STATUS[0] is 0, the core not ready)
     - Waits until the core is ready.
   * - Access open (sent to the core, or waiting for it) when the core is reset
     - SLVERR, read data 0. A write may already have reached the SRAM, and the clear then overwrites it.
   * - Access in the first cycle after ``rst_core_n`` rises
     - SLVERR while BRIDGE_STATUS[0] still reads 1, otherwise it waits until the core is ready. The CONTROL bundle goes first.
   * - Any request while the AXI side is in reset
     - Not accepted.
   * - Coefficient write in flight when the AXI side is reset
     - A write already issued to the SRAM finishes and one still waiting, in the bridge, is dropped. No other address is ever written, and no response is given.
   * - Access in the first cycle after the AXI side leaves reset
     - Accepted. A bridged access waits until the CONTROL bundle with its reset value has gone.
   * - AXI reset after the frame start of a spectrum 15 whose update runs
     - The update finishes, because it is decided at that frame start, where PARITY also toggles. The reset bundle reaches ``active`` only at the next spectrum 0, so the next Walsh cycle runs with calibration off unless CONTROL is written again before that frame start.
   * - AXI reset and core reset together
     - Each side behaves as for its own reset. The bundle goes once both sides are ready.
   * - Clock switch while an access is open
     - The access finishes after clk_core resumes.
   * - BRIDGE_STATUS or STATUS read while the state it shows changes
     - Returns the old or the new state. The order is free.
   * - Frame start during the clear
     - Ignored.
