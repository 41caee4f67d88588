Release 1.1: clean run of commit 0be5955, its views and reports
================================================================

Run 023 is ``make signoff`` of commit 0be5955 in a fresh clone with an empty
``build/``, at 8 threads and seed 42, with ``HOME`` set to an empty folder
and ``SIGNOFF_ARGS=--record``, so that the sign-off command wrote
runs/signoff.csv from this run. ``make views``, ``make reports`` and ``make
view-timing`` followed in the same clone. Commit 0be5955 puts the trunk
stage of run 022 and the ECO's hold target into the flow; the stages before
the trunk stage are release 1.0's.

Flow
----

The flow took about 80 minutes: about 30 to the routed database, 29 in the
trunk stage and 18 in the ECO. The routed database 5_2_route.odb is bit for
bit that of run 014 (MD5 ``72a1ab2c...``), the trunk pass database that of
run 022 (``0f21fd2a...``), and the ECO's database and 6_final.odb those of
run 022 (SHA-256 ``1b6b34cc...``). The stage lines::

  trunk_reroute: 351 trunk nets, 110 with wire below Metal4, 38876 other routed nets
  trunk_reroute: trunk pass: 120 markers after iteration 6
  trunk_reroute: 3205 patches on the wide segments of 351 trunk nets
  trunk_reroute: trunk pass check: 118 markers, 0 that only a trunk can clear
  trunk_others: other nets: 0 markers
  trunk_others: antenna round 1: 0 markers
  trunk_check: check with no net fixed: 0 markers, 0 that only a trunk can clear
  eco: before: worst setup 0.115 ns, worst hold 0.014 ns, 0 slew and 0 capacitance misses
  eco: 38 delay cells added for hold
  eco: router: 0 markers
  eco: after: worst setup 0.108 ns, worst hold 0.069 ns, 0 slew and 0 capacitance misses

Sign-off
--------

The sign-off command took about 21 minutes, 20 of them in drc, and the
scripts 7 minutes more::

  PASS  routing      6 of 6 items passed, 259 s
  PASS  ir           2 of 2 items passed, 436 s
  PASS  lvs          10 of 10 items passed, 449 s
  PASS  drc          3 of 3 items passed, 1227 s
  SIGNOFF PASS wrench_duc: 30 passed; not applicable: frozen, rebuilt, levels, record

  cell_count: 31665 logic cells against 32000 planned (-1.0%)
  check_floorplan: 31 passed, 0 failed
  derate_report: PASS in modes func and shift
  clock_transitions: clock nets, 6207 pins, worst 0.306 ns, limit 0.500 ns, 0 violations
  clock_transitions: data nets, 119642 pins, worst 0.741 ns, limit 0.900 ns, 0 violations
  trunk_report: PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width
  fourstate: PASS
  scan_shift: PASS (8 chains)
  signoff_all: 8 passed, 0 failed

