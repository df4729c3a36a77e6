========================
Levice-2SB specification
========================

Levice-2SB is the sideband-separating back end of the radiometer's spectrometer.
It takes the two IF spectra of the spectrometer, 1,024 bins each, and returns the upper and lower sideband of every bin.
Each sideband of each bin has its own complex coefficient, and an LMS loop keeps the coefficients calibrated against a phase-switched tone while the data streams.

The spectrometer sends four bins per clk_core cycle, so a spectrum passes in 256 cycles.
Bin 4k+s goes to lane s, and each of the four identical lanes (``sbs_lane``) keeps its 256 bins in its own SRAMs.
The top (``sbs_top``) holds the port registers, the distribution of bins and controls to the lanes, the Walsh and update sequencer, the clock selection, the AXI4-Lite register port and the bridge that carries coefficient and control traffic between clk_axi and clk_core.

The latency is fixed in every mode and state, and there is no stall and no back pressure.
The ports, the slot layout, the register map and the outcome wherever requests meet are given in Levice-2SB interface.

The number of complex multipliers of the LMS step per lane is set by ``UPDATE_MULTIPLIERS`` in ``sbs_pkg`` (planned 2, 1 allowed). Release 1.0 was built with 2 and release 1.1 with 1.
``sbs_lane`` takes its default from the package, the top instantiates the lanes without a parameter override, and the testbench never overrides it.


Data formats
============

- IF samples and sideband outputs are 8-bit two's complement, I and Q.
- Coefficients are 16-bit two's complement, I and Q, with 14 fraction bits (value/16384, from -2 to +1.99994).
  In a 32-bit word (SRAM and AXI) I is in bits 15:0 and Q in bits 31:16.
  For example, -j is the word 0xC0000000.
- Accumulators are 12-bit two's complement, I and Q.

Rounding, saturation and the clamp used below are defined as follows, with ``>>`` an arithmetic shift::

    round(v >> k) = (v + 2^(k-1)) >> k      for k >= 1 (round half up)
    round(v >> 0) = v
    sat8(v)       = v limited to -127 .. +127
    sat16(v)      = v limited to -32768 .. +32767
    clampm(x)     = x with -128 replaced by -127, in each part

Complex products give I from the real part and Q from the imaginary part::

    c · x        re = c.I*x.I - c.Q*x.Q      im = c.I*x.Q + c.Q*x.I
    a · conj(b)  re = a.I*b.I + a.Q*b.Q      im = a.Q*b.I - a.I*b.Q

The byte layout of the spectral slots is given in Levice-2SB interface, section Spectral slot layout.


Sideband former
===============

For every bin, in every cycle, a lane forms the two sidebands from the IF inputs x1 and x2 and the bin's coefficients cu and cl, separately for I and Q::

    USB = sat8( (x1*2^14 + cu·x2 + 2^14) >> 15 )
    LSB = sat8( (x2*2^14 + cl·x1 + 2^14) >> 15 )

This is (x1 + cu·x2)/2 rounded half up.
The half scale keeps a perfect hybrid (coefficient magnitude near 1) inside 8 bits, and the symmetric saturation means that -128 never leaves the block.
The inputs enter the former as received, -128 included.
The sum ahead of the shift is at most 10,502,144 in magnitude, so it needs 25 bits.

The outputs are computed whether a Walsh cycle runs or not.
They are held at zero only after a core reset, until the lane locks (section Coefficient clear and lock).


Calibration
===========

Walsh demodulation
------------------

The calibration tone is injected in both sidebands, and each copy is phase-switched by its own Walsh function.
The spectrometer sends the two Walsh states with the frame start, and the top takes them there and holds them through the spectrum, whatever ``spec_in_walsh`` carries in the other cycles:

- w0 = ``spec_in_walsh[0]``, the state of the copy in the upper sideband
- w1 = ``spec_in_walsh[1]``, the state of the copy in the lower sideband
- W(w) = +1 for w = 0 and -1 for w = 1

A Walsh cycle is 16 spectra, numbered k = 0 to 15.
Each bin has four complex accumulators, and each adds its term in half of the spectra:

.. list-table:: Accumulators of one bin
   :header-rows: 1
   :widths: 12 16 30 42

   * - accumulator
     - added in
     - term
     - role
   * - ref_u
     - even k
     - W(w0) · clampm(x1)
     - reference for cl
   * - ref_l
     - even k
     - W(w1) · clampm(x2)
     - reference for cu
   * - res_l
     - odd k
     - W(w0) · LSB
     - residue of the upper tone in the lower sideband
   * - res_u
     - odd k
     - W(w1) · USB
     - residue of the lower tone in the upper sideband

The spectra of a cycle treat the accumulators as follows:

- In spectrum 0 the references are loaded with their term (not added) and the residues are loaded with 0.
- In spectrum 1 the residues take their term, which is the same as adding it to the 0 of spectrum 0, and the references keep their value.
- In every other spectrum the pair of that parity adds its term and the other pair keeps its value.

A sum has at most 8 terms of at most 127 in magnitude, so it stays within 1,016 and fits 12 bits.
USB and LSB are already limited to ±127, so only the inputs need ``clampm``.

The 96-bit record of a bin is stored little end first.
acc_0 holds record bits 31:0, acc_1 bits 63:32 and acc_2 bits 95:64.

.. list-table:: Accumulator record
   :header-rows: 1

   * - record bits
     - field
   * - 11:0
     - ref_u.I
   * - 23:12
     - ref_u.Q
   * - 35:24
     - res_l.I
   * - 47:36
     - res_l.Q
   * - 59:48
     - ref_l.I
   * - 71:60
     - ref_l.Q
   * - 83:72
     - res_u.I
   * - 95:84
     - res_u.Q

Why references and residues use different spectra
--------------------------------------------------

If both pairs summed over every spectrum, the sky noise of a sideband would appear in both factors of the LMS product and would no longer average out.
The loop then settles where the sky term balances the tone term, not at the true coefficient.
Take an ideal hybrid with the correct cl = -j, a tone power T and a sky power S in each sideband of the bin, both per spectrum.
Summed over all 16 spectra, the coefficient settles at::

    cl = -j + jS/(8T + S)

With equal tone and sky power this is 11% off.
With the references on the even spectra and the residues on the odd ones, the two factors see independent sky noise and the expected product vanishes at the true coefficient.

This works only if the tone of the other sideband and the sky cancel within each half.
We therefore require that the spectrometer's Walsh functions are zero-mean and mutually orthogonal over the even spectra and over the odd spectra of any 16 consecutive spectra.
A cycle may start at any frame after a resynchronization, so the condition must hold for every starting point.
For example, a w0 sequence with period 4 (+ + - -) and a w1 sequence with period 8 (+ + + + - - - -) meet it.

LMS step
--------

In spectrum 15 each bin whose update flag is set takes one LMS step as it streams past.
The step uses the final sums, including the residue term of spectrum 15 itself::

    cl_new = sat16( cl - round( (res_l · conj(ref_u)) >> step ) )     per part
    cu_new = sat16( cu - round( (res_u · conj(ref_l)) >> step ) )

Here cl and cu are the old values, read for that bin in spectrum 15, and step (0 to 31) is the active step of the cycle.
A product part is at most 2 x 1,016 x 1,016 = 2,064,512 in magnitude, so it fits 22 bits.
From step 22 upwards the correction is 0 for every input and the coefficients do not move.

The accumulators restart with spectrum 0 of the next cycle, so the stream never waits for the step.

Update multipliers and parity
-----------------------------

With ``UPDATE_MULTIPLIERS`` = 1 a lane has one complex multiplier for the step, shared through a multiplexer.
The lane is built with 1, and section Size gives the reasons.
A parity bit in the sequencer chooses the coefficient that steps, cu with parity 0 and cl with parity 1, and the other pair of sums is not used.
The sidebands are therefore updated on alternate Walsh cycles that run an update.

The parity bit is cleared by the core reset.
It toggles at the frame start of a spectrum 15 whose update runs (section Control bundle), after the update flags of that spectrum have been decided.
A cut of that update later in spectrum 15 does not undo the toggle.
A cycle that is dropped before spectrum 15, or whose update does not run because calibration is disabled, leaves the parity as it is.
Otherwise a program that enables single cycles an even number of cycles apart would step cu every time and never cl.
STATUS bit 8 therefore shows the coefficient that the next update will step.

With ``UPDATE_MULTIPLIERS`` = 2 each lane has two complex multipliers, and both coefficients of a bin are updated in every update that runs.
The parity bit then still toggles as above and selects nothing.

The top sends separate flags ``update_u`` and ``update_l`` with every bin and the lane obeys them.
With ``UPDATE_MULTIPLIERS`` = 1 the sequencer never raises both in one cycle, so the lane has no rule for that case.

Control bundle
--------------

Software controls calibration through the CONTROL register (CAL_ENABLE and STEP, see Levice-2SB interface, section Register map).
After every write of CONTROL, and when the core is ready again after a reset, the bridge sends the pair {enable, step} to the core as one bundle, so the two fields never arrive torn.
From release 1.3 the bundle also carries the swap (section Walsh state swap).
The core keeps two copies:

- ``pending`` is the newest bundle received.
- ``active`` is copied from ``pending`` at the first frame start of each Walsh cycle (spectrum 0).

