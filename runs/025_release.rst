Release 1.2: clean run of commit b60f97f, its views and reports
================================================================

Run 025 is ``make signoff`` of commit b60f97f in a fresh clone with an empty
``build/``, at 8 threads and seed 42, with ``HOME`` set to an empty folder
and ``SIGNOFF_ARGS=--record``, so that the sign-off command added release
1.2's rows to runs/signoff.csv. ``make release-1.1-hashes``, ``make views``,
``make reports`` and ``make view-timing`` followed in the same clone. Commit
b60f97f holds release 1.1's RTL, bench and flow unchanged, the patches of
``eco/`` and the ECO stage of run 024's trial 7.

The run started at 13:57 and ``make signoff`` ended at 15:56 (about 118
minutes: 77 to release 1.1's final database and GDS, 18 in the ECO stage, 21
in the sign-off command and 2 in the scripts). Views, reports and view timing
ended at 16:00.

Release 1.1
-----------

Every database and netlist that run 023 hashed came out bit for bit the
same::

  1_2_yosys.v: OK
  3_place.odb: OK
  4_cts.odb: OK
  5_2_route.odb: OK
  5_trunk_pass.odb: OK
  5_trunk.odb: OK
  5_4_eco.odb: OK
  6_final.odb: OK
  6_final.v: OK

The trunk report with its spacing measurement, run by hand on this
release 1.1 ``6_final.odb`` in the clone, passed as on release 1.2's::

  trunk_report: closest pair off pin access: Metal4 at (1342.730, 803.460) um, clknet_5_26_0_core_clk_regs and u_delay_line0/net8266, 0.420 um
  trunk_report: 0 shape pairs under the trunk spacing off pin access, 0 overlaps, 3 under the trunk spacing excepted as pin access (the worst 0.275 um), 0 of them under the minimum spacing
  trunk_report: PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width and spacing

ECO stage
---------

The stage lines::

  functional_patch: 1011 cones compared by proof, 96 not equal
  functional_patch: 8 new registers, 0 removed, 96 endpoint pins with a changed function, 0 with a changed clock
  functional_patch: 0 of 454 named nets in the changed cones proven equal
  eco_patch: 815 cells copied from the changed netlist, 0 tie cells
  eco_patch: 96 pins moved to new cones, 0 registers removed
  eco_patch: 27 buffers keep the patched nets within a fanout of 8
  eco_patch: 386 cells swept in all, listed in swept_cells.txt
  eco_patch: 350 spare cells in 35 groups, pitch 294.0 x 207.0 um
  eco_patch: 1077 nets to route: new or with changed pins
  eco_patch: 642 nets released, their wires on Metal1 and Metal2 cross a new cell
  eco_patch: router: 0 markers
  eco_patch: antenna round 1: 0 markers
  eco_patch: trunks: 351 nets unchanged
  eco: before: worst setup 0.103 ns, worst hold 0.070 ns, 0 slew and 0 capacitance misses
  eco: nothing to repair, the routed database is passed on as it is

The new flops went into chain 2 (566 to 572) and chain 7 (247 to 249). The
final database equals trial 7's of run 024 (SHA-256 ``7fdc722c...``);
``runs/release_1_2.sha256`` holds the hashes of this run's netlists and
databases for ``make release-1.2-hashes``. runs/025_eco_cells.png shows where
the copied cells, the fanout buffers, the new registers and the spare groups
stand.

Sign-off
--------

::

  PASS  equiv        6 of 6 items passed, 83 s
  PASS  frozen       6 of 6 items passed, 113 s
  PASS  slack        39 of 39 items passed, 223 s
  PASS  routing      6 of 6 items passed, 265 s
  PASS  lvs          10 of 10 items passed, 366 s
  PASS  gatesim      24 of 24 items passed, 442 s
  PASS  rtl          6 of 6 items passed, 480 s
  PASS  ir           2 of 2 items passed, 536 s
  PASS  drc          3 of 3 items passed, 1141 s
  PASS  faults       3 of 3 items passed, 93 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wrench_duc-r12: 30 passed; not applicable: lock, rebuilt, levels, record

``lock`` is not applicable in the clone, which has no locked limits beside
it; ``signoff lock`` in the working checkout passed (0 of 1 locked files
missing or changed), and the configuration includes the locked limits file.
The frozen figures: 1,200 cells added, 386 removed (each named under
``except``), 0 resized, 0 moved, 1,698 nets routed again.

Eight of the nine scripts passed::

  frozen_except: signoff/wrench_duc_r12.toml lists the 386 swept cells
  cell_count: 350 spare cells, not counted as logic cells (1.11% of the logic cells)
  cell_count: 31584 logic cells against 32000 planned (-1.3%)
  derate_report: PASS in modes func and shift
  clock_transitions: clock nets, 6215 pins, worst 0.306 ns at clkbuf_leaf_136_core_clk_regs/A, limit 0.500 ns, 0 violations
  clock_transitions: data nets, 121841 pins, worst 0.741 ns at u_delay_line1/_561_/A_N, limit 0.900 ns, 0 violations
  trunk_report: closest pair off pin access: Metal4 at (1342.730, 803.460) um, clknet_5_26_0_core_clk_regs and u_delay_line0/net8266, 0.420 um
  trunk_report: 0 shape pairs under the trunk spacing off pin access, 0 overlaps, 3 under the trunk spacing excepted as pin access (the worst 0.275 um), 0 of them under the minimum spacing
  trunk_report: PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width and spacing
  fourstate: PASS
  scan_shift: chain lengths from build/flow/results/ihp-sg13g2/wrench_duc/r12/scan_chains.txt: 566 566 572 566 566 566 300 249
  scan_shift: PASS
  signoff_all: failed: floorplan
  signoff_all: release 1.2, 8 passed, 1 failed

