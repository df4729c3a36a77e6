# Levice-2SB

Levice-2SB is the continuously calibrated sideband-separating back end of an atmospheric-monitoring radiometer chip, in IHP SG13G2.
It takes the two IF spectra of the spectrometer, four bins per clock, and returns the upper and lower sideband of every bin with a fixed latency of 9 cycles.
Each bin has one complex coefficient per sideband, and an in-line LMS step recalibrates them against a Walsh-switched tone at the end of each 16-spectrum Walsh cycle without stalling the stream, the two sidebands in turn.
Four identical hardened lanes (`sbs_lane`, five two-port SRAMs each) sit in a row above their port slots, and the top (`sbs_top`) holds the port registers, the distribution, the Walsh and update sequencer, the glitch-free clock selection of clk_wide (137.5 MHz) and clk_narrow (100 MHz), the AXI4-Lite register port and the bridge between clk_axi and clk_core.

![the top with its four lanes merged: standard-cell density (lanes orange, top green), SRAM macros blue, Metal4 pins yellow](runs/top_layout.png)

## Status

Release 1.6 is release 1.5 with duty pairs in the routed balance of the lane's clock taps, which keep the lane tree's share of the clk_core phase within its budget, and with setup repair in the top's post-route rounds.
Every check passed on its layout: SIGNOFF PASS for the lane (29 checks) and the top (30), the shortest clk_core phase 3.613 ns at slow against 3.6 ns (`make check-clock-skew`), the strict antenna deck clean on both GDS, and every other project check (run record Lane clock phase).
It is **not signed off**, since those checks passed in steps in one build folder and not in one run: `make signoff SIGNOFF_ARGS=--record` of a fresh clone of commit 1b8220f, with build/ an empty folder, built the lane and passed its sign-off, then stopped in the top's post-route rounds at a fault of those rounds; with the mends of commits 7649690 and e564496, which change only flow/top/eco.tcl and flow/top_eco.mk, `make top-eco` and the remaining steps of `make signoff` ran on in the same build.
One `make signoff` of a clean checkout of one commit is the next work.
Sign-off's own antenna check can't see the faults across block edges, so that item stays open at both levels in `signoff/pending`, with the strict deck standing in.
Release 1.5 (7e79c4d), the first with diodes at the block edges, missed the phase by 1 ps and is not signed off.

Release 1.4 stays the last **signed-off release**: one `make signoff SIGNOFF_ARGS=--record` of a fresh clone of commit 13d78b3 gave SIGNOFF PASS at both levels and every project check of that time passed (run record Sign-off of release 1.4).
Its GDS has no diode at most SRAM and lane pins, and the strict deck, which was not among those checks, marks gates there (section Known weaknesses).

The RTL of releases 1.4 and 1.5 is release 1.2's frozen RTL (rtl/) with the patches of eco/, which add the Walsh state swap (CONTROL bit 1, WALSH_SWAP) and five mends:

- the Walsh states are held from the frame start, so a spectrometer that drives them only with the frame start is demodulated correctly;
- a coefficient access that waits for the update window waits in the bridge, where an AXI reset drops it, and no longer holds the reset bundle back;
- BRIDGE_STATUS.CORE_RESET reads 0 after an AXI reset while the core runs;
- an access taken during a core reset while the AXI side waits out its absorb window answers SLVERR;
- a coefficient write that meets a port A read of its address goes one cycle later even if port A reads that address again, as under frame starts in consecutive cycles, so a write never waits in a lane (eco/rtl_lane.patch).

Their bench is tb/ with eco/tb.patch and eco/tb_ports.patch. `make eco-sources` applies every patch to copies in build/eco, and the lane and the top are both built from those copies by their own flows.
Release 1.2's RTL and bench stay as frozen in rtl/ and tb/, and the faults above are still in release 1.2.

Release 1.3 (102aeab) put the swap and the first four mends into release 1.2's routed top as a functional ECO.
Every check of `make signoff` passed on it, but in steps in one build folder across commits ca7f582 to 78d54de (runs/signoff-9.rst), not in one run, so it is not called signed off.
Its ECO scripts (flow/top/eco_swap*.tcl, signoff/top_swap.toml) stay in the tree outside the build and CI, and they run, with their make targets, at commit 4681c0f.

Releases 1.1 (b97ff9a), 1.2 (a47334e) and 1.4 (13d78b3) stay buildable from their own commits (runs/signoff-5.rst, runs/signoff-8.rst, runs/signoff-10.rst), and release 1.3's ECO from commit 4681c0f.

## Targets and measured results

The first table is release 1.6's.
Unless a row says otherwise, its figures come from the run of section Status, in one build folder: the lane's sign-off from the clean `make signoff` of commit 1b8220f, and the top's sign-off and the project checks on the block from the steps after it at commit e564496 (run record Lane clock phase).