The step and the accumulate and update behaviour of a cycle come from ``active``.
The update of spectrum 15 runs only if ``active.enable`` and ``pending.enable`` are both 1 at that spectrum's frame start.
A disable that reaches the core before the frame start of spectrum 15 therefore stops that cycle's update, and coefficients loaded after the disable stay as loaded.
An enable that arrives during a cycle takes effect with the next cycle.

While calibration is disabled the accumulators still run and no coefficient changes.
While the bridge's AXI half is not ready (section Coefficient bridge) the core takes ``pending.enable`` as 0.
The core keeps taking it as 0 after an AXI reset until the first bundle from the restarted AXI half has arrived.
The stored ``pending`` is not cleared, so a spectrum 0 in that interval still copies the old bundle into ``active``, and STATUS can then show ENABLE = 1 while no update runs.
An update still finishes when an AXI reset comes after the frame start of its spectrum 15, because the decision was taken at that frame start.
The reset bundle reaches ``active`` only at the next spectrum 0.


Walsh state swap
----------------

The front end of one board variant switches the tone copy in the upper sideband with w1 and the copy in the lower sideband with w0.
With the states crossed, each reference is demodulated by the other copy's function, the tone no longer correlates with its residue, and the loop settles on the sky term.
From release 1.3, CONTROL bit 1 (WALSH_SWAP) exchanges the two states before they reach the lanes, so a lane sees (w1, w0) in place of (w0, w1).
Release 1.2 and earlier read the bit as 0 and ignore a write.
From release 1.3 the RTL is rtl/ with the patches in eco/, and the frozen rtl/ is release 1.2's RTL.

The swap travels with the enable and the step:

- The bundle is {enable, swap, step}, sent on the same events as before.
- ``pending.swap`` takes the bundle's swap, and ``active.swap`` is copied from it at each cycle start, as the step is.
- STATUS bit 3 (SWAP) reads ``active.swap``.

The swap holds for a whole Walsh cycle.
The bin in the input port register at the frame start of spectrum 0 already belongs to the new cycle, while ``active`` changes only at the next edge.
The swap that steers a bin's states is therefore the value that ``active.swap`` takes at the edge where the bin leaves the input port register: ``pending.swap`` at a cycle start, else ``active.swap``.
This is the same rule as the restart flag's use of the next spectrum index, so the first bins of spectrum 0 get the new cycle's swap.

The other events follow from the copies:

- A bundle that arrives during a cycle takes effect at the next spectrum 0.
- A resync drops the cycle, and the next cycle start copies ``pending.swap``.
- A core reset clears both copies. The swap stays 0 until the bridge sends CONTROL again once the core is ready.
- An AXI reset alone clears CONTROL, but the core keeps ``pending.swap`` until the reset bundle (swap 0) arrives, and that bundle reaches ``active`` only at the next spectrum 0.
  Unlike the enable, the swap is not taken as 0 while the AXI half is not ready.

The swap changes neither the spectral outputs' latency nor the throughput.
Across a change, spectrum 0 loads the references and clears the residues, so no term of the old states is left in the accumulators.

Walsh and update sequencer
==========================

The sequencer sits in the top's south strip and runs on clk_core.
It sees each bin at the input port register and sends its controls with the bin through the distribution register.

Frames and Walsh cycles
-----------------------

A frame start is ``spec_in_frame`` high in the cycle that carries bins 0 to 3 of a spectrum.
The sequencer is idle after the core reset until the coefficient clear has finished, and the first frame start after that begins spectrum 0 of a Walsh cycle.
From then on, each frame start sets the cycle in which the next one is expected, 256 cycles later.

Resynchronization
-----------------

A resynchronization (resync) is any of these events:

.. list-table:: Resync events
   :header-rows: 1
   :widths: 40 60

   * - event
     - edge at which it is registered
   * - frame start earlier than expected
     - the edge at which the input port register samples that frame start
   * - frame start later than expected
     - the edge at which the input port register samples that frame start
   * - no frame start at the expected cycle
     - the edge at which the expected frame start would have been sampled
   * - change of the synchronized ``clk_sel``
     - the edge at which the last stage of the sequencer's own two-flop synchronizer takes the new value

A late frame start therefore gives two events, the missing frame at the expected cycle and then the late frame itself.
The frame check and the ``clk_sel`` check start when the clear has finished, so the synchronizer settling after a reset is not an event.
Several events at one edge count as one.

A resync drops the Walsh cycle in progress.
That cycle makes no update, and a new cycle begins with spectrum 0 at the next frame start.
A frame start that is itself the event (early or late) is that next frame start and begins spectrum 0 at once.
The same holds for a frame start that arrives at the edge of a ``clk_sel`` event, so an event at the frame start of spectrum 15 turns that spectrum into spectrum 0 of a new cycle, with no update, no count in UPDATE_COUNT and no toggle of the parity bit.

The cut in spectrum 15
----------------------

During spectrum 15 the update has already written some bins when an event arrives, so the update stops at an exact cut.
The bin that enters the input port register at the edge that registers the event is the first bin not updated, in every lane.
Bins before it keep their new coefficients, and it and all later bins keep their old ones.
Since four bins enter at each edge, the cut falls at the same lane bin in all four lanes.
A missing frame start at the expected cycle comes after bin 255 of spectrum 15, so it cuts nothing and that update completes.

The model applies the same rule.
A clock switch outside spectrum 15 leaves the output bit-exact to the model, and one inside it is checked by reading back the coefficients.

Controls sent with each bin
---------------------------

The sequencer registers these controls at edge n+1, together with the distribution register, so they stay aligned with the bin that entered at edge n:

.. list-table:: Per-bin controls
   :header-rows: 1
   :widths: 25 75

   * - control
     - value
   * - ``frame``
     - the bin is bins 0 to 3 of a spectrum
   * - ``walsh[1:0]``
     - the Walsh states sampled with the spectrum's frame start, exchanged while the bin's swap is 1 (release 1.3, section Walsh state swap)
   * - ``acc_restart``
     - spectrum 0 of a cycle, or no cycle running
   * - ``acc_odd``
     - odd spectrum index
   * - ``update_u``, ``update_l``
     - the bin is in spectrum 15, the update runs, the bin is before any cut, and (with one multiplier) the parity selects that coefficient
   * - ``step[4:0]``
     - ``active.step``

While no Walsh cycle runs (after the reset until the first frame start, and after a resync until the next frame start), ``acc_restart`` is 1, ``acc_odd`` is 0 and both update flags are 0.

Counters and status
-------------------

The core keeps two 32-bit wrapping counters, cleared by the core reset:

- UPDATE_COUNT increments at the frame start of every spectrum 15 whose update runs, also when the update is cut later.
- RESYNC_COUNT increments at every edge that registers a resync.

STATUS gives the sequencer's state.
Its fields are listed in Levice-2SB interface, section Register map.


Lane pipeline and latency
=========================

The latency is fixed at 9 cycles.
The bin that the input port register samples at edge n is launched by the output port register at edge n+9, and ``spec_out_frame`` travels with it.

.. list-table:: Pipeline of one bin
   :header-rows: 1
   :widths: 10 55 35

   * - edge
     - stage
     - where
   * - n
     - input port register
     - top, south strip, under its lane
   * - n+1
     - distribution register with the per-bin controls, fan-out of the controls to the outer lanes
     - top, south strip, at the lane's edge
   * - n+2
     - lane input register, bin counter
     - lane band A
   * - n+3
     - port A of all five SRAMs samples the bin counter as address
     - lane
   * - n+4
     - SRAM read data registers, beside each macro
     - lane
   * - n+5, n+6
     - complex multiply, two stages
     - lane band A
   * - n+7
     - add, scale, round, saturate, lane output register
     - lane band A
   * - n+8
     - return transport register
     - top, south strip
   * - n+9
     - output port register
     - top, south strip

The bin counter is 0 in the cycle of a frame and counts up by one otherwise, wrapping at 255.
The SRAM's clock-to-output is about 5.4 ns at the slow corner, so its read data goes straight into a register beside the macro with no logic in front.

Accumulator path
----------------

Port A of acc_0 to acc_2 is read with the same address and at the same edge as the coefficients.
The terms are formed from the inputs and from USB and LSB at n+7, the record register takes the new sums at n+8, and port B writes it at n+9, six cycles after the read.
The next read of the same bin comes 256 cycles later, so no bypass is needed.

LMS path
--------

The final sums (record register, n+8) feed two multiply stages (n+9 and n+10), a shift stage that keeps the rounding bit apart (n+11), and one stage that subtracts with the rounding bit as carry and saturates (n+12).
Port B of coef_u and coef_l writes the result at n+13, 10 cycles after port A read the bin.
The old coefficients, read at n+4 for the sideband, travel along a delay line to the subtraction (about 500 flops per lane).
The update flags travel with the bin.


Memories
========

Each lane holds five ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um, pins on the bottom edge, Metal1 to Metal4 obstructed), twenty in all.
Every one is instantiated through the wrapper ``sram_2p_256x32``, with both ports on clk_core, the BIST inputs tied to 0, A_DLY and B_DLY tied to 1, and the bit mask from the wrapper (all ones for full-word writes, byte masks from the AXI strobes).
A bin's address is its lane bin index, 0 to 255.

