# Wrench-DUC

Wrench-DUC is the two-channel JESD204B interpolating digital upconverter of a DAC bridge chip. It takes two receive lanes from the host FPGA, mixes each complex channel with its own NCO, interpolates it by two in a halfband filter, delays it by up to 512 output samples, and sends four transmit lanes to two DACs, 550 MS/s complex in total. It is implemented as one flat block, `wrench_duc`, on IHP SG13G2 at the long-life grade (slow corner 1.08 V, 125 C, 8% aging derate on top of 5% OCV) at 137.5 MHz, with six two-port 256x32 SRAMs.

![Routed layout of release 1.3 (run 028)](runs/layout_route.png)

## Status

**Release 1.3 is signed off.** It mends four faults of release 1.2's RTL as a functional ECO on release 1.2's final database: with SCR = 0 a repeated last octet of a multiframe is sent as /A/ also after a frame sent with /F/; a configuration load that changes K clears LMFC valid in its load cycle and K takes its new value one cycle later, so that no unit compares the old alignment with the new K; a lane skew of exactly 192 cycles reports only the lane that was ready alone; and no register that drives a lane buffer's write port is cleared asynchronously by the receive reset. Its build inputs are those of commit 838dce0. Run 028, `make signoff` in a fresh clone with an empty `build/` and an empty `HOME`, at 8 threads and seed 42, with `SIGNOFF_ARGS=--record`, ended in SIGNOFF PASS with 30 checks passing (lock, rebuilt, levels and record not applicable: the clone has no locked limits beside it, and that run wrote release 1.3's rows of runs/signoff.csv), and all 11 checks of `scripts/signoff_all.sh` passed in that run (runs/028_release.rst).

| release | build inputs (commit) | release run | signed off |
|---|---|---|---|
| 1.0 | 2b59dab | run 014, `make signoff` of 2b59dab in a fresh clone, then `make views` and `make reports` (runs/014_release_views.rst) | no: SIGNOFF PASS with 31 checks, but the trunk report failed with 1,057 um of clock trunk on Metal2 and Metal3 (1,082 um as the report counts since 0be5955, with the nets through clock gates); its views failed hold by 0.011 ns with the kit's later cell Liberty |
| 1.1 | 0be5955 | run 023, `make signoff` of 0be5955 in a fresh clone, then `make views`, `make reports` and `make view-timing` (runs/023_release.rst) | yes: SIGNOFF PASS with 30 checks, 8 of 8 scripts |
| 1.2 | b60f97f | run 025, `make signoff` of b60f97f in a fresh clone (runs/025_release.rst); run 026, `make signoff` of 99f16bc, with the floorplan check that reads a routed database, in a clean checkout (runs/026_release_one_run.rst) | yes: SIGNOFF PASS with 30 checks and 8 of 9 scripts in run 025; SIGNOFF PASS with 32 checks and 9 of 9 in the one run of run 026 |
| 1.3 | 838dce0 | run 028, `make signoff` in a fresh clone, then `make release-1.1-hashes`, `make release-1.2-hashes`, `make views`, `make reports` and `make view-timing` (runs/028_release.rst) | yes: SIGNOFF PASS with 30 checks, 11 of 11 checks of `signoff_all.sh` |

A release is named here by the commit of its build inputs (RTL, constraints, flow scripts, settings, stage scripts and the patches of `eco/`); the repository carries no tags. Later commits that change only documents and run records leave those inputs as they are.

### How each release is built and signed off