| target | specification | measured | source |
|---|---|---|---|
| throughput | 256 clk_core cycles per spectrum | 256 | bench run `test=workload`, `FIGURE spectrum_cycles` |
| spectral latency | 9 cycles, fixed | 9 in every run | every bench run compares spec_out 9 cycles after spec_in |
| bench, coverage, mutants | all runs pass, 90% of lines and branches, mutants 85% and 70% | pass: top 99.4% of lines, 99.1% of branches, mutants 28/30 and 17/20; lane 100%, 100%, 26/30 and 20/20 | sign-off of each level |
| update multipliers | 1 or 2 accepted, 2 planned | 1 (`UPDATE_MULTIPLIERS`), the sidebands stepped on alternate updates | specification, section Size |
| cells of the block | about 82,000 placed (four lanes of 18,000 and a top of 10,000) | 110,062 placed (four lanes of 26,204 and a top of 5,246, with diodes at block edges) | sign-off of each level |
| lane cells (locked 36,000) | 18,000 planned | 20,113 at synthesis, 26,204 placed | lane sign-off |
| SRAMs | 20 two-port 256x32, five a lane | 20 RM_IHPSG13_2P_256x32_c2_bm_bist | lane sign-off (macros) |
| lane utilization | 52% | 51.82% routed | `make check-outline`, lane sign-off |
| lane outline, die | lane from the first synthesis, die about 1.6:1 | lane 858.72 x 1,961.82 um, die 3,605.28 x 2,249.10 um (1.60:1) | sign-off goals, `make check-outline` |
| top channels | at most 40 um | 30.24 um | `make check-outline` |
| lane setup and hold, all modes, slow and fast | at least +0.05 ns | setup +0.154 ns (wide, slow), hold +0.079 ns (fast) | lane sign-off |
| top setup and hold, all modes, slow and fast | at least +0.05 ns | setup +0.777 ns (wide, slow), hold +0.067 ns (wide and narrow, fast) | top sign-off |
| flat setup and hold across the hierarchy | at least +0.05 ns | setup +0.154 ns (wide, slow), hold +0.067 ns (wide and narrow, fast), every mode | `make check-flat-timing` |
| clk_core insertion delay | at most 5.1 ns | 3.644 ns (wide), 3.663 ns (narrow), slow | `make check-clock-skew` |
| clk_core skew across lanes and port registers | at most 0.6 ns | 0.250 ns slow, 0.169 ns fast, both modes | `make check-clock-skew` |
| shortest clk_core phase at every sink, top and lanes | at least 3.6 ns | 3.613 ns slow at a u_lane2 register, 3.624 ns fast at a top register, wide mode (4.978 and 4.987 ns narrow); the lanes' trees in the block -23.5 to -0.7 ps of fall after rise at slow | `make check-clock-skew` |
| lane tree's share of the phase | 20 ps | fall after rise -27.6 to -4.9 ps at slow and -10.1 to +1.3 ps at fast at the lane's sinks, beside -13.5 ps at the clock pin's loads from the port's driving cell, so a share of at most 14.1 ps | `make lane-clock-report` |
| clk_core pulse width in the netlist switch | at least 3.6 ns high and low | at the probe 3.635 ns low and 3.637 ns high at slow, 3.636 ns at fast; at the lane's reference register, with that lane as the routed netlist, high phases of 3.600 to 3.607 ns at slow; 17,212 words bit-exact in each of the eight simulations | `make check-pulse` |
| clock-selection duty distortion | at most 6 ps | +1.2 to +3.1 ps for clk_wide and clk_narrow at slow and fast | `make top-check-duty` |
| static IR drop | 2% in a lane, 1% in the top | lane 0.163%, top 0.062%, the worse rail of each | sign-off of each level |
| power, workload in wide mode, typical corner | no limit | 343.99 mW, the four lanes' 82.84 mW each included (1.5: 344.06 mW) | top sign-off |
| DRC, LVS, antenna, routing | clean | clean at both levels (its antenna check sees no metal inside a block, section Status) | sign-off of each level |
| antenna, strict deck | no gate marked | none on the lane's GDS or the top's (release 1.4: 2 nets in the lane, 26 in the top) | `make check-antenna-lane check-antenna-top` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, run over 50 um | no violation | `make check-tm2-spacing` |
| scan | ten chains, flushed | all ten flush (1,046 and 1,045 flops in each lane's chains, 781 and 128 in the top's) | `make check-scan-flush` |
| four-state reset | no control output unknown after reset | pass on the patched RTL and on the routed netlists, wide and narrow | `make check-reset-x` |
| floorplan and scan targets | the specification's | pass on the placed lane and the top of record | `make lane-check-floorplan top-check-floorplan` |
| supply connection | every supply net connected, a via on every SRAM supply bar | pass on the placed lane | `make lane-check-supply` |

The SRAM timing comes from the kit's Liberty at each corner, and no figure rests on an abstract SRAM model.

The second table gives release 1.2 against the targets of its plan, from the clean run of commit a47334e (runs/signoff-8.rst). Release 1.3's figures are in runs/signoff-9.rst and in the table of section Releases.

