# Wrench-DUC

Wrench-DUC is the two-channel JESD204B interpolating digital upconverter of a DAC bridge chip. It takes two receive lanes from the host FPGA, mixes each complex channel with its own NCO, interpolates it by two in a halfband filter, delays it by up to 512 output samples, and sends four transmit lanes to two DACs, 550 MS/s complex in total. It is implemented as one flat block, `wrench_duc`, on IHP SG13G2 at the long-life grade (slow corner 1.08 V, 125 C, 8% aging derate on top of 5% OCV) at 137.5 MHz, with six two-port 256x32 SRAMs.

![Routed layout](runs/layout_route.png)

## Targets and results

The frozen RTL has been taken to GDS, and the whole sign-off run on that layout ends in SIGNOFF PASS with 31 checks passing, among them drc, lvs, equiv, crossings, slack in both modes at every corner, clocks, electrical and ir (runs/008_metal5_slew.rst). The block is still not signed off, because the project's own trunk report fails on 1,057 um of clock trunk off Metal4 and Metal5, which stands in signoff/pending with its cause.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C, late derate 1.134) | 7.27 ns, setup slack >= 0 | +0.119 ns, routed and extracted | signoff, runs/008_metal5_slew.rst |
| hold at the slow, typical and fast corners | >= 0 | +0.240, +0.126 and +0.028 ns in both modes | signoff, runs/008_metal5_slew.rst |
| output rate | at least 550 MS/s complex | 550.2 MS/s (testbench, workload run) | signoff bench, runs/008_metal5_slew.rst |
| latency, release to first TX octet | at most 32 cycles, equal after every SYSREF | 15 cycles in every run, spread 0 | signoff bench, runs/008_metal5_slew.rst |
| logic cells | about 32,000 | 31,665 (HB_TAPS 15) | make cell-count, runs/007_freeze_route.rst |
| outline | 2:1, 52% starting utilization | die 2,085.12 x 1,058.40 um, 52% after placement, 56% routed | runs/007_freeze_route.rst |
| pins by edge, macros R0/MX, chains | as planned | 31 of 31 floorplan checks pass | make check-floorplan, runs/007_freeze_route.rst |
| clock transition | 0.5 ns on clock nets, 150 ps at the clock pins (typical) | 0.284 ns; 59 ps | make clock-transitions, signoff clocks, runs/008_metal5_slew.rst |
| data transition | 0.9 ns | 0.826 ns at the slow corner | signoff electrical, runs/008_metal5_slew.rst |
| trunk routing on Metal4 and Metal5 at the double rule | all trunk length apart from pin access | open: 1,057 of 75,954 um off Metal4 and Metal5 | make trunk-report, runs/008_metal5_slew.rst |
| late aging derate as read | 1.134 on cells, 0.95 early, nets 5% | 1.134, 0.95, 1.05 and 0.95 in both modes | make derate-report |
| static IR drop | within 3% per rail | 0.19% on VDD and 0.10% on VSS at 126.1 mW | signoff ir, runs/008_metal5_slew.rst |
| coverage | 90% of lines and branches | 99.68% of lines, 98.96% of branches | signoff coverage, e9c0f49 |
| mutants | 85% of 30 and 70% of 20 control mutants caught | 30 of 30 and 18 of 20; the commits e9c0f49 and c3b9c4e say why no test reaches the two survivors | signoff mutants, e9c0f49 |
| no unknown control output after reset (four-state, delay 512, TX before receive link) | none | none in 321 zero frames and 436 data frames per lane | make fourstate, e9c0f49 |
| scan shift through all eight chains | every chain | 8 of 8 on the placed and on the routed netlist | make scan-shift, runs/008_metal5_slew.rst |

## RTL freeze

The RTL is frozen at commit 761749c. The 52% starting utilization gave a die of 2,085.12 x 1,058.40 um (2,206,890 um2) around a core of 2,064.96 x 1,035.72 um. Any later RTL change needs a reason from a report, a review or a failing test, and is named with it in its commit.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification and plan: units, memories, clocks, floorplan, grid, budgets |
| doc/interface.rst | ports, registers, link behaviour, resets, collisions, latency |
| doc/integration.rst | notes for the chip team: pins, clocks, supplies, views, bring-up |
| doc/design_review.rst | the plan's review findings and what covers each |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

You need the tools that the `chip` machine image installs: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, Python 3 with NumPy, and the sign-off command `signoff`. Only a run of `signoff` that ends in SIGNOFF PASS signs the block off.

The test command is:

    make ci

It runs the reference model's self-checks, checks that the committed cases equal freshly generated ones, runs `signoff run signoff/wrench_duc.toml --only lock,design,bench,coverage,mutants` and the four-state start-up run, takes the flow through placement, fails the placed database on unmatched constraints, unconstrained endpoints, illegal placement or an unconnected supply, and runs `signoff run --early`, the floorplan check and the scan shift simulation on it. Its steps took 1,494 s (about 25 minutes, against an aim of 20) in the last clean run on this machine, of which global placement took 518 s. `.ci/run` installs the system packages it needs and calls it.

Other targets:

| target | what it does |
|---|---|
| `make cases` | writes tests/cases/ from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage, in build/flow |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-flow` | fails the placed database on constraint, macro or supply faults |
| `make fourstate`, `make scan-shift` | the four-state start-up run and the scan shift simulation |
| `make cts`, `make route`, `make final`, `make gds`, `make signoff` | the flow after placement, and the whole sign-off run |

Each flow target first compares a hash of each stage's inputs (RTL, constraints, settings and the stage's own scripts) with the one stored beside build/flow when the stage last ran. A stage whose inputs are unchanged keeps its results whatever their dates, and a stage whose inputs changed runs again with every stage after it.
| `make cell-count` | logic cells by unit from the synthesis statistics |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF of each corner from the sign-off extraction, and the SDC of each mode |