The floorplan check, written for the placed database, stopped on release
1.2's final database, the only one that release 1.2 has: it asked a routed
wire for ``getShapes``, which ``dbWire`` lacks, and its chain walk would
have stopped at release 1.1's hold delay cells in front of scan inputs.
Commit b13fffb walks the wire by path, passes delay cells as buffers and
counts the spare groups' flops apart; it then passed 31 of 31 on this run's
final database, and a scratch database with one TopMetal1 segment failed it.
``make signoff`` therefore exited with status 2, and the sign-off was run
again in the same clone at b13fffb with the flow's stages kept (below).

Second sign-off in the same clone
---------------------------------

``git pull`` of b13fffb into the clone changed the floorplan check, Makefile
targets and documents only; ``make signoff`` then kept every flow and ECO
stage (``stamps: eco-gds is up to date``) and ran the sign-off command and the
nine scripts on the same final database (SHA-256 ``7fdc722c...``), without
``--record``, so that the record check compared the rows that the first run
had written::

  PASS  slack        39 of 39 items passed, 293 s
  PASS  drc          3 of 3 items passed, 1230 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS wrench_duc-r12: 31 passed; not applicable: lock, rebuilt, levels
  check_floorplan: 31 passed, 0 failed
  signoff_all: release 1.2, 9 passed, 0 failed

Beside it, ``signoff run signoff/wrench_duc.toml -j 4`` on release 1.1's
databases in the same clone compared release 1.1's rows::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS wrench_duc: 30 passed; not applicable: lock, frozen, rebuilt, levels

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (release 1.1)
     - Run 025 (release 1.2)
   * - setup slack, slow corner (ns)
     - +0.108
     - +0.103
   * - hold slack, fast / typical / slow (ns)
     - +0.069 / +0.148 / +0.266
     - +0.077 / +0.162 / +0.296
   * - clock slew at the clock pins (ps)
     - 59
     - 59
   * - clock / data transition (ns)
     - 0.306 / 0.741
     - 0.306 / 0.741
   * - IR drop, VDD / VSS
     - 0.19% / 0.10%
     - 0.19% / 0.10%
   * - power (mW)
     - 126.136
     - 126.474
   * - cell area (um2)
     - 612,209
     - 622,461
   * - wire length (um)
     - 1,711,405
     - 1,752,858
   * - excepted endpoints
     - 8,638
     - 8,662
   * - timed endpoints
     - 24,668
     - 24,716

Both releases' worst setup path is the delay line's SRAM read
(``u_dly0_odd/u_macro/B_DOUT[9]`` to ``u_delay_line0/odd_captured[9]``); it
lost 5 ps in the ECO, whose rerouted nets pass near it. The worst fast hold
path is ``u_tx_link0/control_data[59]`` to ``u_tx_lane1/data[27]``. The 48
more timed and 24 more excepted endpoints were not traced pin by pin (they
would be six and three for each of the 8 new flops).

Reports, views and view timing
------------------------------

``make reports``::

  write_reports: build/flow/results/ihp-sg13g2/wrench_duc/r12/6_final.odb is the database of the sign-off run in build/signoff/wrench_duc-r12
  write_reports: func slow_1p08V_125C setup worst slack 0.1032 ns
  write_reports: func fast_1p32V_m40C hold worst slack 0.0771 ns
  write_reports: VDD worst drop 2.335 mV (0.195%) at clkbuf_5_16__f_lane0_clk, 270 feed points
  write_reports: VSS worst drop 1.205 mV (0.100%) at clkbuf_5_27__f_lane0_clk, 280 feed points
  write_reports: trunk report exit status 0, 3 clock tables, verdict: trunk_report: PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width and spacing

``make views`` found the database and GDS of the sign-off run and wrote every
view. ``make view-timing``::

  view_timing: platform Liberty 0.1.3, slow corner, mode func: setup +0.1032 ns at u_delay_line0/odd_captured[9]$_DFF_PN0_/D (0 misses), hold +0.2961 ns at u_tx_link1/control_data[41]$_DFF_PN0_/SCD (0 misses)
  view_timing: platform Liberty 0.1.3, fast corner, mode func: setup +2.7566 ns at u_lmfc/sysref_capture$_DFF_PN0_/D (0 misses), hold +0.0771 ns at u_tx_lane1/data[27]$_DFF_PN0_/D (0 misses)
  view_timing: PASS, 5 sessions with platform Liberty, no setup or hold miss
  view_timing: kit Liberty 0.1.4, slow corner, mode func: setup +0.0701 ns at u_delay_line0/odd_captured[9]$_DFF_PN0_/D (0 misses), hold +0.2331 ns at u_delay_line1/odd_held[45]$_DFF_PN0_/SCD (0 misses)
  view_timing: kit Liberty 0.1.4, fast corner, mode func: setup +2.7179 ns at u_lmfc/sysref_capture$_DFF_PN0_/D (0 misses), hold +0.0346 ns at u_tx_lane1/data[27]$_DFF_PN0_/D (0 misses)
  view_timing: PASS, 5 sessions with kit Liberty, no setup or hold miss

The views were not loaded with KLayout or OpenROAD in this run; run 023 did
so for release 1.1's. The slow Liberty view's clock insertion delays differ
from run 023's by at most 2 ps (``core_clk`` 2.032 to 2.470 ns).

Pictures: runs/layout_route.png (the final layout) and
runs/025_eco_cells.png, made by ``make picture-route`` and ``make
picture-eco`` from the working build's final database, which equals this
run's.