| target | plan of release 1.2 | release 1.1 (b97ff9a) | release 1.2 (a47334e) | source |
|---|---|---|---|---|
| lane cells at synthesis | as near 18,000 as placed timing allows | 24,579 (315,535 um2) | 20,145 standard cells (279,873 um2), the LMS step and its multiplier mapped for delay | lane sign-off (size), specification section Size |
| placed cells of the block | reported against 82,000 | 119,154 | 107,523 (four lanes of 25,713 and a top of 4,671) | sign-off of both levels |
| lane outline, die | die about 1.6:1, routed lane at 52% | 860.64 x 1,992.06 um, 3,612.96 x 2,279.34 um (1.59:1), 52.01% | 858.72 x 1,961.82 um, 3,605.28 x 2,249.10 um (1.60:1), 51.61% | lane sign-off, `make check-outline` |
| lane clock arrivals, registers and SRAM clock pins, slow, sign-off's extraction | spread at most 0.25 ns | 0.479 ns | 0.1311 ns (0.0931 ns fast) | `make lane-clock-report` |
| block clk_core skew, slow and fast, both modes | at most 0.45 ns (limit 0.6 ns) | 0.544 ns slow, 0.318 ns fast | 0.278 ns slow, 0.192 ns fast | `make check-clock-skew` |
| clk_core insertion | at most 5.1 ns | 3.721 ns | 3.662 ns (narrow), 3.641 ns (wide) | `make check-clock-skew` |
| shortest clk_core phase at every sink, top and lanes, slow and fast | at least 3.6 ns | 3.519 ns at a lane SRAM clock pin, slow (3.580 ns fast) | 3.617 ns slow, 3.624 ns fast | `make check-clock-skew` |
| phase budget: ports to probe, top tree, lane tree | 6, 10 and 20 ps | 1.9 to 3.3 ps at the probe, up to 100 ps in the top tree, 77 to 113 ps in the lane | probe 0.3 to 2.2 ps; top tree -16.8 to +12.4 ps at slow and -0.7 to +11.0 ps at fast (missed, 341 and 93 sinks over 10 ps); lane tree -12.5 to +18.6 ps on the full run's lane | `make top-check-duty`, `make top-clock-phase`, runs/lane-area-clock.rst |
| hold buffers in the lane | counted before and after | 785 | 521 | cells named hold* in the routed lane of record |
| workload power, typical corner (clock tree) | lower | lane 81.9 mW (16.0 mW), block 343.8 mW | lane 82.66 mW (18.95 mW), block 343.24 mW (lane missed) | sign-off of both levels (power) |
| lane setup and hold, all modes, slow and fast | at least +0.05 ns | +0.353 ns, +0.085 ns | +0.150 ns, +0.090 ns | lane sign-off |
| top setup and hold, all modes, slow and fast | at least +0.05 ns | +0.493 ns, +0.068 ns | +0.487 ns, +0.069 ns | top sign-off |
| flat setup and hold | at least +0.05 ns | +0.405 ns, +0.068 ns | +0.150 ns, +0.069 ns, every mode | `make check-flat-timing` |
| static IR drop, lane and top | 2% and 1% | 0.12% and 0.055% | 0.107% and 0.062% | sign-off of each level (ir) |
| antenna, DRC, LVS, routing | clean | clean | clean at both levels | sign-off of each level |
| bench, coverage, mutants | pass | pass | pass at both levels: top 98.3% of lines, 98.0% of branches, mutants 28/30 and 17/20; lane 100%, 100%, 27/30 and 19/20 | sign-off of both levels |
| clk_core pulse width in the netlist switch | at least 3.6 ns high and low | 3.635 ns low, 3.637 ns high | 3.635 ns low and 3.637 ns high at slow, 3.636 ns at fast, 17,212 words bit-exact in each of the eight simulations | `make check-pulse` |
| scan, reset, TopMetal2 spacing | pass | pass | pass: all ten chains flush, no control output unknown after reset, no TM2.bR violation | `make check-scan-flush check-reset-x check-tm2-spacing` |

## Releases

| release | commit | update multipliers | placed cells | lane, die | setup and hold at sign-off, lane and top | flat skew, slow | shortest clk_core phase at the probe | power |
|---|---|---|---|---|---|---|---|---|
| 1.0 | ef152d3 | 2 | 162,035 | 912.48 x 2,071.44 um, 3,820.32 x 2,358.72 um | +0.182 and +0.785, +0.089 and +0.061 ns | 0.547 ns | 3.634 ns | 399.9 mW |
| 1.1 | b97ff9a | 1 | 119,154 | 860.64 x 1,992.06 um, 3,612.96 x 2,279.34 um | +0.353 and +0.493, +0.085 and +0.068 ns | 0.544 ns | 3.635 ns | 343.8 mW |
| 1.2 | a47334e | 1 | 107,523 | 858.72 x 1,961.82 um, 3,605.28 x 2,249.10 um | +0.150 and +0.487, +0.090 and +0.069 ns | 0.278 ns | 3.617 ns at every sink | 343.24 mW |
| 1.3 | 102aeab | 1 | 107,701 | as 1.2 | +0.150 and +0.174, +0.090 and +0.065 ns | 0.284 ns | 3.617 ns at every sink | 343.32 mW |
| 1.4 | 13d78b3 | 1 | 107,312 | as 1.2 | +0.145 and +0.724, +0.090 and +0.069 ns | 0.264 ns | 3.604 ns at every sink | 343.81 mW |
| 1.5, not signed off | 7e79c4d | 1 | 110,243 | as 1.2 | +0.180 and +0.755, +0.077 and +0.064 ns | 0.221 ns | 3.599 ns at a lane register (missed) | 344.06 mW |
| 1.6, checks passed in steps | 1b8220f (lane), e564496 (top) | 1 | 110,062 | as 1.2 | +0.154 and +0.777, +0.079 and +0.067 ns | 0.250 ns | 3.613 ns at every sink | 343.99 mW |