- **Release 1.3**: `make signoff`. It builds release 1.1's final database, release 1.2's ECO on it, then release 1.3's: `make eco13-source` applies all patches of `eco/` to a copy of release 1.1's sources in `build/eco13/src`, `make eco13-synth` synthesizes that RTL with release 1.1's settings, and `make eco13-layout` and `make eco13-gds` patch, route and finish release 1.2's final database (Wrench-DUC specification and plan, section Release 1.3 ECO). The sign-off command then runs on `signoff/wrench_duc_r13.toml`, whose `[frozen]` starts at release 1.2's final database, and `scripts/signoff_all.sh 1.3` runs the project's scripts on the ECO's final database, with the lane buffers' write port check and the release window at every sign-off corner.
- **Release 1.2**: `make signoff-1.2`, the sign-off command on `signoff/wrench_duc_r12.toml` and the scripts on release 1.2's final database. `make release-1.2-hashes` compares its patch, databases and final netlist with run 025's hashes (`runs/release_1_2.sha256`).
- **Release 1.1**: `make signoff-1.1`, the sign-off command on `signoff/wrench_duc.toml` and the eight scripts on release 1.1's databases. The RTL, bench and flow of release 1.1 are unchanged at HEAD, and `make release-1.1-hashes` compares its databases and netlists with the hashes that run 023 recorded (`runs/release_1_1.sha256`). The GDS is not compared, since KLayout writes the time of writing into its headers.

### Release 1.3's ECO

Measured by the sign-off command's `frozen` check in run 028, against release 1.2's final database:

| change | count | what |
|---|---|---|
| cells added | 477 | 329 cells copied from release 1.3's netlist, 98 tie cells for the write registers' resets, 39 buffers that keep the patched nets within the fanout limit of 8, 9 hold delay cells and 2 new scan flops (the lanes' ready of the cycle before) |
| cells removed | 293 | release 1.2's cones that the copied ones replace (the transmit lanes' octet 3 decision, the K shadow, LMFC valid and the drift report) and the receive reset's buffers of the write registers; each is named under `[frozen]` `except` |
| cells resized | 0 | the repair added hold delay cells only |
| cells moved | 0 | every release 1.2 cell kept its place and orientation; the 98 write registers kept their places and chain positions, and only their pins moved |
| nets routed again | 1,201 | nets with changed pins and nets whose Metal1 and Metal2 wires crossed a new cell; every other net was held, and the 351 trunks are unchanged wire for wire |

The new flops are stitched into chain 1 (566 to 568 flops); the other chains keep their lengths, and the scan shift simulation passes on all eight chains of the final netlist. runs/027_eco13_trials.rst records the trials that shaped release 1.3's ECO stage. Release 1.2's ECO (run 025) added 1,200 cells, 350 of them spares, removed 386 and moved none; runs/025_release.rst gives its table.

The hand-off views of release 1.3 (GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, SDC of each mode) are written by `make views` after `make signoff`. The Wrench-DUC integration notes give the chip team the measured figures.

## Targets and results

