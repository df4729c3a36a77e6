Flow timing against sign-off
============================

The lane's last closure needed three post-route rounds on sign-off's own extraction, one of them chosen by hand, because the flow's timing did not agree with sign-off's.
On the lane of record the flow's final report read 0.41 ns of setup in wide mode where sign-off read 0.193 ns.
On the lane's base variant it had read -0.04 ns where sign-off read -0.62 ns at ``u_coef_u/u_macro/B_DIN[24]`` (runs/lane-closure-2.rst).
0.218 ns of that gap was the setup uncertainty on the SRAM clock pins, which the flow's constraints dropped until commit 78aafd0, and the rest is of the size that the capacitance factor below gives (0.16 to 0.36 ns at the lane's endpoints here); the base variant's sign-off timing was not run, so that split is not measured.

Cause
-----

Both levels are extracted by OpenRCX with the kit's rules, in the flow's final report as in sign-off, and the two raw SPEF files are the same net for net (38,405 nets on the lane).
Sign-off then writes the slow corner's SPEF with ``*C_UNIT 1.12 PF`` and the fast corner's with ``*C_UNIT 0.88 PF``, so every capacitance counts 12% more at slow and 12% less at fast.
The flow read its extraction at 1.0 at both corners, and its estimates before routing (the platform's layer RC) likewise.
The round's closing report had a second gap of its own: the nets that it had routed again kept no parasitics, so the timer took them without wire.

Fix
---

- The flow's estimates take the corner factor (``flow/common/layer_rc.tcl``, the flow's ``LAYER_PARASITICS_FILE``), from placement on.
- Each post-route round extracts its input with the kit's rules in a session of its own (``flow/common/extract_db.tcl``) and reads it at each corner with sign-off's factor (``flow/common/extract.tcl``).
  In the round's own session extraction had broken the router's later steps (DRT-1010 on untouched nets).
- Each round extracts its result again before it judges it, so the status that it writes is the one that sign-off will read.
- The rounds end by themselves: the lane's at the first result with 0.05 ns of setup and hold and no slew, load or fanout violation, at most four rounds (``make lane-eco``); the top's at the first result that every mode meets at both corners, each mode and corner in a session of its own, at most three rounds (``make top-eco``).

Correlation
-----------

``flow/correlation/correlate.py`` takes sign-off's ten worst endpoints of wide mode from its own slack list, and times the same database in OpenROAD, one corner a session, with the extraction read at 1.0 (the flow before) and with the corner factor (the flow now).
The databases are the lane and the top of record of commit b8a134c, against the sign-off runs of runs/signoff-2.rst.
With the factor the flow reads sign-off's slack at every endpoint to the picosecond.

.. list-table:: Lane, setup slack at the slow corner (ns)
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow before
     - flow now
   * - ``u_update/g_path[0].u_product/g_split.imag_imag_high[17]$_DFF_P_/D``
     - +0.193
     - +0.504
     - +0.193
   * - ``u_coef_u/u_macro/B_MEN``
     - +0.202
     - +0.409
     - +0.202
   * - ``u_update/g_path[0].u_product/g_split.imag_imag_high[14]$_DFF_P_/D``
     - +0.215
     - +0.507
     - +0.215
   * - ``u_coef_u/u_macro/B_ADDR[7]``
     - +0.258
     - +0.529
     - +0.258
   * - ``u_update/g_path[0].u_product/g_split.imag_imag_high[16]$_DFF_P_/D``
     - +0.259
     - +0.538
     - +0.259
   * - ``u_coef_l/u_macro/A_MEN``
     - +0.277
     - +0.440
     - +0.277
   * - ``u_update/g_path[0].u_product/g_split.real_imag_high[16]$_DFF_P_/D``
     - +0.298
     - +0.582
     - +0.298
   * - ``u_accumulate/record_write[44]$_DFF_P_/D``
     - +0.301
     - +0.664
     - +0.301
   * - ``u_update/g_path[0].u_product/g_split.real_imag_high[14]$_DFF_P_/D``
     - +0.307
     - +0.589
     - +0.307
   * - ``u_coef_u/u_macro/B_ADDR[6]``
     - +0.325
     - +0.544
     - +0.325