Release 1.2 is the pair of databases that the clean `make signoff` of commit a47334e built: the lane after the balance of its clock taps on the routed lane (the variant rebalance) and the top's second post-route round.
Release 1.1 is the pair that the clean `make signoff` of commit b97ff9a built: the lane's first post-route round and the top's second.
Release 1.0 is the pair that the clean `make signoff` of commit ef152d3 built, with two update multipliers (runs/signoff-4.rst).
Release 1.3 is release 1.2's lane with the ECO top that `make top-swap` makes on release 1.2's top, the swap and the port mends (runs/signoff-9.rst), whose checks passed in steps across commits and not in one run.
Release 1.4 is the pair that the clean `make signoff SIGNOFF_ARGS=--record` of commit 13d78b3 built from the patched sources: the lane's variant rebalance and the top's second post-route round (run record Sign-off of release 1.4).
Release 1.5 is the pair that the clean `make signoff SIGNOFF_ARGS=--record` of commit 7e79c4d built, release 1.4's flow with diodes at the block edges: the lane's variant rebalance and the top's second post-route round (run record Antennas at hardened blocks).
Release 1.6 is the lane's variant rebalance that the clean `make signoff SIGNOFF_ARGS=--record` of commit 1b8220f built, with the top's third post-route round that `make top-eco` of commit e564496 built on it in the same folder (run record Lane clock phase).
Release 1.0 is rebuilt by `make signoff` from a clean checkout of ef152d3, and releases 1.1, 1.2 and 1.4 from ones of b97ff9a, a47334e and 13d78b3 with `SIGNOFF_ARGS=--record`, since runs/signoff.csv at each of those commits still holds the figures of the release before.

## What is closed and what is open

Closed:

- Specification, interface, design review and integration notes (doc/), reference model and vectors (model/, tests/cases/), testbench (tb/) with twelve runs, the bench code unchanged since release 1.0. The reset_axi vectors now also hold an AXI reset 40 cycles into a spectrum 15 whose update runs, which the update outlasts.
- RTL of both levels, frozen for release 1.1 at commit 0849c8c (specification, section RTL freeze); release 1.2 changes no RTL. Coverage and mutants run in CI at both levels.
- Constraints per mode at both levels, with capture at clk_scan timed in shift mode at both, and lane and top flows from synthesis to GDS with scan, clock trunk and balance.
- Release 1.1: one `make signoff` of a clean clone of commit b97ff9a, SIGNOFF PASS at both levels with every project check passing, `--release` passing at both levels, the hand-off views and the layout picture (runs/signoff-5.rst).
- Release 1.2 in the flow (runs/lane-area-clock.rst, runs/top-clock-phase.rst, runs/closure-1.2.rst):
  - where the lane's cells went, unit by unit, against ABC's area mappings, in the run record and the specification's section Size;
  - every lane unit mapped for area except the LMS step and its multiplier, 20,145 cells and 279,873 um² at synthesis (1.1: 24,579 and 315,535);
  - the coefficient pair in two turned columns (R90 and MXR90) facing band A, the lane's width derived for a 1.6:1 die (858.72 x 1,961.82 um, die 3,605.28 x 2,249.10 um), TopMetal1 straps chosen to cross every turned supply bar, and global routing without overflow;
  - a lane clock tree of inverter pairs from the north pin to taps at one depth, balanced by pairs of delay inverters, which took the lane's own share of the clk_core phase from +77 to +113 ps to -12.5 to +18.6 ps and its hold buffers from 785 to 521;
  - a post-route stage that resizes down the cells with setup slack to spare, ahead of the lane's rounds, and leaves the cells on the lane's port paths at their size;
  - pairs of identical inverters for the top's balance and buf_8 below its taps, with no clock buffer over the fanout limit, a duty limit of 6 ps from the ports to the probe, and the phase judged at every clk_core sink by `make check-clock-skew`;
  - antenna repair in the rounds of both levels with diodes in front of macro pins and larger gates where a repair fell short, and no diode beside every lane input at the top;
  - top rounds that mend the hold endpoints that the checks of one corner list.