The record check is not applicable in a run that writes the record. The
figures against run 014 (release 1.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 023
   * - setup slack, slow corner (ns)
     - +0.119
     - +0.108
   * - hold slack, fast / typical / slow (ns)
     - +0.028 / +0.126 / +0.240
     - +0.069 / +0.148 / +0.266
   * - clock slew at the clock pins (ps)
     - 59
     - 59
   * - clock / data transition (ns)
     - 0.284 / 0.740
     - 0.306 / 0.741
   * - IR drop, VDD / VSS
     - 0.19% / 0.10%
     - 0.19% / 0.10%
   * - power (mW)
     - 126.115
     - 126.136
   * - cell area (um2)
     - 611,571
     - 612,209
   * - wire length (um)
     - 1,713,320
     - 1,711,405
   * - trunk off Metal4 and Metal5 (um)
     - 1,057 (1,082 with the nets through clock gates)
     - 0
   * - excepted endpoints
     - 8,624
     - 8,638

The 14 more excepted endpoints are the antenna diodes on the core reset net
that the repair sessions add, as traced in run 021. The setup slack is
0.011 ns less than run 014's and stays above the 0.10 ns that the release
keeps; the worst path is the same (``u_dly0_odd/u_macro`` to
``u_delay_line0/odd_captured[9]``).

Reports
-------

``make reports`` ended with ``write_reports: all reports made``::

  func   slow_1p08V_125C  setup     0.1076  u_dly0_odd/u_macro to u_delay_line0/odd_captured[9]
  func   fast_1p32V_m40C  hold      0.0687  u_tx_lane3/frame_word[18] to u_delay_line1/odd_swapped[11]
  VDD: worst drop 2.336 mV of 1.2 V, 0.195%, fed at 270 points on TopMetal1
  VSS: worst drop 1.208 mV of 1.2 V, 0.101%, fed at 280 points on TopMetal1
  trunk report exit status 0, 3 clock tables, verdict: trunk_report: PASS

The port margins of the integration notes come from its port_budgets.rpt.

Views
-----

``make views`` found both files that sign-off read and wrote every view::

  write_views: 6_final.odb and 6_final.gds are those of the sign-off run in build/signoff/wrench_duc
  write_views: wrote build/views/wrench_duc_func.sdc with 3 derate lines
  write_views: wrote build/views/wrench_duc_slow.lib, wrench_duc_typ.lib, wrench_duc_fast.lib
  write_views: build/views/wrench_duc.lef has 340 pins, obstructions up to TopMetal1, none on TopMetal2

Each view was loaded once with the kit's tools, by the scratch scripts of run
014 (KLayout with the kit's sg13g2.lyt and map file; OpenROAD on the kit's
sg13g2_tech.lef; OpenSTA with each Liberty view alone and then the netlist,
SPEF and SDC in five corner and mode sessions)::

  klayout_load: wrench_duc.gds: 1 top cell(s) ['wrench_duc'], 235 cells, 34 layers, dbu 0.001
  klayout_load: box 0.000 0.000 2085.120 1058.400 um
  klayout_load: memory instances 6 of ['RM_IHPSG13_2P_256x32_c2_bm_bist']
  klayout_load: shapes on fill datatype 22: 0 []
  klayout_load: TopMetal2 134 and TopVia2 133: 0 shapes
  openroad_lef: master wrench_duc, class BLOCK, size 2085.12 x 1058.4 um, 340 pins
  sta_lib: wrench_duc_slow.lib: library wrench_duc_slow, cell wrench_duc, 361 pins, 471 arc sets
  sta_netlist: func at slow, 104901 instances, 3 clocks, 3949 registers
    worst slack max 0.1076, min 0.2660
  sta_netlist: func at fast: max 2.7509, min 0.0687
  sta_netlist: shift at fast: max 14.4078, min 0.0686

None of the sessions printed a warning or an error. Every hold figure and
every slow-corner figure equals sign-off's; fast-corner setup in func reads
8 ps less on ``sysref``, for the reason given in run 014.

View timing on both cell Liberty copies
---------------------------------------

``make view-timing`` timed the views in five corner and mode sessions with
each copy of the cells' Liberty::

  view_timing: platform Liberty 0.1.3, fast corner, mode func: setup +2.7509 ns, hold +0.0687 ns at u_delay_line1/odd_swapped[11]/SCD (0 misses)
  view_timing: PASS, 5 sessions with platform Liberty, no setup or hold miss
  view_timing: kit Liberty 0.1.4, slow corner, mode func: setup +0.0745 ns at u_delay_line0/odd_captured[9]/D, hold +0.2038 ns (0 misses)
  view_timing: kit Liberty 0.1.4, fast corner, mode func: setup +2.7160 ns, hold +0.0284 ns at u_delay_line1/odd_swapped[11]/SCD (0 misses)
  view_timing: kit Liberty 0.1.4, fast corner, mode shift: hold +0.0284 ns (0 misses)
  view_timing: PASS, 5 sessions with kit Liberty, no setup or hold miss

On release 1.0's views the kit's copy gave six hold misses, the worst
``u_config_sync/core_active`` SCD by 0.011 ns (run 019). The ECO's hold
target removes them. With the kit's copy, setup at the slow corner is
+0.075 ns, 0.033 ns less than with the platform's.

Trunk spacing, measured once
----------------------------

The trunk report does not measure spacing. A scratch script dumped every
Metal4 and Metal5 shape of the final database (wires and vias of every
net, the supply straps and the memories' obstructions) and measured the
distance from each trunk shape to each shape of another net:

.. code-block:: text

   Metal4: 5132 trunk shapes, 1 net pair closer than 420 nm: 275 nm,
           clknet_4_14_0_channel1_clk and u_delay_line1/stay[4] at (1330.93, 239.68) um
   Metal5: 3274 trunk shapes, 0 net pairs closer than 420 nm

The one pair is the via stack of the trunk net on the input pin A of
``clkbuf_leaf_52_channel1_clk``, which is pin access. Release 1.0's
database (run 014) gives the same one pair. The script is not in the
repository and was not run on a bad input; this is a record of one
measurement, not a check.

Record compared
---------------

After the views, the sign-off command ran once more in the same clone on
the same build, without ``--record`` and with its own ``--out``, so that the
record check compared the runs/signoff.csv that run 023 had written::

  PASS  record       18 of 18 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1171 s
  SIGNOFF PASS wrench_duc: 31 passed; not applicable: frozen, rebuilt, levels

Not checked
-----------

* The views were not used in a chip-level session.
