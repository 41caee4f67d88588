# Wrench-DUC

Wrench-DUC is the two-channel JESD204B interpolating digital upconverter of a DAC bridge chip. It takes two receive lanes from the host FPGA, mixes each complex channel with its own NCO, interpolates it by two in a halfband filter, delays it by up to 512 output samples, and sends four transmit lanes to two DACs, 550 MS/s complex in total. It is implemented as one flat block, `wrench_duc`, on IHP SG13G2 at the long-life grade (slow corner 1.08 V, 125 C, 8% aging derate on top of 5% OCV) at 137.5 MHz, with six two-port 256x32 SRAMs.

![Routed layout of release 1.0 (run 014)](runs/layout_route.png)

## Status

**Release 1.0** is the tag `v1.0`. Its build inputs (RTL, constraints, flow scripts, settings and stage scripts) are those of commit 2b59dab, and its layout comes from run 014, a `make signoff` of 2b59dab in a fresh clone with an empty `build/`, followed there by `make views` and `make reports` (runs/014_release_views.rst). The commits after 2b59dab up to the tag change documents, run records and the picture scripts; two of them added the trunk stage of runs 015 and 016 to the flow and a later one took it out again, so the tagged commit's build inputs equal those of 2b59dab. Run 014 rebuilt, bit for bit, the database of run 012 (commit 7795c5b, the same build inputs). After the tag, commits 5e0fc27 and f170e70 put a checked trunk stage and an ECO with a hold target into the flow for runs 018 to 020, and the commit after them took both out again, so the current build inputs again equal those of 2b59dab.

The sign-off command ends run 014 in SIGNOFF PASS with 31 checks passing, among them drc, lvs, equiv, crossings, slack in both modes at every corner, clocks, electrical and ir. Six of the project's seven scripts pass (cell count, floorplan, derates, clock transitions, four-state and scan shift). **The block is not signed off**, because the trunk report fails: 1,057 um of the 75,954 um of clock trunk away from pin access runs on Metal2 and Metal3. Five different attempts to keep the router off those layers are recorded in runs/010_trunk_first.rst, and a trunk stage on the finished routing in runs 015 to 020. Its best version (runs 018 and 020) moves every trunk onto Metal4 and Metal5 and passes the trunk report, ends with no marker from the detailed router's checker between two nets with no net fixed, and passes lvs; but sign-off's routing check then finds 27 Metal4 spacing errors where a trunk's via stack or a signal wire stands 0.135 um from a neighbouring trunk wire of the double width, which the router and its checker do not report (runs/020_release_tries.rst). The flow therefore keeps the routing of run 009, and the miss stands in signoff/pending with its figure and cause. Release 1.0 is handed over with that miss stated.

The hand-off views of release 1.0 (GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, SDC of each mode) are written by `make views` after `make signoff`; each was loaded once with the kit's tools in run 014. doc/integration.rst gives the chip team the measured figures.

## Targets and results

Every figure below is from run 014 (commit 2b59dab, release 1.0) unless the row names another run. Run 012 (commit 7795c5b) gave the same figures on the same database.

| target | specification | measured | source |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C, late derate 1.134) | 7.27 ns, setup slack >= 0 | +0.119 ns, routed and extracted | signoff slack, run 014 |
| hold at the slow, typical and fast corners | >= 0 | +0.240, +0.126 and +0.028 ns in both modes | signoff slack, run 014 |
| output rate | at least 550 MS/s complex | 550.2 MS/s (testbench, workload run) | signoff bench, run 014 |
| latency, release to first TX octet | at most 32 cycles, equal after every SYSREF | 15 cycles in every run, spread 0 | signoff bench, run 014 |
| logic cells | about 32,000 | 31,665 (HB_TAPS 15) | make cell-count, run 014 |
| outline | 2:1, 52% starting utilization, at most 2,206,900 um2 | die 2,085.12 x 1,058.40 um (2,206,891 um2), 56% routed | signoff placement and goals, run 014 |
| pins by edge, macros R0/MX, chains | as planned | 31 of 31 floorplan checks pass | check_floorplan, run 014 |
| clock transition | 0.5 ns on clock nets, 150 ps at the clock pins (typical) | 0.284 ns on clock nets, 59 ps at the clock pins; data 0.740 ns | clock_transitions and signoff clocks, run 014 |
| data transition | 0.9 ns | 0.740 ns worst, no miss at any corner | clock_transitions and signoff electrical, run 014 |
| trunk routing on Metal4 and Metal5 at the double rule | all trunk length apart from pin access | open: 1,057 of 75,954 um on Metal2 and Metal3; the trunk stage of run 020 gave 0 um but 27 Metal4 spacing errors at sign-off | trunk_report, runs 014 and 020 |
| late aging derate as read | 1.134 on cells, 0.95 early, nets 5% | 1.134, 0.95, 1.05 and 0.95 in both modes | derate_report, run 014 |
| static IR drop | within 3% per rail | 0.19% on VDD and 0.10% on VSS at 126.1 mW | signoff ir, run 014 |
| coverage | 90% of lines and branches | 99.68% of lines, 98.96% of branches | signoff coverage, run 014 |
| mutants | 85% of 30 and 70% of 20 control mutants caught | 30 of 30 and 18 of 20; the commits e9c0f49 and c3b9c4e say why no test reaches the two survivors | signoff mutants, run 014 |
| no unknown control output after reset (four-state, delay 512, TX before receive link) | none | none | fourstate, run 014 |
| scan shift through all eight chains | every chain | 8 of 8 on the routed netlist | scan_shift, run 014 |

