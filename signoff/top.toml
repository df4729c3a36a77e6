include = "signoff/top.limits.toml"
design = "designs/top.json"
patience = 4

[vars]
lane_views = "build/top/lane_views"
top_results = "build/top_eco/results/ihp-sg13g2/sbs_top/record"
lane_gds = "build/lane/results/ihp-sg13g2/sbs_lane/record/6_final.gds"

[files]
synth = "build/top/results/ihp-sg13g2/sbs_top/base/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "sbs_lane"
lef = "$lane_views/sbs_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/sbs_lane_slow.lib", typical = "$lane_views/sbs_lane_typ.lib", fast = "$lane_views/sbs_lane_fast.lib" }

[[mode]]
name = "wide"
sdc = ["constraints/top_wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/top_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[inserted]]
ports = ["scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches chains 8 and 9 after global placement"

# The byte address map is word aligned, so the two low address bits carry nothing.
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers and coefficients are 32-bit words at word-aligned addresses; the low two bits are ignored, as the interface states"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
to = ["u_clock_select.u_narrow_enable_sync.stage", "u_clock_select.u_wide_enable_sync.stage", "u_walsh_sequencer.u_select_sync.stage"]
reason = "clk_sel is an asynchronous pin, synchronized in each source domain for the gate enables and in clk_core for the resynchronization"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_axi.axi_ready", "u_bridge_axi.req_toggle", "u_bridge_core.ack_toggle", "u_bridge_core.ready", "u_clock_select.u_wide_enable_sync.stage[1]", "u_clock_select.u_narrow_enable_sync.stage[1]"]
reason = "bridge request and acknowledge toggles and the ready levels between clk_axi and clk_core, and each clock gate's enable into the other source's domain"

[[crossing]]
scheme = "reset"
modes = ["wide", "narrow"]
from = ["rst_core_n"]
to = ["u_clock_select.u_narrow_enable_sync.stage", "u_clock_select.u_narrow_on_sync.stage", "u_clock_select.u_wide_enable_sync.stage", "u_clock_select.u_wide_on_sync.stage", "u_core_reset_sync.u_sync.stage", "u_bridge_axi.u_core_reset_sync.stage"]
reason = "the core reset pin clears the clock selection and is released through the core reset synchronizer; the AXI half sees it through its own synchronizer as a level"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_core_n"]
to = ["u_clock_select.u_narrow_enable_sync.stage", "u_clock_select.u_narrow_on_sync.stage", "u_clock_select.u_wide_enable_sync.stage", "u_clock_select.u_wide_on_sync.stage"]
reason = "in test mode the tester drives rst_core_n straight to the registers, and it still clears the clock selection's synchronizers in clk_wide and clk_narrow, which release on their own clocks; in test mode the test multiplexer passes clk_scan, so those synchronizers select nothing"

[[crossing]]
scheme = "reset"
modes = ["wide", "narrow"]
from = ["rst_axi_n"]
to = ["u_axi_reset_sync.u_sync.stage"]
reason = "the AXI reset pin is released through the AXI reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_axi.held_is_bundle", "u_bridge_axi.held_address", "u_bridge_axi.held_wstrb", "u_bridge_axi.held_write", "u_bridge_axi.held_wdata", "u_bridge_axi.held_step", "u_bridge_axi.held_enable", "u_bridge_axi.held_swap"]
reason = "request fields held stable by the AXI half from before the request toggle flips until its acknowledge; the core half takes them only after the toggle has passed its three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_data"]
reason = "read data held by the core half from before the acknowledge toggle flips; the AXI half takes it only after the toggle has passed its three-flop synchronizer"

# The die-area goal of the limits is a ceiling. Release 1.1's outline, from
# the lane's abstract and the strips, is 3,612.96 x 2,279.34 um.
[[goal]]
figure = "die_area_um2"
max = 8240000