.. list-table:: SRAM port usage
   :header-rows: 1
   :widths: 18 22 30 30

   * - SRAM
     - word
     - port A
     - port B
   * - coef_u, coef_l
     - cu or cl of the bin
     - read every cycle for the sideband
     - update writes, the clear, coefficient accesses
   * - acc_0, acc_1, acc_2
     - one third of the accumulator record
     - read every cycle
     - record write every cycle

Port B of a coefficient SRAM
----------------------------

Port B serves, in order of priority:

1. the update write of the LMS step
2. the clear after a reset
3. a coefficient access from the bridge, read or write

A coefficient read uses port B as a read, and its data register also sits beside the macro.
A coefficient write honours the AXI byte strobes through the bit mask.

The macro has no collision handling, so the lane keeps these rules:

- A coefficient write never goes in a cycle in which port A reads the same address.
  The lane compares with the address latched at that edge and delays the write by one cycle.
  In the next cycle the write goes even if port A samples that address again, as it does under frame starts in consecutive cycles.
  Port A of that macro then stays off for the cycle, and the macro holds the word that port A read in the cycle before, the old word of the same address, so the bin of that cycle is formed with the old word.
- A coefficient read may meet a port A read of the same address.
- Coefficient accesses, reads and writes alike, wait from the frame start of a spectrum 15 whose update runs until its last update write has gone, or until the write of the last bin before a cut.
  The lane opens this window when the lane input register takes bin 0 of that spectrum with an update flag set.
  The bridge's core half keeps a coefficient access from two cycles ahead of an expected frame start of spectrum 15 at the input port register, whether its update runs or not, until 15 cycles after the last flagged bin has left the input port register, or 15 cycles after that frame start was due where no update runs, which covers the window, and only then hands it to the lane.
  The lane issues it at once, or one cycle later after a port A read of the same address, so an access that waits is still in the bridge, where an AXI reset drops it.
  An AXI write is thus never overtaken by an update computed from the older value, and the AXI value is the one that stays.
  A write that finished before the window is read by the update, which steps from it.
- During the clear, coefficient accesses wait.

Update writes against port A
----------------------------

The update write of a bin lands exactly 10 cycles after port A read that bin (port A samples at n+3, port B writes at n+13), and normally long before port A reads it again.
A frame start that restarts the bin counter while update writes of spectrum 15 are still in flight breaks that spacing.
This happens with an early frame start, or with the first frame start after a clock switch, when it comes less than 11 cycles after the cut.

The rule is that a port A read of a coefficient returns the new value if that bin's update write lands in an earlier cycle or in the same cycle, and the old value otherwise.
In the cycle in which an update write and a port A read meet on one address, the lane does not enable port A of that SRAM, so the write lands intact, and forwards the written word to the sideband former instead of the read data.
For an early frame start that cuts the update at lane bin c, the bins below c therefore use their new coefficients in the new spectrum if c is 10 or more, and their old ones if c is below 10.
The model applies the same rule cycle by cycle.

The accumulators need no such rule.
Every spectrum that follows a frame start that restarts the bin counter early is spectrum 0, which loads the record without reading it, so the lane does not enable port A of acc_0 to acc_2 for the bins of a restart spectrum.


Coefficient clear and lock
==========================

After the core reset each lane writes zero to every address of coef_u and coef_l through port B, one address per cycle, 256 cycles in all.
During the clear:

- port A of all five SRAMs is disabled,
- ``spec_out_data`` and ``spec_out_frame`` of the lane are 0,
- the spectral inputs are ignored,
- coefficient accesses wait.

``ready`` rises when the clear ends and stays high until the next core reset.
The accumulators are not cleared, since spectrum 0 loads them without reading.

After the clear the lane outputs stay at 0 until the first frame start that reaches the lane input register after ``ready`` has risen.
The lane is locked from that bin on and computes its outputs in every cycle after that, frame or not.
At the top, ``spec_out_data`` and ``spec_out_frame`` are 0 from the assertion of ``rst_core_n`` until the first locked bin reaches the output port register, 9 cycles after that frame start was sampled.

The sequencer starts its first Walsh cycle with the first frame start that the input port register samples after the clear has finished.
The lanes see a bin two cycles after the sequencer, so a frame start within two cycles of the end of the clear can lock the lanes without starting a cycle.
That spectrum then streams with the accumulators held in restart, and the cycle starts with the next frame start.
The testbench keeps its first frame start clear of that window, and reads the start of the first cycle from STATUS or from the first locked spectrum.


Clocks and modes
================

.. list-table:: Clocks in each mode
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - clock
     - source
     - wide
     - narrow
     - shift
   * - clk_wide
     - port, 137.5 MHz
     - 7.2727 ns
     - 7.2727 ns, feeds only the mux
     - running, feeds only the mux
   * - clk_narrow
     - port, 100 MHz
     - 10 ns, feeds only the mux
     - 10 ns
     - running, feeds only the mux
   * - clk_core
     - clock selection output
     - clk_wide
     - clk_narrow
     - clk_scan
   * - clk_axi
     - port, clk_wide/2 outside
     - 14.5454 ns, synchronous 2:1, same phase as clk_wide
     - 14.5454 ns, asynchronous
     - clk_scan
   * - clk_scan
     - port, 25 MHz
     - not used
     - not used
     - 40 ns

The modes are set at the pins:

- wide: ``clk_sel`` = 0, ``test_mode`` = 0
- narrow: ``clk_sel`` = 1, ``test_mode`` = 0
- shift: ``test_mode`` = 1, with ``scan_en`` free, so that both shift and capture are timed at clk_scan

All three modes are timed on one layout.
The testbench uses the same periods (clk_wide 7.2727 ns, clk_narrow 10 ns, clk_axi 14.5454 ns, clk_scan 40 ns).

Clock selection
---------------

The clock selection is a glitch-free multiplexer of clk_wide and clk_narrow followed by a test multiplexer.
Each source has a latch-based clock gate (``sg13g2_lgcp_1``), and the two gated clocks are combined by an OR.

- The wide side requests when ``clk_sel`` is 0 and the narrow side is off.
  The request passes a two-flop synchronizer in clk_wide, whose last flop drives the gate's enable.
- The narrow side works the same way with ``clk_sel`` = 1.
- A side is off when the other side's enable flop, synchronized by two flops into this side's clock, is 0.
- The test multiplexer (``u_clock_select/u_core_test_mux``, a ``sg13g2_mux2_2``) selects clk_scan when ``test_mode`` is 1.
  Its output is the net ``clk_core``, which is the probe point for the pulse check.
- The clk_axi test multiplexer selects clk_scan for the AXI side when ``test_mode`` is 1.

Because the gates are latch-based, every clk_core pulse is a whole source pulse.
A side enables only after the other side's gate is off.

A switch proceeds as follows.
In RTL simulation, where no synchronizer goes metastable, clk_core carries exactly two more rising edges of the old source after ``clk_sel`` changes.
Its first edge of the new source is the fifth edge of the new source after the last old edge.
In silicon each count can be one edge longer.
In RTL simulation the first clk_core edge after the release of ``rst_core_n`` is the third edge of the selected source (in silicon the third or fourth).
The sequencer's own synchronizer registers the change at the second clk_core edge after ``clk_sel`` changes (in silicon the second or third), which is the last old edge in simulation.
The data in the pipeline waits during the pause, and the spectrometer switches on the same select.

``clk_sel`` must stay stable for at least 100 ns after each change, and from 100 ns before to 100 ns after the release of ``rst_core_n``.
Two changes closer together can reach the two sides' synchronizers in different orders and enable both gates at once.

A clk_wide pulse is 3.636 ns high and low, only 36 ps above the pulse-width limit.
The cells from the clock ports to the probe point are chosen for matched rise and fall delays, with at most 6 ps of duty distortion at the slow and fast corners.

Timing constraints
------------------

The clock selection sits in the north strip beside the clock pins, and both functional clocks share one tree after it.
The constraints of each mode hold the other source off by case analysis on ``clk_sel`` and ``test_mode``, and the flow repairs hold with both clocks present.

In wide mode the constraints give clk_axi twice the period of clk_wide and its phase, as the chip's divider does.
The RTL crosses between clk_axi and clk_core only through the bridge's synchronized toggles and held data and never relies on that phase.
In both modes the crossing paths are therefore bounded with ``set_max_delay -ignore_clock_latency`` at one period of the faster clock of the pair (7.27 ns in wide mode, 10 ns in narrow mode) and given a hold false path.
Timed as synchronous paths they would need about 3.5 ns of hold padding each, because the clk_axi tree is much shorter than the clk_core tree.

Each timing exception carries its reason in the constraints.


Resets
======

``rst_core_n`` and ``rst_axi_n`` are asynchronous and active low.
Each is asserted asynchronously at any time and released through a two-flop synchronizer in its own domain.
Both may be asserted together.
In ``test_mode`` the synchronizer outputs follow the raw pins, so scan can control the resets.
The synchronizers of the clock selection and the reset synchronizers are not scanned.