Every figure below is from run 028 (release 1.3) unless the row names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C, late derate 1.134) | 7.27 ns, setup slack >= 0; release margin +0.10 ns | +0.103 ns, routed and extracted, on the delay line's SRAM read (`u_dly0_odd` to `u_delay_line0/odd_captured[9]`) | signoff slack, run 028 |
| hold at the slow, typical and fast corners | >= 0; ECO target 0.07 ns | +0.297, +0.162 and +0.079 ns (worst of both modes) | signoff slack, run 028 |
| output rate | at least 550 MS/s complex | 550.2 MS/s (testbench, workload run) | signoff bench, run 028 |
| latency, release to first TX octet | at most 32 cycles, equal after every SYSREF | 15 cycles in every run, spread 0 | signoff bench, run 028 |
| logic cells | about 32,000 | 31,668 synthesized (HB_TAPS 15), and 350 spare cells counted apart | make cell-count, run 028 |
| outline | 2:1, 52% starting utilization, at most 2,206,900 um2 | die 2,085.12 x 1,058.40 um (2,206,891 um2), as release 1.1 | signoff goals, run 028 |
| pins by edge, macros R0/MX, chains | as planned | 31 of 31 floorplan checks pass on the final database, the 35 spare flops apart from the chains | check_floorplan, run 028 |
| clock transition | 0.5 ns on clock nets, 150 ps at the clock pins (typical) | 0.306 ns on clock nets, 61 ps at the clock pins | clock_transitions and signoff clocks, run 028 |
| data transition | 0.9 ns | 0.772 ns worst, at the receive lane's new write enable, no miss at any corner | clock_transitions and signoff electrical, run 028 |
| trunk routing on Metal4 and Metal5 at the double rule | all trunk length apart from pin access, and 0.42 um from other nets | all 351 clock_trunk nets measured, all of their length off pin access on Metal4 and Metal5 at 0.40 um (79,147 um, 454.5 um of it on `clknet_1_0_1_core_clk`, the net with an antenna diode that earlier reports left out); closest pair off pin access 0.420 um, three pin-access pairs at 0.275 um | trunk_report, run 028 |
| release rule's free window | a core edge more than 1.5 ns from t_R at the ports gives the rule's outcome | core edges from 0.806 ns before t_R up to t_R may give another outcome at the slow corner (0.543 ns at the typical, 0.411 ns at the fast corner), inside the planned window with 0.694 ns to spare; with the sign-off extraction | release_window, run 028 |
| lane buffers' write port | no register that drives it cleared asynchronously | 148 pins, 82 registers, none with an asynchronous clear | buffer_write, run 028 |
| late aging derate as read | 1.134 on cells, 0.95 early, nets 5% | 1.134, 0.95, 1.05 and 0.95 in both modes | derate_report, run 028 |
| static IR drop | within 3% per rail | 0.19% on VDD and 0.10% on VSS at 126.6 mW | signoff ir, run 028 |
| coverage | 90% of lines and branches | 99.84% of lines, 99.42% of branches | signoff coverage, run 028 |
| mutants | 85% of 30 and 70% of 20 control mutants caught | 30 of 30 and 18 of 20; the commits e9c0f49 and c3b9c4e say why no test reaches the two survivors | signoff mutants, run 028 |
| no unknown control output after reset (four-state, delay 512, TX before receive link) | none | none | fourstate, run 028 |
| scan shift through all eight chains | every chain | 8 of 8 on the final netlist | scan_shift, run 028 |

## What is open

- **Release window in the constraints**: `make release-window` measures the window on the final database and `signoff_all.sh` fails a release whose window reaches past 1.5 ns, but no constraint holds it while a layout is made: the only bound on the ready path is the crossing's `set_max_delay 3.6 -ignore_clock_latency`, and hold between the clocks is false. Release 1.3's ECO keeps both clock trees and the ready path of release 1.2, so its window is release 1.2's. A new layout needs a minimum and a maximum delay of 1.5 ns on the ready path that count both trees (with the hold false path leaving the first synchronizer stages out); the functional constraints are a build input of release 1.1's layout, so they were not changed here.
- **Views in a chip session**: the views were loaded once with the kit's tools, but not used in a chip-level session. The SDC views take their port budgets' reference registers at the slow corner, so setup on the `sysref` input can read a few picoseconds less than sign-off's at the typical and fast corners.
- **Cell Liberty revision**: the flow, sign-off and the views read the cells' Liberty of the flow's platform (revision 0.1.3). `make view-timing` times the views with it and with the kit's later copy (0.1.4).
- **Density**: sign-off notes that density was not checked. The block carries no fill, as the integration notes say.
- **Mutant survivors 94 and 100** and the bench weaknesses listed in doc/design_review.rst.
- **SRAM model**: the memories are timed from the kit's Liberty views, and their insides are black boxes to equivalence and LVS. The lane buffers' write port is held to clock edges by structure only (buffer_write); no gate-level run with the macro's timing checks puts the receive reset inside its setup window.
- **Receive reset hazard at one edge**: a receive reset that falls inside a register's own setup window can still leave the write enable set at that edge with partly cleared data; the write then lands at the entry that the count held before the edge, which the core does not read before the restart.
- **ECO stage limits**: the setup repair of `eco/repair.tcl` sizes only the ECO's own cells and does not rebuffer (RSZ-0074 in run 024's trials); it did not run in runs 025 and 028. The patch step stops on a net that would need more than one level of fanout buffers.

