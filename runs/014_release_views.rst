Clean run of commit 2b59dab, its views and reports
===================================================

Run 014 is ``make signoff`` of commit 2b59dab in a fresh clone with an empty
``build/``, at 8 threads and seed 42, followed in the same clone by ``make
views`` and ``make reports``. The build inputs of 2b59dab equal those of
7795c5b (run 012): the commits between them change documents, run records,
the view and report scripts and the dating of kept results.

The run was first started with ``HOME`` unset. The flow ran through to GDS,
but the sign-off command's LVS step ended in ``ERROR lvs``, because magic
stops with a segmentation fault when ``HOME`` is not set (``magic exited
with -11``; a one-line magic script does the same, and runs with ``HOME`` set
to an empty folder). That sign-off run was stopped, and ``make signoff`` was
started again in the same clone with ``HOME`` set to an empty folder. Every
flow stage was kept by its stamps, the GDS was merged again from the same
DEF, and the sign-off command and the scripts ran in full.

Flow and sign-off
-----------------

The flow took about 32 minutes and the sign-off run 24 minutes, 22 of them in
drc. The routed database 5_route.odb and the final 6_final.odb are
bit-for-bit those of run 012 (SHA-256 ``e175d0f927ac6acb...`` and
``b9f62cdfc4619b72...``), and every figure of the sign-off report equals run
012's, apart from the bench's simulation time::

  PASS  lvs          10 of 10 items passed, 471 s
  PASS  ir           2 of 2 items passed, 493 s
  PASS  drc          3 of 3 items passed, 1315 s
  SIGNOFF PASS wrench_duc: 31 passed; not applicable: frozen, rebuilt, levels

  check_floorplan: 31 passed, 0 failed
  trunk_report: FAIL  core_clk has 740.530 um of trunk off pin access that is not on Metal4 or Metal5 at the double width
  trunk_report: FAIL  rx_clk has 201.700 um of trunk off pin access that is not on Metal4 or Metal5 at the double width
  trunk_report: FAIL  apb_pclk has 114.460 um of trunk off pin access that is not on Metal4 or Metal5 at the double width
  signoff_all: failed: trunk_report
  signoff_all: 7 passed, 1 failed

Reports
-------

``make reports`` ended with ``write_reports: all reports made``. timing.rpt,
port_budgets.rpt, ir_drop.rpt and trunk.rpt equal run 012's line for line once
the clone's folder is taken out of the paths, so the excerpts in
runs/013_reports.rst stand for run 014.

Views
-----

``make views`` found both files that sign-off read, and wrote every view::

  write_views: build/flow/results/ihp-sg13g2/wrench_duc/base/6_final.odb and 6_final.gds are those of the sign-off run in build/signoff/wrench_duc
  write_views: wrote build/views/wrench_duc_func.sdc with 3 derate lines, cell_delay,early 0.95 net_delay,early 0.95 cell_delay,late 1.134 net_delay,late 1.05
  write_views: wrote build/views/wrench_duc_slow.lib
  write_views: wrote build/views/wrench_duc.lef and wrench_duc.v
  write_views: build/views/wrench_duc.lef has 27 TopMetal1 shapes on the VDD pin
  write_views: build/views/wrench_duc.lef has 28 TopMetal1 shapes on the VSS pin
  write_views: build/views/wrench_duc.lef has 340 pins, obstructions up to TopMetal1, none on TopMetal2
  write_views: views in build/views

The views are wrench_duc.gds, wrench_duc.v, wrench_duc.lef,
wrench_duc_{slow,typ,fast}.lib, wrench_duc_{slow,typ,fast}.spef and
wrench_duc_{func,shift}.sdc. Each Liberty view was written in an OpenROAD
session with only its corner's Liberty loaded, and from the platform's cell
Liberty that the flow and sign-off read.

Loading the views
-----------------

Each view was loaded once with the kit's tools, by three scratch scripts
that are not part of the repository:

* KLayout 0.30.12 (Python module) read the GDS with the kit's technology
  (libs.tech/klayout/tech/sg13g2.lyt) and the LEF with the kit's map file
  (sg13g2.map);
* OpenROAD read the kit's sg13g2_tech.lef and then the block's LEF;
* OpenSTA read each Liberty view alone, and then, one corner and mode a
  session, the platform's cell Liberty and the kit's SRAM Liberty of that
  corner, the view's netlist (``read_verilog``, ``link_design``), the view's
  SPEF of that corner and the view's SDC of that mode.