Both levels time the shift mode with ``scan_en`` free, so a capture cycle at clk_scan is timed as well as the shift.
At the top this includes the bridge's crossings, since in test mode both halves of the bridge run on clk_scan.
Their hold is checked there as on any synchronous path, with the clk_axi and clk_core trees each behind its test multiplexer.
Each of the top's ten scan outputs passes an AND gate with ``test_mode``, so it is low outside test mode, as the RTL declares.
Without the gate a chain's last flop, which has no reset, would leave the port unknown after reset until the flop is first written, and the four-state reset simulation showed exactly that on the first routed top.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 16 42 42

   * - event
     - its own domain
     - the other domain
   * - ``rst_core_n`` asserted
     - Both enables of the clock selection and their synchronizers clear at once, each gate finishes its current pulse and clk_core stops.
       The core reset asserts at once and clears the sequencer (idle), the counters, the parity bit, ``pending`` and ``active`` (enable 0, step 0), the lanes' ``ready``, the bridge's core half and the spectral output registers.
     - The AXI half sees the synchronized core reset and the fall of ``ready``.
       Coefficient accesses and core register reads end with SLVERR, and an open one ends with SLVERR.
       CONTROL and BRIDGE_STATUS stay usable.
   * - ``rst_core_n`` released
     - The selected source is enabled through its own synchronizer, and the core reset synchronizer releases the core after two clk_core edges.
       After the clear the core half absorbs the request toggle and ``ready`` rises.
       The lanes lock on the next frame start.
     - The synchronized flag falls.
       Accesses then wait for ``ready``, and the AXI half sends the current CONTROL bundle before any other request.
   * - ``rst_axi_n`` asserted
     - The AXI port accepts nothing and drives AWREADY, WREADY, ARREADY, BVALID and RVALID low.
       CONTROL returns to 0 and the AXI half's ``axi_ready`` falls at once.
       The held request fields keep their values.
     - The core half sees ``axi_ready`` fall through two flops.
       It absorbs the request toggle, drops a request that has not started and lets an SRAM write already issued finish.
       The core takes ``pending.enable`` as 0 and keeps streaming with the last coefficients.
   * - ``rst_axi_n`` released
     - The AXI reset synchronizer releases after two clk_axi edges and the port accepts transfers again.
       The AXI half absorbs the acknowledge toggle for a fixed window (section Coefficient bridge), then raises ``axi_ready`` and sends the CONTROL bundle (enable 0, step 0) as its first request.
     - The core receives the bundle, so calibration stays disabled until software enables it.

Minimum reset lengths
---------------------

``rst_core_n`` must stay low for at least 50 ns:

- The AXI half must see the core reset through its two-flop synchronizer, so that BRIDGE_STATUS shows it and accesses fail instead of waiting.
  A level that lasts three clk_axi periods (43.6 ns) is always captured.
- Each clock gate must finish its current pulse and take the cleared enable, which needs at most one source period (10 ns).
- The core flops need no clock, since the core reset asserts asynchronously.

``rst_axi_n`` must stay low for at least 30 ns, two clk_axi periods (29.1 ns).
Every AXI-side flop resets asynchronously, and the core half learns of the reset through ``axi_ready``, which stays low through the absorb window after the release.
The two periods make sure that at least one clk_axi edge falls inside every AXI reset.

The testbench applies both resets at these lengths.


Coefficient bridge
==================

The bridge carries three kinds of request from clk_axi to clk_core:

- a coefficient access (read or write, sideband, global bin, data and strobes)
- a read of STATUS, UPDATE_COUNT or RESYNC_COUNT
- a control bundle

The AXI half (``bridge_axi``) raises one request at a time by toggling ``req_toggle``, with the request fields held in flops that have no reset.
The fields stay stable while a request is open.
The core half (``bridge_core``) synchronizes ``req_toggle`` with three flops and notes a new request when the synchronized value differs from its own seen copy.
It then does the access, drives the addressed lane's coefficient port (global bin g goes to lane g mod 4 as lane bin g div 4), holds the read data and the error bit in flops without reset, and toggles ``ack_toggle``.
The AXI half synchronizes ``ack_toggle`` with three flops and notes the answer in the same way.

The levels that cross carry two flops:

- into clk_axi, the inverse of the raw ``rst_core_n`` (the core reset flag, which an AXI reset clears to 0) and the core half's ``ready``
- into clk_core, the AXI half's ``axi_ready``

A level therefore arrives no later than a toggle that changed at the same time, so a reset is always seen before the toggle change it causes.

Reset behaviour
---------------

Each half is reset only by its own domain's reset.
The other domain's reset reaches it only as a synchronized level.

An AXI reset alone:

- ``axi_ready`` (reset 0) falls at once and rises 16 clk_axi cycles after the AXI reset synchronizer releases.
- During those 16 cycles, the absorb window, the AXI half copies the synchronized ``ack_toggle`` into its seen copy, which absorbs any stale acknowledge.
- While the core half sees ``axi_ready`` low, it copies the synchronized ``req_toggle`` into its seen copy, drops a request that is waiting and lets an SRAM write that has already been issued finish.
  A coefficient write is therefore either done in full or not at all, and no other address is ever written.
- The core takes ``pending.enable`` as 0 while it sees ``axi_ready`` low, so no update starts. An update already running finishes (section Control bundle).
- After ``axi_ready`` rises, the AXI half sends the CONTROL bundle with its reset value as its first request.

The 16 cycles cover the latest stale acknowledge.
The core half sees ``axi_ready`` low within three clk_core edges, an issued write finishes within two more, and its acknowledge crosses three clk_axi flops.
Even with clk_core paused by a clock switch (up to seven narrow periods) this is over within about 180 ns of the assertion, while the absorb window closes at least 290 ns after it (30 ns of reset, two synchronizer edges and 16 cycles).

A core reset alone:

- The core half is reset, and ``ready`` (reset 0) falls at once and rises when the clear ends.
- At the end of the clear the core half first copies the synchronized ``req_toggle`` into its seen copy, which absorbs any stale request, and then raises ``ready``.
- While the AXI half sees ``ready`` low, it copies the synchronized ``ack_toggle`` into its seen copy, so the acknowledge toggle reset by the core reset is not taken as an answer.
- When ``ready`` rises again, the AXI half sends the current CONTROL bundle before any other request.
  A CONTROL write made during the core reset answers OKAY and takes effect through this resend.

With both resets together each half resets as above, and the bundle goes once both ``axi_ready`` and ``ready`` are up.

Error responses
---------------

The AXI half ends a coefficient access or a core register read with SLVERR (read data 0, write ignored) in these cases:

- the synchronized core reset is high in the cycle after the access's handshake, also while the absorb window runs
- the access is open (sent to the core, or waiting for ``ready``) and the synchronized ``ready`` falls or the synchronized core reset rises before the answer

If the core is out of reset but not ready, because the clear is running, the access waits for ``ready``.

Bundle order and timing
-----------------------

A CONTROL write answers OKAY at once and queues a bundle.
A bundle queued while an access is also waiting goes first.
A newer CONTROL write replaces a queued bundle that has not been sent, so the core always ends with the newest value.

Outside a clock switch, a bundle reaches ``pending`` within 16 clk_core cycles of the latest of its write's response handshake, the answer to the request ahead of it, and the moment the AXI half sees the core ready with ``axi_ready`` up.
A testbench that needs a definite outcome keeps the response handshakes of its CONTROL writes at least that far from the frame starts of spectra 0 and 15.


Partitions and floorplan
========================

The design has two levels.
The lane (``sbs_lane``) is hardened once and placed four times (``u_lane0`` to ``u_lane3``) in a row along the spectral edge, with channels of 30 um (at most 40 um, 30.24 um as built).
Each lane sits right above its own port slot, so no spectral data crosses the die.
The top (``sbs_top``) holds two strips:

- the south strip, about 160 um (162.54 um as built), with the port registers, the distribution and the sequencer
- the north strip, about 100 um (102.06 um as built), with the clock selection, the AXI port and the bridge

Lane
----

The coefficient pair stands in two columns at the sides of band A, and the accumulator SRAMs are stacked above it.
Every SRAM's pin edge faces a logic band.
From south to north:

.. list-table:: Lane floorplan
   :header-rows: 1
   :widths: 28 72

   * - from south
     - contents
   * - band A, 714.42 um, between the coefficient columns
     - spectral ports, input and output registers, sideband multipliers, the coefficient wrappers, the coefficient clear
   * - coef_u, R90, at the west edge of band A
     - pins face east into band A
   * - coef_l, MXR90, at the east edge of band A
     - pins face west into band A
   * - band B, 536.76 um, full width
     - LMS step, accumulator logic of acc_0
   * - acc_0, R0
     - pins face band B
   * - acc_1, MX
     - back to back with acc_0, pins face band C
   * - band C, 211.68 um
     - accumulator logic of acc_1 and acc_2, the coefficient port
   * - acc_2, R0
     - pins face band C
   * - north band, 67.15 um
     - the remaining height, with the coefficient port's access registers under the north pins