## RTL freeze

The RTL is frozen at commit 761749c. The 52% starting utilization gave a die of 2,085.12 x 1,058.40 um (2,206,890 um2) around a core of 2,064.96 x 1,035.72 um. Any later RTL change needs a reason from a report, a review or a failing test, and is named with it in its commit. Release 1.2's change, spectral inversion, stands as a patch in `eco/` (eco/10_spectral_inversion_rtl.patch, with the bench patch eco/20_spectral_inversion_bench.patch): the six bench runs that fail on release 1.1's RTL are its reason (commit e2308d2), and the setup miss of the first ECO trial the reason for its final form (commit 592f300). Release 1.3's mends stand as eco/30_link_faults_rtl.patch (RTL, model and cases) and eco/40_link_faults_bench.patch (bench), with release 1.2's patches applied first; the bench tests that fail on release 1.2's RTL are their reason. The files in `rtl/` and `tb/` are release 1.1's.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification and plan: units, memories, clocks, floorplan, grid, budgets |
| doc/interface.rst | ports, registers, link behaviour, resets, collisions, latency |
| doc/integration.rst | notes for the chip team: pins, clocks, supplies, views, bring-up |
| doc/design_review.rst | the plan's review findings and what covers each |
| doc/make_targets.rst | every make target and how stages are kept |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

You need the tools that the `chip` machine image installs: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, Python 3 with NumPy, and the sign-off command `signoff`, which the project needs and does not contain. Only a run of `signoff` that ends in SIGNOFF PASS, with every script of `make signoff` passing, signs the block off.

The test command is:

    make ci

It runs the reference model's self-checks, checks that the committed cases equal freshly generated ones, runs `signoff run signoff/wrench_duc.toml --only lock,design,bench,coverage,mutants` and the four-state start-up run on release 1.1's sources, then `make eco-source` and the same checks on release 1.2's sources (`signoff/wrench_duc_r12.toml`, `build/eco/src`), and `make eco13-source`, a comparison of release 1.3's cases with a fresh generation from its model, the same checks on release 1.3's sources (`signoff/wrench_duc_r13.toml`, `build/eco13/src`) and the lane buffers' write port check on release 1.3's synthesized netlist, beside the flow through placement; it then fails the placed database on unmatched constraints, unconstrained endpoints, illegal placement or an unconnected supply, and runs `signoff run --early`, the floorplan check and the scan shift simulation on it. A clean clone of commit e68deb1 with an empty HOME passed all seventeen steps in 648 s, about 11 minutes, beside the release run 028 on the same machine. `.ci/run` installs the system packages it needs and calls it. CI runs no layout of releases 1.2 and 1.3: their ECO stages start from the final database of the release before.

`make signoff` rebuilds release 1.1 from the RTL to GDS, trunk stage and ECO included, then makes release 1.2 from its final database and release 1.3 from release 1.2's, runs the sign-off command on release 1.3 and then the project's scripts; from an empty `build/` it took 136 minutes in run 028, beside other runs on the same machine. `make signoff-1.2` and `make signoff-1.1` sign off the earlier releases instead. Run either with `HOME` set; an empty folder serves. The sign-off command's LVS step calls magic, which stops with a segmentation fault when `HOME` is unset (run 014). `make views` and `make reports` then write release 1.3's hand-off views and reports from its results, and stop when the database is not the one that sign-off read. `make view-timing` times the written views with the platform's and the kit's cell Liberty and fails on any miss. runs/signoff.csv, which the sign-off command's record check compares, holds the figures of release 1.1 (run 023), release 1.2 (run 025) and release 1.3 (run 028): each release run ran with `SIGNOFF_ARGS=--record`, which `make signoff` passes on to the sign-off command. doc/make_targets.rst lists the other targets.