- Release 1.2: one `make signoff` of a clean clone of commit a47334e, SIGNOFF PASS at both levels with every project check passing, `--release` passing at both levels, the hand-off views and the layout picture (runs/signoff-8.rst). The lane's clock taps are balanced again on the routed lane, which took its clock arrivals to a spread of 0.1311 ns at slow (runs/lane-area-clock.rst).
- Post-route rounds that end by themselves on the lane (`make lane-eco`) and on the top (`make top-eco`), each extracting its database as sign-off does and holding 0.05 ns of setup and hold.
- Hand-off views whose timing models bound both ends with sign-off's derates and are checked arc by arc against OpenSTA, and a lane abstract with antenna areas on its pins.
- Release 1.3 sources and bench: CONTROL bit 1 and STATUS bit 3 in the specification and interface, the RTL patches (the swap in eco/rtl.patch, the four mends at the ports in eco/rtl_ports.patch), the model's swap option and port cases (every vector file outside swap/ unchanged), an ECO set of vectors for each of the twelve runs (tests/cases/RUN/swap/), the bench patches (eco/tb.patch, and eco/tb_ports.patch with one more operation, an AXI reset a given number of clk_axi cycles after an access's handshake), and the ECO's sign-off configuration. CI ran the ECO's lock, design, bench, coverage and mutants until both levels were built from the patched sources.
- The mends at the ports, each with its cases in the ECO bench, which fail on the swap patch alone and pass with the mends (specification, section Testbench): the Walsh states held from the frame start (`test=axi`, `test=narrow`), a coefficient access that waits for the update window held in the bridge and dropped by an AXI reset (`test=reset_axi`, `test=axi`, `test=resync`), BRIDGE_STATUS.CORE_RESET at 0 after an AXI reset (`test=reset_axi`), and SLVERR for an access during a core reset inside the absorb window (`test=reset_core`). With `UPDATE_MULTIPLIERS` = 2 in a scratch copy, the model's vectors of those five runs pass too.
- The lane's supply check in CI (`make lane-check-supply`): check_power_grid on every supply net of the placed lane, and a via on every SRAM supply bar, which check_power_grid alone does not see. Both floorplan checks run in `make signoff`, the top's on the top of record, and the top's check follows the hold repair's delay cells, without which it failed on every top after the clock tree.
- The release 1.3 ECO flow (`make top-swap` at commit 4681c0f), with the base frozen: the cone copy from the patched synthesis with reuse of proven-equal start nets and a proof of the edited netlist, start cells locked and dont_touch, new flops on clock, reset and scan enable leaves with a free load and stitched into their chains, placement clear of clock wiring, routing of the changed nets with every other net held, and a fix stage on the routed ECO top that splits a start net left over its driver's load limit (runs/release-1.3-eco.rst, runs/signoff-9.rst).
- Release 1.3, in the steps of section Status and not in one run: SIGNOFF PASS for the lane, the base top and the ECO top with every project check passing, `--release` passing on the lane and the ECO top, the hand-off views from the ECO top and the layout picture (runs/signoff-9.rst). The ECO's fix stage split the one start net that its routing left over its driver's load limit.
- The lane tree's share of the clk_core phase: the routed balance of the lane's taps turns pairs nearest a tap whose worst sink loses more than 15 ps into duty pairs (sg13g2_inv_1 then sg13g2_inv_4), which took the lane's worst fall-minus-rise from -41.1 to -27.6 ps at slow and the block's shortest phase from 3.599 to 3.613 ns (run record Lane clock phase). The top's post-route rounds repair setup in their mode, and leave a listed hold endpoint that their mode doesn't time to a round that does.
- Antenna diodes at the edges of the hardened blocks, ahead of global routing (flow/common/block_diodes.tcl): in front of every signal input of an SRAM in the lane and of a lane at the top, and beside every gate that an SRAM or a lane output drives. The strict antenna deck (`make check-antenna-lane check-antenna-top`) runs in `make signoff` and marks no gate on either level's GDS of release 1.5, and its test case runs in CI (run record Antennas at hardened blocks).
- Release 1.4: the lane's write mend (eco/rtl_lane.patch) with its bench cases, both levels built by their own flows from the patched sources, and one `make signoff SIGNOFF_ARGS=--record` of a fresh clone of commit 13d78b3 with SIGNOFF PASS at both levels and every project check passing, `--release` passing at both levels, the hand-off views and the layout picture (run record Sign-off of release 1.4).

Open:

