# Wrench-DUC

Wrench-DUC is the two-channel JESD204B interpolating digital upconverter of a DAC bridge chip. It takes two receive lanes from the host FPGA, mixes each complex channel with its own NCO, interpolates it by two in a halfband filter, delays it by up to 512 output samples, and sends four transmit lanes to two DACs, 550 MS/s complex in total. It is implemented as one flat block, `wrench_duc`, on IHP SG13G2 at the long-life grade (slow corner 1.08 V, 125 C, 8% aging derate on top of 5% OCV) at 137.5 MHz, with six two-port 256x32 SRAMs.

![Routed layout of release 1.2 (run 025)](runs/layout_route.png)

## Status

**Release 1.2 is signed off.** It adds spectral inversion for each channel (CTRL bits 6 and 7) to release 1.1 as a functional ECO on release 1.1's final database, with 35 spare cell groups for a later metal-only fix. Its build inputs are those of commit b60f97f. Run 025, a `make signoff` of b60f97f in a fresh clone with an empty `build/`, at 8 threads and seed 42, with `HOME` set to an empty folder and `SIGNOFF_ARGS=--record`, ended in SIGNOFF PASS with 30 checks passing (lock, rebuilt, levels and record not applicable: the clone has no locked limits beside it, and that run wrote release 1.2's rows of runs/signoff.csv), and eight of the nine scripts passed. The ninth, the floorplan check, stopped on the routed database, which it had never read before; commit b13fffb mended it (it changes no build input), and `make signoff` of b13fffb in the same clone, with the flow's stages kept, then ended in SIGNOFF PASS with 31 checks passing (record 18 of 18 against the rows that run 025 wrote) and all nine scripts passing. The sign-off command on release 1.1's configuration passed there too, with 30 checks (record 18 of 18 against run 023's rows). `make release-1.1-hashes`, `make views`, `make reports` and `make view-timing` passed in the same clone (runs/025_release.rst). Run 026, `make signoff` of 99f16bc (release 1.2's build inputs with the mended floorplan check) in a clean checkout with an empty `build/` and an empty `HOME`, ended in SIGNOFF PASS with 32 checks passing, the lock and record (18 of 18) among them, and all nine checks of `scripts/signoff_all.sh` passed in that one run; release 1.1's and release 1.2's databases equal those of runs 023 and 025 (runs/026_release_one_run.rst).

| release | build inputs (commit) | release run | signed off |
|---|---|---|---|
| 1.0 | 2b59dab | run 014, `make signoff` of 2b59dab in a fresh clone, then `make views` and `make reports` (runs/014_release_views.rst) | no: SIGNOFF PASS with 31 checks, but the trunk report failed with 1,057 um of clock trunk on Metal2 and Metal3 (1,082 um as the report counts since 0be5955, with the nets through clock gates); its views failed hold by 0.011 ns with the kit's later cell Liberty |
| 1.1 | 0be5955 | run 023, `make signoff` of 0be5955 in a fresh clone, then `make views`, `make reports` and `make view-timing` (runs/023_release.rst) | yes: SIGNOFF PASS with 30 checks, 8 of 8 scripts |
| 1.2 | b60f97f | run 025, `make signoff` of b60f97f in a fresh clone, then `make release-1.1-hashes`, `make views`, `make reports` and `make view-timing`; `make signoff` again in the same clone at b13fffb, whose floorplan check reads the routed database (runs/025_release.rst); run 026, `make signoff` of 99f16bc in a clean checkout (runs/026_release_one_run.rst) | yes: SIGNOFF PASS with 30 checks and 8 of 9 scripts in the fresh clone; SIGNOFF PASS with 31 checks and 9 of 9 scripts in the second run; SIGNOFF PASS with 32 checks and 9 of 9 in the one run of run 026 |

A release is named here by the commit of its build inputs (RTL, constraints, flow scripts, settings, stage scripts and the patches of `eco/`); the repository carries no tags. Later commits that change only documents and run records leave those inputs as they are.

### How each release is built and signed off

