# Levice-2SB

Levice-2SB is the continuously calibrated sideband-separating back end of an atmospheric-monitoring radiometer chip, in IHP SG13G2.
It takes the two IF spectra of the spectrometer, four bins per clock, and returns the upper and lower sideband of every bin with a fixed latency of 9 cycles.
Each bin has one complex coefficient per sideband, and an in-line LMS step recalibrates them against a Walsh-switched tone at the end of every 16-spectrum Walsh cycle without stalling the stream.
Four identical hardened lanes (`sbs_lane`, five two-port SRAMs each) sit in a row above their port slots, and the top (`sbs_top`) holds the port registers, the distribution, the Walsh and update sequencer, the glitch-free clock selection of clk_wide (137.5 MHz) and clk_narrow (100 MHz), the AXI4-Lite register port and the bridge between clk_axi and clk_core.

![routed top, with the four lanes over their port slots](runs/top_routed.png)

The sign-off command gives SIGNOFF PASS on the lane and on the top databases of record, and every project check passes on them (runs/signoff-2.rst).
Those databases were built by the flow's targets run one by one, not by one `make signoff` from a clean checkout, so the design is **not signed off** yet.

## Targets and measured results

Figures come from the runs at commit b8a134c (runs/signoff-2.rst, runs/lane-closure-2.rst).