The bands are sized by the cell area of the modules that each one holds, and the heights above are those that the floorplan script derived from the synthesis of the lane of record.
Band A reaches band B through open rows, so only the accumulator pair keeps side channels, 73 um wide, which carry the signals between bands B and C and are kept free of cells by placement blockages.
In releases 1.0 and 1.1 the coefficient pair was stacked too, and about 350 nets crossed it in channels of 100 and 74 um.
The LMS step sits in band B because it reads the accumulator records and writes the coefficients, whose port B pins now face band A just below it.
The macro's signal pins lie on Metal2 along one long edge, so the two columns take opposite turns (R90 and the mirrored MXR90) and both pin edges face band A.
The spectral pins sit between the columns.
The lane has the spectral slot and the shared controls on its south edge, and ``clk_core``, ``rst_core_n``, the coefficient port, ``ready`` and the scan ports at the middle of its north edge.

Size
----

The requirements estimate the lane at 18,000 cells and the top at 10,000, and accept one or two update multipliers per lane with two planned.
The limits lock twice each estimate (36,000 and 20,000), because synthesis settings alone move the count by half.
In release 1.0, with two multipliers, the lane had 31,720 cells at synthesis and 39,202 placed, and the top 2,718 at synthesis and 5,227 placed.
In release 1.1, with one, the lane has 24,579 cells at synthesis and 28,507 placed, and the top 2,659 at synthesis and 5,126 placed, so the block places 119,154 cells against the plan's estimate of about 125,000 for one multiplier and the requirements' 82,000.
Sign-off's size check counts the cells without buffers and ties, 23,312 in the lane and 2,451 in the top, against its bars of 54,000 and 30,000 for the locked 36,000 and 20,000.
The lane's count stood far above the estimate because the flow's area script maps for delay.
In release 1.2, mapped for area where the timing allows, the lane has 20,145 cells at synthesis (19,666 without buffers and ties) and 25,727 placed, and the block 107,524 with a top of 4,616 (clean run of commit bde85cb, README).
The planned size of the block is therefore about 107,500 placed cells with one multiplier: the lane's clock tree, hold buffers, ties and repair add about 5,600 cells to its 20,145.
In the first trial a stand-alone Yosys mapping without the flow's area script counted 18,744 cells with two multipliers and 14,116 with one (run record Lane: first synthesis to first GDS), and the estimate compares with those.

The tables give each unit at synthesis, from Yosys ``stat`` on the synthesized netlists of the lane and the top of record, with areas from the kit's typical Liberty.

.. list-table:: Lane units at synthesis, release 1.2 beside release 1.1
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - unit
     - mapping, 1.2
     - cells, 1.2
     - area (um²), 1.2
     - cells, 1.1
     - area (um²), 1.1
   * - sideband former, two complex multipliers (``u_former.u_upper_product``, ``u_lower_product``)
     - area
     - 9,104
     - 105,118
     - 12,766
     - 134,351
   * - sideband former without its multipliers (``u_former``)
     - area
     - 529
     - 5,949
     - 674
     - 7,296
   * - LMS step, complex multiplier (``u_update.g_path[0].u_product``)
     - delay
     - 5,717
     - 61,669
     - 5,717
     - 61,669
   * - LMS step without its multiplier (``u_update``: old coefficient delay line, shift, subtract)
     - delay
     - 1,812
     - 31,049
     - 1,812
     - 31,049
   * - accumulator update (``u_accumulate``)
     - area
     - 1,444
     - 28,361
     - 1,944
     - 32,465
   * - lane level (input register, bin counter, delay lines, write forwarding)
     - area
     - 553
     - 22,667
     - 573
     - 22,744
   * - SRAM wrappers, five (read data registers and ties)
     - area
     - 335
     - 15,776
     - 335
     - 15,786
   * - coefficient port (``u_coefficient_port``)
     - area
     - 620
     - 8,619
     - 712
     - 9,419
   * - coefficient clear (``u_clear``)
     - area
     - 31
     - 664
     - 46
     - 757
   * - standard cells
     -
     - 20,145
     - 279,873
     - 24,579
     - 315,535
   * - SRAM macros
     -
     - 5
     - 481,333
     - 5
     - 481,333

Release 1.1 mapped every unit with the flow's area script, whose delay-biased cover and sizing chase the least delay they can reach, since the script holds no target for the clock period.
Release 1.2 maps every unit with ABC's area mapping (``map -a``) except the LMS step and its multiplier: mapped for area, the multiplier's operand select missed setup at global routing by 0.8 ns (run record Lane area and clock tree).
A mapping of every unit for area would give 18,397 cells and 266,435 um², and ABC's ``amap`` 17,069 cells and 247,278 um², against the estimate of 18,000.
With two multipliers in release 1.0 the lane had 31,720 cells and 402,875 um² at synthesis.
The three complex multipliers take 14,821 cells (74%) and 166,787 um² (60%) of the lane's standard cells in 1.2.

.. list-table:: Lane standard cells at synthesis by kind (cells / um²)
   :header-rows: 1
   :widths: 28 24 24 24

   * - kind
     - release 1.1, flow's area script
     - release 1.2, as built
     - every unit with ``amap``
   * - flops
     - 2,242 / 109,833
     - 2,242 / 109,833
     - 2,242 / 109,833
   * - buffers and inverters
     - 4,050 / 29,814
     - 3,427 / 20,975
     - 3,127 / 17,206
   * - logic at a larger drive than the library's smallest
     - 821 / 9,455
     - 402 / 5,770
     - 0 / 0
   * - other logic
     - 17,448 / 166,302
     - 14,056 / 143,166
     - 11,682 / 120,108
   * - ties
     - 18 / 131
     - 18 / 131
     - 18 / 131

The flow's script spends the difference in its delay-biased cover (about 5,800 more small NAND covers than ``amap``) and in sizing, and the Booth encoders and flops are the same in every mapping (run record Lane area and clock tree).

.. list-table:: Top units at synthesis, lanes not counted
   :header-rows: 1
   :widths: 46 14 18 22

   * - unit
     - cells
     - area (um²)
     - share of cell area
   * - lane distribution, four (``u_lane_distribution0`` to ``3``)
     - 316
     - 14,980
     - 24.2%
   * - spectral port registers (``u_spectral_port``)
     - 262
     - 12,793
     - 20.7%
   * - bridge, core half (``u_bridge_core``)
     - 755
     - 11,587
     - 18.8%
   * - Walsh and update sequencer (``u_walsh_sequencer``)
     - 654
     - 9,760
     - 15.8%
   * - AXI register port (``u_axi_regs``)
     - 508
     - 6,675
     - 10.8%
   * - bridge, AXI half (``u_bridge_axi``)
     - 185
     - 5,080
     - 8.2%
   * - clock selection (``u_clock_select``)
     - 21
     - 588
     - 1.0%
   * - reset synchronizers, two
     - 14
     - 290
     - 0.5%
   * - top level ties and buffers
     - 3
     - 22
     - 0.0%
   * - standard cells
     - 2,718
     - 61,775
     - 100%

Release 1.0 kept ``UPDATE_MULTIPLIERS`` = 2, as planned, and placed 39,202 cells a lane.
Release 1.1 sets it to 1:

- The stand-alone mapping that chose two is not the flow that places the cells. The flow's first synthesis counted 31,720 lane cells with two, and one comes nearer the estimate at every count that the flow gives.
- One multiplier removes one of the LMS step's two paths, the multiplier with its old-coefficient delay line, shift, round and subtract, 7,141 cells and 87,340 um² at synthesis (22%).
- Each coefficient then steps only in every other Walsh cycle that runs an update, and half of the accumulated sums go unused, so a coefficient needs twice as many spectra to converge at the same step.

Outline
-------

Utilization is the area of standard cells and macros over the core area, as OpenROAD reports it, and the lane is planned at 52%.
The lane width is set by the accumulator macros (702.83 um) and a channel on each side, planned at 70 um (about 850 um), built at 100 um (912.48 um) in release 1.0, at 74 um (860.64 um) in release 1.1 and at 73 um (858.72 um) in release 1.2.
The height follows from the area::

    A_lane = (A_cells + 5 x 96,267 um²) / 0.52
    H_lane = A_lane / W_lane

With the estimate of 0.38 mm² of standard cells (scan, clock tree and repair included) and 0.481 mm² of SRAM, A_lane is 1.66 mm² and H_lane is about 1,950 um.
In the estimate the three bands and five macros took 1,735 um of that height, and the rest went to the macro halos.

In release 1.1 the floorplan script takes the 315,535 um² of standard cells at synthesis, adds 32,543 um² for the larger scan twins of 2,242 flops and multiplies by 1.14 for the tree and repair.
The routed lane of 1.0 had grown by 1.18 over its scan netlist, and the shared tie cells were expected to take about 0.04 of that back.
That gives 0.397 mm² of standard cells and a core of 1,688,735 um² at 52%.
With the core 851.04 um wide (74 um corridors), it is 1,984.50 um tall, and the lane is 860.64 x 1,992.06 um.
Of the core height the three bands take 1,205.82 um, the five macros 684.85 um and the north band 67.15 um, and the remaining 26.68 um go to the gaps between macros placed back to back and to the row grid.
With the 1.0 netlist, 70 um corridors overflowed at global routing and 80 um routed, and at 74 um the lane of 1.1 routed globally with no overflow (run record Lane with one update multiplier).
In release 1.0 the same script gave 0.487 mm² of standard cells and a lane of 912.48 x 2,071.44 um with 100 um corridors.

