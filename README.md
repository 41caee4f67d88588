# Wrench-DUC

Wrench-DUC is the two-channel JESD204B interpolating digital upconverter of a DAC bridge chip. It takes two receive lanes from the host FPGA, mixes each complex channel with its own NCO, interpolates it by two in a halfband filter, delays it by up to 512 output samples, and sends four transmit lanes to two DACs, 550 MS/s complex in total. It is implemented as one flat block, `wrench_duc`, on IHP SG13G2 at the long-life grade (slow corner 1.08 V, 125 C, 8% aging derate on top of 5% OCV) at 137.5 MHz, with six two-port 256x32 SRAMs.

![Routed layout of release 1.1 (run 023)](runs/layout_route.png)

## Status

**Release 1.1 is signed off.** Its build inputs are those of commit 0be5955. Run 023, a `make signoff` of 0be5955 in a fresh clone with an empty `build/`, at 8 threads and seed 42, with `HOME` set to an empty folder, ended in SIGNOFF PASS with 30 checks passing (frozen, rebuilt, levels and record not applicable; record because that run wrote runs/signoff.csv), and all eight of the project's scripts passed: cell count, floorplan, derates, clock transitions, trunk report, four-state, scan shift and the sign-off command itself. `make views`, `make reports` and `make view-timing` then ran in the same clone, and the sign-off command ran once more there without `--record`: SIGNOFF PASS with 31 checks, its record check comparing the runs/signoff.csv that run 023 wrote (runs/023_release.rst).

| release | build inputs (commit) | release run | signed off |
|---|---|---|---|
| 1.0 | 2b59dab | run 014, `make signoff` of 2b59dab in a fresh clone, then `make views` and `make reports` (runs/014_release_views.rst) | no: SIGNOFF PASS with 31 checks, but the trunk report failed with 1,057 um of clock trunk on Metal2 and Metal3 (1,082 um as the report counts since 0be5955, with the nets through clock gates); its views failed hold by 0.011 ns with the kit's later cell Liberty |
| 1.1 | 0be5955 | run 023, `make signoff` of 0be5955 in a fresh clone, then `make views`, `make reports` and `make view-timing` (runs/023_release.rst) | yes: SIGNOFF PASS with 30 checks, 8 of 8 scripts |

A release is named here by the commit of its build inputs (RTL, constraints, flow scripts, settings and stage scripts); the repository carries no tags. Later commits that change only documents and run records leave those inputs as they are.

Release 1.1 adds a trunk stage to the flow between routing and the ECO: every clock trunk is routed again on Metal4 and Metal5 at the double rule, with its wide segments given patches so that the detailed router and its checker see their full width, the other nets are routed again around the fixed trunks, and the result is checked by the router's checker with no net fixed (runs 015 to 022). The ECO stage then gives every endpoint at least 0.07 ns of hold with delay cells, which covers the kit's later cell Liberty. Against release 1.0, the worst setup slack falls from +0.119 to +0.108 ns and the worst hold slack rises from +0.028 to +0.069 ns.

The hand-off views of release 1.1 (GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, SDC of each mode) are written by `make views` after `make signoff`; each was loaded once with the kit's tools in run 023. doc/integration.rst gives the chip team the measured figures.

## Targets and results