| target | specification | measured | source |
|---|---|---|---|
| throughput | 256 clk_core cycles per spectrum | 256 | bench run `test=workload`, `FIGURE spectrum_cycles` |
| spectral latency | 9 cycles, fixed | 9 in every run | every bench run compares spec_out 9 cycles after spec_in |
| bench, coverage, mutants | all runs pass, 90% of lines and branches, mutants 85% and 70% | pass: top 98.3% of lines, 98.0% of branches, mutants 28/30 and 17/20, lane 100%, 100%, 27/30 and 18/20 | sign-off runs of both levels |
| lane cells (locked 36,000) | 18,000 planned | 31,720 at synthesis, 38,444 placed | lane sign-off |
| lane utilization | 52% | 53.4% routed | `make check-outline`, lane sign-off |
| lane outline | from the first synthesis | 912.48 x 2,071.44 um | runs/lane-closure-2.rst |
| die | about 1.6:1 | 3,820.32 x 2,358.72 um, 1.62:1 | `make check-outline` |
| top channels | at most 40 um | 30.24 um | `make check-outline` |
| lane setup and hold, all modes, slow and fast | 0 or better | setup +0.193 ns (wide, slow), hold +0.052 ns (fast) | lane sign-off |
| top setup and hold, all modes, slow and fast | 0 or better | setup +0.771 ns (wide, slow), hold +0.044 ns (fast) | top sign-off |
| flat setup and hold across the hierarchy | 0 or better | setup +0.193 ns, hold +0.040 ns (fast), every mode | `make check-flat-timing` |
| clk_core insertion delay | at most 5.1 ns | 3.90 ns (wide), 3.92 ns (narrow), slow | `make check-clock-skew` |
| clk_core skew across lanes and port registers | at most 0.6 ns | 0.567 ns slow, 0.283 ns fast, both modes | `make check-clock-skew` |
| clk_core pulse width in the netlist switch | at least 3.6 ns high and low | 3.631 ns low, 3.641 ns high (slow), output bit-exact after each switch | `make check-pulse` |
| clock-selection duty distortion | at most 30 ps | 1.6 to 2.6 ps | `make top-check-duty` |
| static IR drop | 2% in a lane, 1% in the top | lane 0.42%, top 0.08% | sign-off of each level |
| DRC, LVS, antenna, routing | clean | clean at both levels | sign-off of each level |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, run over 50 um | no violation | `make check-tm2-spacing` |
| scan | ten chains, flushed | all ten flush (1,298 flops in each lane chain, 772 and 126 in the top's) | `make check-scan-flush` |
| four-state reset | no control output unknown after reset | pass on RTL and on the routed netlists, wide and narrow | `make check-reset-x` |

The SRAM timing comes from the kit's Liberty at each corner, and no figure rests on an abstract SRAM model.
The pulse check simulates the top as its routed netlist and the lanes as their RTL behind the delays of their timing view.

## What is closed and what is open

Closed:

- Specification, interface and design review (doc/), reference model and vectors (model/, tests/cases/), testbench (tb/) with eleven runs.
- RTL of both levels, frozen at commit 4295f68 (specification, section RTL freeze). Coverage and mutants run in CI at both levels.
- Constraints per mode at both levels, and lane and top flows from synthesis to GDS with scan, clock trunk and balance, three post-route rounds on the lane (`make lane-eco`) and the ECO on the top (`make top-eco`), each on sign-off's own extraction.
- Sign-off of the lane and of the top databases of record, SIGNOFF PASS at both, and every project check passing on them (runs/signoff-2.rst).

Open:

- `make signoff` has not yet been run from a clean checkout in one go. The databases of record were built by its own targets in order (`lane-eco`, `top-lane-views`, `top-finish`, `top-route-parasitics`, `top-eco`), and the sign-off runs and checks were then run one by one. The lane's base variant was routed before the flow's constraints got back the setup uncertainty on the SRAM clock pins (commit 78aafd0), so a clean rebuild starts the lane from a slightly stricter flow than the lane of record.
- Surviving mutants, which no port-level test has reached yet. In the top: port B's write enable in the SRAM wrapper's read path of lane 3, one stage of the AXI-ready synchronizer without reset, `take` in the bridge's core half, and coef_req of lanes 1 and 2. In the lane: input_valid, the write guard of the read sample, the coef_rdata and spec_out_frame resets, and the collision compare, which the kit's ideal SRAM model hides.

## Known weaknesses

- A stricter reading of the kit's antenna deck, which counts a diode only where it is joined at the layer being etched, marked 18 places at four gates inside the lane's SRAM macros (two in u_coef_u, two in u_acc2) on the top of commit b8a134c (runs/signoff-2.rst).
  Those gates sit behind SRAM input pins whose nets have no diode joined at Metal1, so their charge during the etch of Metal2 and Metal3 is not drained until a higher metal joins the driver.
  The kit's own deck and the sign-off command's antenna check pass them, and no project check covers this concern now.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and OpenSTA, KLayout with its Python module, and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command, called by `.ci/run`: sign-off function groups at both levels, the lane flow through placement, early constraint checks at both levels, and the lane floorplan check |
| `make bench` | lock, design and bench at both levels |
| `make vectors` | regenerates tests/cases/ from the model |
| `make model-test` | the model's own tests |
| `make lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-finish` | the lane flow, each stage saved under build/lane |
| `make lane-eco` | the lane flow and its three post-route rounds, each on sign-off's extraction of the round before, the third round's result being the lane of record |
| `make top-lane-views`, `top-place`, `top-finish` | the lane's timing views, one corner a session, and the top flow |
| `make top-route-parasitics`, `top-eco` | sign-off's extraction of the routed top, then the hold, slew and load ECO on it |
| `make signoff` | rebuilds both levels to GDS with their rounds and ECO, runs the sign-off command at each level and every check below, and fails unless all pass (hours, so outside CI) |
| `make check-flat-timing`, `check-clock-skew` | flat timing of the routed top and lanes in every mode and corner, and clk_core insertion delay and skew |
| `make check-pulse` | the clk_core pulse check, a netlist switch simulation with routed delays at slow and fast |
| `make check-scan-flush`, `check-reset-x` | the scan flush through all ten chains and the four-state reset simulation |
| `make check-tm2-spacing`, `check-outline` | TopMetal2 spacing, lane utilization and top channels |
| `make top-check-clock`, `top-check-duty` | clk_core insertion and skew on the top with lane views, and the clock-selection duty distortion |
| `make lane-check-floorplan`, `top-check-floorplan` | the floorplan and scan target checks |

build/ is a plain folder in a fresh checkout, and every result is rebuilt from committed files.

## Documents

- doc/specification.rst: the plan, with calibration, pipeline, memories, clocks, resets, floorplan, power, scan and budgets
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review of the plan, with the test or run that covers each finding
- runs/README.rst: the table of runs and the records