In release 1.2 the script chooses the width itself, as the narrowest on the site grid at which the top's die (four lanes in a row, flow/top/outline.py) reaches 1.6:1, and the channels follow from it.
It takes the 279,873 um² of standard cells at synthesis, adds 32,543 um² for the scan twins and multiplies by 1.22, the growth that the lane of 1.2 showed at global routing with its clock tree and hold buffers.
That gives 0.381 mm² of standard cells and a core of 1,658,617 um², 849.12 x 1,954.26 um, and a lane of 858.72 x 1,961.82 um with 73 um channels.
The plan had expected about 0.30 mm² and a lane of about 810 um with 53 um channels, and the larger cell area keeps the lane near its 1.1 width at 1.6:1.

The die follows from the lanes and the strips::

    W_die = 4 x W_lane + 3 x W_channel + 2 x W_end + 2 x 9.60 um
    H_die = H_lane + H_south + H_north + 2 x 11.34 um

The plan took 30 um channels and 110 um across and 40 um up and down for the end gaps and the edge margins, which gives 3,600 x 2,250 um (about 1.6:1) with the estimate.
As built, the channels and end gaps are 30.24 um, the strips 162.54 um and 102.06 um, and the core sits 9.60 um inside the die edge across and 11.34 um up and down, so the die is 3,605.28 x 2,249.10 um (1.60:1) in release 1.2, and was 3,612.96 x 2,279.34 um (1.59:1) in release 1.1 and 3,820.32 x 2,358.72 um (1.62:1) in release 1.0.
A lane only 12% larger (1.86 mm²) would no longer fit this die, so the floorplan script derives both outlines from the measured area, and the locked cell setting stays at twice the estimate.

.. list-table:: Lane and die outline
   :header-rows: 1
   :widths: 22 14 12 14 19 19

   * - basis
     - standard cells
     - SRAM
     - lane area at 52%
     - lane outline
     - die outline
   * - estimate
     - 0.38 mm²
     - 0.481 mm²
     - 1.66 mm²
     - 850 x 1,950 um
     - 3,600 x 2,250 um
   * - measured after the first synthesis
     - 0.487 mm² (0.403 at synthesis, scan flops, 1.10 for tree and repair)
     - 0.481 mm²
     - 1.86 mm²
     - 872.64 x 2,165.94 um (80 um corridors)
     - 3,660.96 x 2,453.22 um (1.49:1)
   * - measured, corridors of 100 um
     - 0.487 mm²
     - 0.481 mm²
     - 1.86 mm²
     - 912.48 x 2,071.44 um
     - 3,820.32 x 2,358.72 um (1.62:1)
   * - routed lane of release 1.0 (clean run of ef152d3)
     - 0.522 mm² (39,202 cells placed)
     - 0.481 mm²
     - 1.86 mm² core, 53.87% used
     - 912.48 x 2,071.44 um
     - 3,820.32 x 2,358.72 um (1.62:1)
   * - release 1.1, measured after the first synthesis
     - 0.397 mm² (0.316 at synthesis, scan flops, 1.14 for tree and repair)
     - 0.481 mm²
     - 1.69 mm²
     - 860.64 x 1,992.06 um (74 um corridors)
     - 3,612.96 x 2,279.34 um (1.59:1)
   * - routed lane of release 1.1 (clean run of b97ff9a)
     - 0.397 mm² (28,507 cells placed)
     - 0.481 mm²
     - 1.69 mm² core, 52.01% used
     - 860.64 x 1,992.06 um
     - 3,612.96 x 2,279.34 um (1.59:1)

Pins
----

The spectral port has 260 pins on the south edge.
Slot s's 64 pins sit under lane s, and the four control pins (``spec_in_frame``, ``spec_in_walsh[1:0]``, ``spec_out_frame``) sit in the middle.
The order is kept in a committed table, and the flow places the pins from it.
Clocks, resets, ``clk_sel``, the AXI port and the test pins sit on the north edge.

Clock distribution
------------------

The clock selection sits at the middle of the north strip.
clk_core runs along the north strip to the four lane clock pins on their north edges, and down the middle channel to the south strip.
A lane's tree reaches band A after about 2 mm, about the same route as the port registers' branch, so the two arrive close together.
A lane clock pin on the south edge would send the clock down the die and back up, about 5.5 mm, and break the insertion limit.
After the tree, pairs of identical inverters in front of the north tap and the channel driver bring the top's registers into the window in which the lane's registers see the clock, as the lane's timing views give it.
The routed south branch came out slower than that estimate, so the ECO on the routed top extracts it as sign-off does and takes delay pairs out again where that widens the margin to the window.

Inside the lane a trunk of sg13g2_inv_16 runs from the north clock pin to one tap for each group of about 40 registers, grouped by band, and one for each SRAM.
It is a balanced binary tree, so every tap is reached through the same number of inverters, and the tree builder builds only below the taps.
Branches that detour round the SRAMs reach their taps late, so pairs of identical sg13g2_inv_2 are put in front of the early taps until every tap lies within one pair of the latest.
That balance is judged on the placement's wire estimate, and routing moves the taps apart again, so once the routed lane meets its margins the pairs are moved once more on its extraction.
Each tap then gains or loses whole pairs so that the middle of its registers' arrivals comes near one target, which keeps the lane's mean arrival within 20 ps, and a move that would take a path under the tap below 0.10 ns of setup or 0.05 ns of hold is held back.
The same stage reads the lane tree's share of the clk_core phase at every sink: the fall's arrival behind the rise's beyond half a period, less the same at the clock pin's loads.
The trunk's inverters do not see matched loads once routed, and its branches took 12 to 33 ps of the high phase on release 1.5's lane depending on their wires, so a tap whose worst sink loses more than 15 ps gets one or two duty pairs, pairs nearest it turned into an sg13g2_inv_1 followed by an sg13g2_inv_4.
The small first stage rises slower than it falls into the large second one, which lengthens the high phase behind it by 14 to 25 ps at slow and 5 to 8 ps at fast a pair, and the tap keeps at least as many pairs as it has duty pairs.

A clk_wide phase lasts 3.636 ns at the port and must last at least 3.6 ns at every clk_core sink, top and lanes, at the slow and fast corners.
The 36 ps between them are shared out as 6 ps from the clock ports to the probe at the clock selection's output, 10 ps for the top's tree to a lane clock pin or a top register, and 20 ps for the lane's tree.
Buffers spend this budget: at the slow corner a buf_16 or buf_8 delays a fall 4 to 8 ps more than a rise at the tree's light loads, and a buf_2 about 5 ps, while a buf_4 delays the rise 22 to 50 ps more.
Identical inverters in pairs at matched loads delay both edges alike, so the trunks and the delay elements are inverter pairs, the lane's duty pairs take back what its routed trunk loses, and the subtrees below the top's taps use buf_8.


Power
=====

A lane has Metal1 rails, horizontal Metal5 straps that cross the accumulator SRAMs' vertical Metal4 supply pins, and vertical TopMetal1 straps, which are its supply pins.
Lane signals route up to Metal5.

The turned coefficient SRAMs' Metal4 supply pins run east to west, along the Metal5 straps, so TopMetal1 straps over each column reach them through stacked vias.
VDD! covers only the 47 um of the macro next to its pins on some bars and VDDARRAY! the 84 um away from them, so the floorplan script reads the bars from the macro's LEF and places two VDD straps and one VSS strap over each column, clear of the side channels, which together cross every bar.

The top adds horizontal TopMetal2 straps over the whole die, joined to the lanes' TopMetal1 straps and to the strips' own grid, and routes its signals up to TopMetal1.
TopMetal2 lines, straps and rings included, keep 5 um apart where one of them is wider than 5 um and they run side by side for over 50 um (the kit's rule TM2.bR).

Antennas
--------

The antenna ratio is the metal area joined to a gate, summed up the layers, over the gate's area, and its limit is 200.
A layer's metal counts until a diode or a driver is joined to the gate on that layer or below.
OpenROAD's check_antennas does not see the metal inside a hardened block, and it counts a block's output driver on every layer.
An SRAM input's own wire reaches 82.4 of the 200 (the macro's ANTENNAMAXAREACAR), and a lane output's driver is joined to the top's wire only through the lane's own route to its pin, so the top's wire stays undrained up to the highest layer of that route.

Ahead of global routing, ``flow/common/block_diodes.tcl`` therefore gives each signal input of an SRAM in the lane, and of a lane at the top, an sg13g2_antennanp on the row in front of its pin, and each gate that an SRAM or a lane output drives one beside it.
Clock nets get none, so that the trees' phase budget carries no extra load, and nets held by a tie cell get none either.
The antenna repair after global routing and in the post-route rounds adds diodes where check_antennas still finds a net over its ratio.
The kit's antenna deck, copied at run time so that it counts a diode or a driver only from the layer that joins it, then checks the GDS of both levels (``check-antenna-lane``, ``check-antenna-top``).

The static drop is limited to 3% per rail.
The drops of the two levels add, so the limit is shared between them as given in section Budgets.


Scan
====

Scan is inserted by the flow.
The RTL declares the scan ports and drives ``scan_out`` low.
Chains never mix clock domains, and in shift mode both domains run on clk_scan.