.. code-block:: text

   klayout_load: technology sg13g2 from .../libs.tech/klayout/tech/sg13g2.lyt, dbu 0.001
   klayout_load: wrench_duc.gds: 1 top cell(s) ['wrench_duc'], 234 cells, 34 layers, dbu 0.001
   klayout_load: box 0.000 0.000 2085.120 1058.400 um
   klayout_load: memory instances 6 of ['RM_IHPSG13_2P_256x32_c2_bm_bist']
   klayout_load: shapes on fill datatype 22: 0 []
   klayout_load: TopMetal2 134 and TopVia2 133: 0 shapes
   klayout_load: wrench_duc.lef: cell wrench_duc, box 0.000 0.000 2085.120 1058.400 um
   klayout_load:   'Metal2.PIN/LEFPIN' (10/2): 112 shapes
   klayout_load:   'Metal3.PIN/LEFPIN' (30/2): 226 shapes
   klayout_load:   'TopMetal1.PIN/LEFPIN' (126/2): 55 shapes
   klayout_load:   Metal1.LEFOBS to TopMetal1.LEFOBS: 1 shape each, none on TopMetal2
   openroad_lef: master wrench_duc, class BLOCK, size 2085.12 x 1058.4 um, 340 pins
   openroad_lef: pin shapes, SIGNAL Metal2: 112
   openroad_lef: pin shapes, SIGNAL Metal3: 226
   openroad_lef: pin shapes, GROUND TopMetal1: 28
   openroad_lef: pin shapes, POWER TopMetal1: 27
   openroad_lef: obstructions by layer Metal1 1 Metal2 1 Metal3 1 Metal4 1 Metal5 1 TopMetal1 1
   sta_lib: wrench_duc_slow.lib: library wrench_duc_slow, cell wrench_duc, 361 pins, 471 arc sets
   sta_lib: wrench_duc_typ.lib: library wrench_duc_typ, cell wrench_duc, 361 pins, 471 arc sets
   sta_lib: wrench_duc_fast.lib: library wrench_duc_fast, cell wrench_duc, 361 pins, 471 arc sets
   sta_netlist: func at slow, 104860 instances, 3 clocks, 3949 registers

OpenROAD printed no warning on the LEF, and none of the five OpenSTA netlist
sessions printed a warning or an error. The timing of the views against the
sign-off run:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Sign-off, run 014: setup / hold (ns)
     - Views in OpenSTA: setup / hold (ns)
   * - func, slow
     - +0.1192 / +0.2402
     - +0.1192 / +0.2402
   * - func, typical
     - +2.4027 / +0.1261
     - +2.3891 / +0.1261
   * - func, fast
     - +2.7660 / +0.0282
     - +2.7518 / +0.0282
   * - shift, slow
     - +11.8636 / +0.2402
     - +11.8636 / +0.2402
   * - shift, fast
     - +14.4136 / +0.0282
     - +14.4136 / +0.0282

Every hold figure and every slow-corner figure is the sign-off's. Setup at
the typical and fast corners in func is 14 ps less on the ``sysref`` input,
because the written SDC holds the reference registers that the slow corner's
session picked (runs/013_views_load.rst). No TNS is reported in any session.

Insertion delays
----------------

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the Liberty
views, rise / fall in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, shortest / longest
     - Typical, shortest / longest
     - Fast, shortest / longest
   * - ``core_clk``
     - 2.025/2.000, 2.373/2.462
     - 1.286/1.274, 1.548/1.623
     - 0.872/0.863, 1.106/1.138
   * - ``rx_clk``
     - 1.012/0.960, 1.201/1.256
     - 0.647/0.615, 0.774/0.823
     - 0.437/0.416, 0.546/0.570
   * - ``apb_pclk``
     - 0.870/0.838, 0.956/0.917
     - 0.557/0.537, 0.615/0.599
     - 0.378/0.363, 0.418/0.414

These replace the figures of the trial on run 011's fallback, which was
written with the kit's later cell Liberty (``core_clk`` 1.993 to 2.483 ns at
the slow corner).

Not checked
-----------

* The views were not used in a chip-level session, and the Liberty arcs were
  not compared with the netlist timing path by path.
* The LEF pins were not compared with the GDS pin shapes; the GDS is the one
  that sign-off's drc and lvs passed.
* The shift mode was timed from the views at the slow and fast corners only.
* The scratch scripts of the load are not kept in the repository; this is a
  record of one load, not a test.