- Release 1.6 passed every check in steps in one build folder (section Status), and no single `make signoff` of one commit has run on it: that run is the next work.
- Sign-off's antenna check runs check_antennas, which sees no metal inside a hardened block and counts a lane output's driver on every layer, so it can't judge the nets across block edges. Rows `lane:antenna` and `top:antenna` of signoff/pending keep that item open with reasons starting 'tool:', and the strict deck stands in.
- Release 1.3 passed every check of `make signoff` only in steps across commits (section Status), so it is not signed off; release 1.4 replaces it.
- The top's TopMetal1 straps stand at a fixed pitch from the die edge, and one lies 2.9 um over u_lane2's edge. The base of release 1.3 is frozen, so the strap was not moved.
- The faults that the patches mend (section Status) are still in the frozen RTL and in release 1.2.
- The top's post-route rounds of the clean run of bde85cb left one TopMetal1 spacing violation, where a rerouted net drops to Metal5 beside the top's VSS strap at x = 2673.6 um, which overlaps u_lane2's right edge by 2.9 um (runs/signoff-7.rst). The run of a47334e did not meet it, since its rounds rerouted other nets. Commit 32edadc makes the rounds count the router's violations and go on to another round; a reroute of that net did not mend it, and the strap's place was not changed. The clean run of 446e630, with those rounds, did not meet the violation either, and its databases are release 1.2's.
- The top tree's share of the clk_core phase is -18.4 to +15.4 ps at slow and -0.4 to +12.2 ps at fast on release 1.4's top with sign-off's extraction (`make top-clock-phase`, 368 and 108 sinks over), against its 10 ps; the lane pins get -11.0 to -12.3 ps at slow. The lane tree's own share, beyond the -13.5 ps that the port's driving cell puts at the clock pin's loads, is at most 14.1 ps at slow in release 1.6 (`make lane-clock-report`), against its 20 ps. Three top trees were tried in release 1.2 (runs/top-clock-phase.rst): inverter pairs with buf_8 subtrees, kept; a trunk of inverters in place of the buf_16 spine, put back; and a buf_2 trim of the lane feeds, which made the lanes' share worse (-72 ps). The top tree's share was not read on release 1.6 (`make top-clock-phase` was not run); the phase at every sink is 3.613 ns or more at slow.
- The lane's workload power went up: 82.66 mW at the typical corner against 81.9 mW in 1.1, because the planned tree draws 18.95 mW against 16.0 mW, while the logic fell. In the full run of runs/signoff-6.rst the downsizing saved 0.54 mW. Smaller trunk cells and fewer delay pairs were not tried.
- The lane has 20,145 cells at synthesis against the estimate of 18,000, since the LMS step and its multiplier keep the flow's mapping; mapped for area they missed setup at global routing by 0.8 ns.
- Surviving mutants of both levels' benches on the patched RTL (release 1.4's sources, function groups run on the tree of this change), with the reason for each:
  - top, the lane's own wait for the update window (`~update_window` in coefficient_port) stuck at 1, and the delay flag's test of the upper update write for a lower access (`read_held` in coefficient_port): the bridge hands an access to a lane only outside the window of spectrum 15, and an update write runs only inside it, so no AXI sequence reaches either.
  - top, port A of coef_u left on in the cycle in which a delayed write goes (`~access_meets_upper` in sbs_lane stuck at 1): the kit's SRAM model reads the old word when port A and port B meet on one address in one cycle, as the design then expects, so only the real macro's missing collision handling makes this a fault, and no simulation with that model shows it. A case with frame starts in consecutive pairs, which checks that both bins of a pair are formed with one coefficient, did not kill it.
  - top, the AXI-ready synchronizer stage without reset: after a core reset the bridge ignores it until ready rises after the 256-cycle clear, and it refills in two cycles.
  - top, `take` inverted in the bridge's core half: held_is_bundle changes on the same clk_axi edge as the request toggle, which takes three clk_core edges to be seen.
  - lane, input_valid stuck at 1: it only adds accumulator writes during the clear, and spectrum 0 reloads every bin before any read.
  - lane, bit 5 of the forwarded update word of coef_u stuck at 1: a forwarded word forms one bin of one spectrum only, where an update write meets port A after an early frame start (`test=resync`), and bit 5 of the I part weighs 2^-9 of a coefficient with 14 fraction bits, which moves an 8-bit sideband by at most about an eighth of a step, so it changes an output only at a rounding boundary.
  - lane, the read sample's write guard (`read_sampled` also set on writes): it reloads the lane's coef_rdata two cycles after a write, which the bridge does not read, since it keeps its own copy of read data. A bench check on the lane's port caught it, but the sign-off command bars a bench from reaching inside the design.
  - lane, coef_rdata without reset: the interface gives it as not reset, and the bridge samples it only on the edge that loads it.

## Known weaknesses

- Releases before 1.5 have no diode at most SRAM and lane pins, and the strict antenna deck marks gates across those edges that sign-off's antenna check passes. On the top of commit b8a134c it marked four gates inside the lane's SRAMs (runs/signoff-2.rst). On the GDS of a clean build of commit 1e86abd (release 1.4) it marked two SRAM address nets of the lane, at ratios of 226 and 222 against 200, and 26 nets of the top, the worst of them lane outputs (coef_rdata) into the bridge at up to 1,118 on Metal4. Releases 1.1 to 1.3 were not run through it.
- Verilator resets an asynchronously reset flop only at a clock edge, so the bench judges the outputs during the first reset only after the clocks start.
- OpenSTA's `write_timing_model` builds the clock-tree arcs from the network latency alone and leaves out a block's internal clock latency (`MakeTimingModel::makeClkTreePaths`), so on the top the late insertion would end at the lane pins at every corner.
  The hand-off and the top flow set those arcs from the session's latency report, without derates, and print each change.