.. list-table:: Scan chains
   :header-rows: 1

   * - top port bits
     - chain
     - domain
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - lane 0, two chains
     - clk_core
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - lane 1, two chains
     - clk_core
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - lane 2, two chains
     - clk_core
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - lane 3, two chains
     - clk_core
   * - ``scan_in[8]``, ``scan_out[8]``
     - top
     - clk_core
   * - ``scan_in[9]``, ``scan_out[9]``
     - top
     - clk_axi

The synchronizers of the clock selection and the reset synchronizers are not scanned.

Both levels time the shift mode with ``scan_en`` free, so a capture cycle at clk_scan is timed as well as the shift.
At the top this includes the bridge's crossings, since in test mode both halves of the bridge run on clk_scan.
Their hold is checked there as on any synchronous path, with the clk_axi and clk_core trees each behind its test multiplexer.


Budgets
=======

.. list-table:: Timing, power and size budgets
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - setup uncertainty
     - 3% of the period: 0.218 ns (clk_wide), 0.300 ns (clk_narrow), 0.436 ns (clk_axi), 1.2 ns (clk_scan)
   * - hold uncertainty
     - 50 ps, also at the fast corner
   * - OCV
     - 5% early and late
   * - spectral input and output delay
     - 65% of the period (4.727 ns wide, 6.5 ns narrow), from the mean clock arrival at the registers, minimum 0
   * - AXI input and output delay
     - 40% of clk_axi (5.818 ns), minimum 0
   * - scan input and output delay
     - 50% of the capturing clock
   * - clk_core insertion delay
     - at most 5.1 ns from clk_wide or clk_narrow to every register, lanes included
   * - clk_core skew
     - at most 0.6 ns across all lanes, in both modes
   * - clk_core pulse width
     - at least 3.6 ns high and low at the probe point
   * - static IR drop
     - 2% in a lane plus 1% in the top
   * - cells
     - lane 18,000 and top 10,000 estimated, locked at twice each (36,000 and 20,000) because synthesis settings alone move the count by half, built at 24,579 and 2,659 at synthesis in release 1.1 (31,720 and 2,718 in 1.0, section Size)

The signoff corners are slow (1.08 V, 125 C) for setup and hold, and fast for hold.

Spectral port budget in wide mode
---------------------------------

The 65% port delay leaves 35% of 7.2727 ns, or 2.55 ns, and 2.33 ns after the setup uncertainty.
From that we take:

- OCV on the unshared part of the clock path, about 0.45 ns
- the port register's offset from the mean arrival, up to 0.3 ns
- the register's setup or clock-to-output and the port driver at the slow corner, about 1 ns

This leaves about 0.6 ns for the buffer and the route.
A port register therefore sits within about 100 um of its pin and has no logic in front of it or behind it.
The minimum port delay is 0, and the hold padding that this needs at the port registers is part of the plan.


Verification
============

Model
-----

A bit-exact Python model comes before the RTL.
It implements this document: the formats, the sideband former, the accumulator table, the LMS step, the parity, the control bundle, the sequencer with its resync rules and the exact cut, and the clear and lock.
It writes the test vectors of every bench run and the coefficients expected at readback.

Testbench
---------

The self-checking SystemVerilog testbench instantiates ``sbs_top`` and tests all four lanes where they stand.
It checks every output against the model's vectors, and the fixed latency, in every run.
It does not override parameters or reach inside the design, and all its runs together finish within 40 seconds.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``test=workload``
     - Sustained stream in wide mode over several Walsh cycles with calibration on, bit-exact output and coefficients. Coefficient writes presented with the frame start of spectrum 15 in every lane and sideband, which must wait out the update. cu and cl of the same bins read back with STATUS around each of the last five updates, which step the two coefficients in turn. Prints ``FIGURE spectrum_cycles`` with the measured cycles per output spectrum, against the 256 cycles of a spectrum. Its activity gives the power figure.
   * - ``test=narrow``
     - The same in narrow mode, with step and enable rewritten during the update spectrum, bit-exact. Then calibration enabled for single Walsh cycles two and three cycles apart, with STATUS in every cycle and cu and cl read back around each update, which must alternate.
   * - ``test=switch``
     - Clock switches both ways outside spectrum 15 under traffic, output bit-exact after each switch, RESYNC_COUNT.
   * - ``test=switch_update``
     - Clock switches inside spectrum 15, the cut checked by coefficient readback in every lane, and STATUS after each. An early frame start that cuts an update, followed by the full update of the next cycle, with cu and cl read back on both sides of the cut before, between and after the two updates.
   * - ``test=resync``
     - Early, late and missing frame starts in several spectra, inside spectrum 15 too, the cut by readback, both counters, STATUS. Early frame starts 9, 10 and 11 cycles into spectrum 15, with the next spectrum bit-exact under the forwarding rule.
   * - ``test=axi``
     - Every register written and read back, a coefficient in each lane and sideband, no aliasing, byte strobes, SLVERR cases, handshake order and held responses. At its end, test mode on clk_scan: both test muxes, the reset bypass, AXI access and a Walsh cycle with update.
   * - ``test=collide``
     - Coefficient writes and reads during the update spectrum (the AXI value stays), writes to the address port A is reading, CONTROL writes during a Walsh cycle, a disable during a cycle followed by coefficient loads, accesses during the clear. Disables and enables that reach the core just before and just after the frame start of spectrum 15, with the active enable on and off, and STATUS in every cycle.
   * - ``test=reset_core``
     - ``rst_core_n`` alone at its minimum length in mid-traffic and in each cycle of a transfer between clocks, SLVERR for open and new accesses, CONTROL write during the reset and its resend, the clear, the lock of ``spec_out``, an access in the first cycle after the reset ends. STATUS before and after the reset, with the parity bit cleared, and after the first update that follows.
   * - ``test=reset_axi``
     - ``rst_axi_n`` alone at its minimum length in mid-traffic and in each cycle of a transfer, a coefficient write in flight (done in full or not at all, no other address written), streaming with calibration off, an access in the first cycle after the reset ends, an AXI reset just before a spectrum 15 (no update until a new bundle arrives) and one while a write waits out the update. AXI resets in the middle of two enabled cycles, with CONTROL enabled again before and after spectrum 15, and cu and cl read back to show which cycle updates and which coefficient it steps. An AXI reset 40 cycles after the frame start of a spectrum 15 whose update runs, with cu and cl read back in bins written before, during and after the reset to show that the update finishes on its own coefficient.
   * - ``test=reset_both``
     - Both resets at their minimum lengths, together and overlapping, from a random start state.
   * - ``test=saturation``
     - sat8 at both limits, -128 inputs, accumulator sums at their limit, sat16 in the LMS step with step 0, rounding at half.
   * - ``test=latency``
     - In test mode, where clk_axi is clk_core, coefficient writes of zero swept over the distances around the bin that port A reads, in every lane and sideband: exactly one write of each sweep, the one that meets port A, answers one cycle late. Every AXI response pin during ``rst_axi_n`` and ``spec_out`` during ``rst_core_n`` are checked to be 0.

The patched bench plays its own set of each run, from tests/cases/RUN/swap/.
Besides the swap cases, these sets hold the cases of the mends:

- ``test=axi`` and ``test=narrow``: ``spec_in_walsh`` carries the states only in the frame-start cycle, and 0 or random values in the others, in wide and in narrow mode, bit-exact with coefficient readback after each update.
- ``test=reset_axi``, ``test=axi`` and ``test=resync``: an AXI reset 0 to 3 clk_axi cycles after the handshake of a coefficient write or read that waits for the update window. A write is never done, and the reset bundle reaches ``active`` at the next spectrum 0.
- ``test=reset_axi``: BRIDGE_STATUS after AXI resets of 30, 50 and 70 ns while the core runs, and after a power-up that releases ``rst_core_n`` first. CORE_RESET reads 0 throughout.
- ``test=reset_core``: accesses 2 to 5 clk_axi cycles into a core reset of 60 to 180 ns that starts inside the absorb window after an AXI reset. Each answers SLVERR with data 0, and a write is ignored.
- ``test=resync`` and ``test=reset_axi``: about 200 frame starts in consecutive cycles with coefficient writes of lane bin 0 (lanes 3 and 0, both sidebands in lane 0), each answered within 16 clk_axi cycles, and the same writes with an AXI reset 3 clk_axi cycles after the handshake. The bin's output takes the new word after a landing window of a few cycles, or never after a reset, and after the reset a read and the reset bundle answer within the bound while the frame starts still run.
- ``test=resync``: frame starts in consecutive pairs, with a write of lane 0 bin 0 at each of six handshake phases. Both bins of every pair are formed with one coefficient.

RTL freeze
----------

