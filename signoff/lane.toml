include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[vars]
lane_results = "build/lane/results/ihp-sg13g2/sbs_lane/record"

[files]
synth = "build/lane/results/ihp-sg13g2/sbs_lane/base/1_2_yosys.v"
odb = "$lane_results/6_final.odb"
gds = "$lane_results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "wide"
sdc = ["constraints/lane_wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/lane_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# The lane's port budgets are its own: each port path runs between a lane
# register and a top register one cycle apart, so each side takes half.
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
ports = ["scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches two chains after global placement"

# The die-area goal of the limits is a ceiling. Release 1.1's outline, from
# the floorplan script on its first synthesis, is 860.64 x 1,992.06 um.
[[goal]]
figure = "die_area_um2"
max = 1715000