Every figure below is from run 023 (commit 0be5955, release 1.1) unless the row names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C, late derate 1.134) | 7.27 ns, setup slack >= 0 | +0.108 ns, routed and extracted | signoff slack, run 023 |
| hold at the slow, typical and fast corners | >= 0 | +0.266, +0.148 and +0.069 ns (worst of both modes) | signoff slack, run 023 |
| output rate | at least 550 MS/s complex | 550.2 MS/s (testbench, workload run) | signoff bench, run 023 |
| latency, release to first TX octet | at most 32 cycles, equal after every SYSREF | 15 cycles in every run, spread 0 | signoff bench, run 023 |
| logic cells | about 32,000 | 31,665 (HB_TAPS 15) | make cell-count, run 023 |
| outline | 2:1, 52% starting utilization, at most 2,206,900 um2 | die 2,085.12 x 1,058.40 um (2,206,891 um2), 55.6% routed | signoff placement and goals, run 023 |
| pins by edge, macros R0/MX, chains | as planned | 31 of 31 floorplan checks pass | check_floorplan, run 023 |
| clock transition | 0.5 ns on clock nets, 150 ps at the clock pins (typical) | 0.306 ns on clock nets, 59 ps at the clock pins | clock_transitions and signoff clocks, run 023 |
| data transition | 0.9 ns | 0.741 ns worst, no miss at any corner | clock_transitions and signoff electrical, run 023 |
| trunk routing on Metal4 and Metal5 at the double rule | all trunk length apart from pin access | all of it: 78,692 um on Metal4 and Metal5 at 0.40 um, 0 um elsewhere, no trunk via below Metal4 away from pins | trunk_report, run 023 |
| late aging derate as read | 1.134 on cells, 0.95 early, nets 5% | 1.134, 0.95, 1.05 and 0.95 in both modes | derate_report, run 023 |
| static IR drop | within 3% per rail | 0.19% on VDD and 0.10% on VSS at 126.1 mW | signoff ir, run 023 |
| coverage | 90% of lines and branches | 99.68% of lines, 98.96% of branches | signoff coverage, run 023 |
| mutants | 85% of 30 and 70% of 20 control mutants caught | 30 of 30 and 18 of 20; the commits e9c0f49 and c3b9c4e say why no test reaches the two survivors | signoff mutants, run 023 |
| no unknown control output after reset (four-state, delay 512, TX before receive link) | none | none | fourstate, run 023 |
| scan shift through all eight chains | every chain | 8 of 8 on the routed netlist | scan_shift, run 023 |

## What is open

- **Trunk spacing**: the trunk report measures the trunks' layer and width. Their spacing of 0.42 um at the double rule is what the detailed router routes them with, but no check measures it: sign-off's routing check holds nets of a non-default rule to the LEF's spacing (its note in run 023), and drc to the kit's rules.
- **Views in a chip session**: the views of release 1.1 were loaded once with the kit's tools (runs/023_release.rst), but not used in a chip-level session. The SDC views take their port budgets' reference registers at the slow corner, so setup on the `sysref` input can read a few picoseconds less than sign-off's at the typical and fast corners.
- **Cell Liberty revision**: the flow, sign-off and the views read the cells' Liberty of the flow's platform (revision 0.1.3). `make view-timing` times the views with it and with the kit's later copy (0.1.4). On release 1.1's views both pass (run 023): with the kit's copy the worst hold slack is +0.028 ns at the fast corner, where release 1.0 missed by 0.011 ns, and the worst setup slack +0.075 ns at the slow corner, against +0.108 ns with the platform's copy. The ECO's hold target of 0.07 ns gives that margin.
- **Density**: sign-off notes that density was not checked. The block carries no fill, as the integration notes say.
- **Mutant survivors 94 and 100** and the bench weaknesses listed in doc/design_review.rst.
- **SRAM model**: the memories are timed from the kit's Liberty views, and their insides are black boxes to equivalence and LVS.

## RTL freeze

The RTL is frozen at commit 761749c. The 52% starting utilization gave a die of 2,085.12 x 1,058.40 um (2,206,890 um2) around a core of 2,064.96 x 1,035.72 um. Any later RTL change needs a reason from a report, a review or a failing test, and is named with it in its commit.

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

It runs the reference model's self-checks, checks that the committed cases equal freshly generated ones, runs `signoff run signoff/wrench_duc.toml --only lock,design,bench,coverage,mutants` and the four-state start-up run beside the flow through placement, then fails the placed database on unmatched constraints, unconstrained endpoints, illegal placement or an unconnected supply, and runs `signoff run --early`, the floorplan check and the scan shift simulation on it. A clean clone of commit 0be5955 with an empty HOME passed all nine steps in 479 s, about 8 minutes. `.ci/run` installs the system packages it needs and calls it.

`make signoff` rebuilds the block from the RTL to GDS, trunk stage and ECO included, runs the sign-off command and then the project's scripts; from an empty `build/` it took about 108 minutes in run 023. Run it with `HOME` set; an empty folder serves. The sign-off command's LVS step calls magic, which stops with a segmentation fault when `HOME` is unset (run 014). `make views` and `make reports` then write the hand-off views and reports from its results, and stop when the database is not the one that sign-off read. `make view-timing` times the written views with the platform's and the kit's cell Liberty and fails on any miss; on release 1.1 it passes with both. runs/signoff.csv, which the sign-off command's record check compares, holds the figures of release 1.1: run 023 ran with `SIGNOFF_ARGS=--record`, which `make signoff` passes on to the sign-off command. doc/make_targets.rst lists the other targets.