- The timing models carry sign-off's derates in every arc and an early twin of each clock-to-output arc, marked with `min_delay_flag` and `sdf_cond : "early"`, since OpenSTA otherwise keeps only one of two like timing groups.
  A tool that derates the models again counts the derate twice, about 5% of each arc, on the pessimistic side, and no reader other than OpenSTA was tried.
- No ATPG patterns were made, so no fault coverage is known; the scan check flushes the chains.
- In release 1.1 the lane's clock tree delays its fall 66 ps more than its rise at the slow corner, so the low phase of clk_wide at the lane's reference register is 3.576 ns against 3.635 ns at the probe (pulse check, runs/signoff-5.rst).
  The 3.6 ns limit is judged at the clock selection's output there, as release 1.1's specification defined it, and the flops' and SRAMs' minimum pulse widths (about 0.2 and 0.4 ns) are far below.
  Release 1.2's flow judges the phase at every sink and builds both trees for matched rise and fall.
- The pulse check simulates one lane slot as the routed netlist in each of its four simulations a corner, and the other three as the lane's RTL, to fit the check into a working day; a simulation of all four netlists at once ran the fast corner in about four and a quarter hours on the databases of commit b8a134c with no phase under the limit and every word bit-exact, but gave no verdict, since its slow corner was stopped at tick 16,000 of 17,324.
- The top's vertical TopMetal1 straps follow a fixed pitch from the die's edge, and the one at x = 2673.6 to 2677.6 um lies 2.9 um over u_lane2's right edge. A rerouted net beside it broke TM1.b in the clean run of bde85cb; the release's databases have no violation there.
- The routed balance of the lane's clock taps predicts each pair's delay from pairs measured on one routed lane (0.070 to 0.107 ns at slow), and each duty pair's gain and extra delay from conversions measured on release 1.5's lane (14 ps assumed against 14 to 25 measured; -0.005 to +0.045 ns at slow in its guard). Its guard judges setup at slow and hold at both corners from the flow's constraints, and it reads the phase at slow only; the round after it, `make check-clock-skew` and sign-off judge the result. It corrects a tap only by lengthening the high phase, and no lane so far had a tap over its share the other way.
- The post-route rounds' rerouting of violation nets (flow/common/route_drc.tcl, route_until_clean) looks each net up by the name read back from the router's report, which has lost the database's escapes of bus brackets, so a bus-bit net named in a violation is passed over. The flow keeps it; release 1.3's ECO routing looked such names up both ways.
- Release 1.3's ECO, which release 1.4 no longer builds: its routing holds every other net as fixed wiring and releases a held signal net only where it crosses a new cell's pins or the router names it in a violation. Its passes end at their iteration limit, so the routing of release 1.3's 698 nets took 32 minutes, and its third pass ended with two violations and no held net left to release. The antenna pass that followed routed the nets around them again and ended with none, and sign-off's routing and DRC checks passed, but the route stage prints the count of its last routing only. An antenna pass puts a diode beside every sink of a net over the ratio, 34 diodes on 11 nets in release 1.3, where fewer might serve, and a later pass clears the nets around every diode placed so far, not only its own new ones.
- Release 1.3's ECO: a new cone gate is placed by the registers that it feeds, so a start net that it reads can gain a far load. The ECO's fix stage splits such a net only where sign-off's load limits are broken (one net in release 1.3); the cone copy itself does not bound the length of a start net's new branch.
- Release 1.3's ECO: its cone copy reads the lane outputs coef_rdata and coef_done and the spectral port's in_frame, as the patched synthesis does, so those nets gained loads and antenna diodes.
- The top's rounds take the hold endpoints to mend from the checks of the round before, since their own session holds both corners, where the port budgets' reference register differs. An endpoint that first fails in a round's own result waits for the next round.

