Release 1.2: closing the full run's misses
==========================================

The full run of runs/signoff-6.rst left four misses: an antenna net in the lane, four clock buffers over their fanout limit in the top, shift-mode removal and hold at the AXI side of the top, and one boundary setup path in flat timing.
Each fix below was tried on that run's databases, in scratch folders, before the clean run of commit bde85cb.

Lane antenna net
----------------

The address net into ``u_acc0/u_macro/A_ADDR[3]`` runs on Metal3 for 322 um along the SRAM's lower edge.
repair_antennas put each diode next to the pin, and the legalizer then moved it about 300 um to the next free site, beside the repeater ``wire13005``.
The router reached those diodes through a Metal3 bridge, so they never joined the Metal3 run at the pin.

The rounds now call ``repair_antennas_routed`` (flow/common/macro_pin_diodes.tcl).
It puts an ``sg13g2_antennanp`` on the row in front of each SRAM pin that the check names, legalizes only the new cells and routes their nets again.
An input that a repair has left over its ratio gets the drive-8 twin of its cell, because the ratio counts against the gate's area (buf_2 0.2132 um², buf_8 0.7254 um²).
The procedure was run in a session of its own on the lane of the full run's second round:

.. code-block:: text

    repair_antennas_routed: pass 0, 1 nets over their ratio
    macro_pin_diodes: ANTENNA_MACRO_u_acc0_u_macro_A_ADDR_3_ on net11375 at (453.555, 1251.18) for u_acc0/u_macro/A_ADDR[3]
    repair_antennas_routed: pass 1, 1 nets over their ratio
    ...
    repair_antennas_routed: pass 1, 1 nets over their ratio
    larger_gates: wire13005 from sg13g2_buf_2 to sg13g2_buf_8 for wire13005/A
    repair_antennas_routed: pass 2, 0 nets over their ratio

After the first pass, the SRAM pin was clean and ``wire13005/A`` was left at a Metal2 ratio of 297.08.
That is 306 um of Metal2 in the macro corridor, and two more repair_antennas passes, each adding one diode, did not mend it.
The lines after the dots come from a second session, which started from the first one's database once the gate swap had been added.
The lane's timing after these edits was not read. The clean run's rounds time it.

Lane port paths and flat timing
-------------------------------

Flat timing of the full run missed setup by 0.057 ns from ``scan_in[5]`` into ``u_lane2/u_coef_u/b_read_data[9]``.
The downsizing stage had taken the lane's ``scan_in1`` port buffer from buf_2 to buf_1 and the wire buffer after it from buf_8 to buf_2.
The lane alone met its port budget, with its constraints' driving cell in front of the port. At the top, the real driver was an ``sg13g2_buf_1`` whose output slew was 0.457 ns, and the port buffer's delay rose to 1.27 ns.
The 832 cells between the lane's ports and its first or last registers now keep their size in the downsizing.

Top clock fanout
----------------

The top's tree builder places no buffer on an H-tree level whose segment is shorter than the buffer distance.
Under the south taps 0 and 3 (128 registers each), levels 2 to 4 got none, so each level-1 buffer drove the 16 buffers of level 5.

.. code-block:: text

    fail fanout/wide/slow_1p08V_125C: 4 pins over; worst clkbuf_1_0_0_clk_core_south_tap0/X 16 (at most 8), ...

flow/top/clock_fanout.tcl splits each such buffer before the balance. The loads are cut in halves along their wider spread, and the second half gets a copy of the buffer on the same input.
The tree step was run again on the full run's placed top, and its database then had no pin over the limit (report_check_types -max_fanout).

Top hold at the AXI side
------------------------

The top's rounds time both corners in one session.
In that session, the port budgets' reference register (at_mean_arrival) is another one than in a session of one corner, as sign-off runs it.
The reset input ``rst_axi_n`` into ``u_axi_reset_sync`` read +0.163 ns of hold in the round and -0.121 ns in the shift-mode check at the slow corner, so the rounds repaired nothing there.
Each check of a round now lists its endpoints under the hold margin, and the next round puts ``sg13g2_dlygate4sd1_1`` cells in front of each one until its hold in the round's session has risen by the amount that the check missed, plus 0.02 ns.
A fourth round was run on the full run's third round, in shift mode, with the lists of that round's checks:

.. code-block:: text

    hold list: u_axi_reset_sync/u_sync/stage[0]$_DFF_PN0_/RESET_B missed by 0.121 ns, 3 delay cells, hold slack here 0.163 to 0.379 ns
    hold list: u_bridge_axi/u_ack_sync/stage[0]$_DFF_PN0_/D missed by 0.009 ns, 2 delay cells, hold slack here 0.224 to 0.374 ns

.. list-table:: Top checks, worst hold slack (ns), full run's third round and the fourth round
   :header-rows: 1

   * - mode and corner
     - third round
     - fourth round
   * - shift, slow
     - -0.121
     - +0.233
   * - shift, fast
     - -0.069
     - +0.071
   * - wide, slow / fast
     - +0.245 / +0.072
     - +0.244 / +0.074
   * - narrow, slow / fast
     - +0.245 / +0.072
     - +0.244 / +0.074

Setup in wide mode at the slow corner went from +0.085 to +0.084 ns.
The fourth round still counted the four fanout pins, because its database predates the tree fix.
The round's antenna repair with the shared procedure found one net over its ratio in its first pass and none in its second.

Sign-off of the full run's top
------------------------------

``signoff run signoff/top.toml`` on the third round's top (scratch output folder) gave:

.. code-block:: text

    SIGNOFF FAIL top (not signed off): 27 passed; failed: slack, electrical, levels, record; not applicable: frozen, rebuilt, faults

The slack and electrical items were the hold and fanout misses above.
The levels check failed because the lane's report was FAIL, and the record check failed against release 1.1's figures.
Every layout check passed (drc, lvs, antenna, grid, ir and placement).