.. list-table:: Lane, hold slack at the fast corner (ns)
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow before
     - flow now
   * - ``u_coefficient_port/access_mask[23]$_DFFE_PP_/D``
     - +0.052
     - +0.045
     - +0.052
   * - ``u_coefficient_port/access_data[2]$_DFFE_PP_/D``
     - +0.053
     - +0.046
     - +0.053
   * - ``input_update_upper$_DFF_PN0_/D``
     - +0.054
     - +0.054
     - +0.054
   * - ``u_update/g_path[1].coefficient_delay[5][26]$_DFF_P_/D``
     - +0.089
     - +0.084
     - +0.089
   * - ``u_update/g_path[1].coefficient_delay[4][31]$_DFF_P_/D``
     - +0.092
     - +0.088
     - +0.092
   * - ``u_former/u_lower_product/g_split.imag_imag_low[18]$_DFF_P_/SCD``
     - +0.098
     - +0.095
     - +0.098
   * - ``u_coefficient_port/access_data[29]$_DFFE_PP_/D``
     - +0.099
     - +0.094
     - +0.099
   * - ``data_delay[0][125]$_DFF_P_/D``
     - +0.101
     - +0.098
     - +0.101
   * - ``u_coef_l/b_read_data[18]$_DFF_P_/SCD``
     - +0.102
     - +0.100
     - +0.102
   * - ``forward_lower_data[3][22]$_DFF_P_/SCD``
     - +0.104
     - +0.101
     - +0.104

.. list-table:: Top, setup slack at the slow corner (ns)
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow before
     - flow now
   * - ``u_spectral_port/in_data[16]$_DFF_P_/D``
     - +0.771
     - +0.782
     - +0.771
   * - ``u_spectral_port/in_data[20]$_DFF_P_/D``
     - +0.775
     - +0.786
     - +0.775
   * - ``u_spectral_port/in_data[22]$_DFF_P_/D``
     - +0.777
     - +0.787
     - +0.777
   * - ``u_spectral_port/in_data[14]$_DFF_P_/D``
     - +0.781
     - +0.791
     - +0.781
   * - ``u_spectral_port/in_data[25]$_DFF_P_/D``
     - +0.782
     - +0.791
     - +0.782
   * - ``u_spectral_port/in_data[7]$_DFF_P_/D``
     - +0.782
     - +0.792
     - +0.782
   * - ``u_spectral_port/in_data[18]$_DFF_P_/D``
     - +0.782
     - +0.792
     - +0.782
   * - ``u_spectral_port/in_data[17]$_DFF_P_/D``
     - +0.784
     - +0.794
     - +0.784
   * - ``u_spectral_port/in_data[10]$_DFF_P_/D``
     - +0.786
     - +0.796
     - +0.786
   * - ``u_spectral_port/in_data[19]$_DFF_P_/D``
     - +0.788
     - +0.797
     - +0.788

.. list-table:: Top, hold slack at the fast corner (ns)
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow before
     - flow now
   * - ``u_bridge_axi/held_wdata[28]$_DFFE_PP_/D``
     - +0.044
     - +0.048
     - +0.044
   * - ``u_bridge_axi/held_wdata[29]$_DFFE_PP_/D``
     - +0.047
     - +0.052
     - +0.047
   * - ``u_bridge_axi/held_wdata[7]$_DFFE_PP_/D``
     - +0.049
     - +0.054
     - +0.049
   * - ``u_bridge_axi/held_wdata[4]$_DFFE_PP_/D``
     - +0.049
     - +0.054
     - +0.049
   * - ``u_bridge_axi/held_wdata[2]$_DFFE_PP_/D``
     - +0.050
     - +0.056
     - +0.050
   * - ``u_bridge_axi/held_wdata[8]$_DFFE_PP_/D``
     - +0.051
     - +0.055
     - +0.051
   * - ``u_axi_regs/control_step[1]$_DFFE_PN0P_/D``
     - +0.052
     - +0.058
     - +0.052
   * - ``u_bridge_axi/held_wdata[5]$_DFFE_PP_/D``
     - +0.053
     - +0.058
     - +0.053
   * - ``u_axi_regs/control_step[0]$_DFFE_PN0P_/D``
     - +0.053
     - +0.059
     - +0.053
   * - ``u_bridge_axi/held_wdata[16]$_DFFE_PP_/D``
     - +0.055
     - +0.061
     - +0.055

Not checked here: modes other than wide (the rounds judge them; see ``flow/top/eco_check.tcl``), and the placement estimate against the extraction.
On the lane of record the placement estimate read 0.69 ns at ``imag_imag_high[17]`` with the slow factor (0.85 ns without it) where the extraction read 0.19 ns, since the routed net detours, so the rounds after routing stay part of the flow.