- A coefficient write that goes in the cycle after it met port A's address, while port A samples that address again, switches port A of that macro off for the cycle, so the bin of that cycle takes the word that the macro still holds from its read the cycle before. That rests on the macro holding its port A output while port A is off, as the kit's model does; the macro's own documentation of it was not read. The kit's model has no collision behaviour, so no simulation shows a fault where port A stays on (the surviving mutant above).
- The bench's cases of the write under frame starts in consecutive cycles have gaps. In both AXI reset cases (3 clk_axi cycles after the handshake, the only offset tested) the write reached the lane before the reset, so the dropped outcome, which the bench accepts, never occurred. The pair case can't show that any of its six writes met the first frame start of a pair, since the bench doesn't see when a write reaches a lane. The STATUS read among the frame starts passes over the model's frame-conflict check and relies on RUNNING and SPECTRUM staying constant through them.
- The shortest clk_core phase at any sink is 3.613 ns at the slow corner in release 1.6, 13 ps over the limit, at a lane register; the top's tree and the probe take the rest of the 36 ps. The pulse check's simulation, with u_lane3 as the routed netlist, gives a high phase of 3.600 ns at that lane's reference register at slow, with nothing to spare; the 13 ps between it and STA were not traced.
- The bridge holds every coefficient access around each expected frame start of spectrum 15, also when no update runs, as the interface states, so an access near such a spectrum can answer about 18 cycles later than the update window alone needs.
- Two of the patched bench's six cases of an AXI reset against a waiting access (offsets 0 and 1 clk_axi cycles after the handshake) also pass without the mend, since the request has not yet left the bridge's core half when the reset reaches it. The other four fail without it.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and OpenSTA, KLayout with its Python module, and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command, called by `.ci/run`: sign-off function groups at both levels on the patched RTL and bench, the lane flow through placement, early constraint checks at both levels, the lane's floorplan and supply checks, and the strict antenna deck's test case |
| `make bench` | lock, design and bench at both levels |
| `make vectors` | regenerates tests/cases/ from the model |
| `make vectors-swap` | regenerates the vectors of the patched bench (tests/cases/*/swap/, one set a run) from the model with the swap and the cases of the mends |
| `make model-test` | the model's own tests |
| `make lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-finish` | the lane flow, each stage saved under build/lane |
| `make lane-eco` | the lane flow, the downsizing stage (`make lane-downsize`, the variant down) and the post-route rounds, each extracting the routed lane as sign-off does; the first result with 0.05 ns of setup and hold and no electrical, antenna or router violation gets its clock taps balanced again (`make lane-rebalance`, the variant rebalance), and the rounds stop at the next such result (at most five), which build/lane/.../record links to |
| `make lane-clock-report` | the lane tree's spread of clock arrivals and fall-minus-rise at every sink, on the lane of record with sign-off's extraction, at slow and fast |
| `make top-lane-views`, `top-place`, `top-finish` | the lane's timing views, one corner a session, and the top flow |
| `make top-eco` | the clock balance, setup, hold, slew and load rounds on the routed top, each repairing in one mode and the hold endpoints that the last checks listed, and checking every mode at both corners in sessions of their own (at most four; a hold endpoint that only another mode times waits for a round in that mode); a round that leaves a router violation is not taken; the result is linked as build/top_eco/.../record |
| `make eco-sources` | the patched copies of the RTL and bench in build/eco, which both levels build from |
| `make signoff` | rebuilds the lane and the top from the patched copies to GDS with their rounds, runs the sign-off command on the lane (beside the top's build) and the top, and the project checks on the block, and fails unless all pass (hours, so outside CI); `SIGNOFF_ARGS=--record` records the figures |
| `make handoff` | the hand-off views of the lane and the top into build/handoff/ from the databases of record: GDS (the top with its lanes merged), LEF, Liberty at slow, typical and fast for wide and narrow, netlists with and without supply pins, SPEF at each corner, the SDC of each mode, the spectral pin table and a manifest; it fails on any view missing or incomplete |
| `make picture` | draws runs/top_layout.png from the top's GDS and the lane's |
| `make check-flat-timing`, `check-clock-skew` | flat timing of the routed top and lanes in every mode and corner, and clk_core insertion delay, skew and the phase at every sink |
| `make check-pulse` | the clk_core pulse check, a netlist switch simulation of the routed top with SDF at slow and fast, four simulations a corner side by side, each with one lane slot as the routed lane netlist with SDF |
| `make check-scan-flush`, `check-reset-x` | the scan flush through all ten chains and the four-state reset simulation |
| `make check-tm2-spacing`, `check-outline` | TopMetal2 spacing, lane utilization and top channels |
| `make check-antenna-lane`, `check-antenna-top` | the strict antenna deck on the lane's GDS and on the top's, a copy of the kit's deck made at run time that counts a diode or driver only from the layer that joins it (half an hour or more each) |
| `make check-antenna-case` | the strict deck on its test case, a bare and a protected gate on a long Metal2 wire, which must mark the bare gate alone |
| `make top-check-clock`, `top-check-duty` | clk_core insertion and skew on the top with lane views, and the clock-selection duty distortion (6 ps) |
| `make top-clock-phase` | the top tree's share of the clk_core phase at every top register and lane pin, at slow and fast with sign-off's extraction, against its 10 ps |
| `make lane-check-floorplan`, `top-check-floorplan` | the floorplan and scan target checks, on the placed lane and the placed top (`TOP_FLOORPLAN_ODB=...` names a final top) |
| `make lane-check-supply` | check_power_grid on every supply net of the placed lane, and a via on every supply bar of each SRAM |

build/ is a plain folder in a fresh checkout, and every result is rebuilt from committed files.

## Documents

- doc/specification.rst: the plan, with calibration, pipeline, memories, clocks, resets, floorplan, power, scan and budgets
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review of the plan, with the test or run that covers each finding
- doc/integration.rst: notes for the chip team: outline, pins, supply, clocks, port budgets, resets, scan, hand-off views and open items
- runs/README.rst: the table of runs and the records; runs/flow-correlation.rst shows the flow's slack against sign-off's
