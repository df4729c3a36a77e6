Top ECO, one mode a session
===========================

The top's ECO used to time the flow's constraints and the shift mode in one OpenSTA session.
``set_mode shift`` renamed the default mode there, so both sets of constraints landed in one mode and the hold repair was judged on merged constraints, and the script cleared the sign-off helper's record of referenced ports to read the second SDC.
The shift mode also held ``scan_en`` at 1, so capture at clk_scan was not timed at the top.

Change
------

- ``constraints/top_shift.sdc`` leaves ``scan_en`` free, as the lane's shift mode does.
- A round repairs in one mode: the flow's own constraints (``top_flow.sdc``) in the first round, then the mode whose check missed by most.
- After each round every mode is checked at the slow and the fast corner, each in a session of its own with one corner loaded (``flow/top/eco_check.tcl``), on the routed result extracted with sign-off's rules and corner factor.
- The rounds end when all six checks meet 0.05 ns of setup and 0.04 ns of hold with no slew, load or fanout violation (antenna diodes aside), at most three rounds.

Trial on the routed top of commit b8a134c
------------------------------------------

``make top-eco TOP_ECO_WORK=build/top_eco_test`` at commit a86c11b, from the routed top that the ECO of record started from.

.. list-table:: Checks after each round (ns)
   :header-rows: 1

   * - round
     - repaired in
     - changes
     - wide, hold slow / fast
     - narrow, hold slow / fast
     - shift, hold slow / fast
     - setup, worst
   * - 1
     - flow constraints
     - 1 clock delay buffer out, 15 hold buffers, 85 nets routed again
     - +0.229 / +0.056
     - +0.229 / +0.056
     - **-0.042** / **+0.022**
     - +0.771 (wide, slow)
   * - 2
     - shift
     - 2 hold buffers, 33 nets routed again
     - +0.229 / +0.056
     - +0.229 / +0.056
     - +0.196 / +0.067
     - +0.770 (wide, slow)

The first round's shift miss was the removal check of ``rst_axi_n`` at the AXI reset synchronizer (``u_axi_reset_sync/u_sync/stage[0]``, -0.042 ns at slow).
In shift mode the reset pins are timed against clk_scan from the mean arrival of the clock, and taking the clock buffer out moved that mean.
The flow's constraints do not time the reset pins against a clock, so only a shift-mode round could see it, and the second round fixed it with two hold buffers.
The result of this trial is not the top of record; the clean build repeats the rounds on its own routed top.