- **Release 1.2**: `make signoff`. It builds release 1.1's final database first, then the ECO stage: `make eco-source` applies the patches of `eco/` to a copy of release 1.1's RTL, bench, model and tests in `build/eco/src`, `make eco-synth` synthesizes that RTL with release 1.1's settings, and `make eco-layout` and `make eco-gds` patch, route and finish release 1.1's final database (Wrench-DUC specification and plan, section Release 1.2 ECO). The sign-off command then runs on `signoff/wrench_duc_r12.toml`, whose `[frozen]` starts at release 1.1's final database, and `scripts/signoff_all.sh 1.2` runs the project's nine scripts on the ECO's final database.
- **Release 1.1**: `make signoff-1.1`, the sign-off command on `signoff/wrench_duc.toml` and the eight scripts on release 1.1's databases. The RTL, bench and flow of release 1.1 are unchanged at HEAD, and `make release-1.1-hashes` compares its databases and netlists with the hashes that run 023 recorded (`runs/release_1_1.sha256`): in run 025 all nine matched. The GDS is not compared, since KLayout writes the time of writing into its headers.

### Release 1.2's ECO

Measured by the sign-off command's `frozen` check in run 025, against release 1.1's final database:

| change | count | what |
|---|---|---|
| cells added | 1,200 | 815 cells copied from release 1.2's netlist, 27 buffers that keep the copied nets within the fanout limit of 8, 8 new scan flops (CTRL bits 6 and 7, their held copies, the shadow bits and the Q lanes' delayed bits) and 350 spare cells |
| cells removed | 386 | release 1.1's scramblers of the Q lanes (178 cells each) and its read multiplexer of PRDATA bits 6 and 7 (30 cells), which nothing reads after the patch; each is named under `[frozen]` `except` |
| cells resized | 0 | the judge found setup +0.103 ns and hold +0.070 ns, so the repair session did not run |
| cells moved | 0 | every release 1.1 cell kept its place and orientation |
| nets routed again | 1,698 | nets with changed pins and nets whose Metal1 and Metal2 wires crossed a new cell; every other net was held, and the 351 trunks are unchanged wire for wire |

The new flops are stitched into chain 2 (566 to 572 flops) and chain 7 (247 to 249); the other chains keep their lengths (566, 566, 566, 566, 566, 300), and the scan shift simulation passes on all eight chains of the final netlist. The spare groups are listed apart from the logic cells by `make cell-count`; the integration notes, section Spare cells, give their map. runs/024_eco_trials.rst records the trials that shaped the ECO stage, among them a sign-off trial whose equiv, gatesim and electrical failures led to the stage as it stands.

The hand-off views of release 1.2 (GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, SDC of each mode) are written by `make views` after `make signoff`. The Wrench-DUC integration notes give the chip team the measured figures.

## Targets and results

Every figure below is from run 025 (commit b60f97f, release 1.2) unless the row names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C, late derate 1.134) | 7.27 ns, setup slack >= 0; release margin +0.10 ns | +0.103 ns, routed and extracted, on the delay line's SRAM read (`u_dly0_odd` to `u_delay_line0/odd_captured[9]`) | signoff slack, run 025 |
| hold at the slow, typical and fast corners | >= 0; ECO target 0.07 ns | +0.296, +0.162 and +0.077 ns (worst of both modes) | signoff slack, run 025 |
| output rate | at least 550 MS/s complex | 550.2 MS/s (testbench, workload run) | signoff bench, run 025 |
| latency, release to first TX octet | at most 32 cycles, equal after every SYSREF | 15 cycles in every run, spread 0 | signoff bench, run 025 |
| logic cells | about 32,000 | 31,584 synthesized (HB_TAPS 15), and 350 spare cells counted apart | make cell-count, run 025 |
| outline | 2:1, 52% starting utilization, at most 2,206,900 um2 | die 2,085.12 x 1,058.40 um (2,206,891 um2), as release 1.1 | signoff goals, run 025 |
| pins by edge, macros R0/MX, chains | as planned | 31 of 31 floorplan checks pass on the final database, the 35 spare flops apart from the chains | check_floorplan at b13fffb, run 025's second sign-off |
| clock transition | 0.5 ns on clock nets, 150 ps at the clock pins (typical) | 0.306 ns on clock nets, 59 ps at the clock pins | clock_transitions and signoff clocks, run 025 |
| data transition | 0.9 ns | 0.741 ns worst, no miss at any corner | clock_transitions and signoff electrical, run 025 |
| trunk routing on Metal4 and Metal5 at the double rule | all trunk length apart from pin access, and 0.42 um from other nets | all of it on Metal4 and Metal5 at 0.40 um; closest pair off pin access 0.420 um, three pin-access pairs at 0.275 um | trunk_report, run 025 |
| late aging derate as read | 1.134 on cells, 0.95 early, nets 5% | 1.134, 0.95, 1.05 and 0.95 in both modes | derate_report, run 025 |
| static IR drop | within 3% per rail | 0.19% on VDD and 0.10% on VSS at 126.5 mW | signoff ir, run 025 |
| coverage | 90% of lines and branches | 99.68% of lines, 98.98% of branches | signoff coverage, run 025 |
| mutants | 85% of 30 and 70% of 20 control mutants caught | 30 of 30 and 18 of 20; the commits e9c0f49 and c3b9c4e say why no test reaches the two survivors | signoff mutants, run 025 |
| no unknown control output after reset (four-state, delay 512, TX before receive link) | none | none | fourstate, run 025 |
| scan shift through all eight chains | every chain | 8 of 8 on the final netlist | scan_shift, run 025 |