The RTL of release 1.0 was frozen at commit 4295f68.
Release 1.1 changed it once after that freeze, in commit 0849c8c, for two reasons.
The lane of 1.0 was placed at 39,202 cells against the estimate of 18,000, and one update multiplier, which the requirements accept, comes nearer at every count that the flow gives (section Size).
With one multiplier the parity rule of 1.0 could leave a sideband uncalibrated, and the lane's guard against both update flags could never act (Levice-2SB design review, release 1.1 rows).
So ``UPDATE_MULTIPLIERS`` is 1, the parity toggles only at a spectrum 15 whose update runs, and the guard is removed.
No other function changed.
The RTL of release 1.1 is frozen at commit 0849c8c.
From there on a change to rtl/ needs a reason from a report, a review finding or a failing test, which its commit message names, and coverage runs in CI at both levels.
Changes that the layout needs without changing the function, such as the scan stitching and the scan output gates, are made by the flow and are not RTL changes.
Release 1.2 changes no RTL: the mapping, outline, clock trees and downsizing are the flow's, and the vectors gained one case of the AXI reset without changing the function.
Release 1.3 leaves rtl/ and tb/ as frozen at 0849c8c and adds the Walsh state swap (section Walsh state swap) and four mends at the ports as patches in eco/, which ``make eco-sources`` applies to copies in the build folder, and the ECO below puts them into the routed top.
The mends hold the Walsh states from the frame start, keep a coefficient access that waits for the update window in the bridge, synchronize the core reset flag so that an AXI reset clears it, and judge an access against that flag also in the absorb window. Each follows a failing case of the ECO bench, which its commit message names.
Release 1.4 adds one mend in the lane, in eco/rtl_lane.patch: a coefficient write that meets a port A read of its address goes in the next cycle even if port A reads that address again (section Memories).
It follows a failing case of the bench, which its commit message names.
Since the lane changes, both levels are built by their own flows from the patched copies, and the ECO below is no longer part of the build.

Functional ECO of release 1.3
-----------------------------

Release 1.3's top was made by this ECO. Its scripts (flow/top/eco_swap.tcl, eco_swap_route.tcl and eco_swap_fix.tcl, with signoff/top_swap.toml) stay in the tree, and they run, with their make targets, at commit 4681c0f.
The base top is built by the frozen scripts, and the ECO is a script on its final database (flow/eco.mk at that commit, ``make top-swap``).
No tool computes a functional patch, so the patched RTL is synthesized by the base top's synthesis, and the fan-in cones of the changed registers are copied from that netlist into the database under the patched names.
A cone stops at a start net that carries the same signal, found by random simulation of both netlists and confirmed by an exhaustive check or a SAT proof, and the edited netlist is proved against the patched synthesis before the database is written.
The gates that the change leaves without loads are removed.

Every start cell is locked and dont_touch, and no round that acts on start cells runs (clock pair balance, downsizing, drive swaps for antennas), so repair sizes and buffers only new cells and nets.
The steps are: fill out, new cells placed by their loads and clear of clock wiring on Metal1 and Metal2, each new flop on a clock leaf with a free load under the fanout limit of 8 (reset and scan enable leaves alike) and stitched into its domain's chain, repair of the new nets, routing of the changed nets, antenna diodes on them, fill, and the checks.
The changed nets are routed in a session where every other net is held as fixed wiring, since the router otherwise moves neighbours and the clock trunk.
A last stage, on the extracted routed top, moves the new loads of a start driver that the routing left over its load limit to a new buffer beside that driver, and routes the two nets in the same way.
A start net that crosses a new cell's pins, or that the router names in a violation it cannot mend, is routed again with them, and a clock net never is.

The ECO has its own sign-off configuration (signoff/top_swap.toml) with the top's locked limits, the patched RTL and bench, the patched synthesis as files.synth, and a [frozen] table whose start is the base top of record.
It keeps ports, pins, pin order, outline, placement and clock tree, with the dead gates and the new flops as the only exceptions, and its goals bound the cells added and removed and the nets rerouted by the figures of the first ECO run on the base of record, with no cell moved.

Sign-off
--------

The sign-off command runs at two levels, lane (``sbs_lane``) and top (``sbs_top``), in the modes wide, narrow and shift, at the slow and fast corners with extracted parasitics and 5% OCV.
It runs the bench on the RTL and on the netlists (from random starts), coverage and mutants, equivalence, the clock-domain crossings, timing, the physical checks, the power grid and IR drop, DRC and LVS.
The limits are kept in the locked limits files of each level.
Its antenna check runs check_antennas, which misses the faults of section Antennas, so that item stays open at both levels in signoff/pending, and the strict antenna deck below stands in for it.
Release 1.4 was signed off by one ``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of commit 13d78b3 (run record Sign-off of release 1.4).
It gave SIGNOFF PASS for the lane (29 checks) and the top (30), with setup and hold of +0.145 and +0.090 ns in the lane, +0.724 and +0.069 ns in the top and +0.145 and +0.069 ns flat, and every project script below passed.
Release 1.5 adds the diodes of section Antennas. One ``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of commit 7e79c4d gave SIGNOFF PASS for both levels, with +0.180 and +0.077 ns in the lane, +0.755 and +0.064 ns in the top and +0.180 and +0.065 ns flat, and every project script but one passed (run record Antennas at hardened blocks).
The clk_core phase reached 3.599 ns at a lane register at the slow corner, 1 ps under the limit, so release 1.5 is not signed off.
Release 1.6 adds the duty pairs of section Clock distribution and setup repair in the top's post-route rounds. ``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of commit 1b8220f built the lane and gave SIGNOFF PASS for it (29 checks), with +0.154 and +0.079 ns; it stopped in the top's post-route rounds, and with the mends of commit e564496 the top's rounds and the remaining steps ran on in the same build: SIGNOFF PASS for the top (30 checks), with +0.777 and +0.067 ns, +0.154 and +0.067 ns flat, and the shortest clk_core phase 3.613 ns at slow (run record Lane clock phase).
Since its checks passed in steps and not in one run, release 1.6 is not called signed off.

Project scripts
---------------

The project's own scripts cover what the sign-off command does not measure.
Each fails when it cannot run.

.. list-table:: Project scripts
   :header-rows: 1
   :widths: 24 56 20

   * - script (make target)
     - check
     - limit
   * - flat timing (``check-flat-timing``)
     - links the top's and the lane's final netlists, reads each level's sign-off extraction (the lanes by ``-path``) and times the flat design with the sign-off constraints in wide, narrow and shift at the slow and fast corners, one session a mode and corner. The port budgets count from the top register nearest the mean clock arrival over the top's own registers, as in the top's sign-off, where the lanes are blocks
     - setup at slow, hold at slow and fast, no unannotated net
   * - insertion delay and skew (``check-clock-skew``)
     - from those sessions, the late arrival of clk_core at every register and SRAM clock pin of the four lanes and at the spectral port registers, from clk_wide in wide mode and clk_narrow in narrow mode
     - 5.1 ns insertion, 0.6 ns skew
   * - utilization and channels (``check-outline``)
     - lane utilization on the final lane, channel widths between the lanes and to the core edge on the final top
     - 52% (within 3 points), 40 um
   * - clk_core pulse check (``check-pulse``)
     - Icarus simulation of the routed top with SDF from its database and its sign-off extraction, at the slow and fast corners. Four simulations a corner each carry one lane slot as the routed lane netlist with SDF from the lane's database and extraction, and the other three as the lane's RTL behind the delays of its timing view, so every slot runs as a netlist once (``PULSE_NETLIST_LANES=0123`` puts all four netlists into one simulation, which takes about four hours; ``PULSE_LANE_FORM=rtl`` runs every lane as RTL, for quick work, and is no check of record). Each simulation runs 32 core resets in narrow mode and 32 idle switches at 16 phases, then the switch vectors under traffic, and measures pulse widths at the clock selection's output
     - 3.6 ns high and low, output bit-exact after each switch
   * - scan shift (``check-scan-flush``)
     - shifts a marker, walking bits and a pseudo-random sequence through all ten chains of the routed netlists at once, chain lengths traced from the netlist
     - every bit out, no unknown
   * - four-state reset simulation (``check-reset-x``)
     - Icarus from an all-unknown state through both resets at their minimum lengths, then each reset alone, on the RTL and on the routed netlists, in wide and narrow mode
     - no control output unknown after reset
   * - TopMetal2 spacing (``check-tm2-spacing``)
     - TopMetal2 lines, straps and rings on the final GDS
     - 5 um where one line is wider than 5 um and they run side by side for over 50 um
   * - strict antenna deck (``check-antenna-lane``, ``check-antenna-top``)
     - the kit's antenna deck on the lane's GDS and on the top's with its lanes, with a layer's metal counted until a diode or driver is joined on that layer or below. ``check-antenna-case`` runs it on a bare and a protected gate on a 300 um Metal2 wire (tests/cases/antenna/), in CI
     - no gate marked
   * - duty distortion (``top-check-duty``)
     - rise and fall delay from each clock port to the clock selection's output at slow and fast
     - 6 ps
   * - floorplan and scan targets (``lane-check-floorplan``, ``top-check-floorplan``)
     - the placed lane, and the top placed or final, against utilization, keep-outs, pin sides, macro orientation, chains, routing layers and port register distance. ``make signoff`` runs the top's on the top of record
     - this document
   * - supply connection (``lane-check-supply``)
     - OpenROAD's check_power_grid on every power and ground net of the placed lane, after the database's own global connection rules, and the vias on each supply bar of every SRAM. The grid check joins the bars of one pin through the pin, so a bar without a via passes it
     - every supply shape and pin connected, a via on every bar

The constraints set no slew limit on clock paths, so no clock-path slew script is needed.
The sign-off command's clocks check judges the slew at every clock pin.
``make signoff`` rebuilds both levels from the patched copies of rtl/ and tb/ and runs the sign-off command and every script above, and fails unless each level gives SIGNOFF PASS and every script passes.