## What is open

- **trunk_report** (signoff/pending): 1,057 um of trunk off Metal4 and Metal5, mostly Metal3 joins between neighbouring trunk buffers (runs/009_clean_rebuild.rst). The trunk stage of runs 018 and 020 removes all of it and passes the router's checker with no net fixed, but leaves 27 Metal4 spacing errors at sign-off: a via stack or signal wire 0.135 um from a trunk wire of the double width. Neither the router nor its checker reported them on the database's wires of the rule's width; sign-off's routing check, which writes such wires as minimum-width paths with rectangles of the full width, finds them, and so does its drc (25 M4.b, 1 M4.e). The stage is not in the flow (runs/020_release_tries.rst).
- **ECO repair path**: in the released flow the ECO stage passes the release database on unchanged, because sign-off's constraints find nothing to repair. Its repair session was first run on a real miss in runs 019 and 020, with a hold target, on the trunk stage's database: after two faults were mended (delay cells locked in place through legalization; an antenna round that left every trunk without wire) it ended at 0 router markers with every net routed. That version is not in the released flow, whose ECO stage is release 1.0's.
- **Views in a chip session**: the views of release 1.0 were loaded once with the kit's tools (runs/014_release_views.rst), but not used in a chip-level session. The SDC views take their port budgets' reference registers at the slow corner, so setup on the `sysref` input reads 14 ps less than sign-off's at the typical and fast corners.
- **Cell Liberty revision**: the flow, sign-off and the views read the cells' Liberty of the flow's platform (revision 0.1.3). `make view-timing` times the views with it and with the kit's later copy (0.1.4). On release 1.0's views it passes with the platform's copy and fails with the kit's: six scan inputs miss hold at the fast corner, the worst `u_config_sync/core_active` SCD by 0.011 ns (runs/019_hold_margin.rst). That failure stands as a listed miss. An ECO hold target of 0.07 ns, which covers the largest difference between the two copies (0.045 ns), gave +0.027 ns with the kit's copy on the trunk stage's database (run 018), and is not in the released flow.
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

It runs the reference model's self-checks, checks that the committed cases equal freshly generated ones, runs `signoff run signoff/wrench_duc.toml --only lock,design,bench,coverage,mutants` and the four-state start-up run beside the flow through placement, then fails the placed database on unmatched constraints, unconstrained endpoints, illegal placement or an unconnected supply, and runs `signoff run --early`, the floorplan check and the scan shift simulation on it. A clean clone of commit c8dd4ef with an empty HOME passed all nine steps in 475 s, about 8 minutes. `.ci/run` installs the system packages it needs and calls it.

`make signoff` rebuilds the block from the RTL to GDS, ECO included, runs the sign-off command and then the project's scripts. Run it with `HOME` set; an empty folder serves. The sign-off command's LVS step calls magic, which stops with a segmentation fault when `HOME` is unset (run 014). `make views` and `make reports` then write the hand-off views and reports from its results, and stop when the database is not the one that sign-off read. `make view-timing` times the written views with the platform's and the kit's cell Liberty and fails on any miss; on release 1.0 it fails with the kit's copy, as listed above. runs/signoff.csv, which the sign-off command's record check compares, holds the figures of release 1.0's build; `signoff run --record` wrote it again in run 021 and it came out unchanged. doc/make_targets.rst lists the other targets.