## What is open

- **Views in a chip session**: the views were loaded once with the kit's tools, but not used in a chip-level session. The SDC views take their port budgets' reference registers at the slow corner, so setup on the `sysref` input can read a few picoseconds less than sign-off's at the typical and fast corners.
- **Cell Liberty revision**: the flow, sign-off and the views read the cells' Liberty of the flow's platform (revision 0.1.3). `make view-timing` times the views with it and with the kit's later copy (0.1.4); both pass on release 1.2's views (run 025).
- **Density**: sign-off notes that density was not checked. The block carries no fill, as the integration notes say.
- **Mutant survivors 94 and 100** and the bench weaknesses listed in doc/design_review.rst.
- **SRAM model**: the memories are timed from the kit's Liberty views, and their insides are black boxes to equivalence and LVS.
- **ECO stage limits**: the setup repair of `eco/repair.tcl` sizes only the ECO's own cells and does not rebuffer (RSZ-0074 in run 024's trials); it did not run in run 025. The functional diff copies the Q lanes' scramblers again with the negation, since synthesis names no net between them (run 024).

## RTL freeze

The RTL is frozen at commit 761749c. The 52% starting utilization gave a die of 2,085.12 x 1,058.40 um (2,206,890 um2) around a core of 2,064.96 x 1,035.72 um. Any later RTL change needs a reason from a report, a review or a failing test, and is named with it in its commit. Release 1.2's change, spectral inversion, stands as a patch in `eco/` (eco/10_spectral_inversion_rtl.patch, with the bench patch eco/20_spectral_inversion_bench.patch): the six bench runs that fail on release 1.1's RTL are its reason (commit e2308d2), and the setup miss of the first ECO trial the reason for its final form (commit 592f300). The files in `rtl/` and `tb/` are release 1.1's.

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

It runs the reference model's self-checks, checks that the committed cases equal freshly generated ones, runs `signoff run signoff/wrench_duc.toml --only lock,design,bench,coverage,mutants` and the four-state start-up run on release 1.1's sources, then `make eco-source` and the same checks on release 1.2's sources (`signoff/wrench_duc_r12.toml`, `build/eco/src`), beside the flow through placement; it then fails the placed database on unmatched constraints, unconstrained endpoints, illegal placement or an unconnected supply, and runs `signoff run --early`, the floorplan check and the scan shift simulation on it. A clean clone of commit 1b781ed with an empty HOME passed all twelve steps in 397 s, about 7 minutes (532 s at 4395c88, beside the release run 025 on the same machine). `.ci/run` installs the system packages it needs and calls it. CI runs no layout of release 1.2: its ECO stage starts from release 1.1's final database.

`make signoff` rebuilds release 1.1 from the RTL to GDS, trunk stage and ECO included, then makes release 1.2 from its final database, runs the sign-off command on release 1.2 and then the project's scripts; from an empty `build/` it took about 118 minutes in run 025, and views, reports and view timing 4 more. `make signoff-1.1` signs off release 1.1 instead. Run either with `HOME` set; an empty folder serves. The sign-off command's LVS step calls magic, which stops with a segmentation fault when `HOME` is unset (run 014). `make views` and `make reports` then write release 1.2's hand-off views and reports from its results, and stop when the database is not the one that sign-off read. `make view-timing` times the written views with the platform's and the kit's cell Liberty and fails on any miss. runs/signoff.csv, which the sign-off command's record check compares, holds the figures of release 1.1 (run 023) and of release 1.2 (run 025): each release run ran with `SIGNOFF_ARGS=--record`, which `make signoff` passes on to the sign-off command. doc/make_targets.rst lists the other targets.
