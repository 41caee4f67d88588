Hand-off views, loaded with the kit's tools
===========================================

This record is a trial. The views of release 1.0 were written and loaded in
run 014 (runs/014_release_views.rst), whose figures replace the ones below.

The views of the release run 012 were not written. ``make views`` then
depended on the GDS target, which reran the final stage in the release clone,
because the kept stages' logs were dated after their results. The rerun wrote
6_final.odb again with the same content but 6_final.gds with a new
timestamp, and the views script refused it::

  write_views: FAIL, build/flow/results/ihp-sg13g2/wrench_duc/base/6_final.gds is not the file that the sign-off run in build/signoff/wrench_duc read

Commit 337e6d8 makes ``make views`` and ``make reports`` follow ``make
signoff`` without a build step, and keeps the order of the kept files' dates.
The views of the release are open until ``make signoff`` and ``make views``
run again on that commit.

The record below is the trial of the hand-off on the database of the
fallback of run 011 (6_final.odb and 6_final.gds) and the parasitics of its
sign-off run. Its flow and timing equal run 012's, but its sign-off ends in
FAIL on routing and drc, with minimum-area markers on Metal2 to Metal4 and
two Metal2 width and spacing markers from the ECO's wire rewrite
(runs/011_clean_runs.rst). The script first compares both files with the
hashes that the sign-off command recorded in its report.json, and they agree
there. The script wrote these views with the kit's cell Liberty. It now reads
the platform's copy, which the flow and sign-off read.

Writing the views
-----------------

Each corner and mode is written in an OpenROAD session of its own, with one
corner's Liberty loaded. The script then checks the abstract and the
constraints that it wrote:

.. code-block:: text

   write_views: build/flow/results/ihp-sg13g2/wrench_duc/base/6_final.odb and 6_final.gds are those of the sign-off run in build/signoff/wrench_duc
   write_views: wrote build/views/wrench_duc_func.sdc with 3 derate lines, cell_delay,early 0.95 net_delay,early 0.95 cell_delay,late 1.134 net_delay,late 1.05
   write_views: wrote build/views/wrench_duc_slow.lib
   write_views: wrote build/views/wrench_duc.lef and wrench_duc.v
   write_views: wrote build/views/wrench_duc_shift.sdc with 3 derate lines, cell_delay,early 0.95 net_delay,early 0.95 cell_delay,late 1.134 net_delay,late 1.05
   write_views: wrote build/views/wrench_duc_typ.lib
   write_views: wrote build/views/wrench_duc_fast.lib
   write_views: build/views/wrench_duc.lef has 27 TopMetal1 shapes on the VDD pin
   write_views: build/views/wrench_duc.lef has 28 TopMetal1 shapes on the VSS pin
   write_views: build/views/wrench_duc.lef has 340 pins, obstructions up to TopMetal1, none on TopMetal2

OpenSTA's ``write_sdc`` writes the grade's derates by itself, merged into
three lines (``-early 0.95`` for cells and nets, ``-cell_delay -late 1.134``
and ``-net_delay -late 1.05``), so nothing is appended. The script compares
them by value with the ``set_timing_derate`` lines of flow/grade.tcl, read
when it runs, and stops if they are missing or differ. On a copy of the
functional constraints without the grade, it stopped with
``write_views: error: .../wrench_duc_func.sdc carries no derates``. The
written SDC holds no ``source`` line. Its port budgets are plain numbers
against the reference registers that the sign-off session picked, for example
``set_input_delay 9.0000 -clock [get_clocks {apb_pclk}] -max -add_delay
-reference_pin [get_pins {...}] [get_ports {apb_paddr[0]}]``. It is now
written before the driving cell is taken off the clock ports for the timing
model, so it keeps the signed-off ``sg13g2_buf_4`` on every input. Each
Liberty view carries its corner in its library name (``wrench_duc_slow``,
``wrench_duc_typ``, ``wrench_duc_fast``).

Loading the views
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - Loaded with
     - Result
   * - GDS
     - KLayout 0.30.8 with the kit's technology (libs.tech/klayout/tech/sg13g2.lyt)
     - top cell ``wrench_duc``, 234 cells, 34 layers, 2,085.12 x 1,058.40 um,
       six memory instances, no shape on the fill datatype 22 of any layer,
       none on TopMetal2 or TopVia2
   * - LEF
     - KLayout with the kit's LEF map file, and OpenROAD ``read_lef`` of the
       kit's sg13g2_tech.lef and then the block's LEF
     - class BLOCK, 340 pins, ``VDD`` 27 and ``VSS`` 28 TopMetal1 shapes,
       signal pins with 112 shapes on Metal2 and 226 on Metal3, obstructions
       over the whole block on Metal1 to TopMetal1
   * - Liberty
     - OpenSTA 3.1.0 ``read_liberty``, each corner alone
     - cell ``wrench_duc`` with 471 arc sets at each corner
   * - netlist, SPEF, SDC
     - OpenSTA with the kit's stdcell and memory Liberty of one corner,
       ``read_verilog``, ``link_design``, ``read_spef`` of the view and
       ``read_sdc`` of the view
     - links and times without a warning, see the table below

The tools printed:

.. code-block:: text

   klayout_load: build/views/wrench_duc.gds: top cell wrench_duc of 234 cells, 34 layers, box 0.000 0.000 2085.120 1058.400 um
   klayout_load: shapes on fill datatype 22: 0 []
   klayout_load: TopMetal2 drawing 134/0: 0 shapes
   klayout_load: build/views/wrench_duc.lef: cell wrench_duc, box 0.000 0.000 2085.120 1058.400 um
   klayout_load:   'TopMetal1.PIN/LEFPIN' (126/2): 55 shapes
   [INFO ODB-0227] LEF file: build/views/wrench_duc.lef, created 1 library cells
   openroad_lef: master wrench_duc, class BLOCK, size 2085.12 x 1058.4 um, 340 pins
   openroad_lef: pin VSS GROUND INOUT, shapes by layer TopMetal1 28
   openroad_lef: pin VDD POWER INOUT, shapes by layer TopMetal1 27
   openroad_lef: obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   sta_lib: wrench_duc_slow.lib: library wrench_duc_slow, cell wrench_duc, 361 pins, 471 arc sets
   sta_netlist: func at slow, 104860 instances, 3 clocks, 3949 registers
   worst slack max 0.0859
   worst slack min 0.1911

Four cells inside the memory's GDS hold no shapes
(``RM_IHPSG13_2P_BITKIT_16x2_EDGE_TB`` and three more). They are empty in the
kit's own RM_IHPSG13_2P_256x32_c2_bm_bist.gds as well.

Timing from the views
---------------------

The views' netlist, SPEF and SDC give the sign-off figures exactly when they
are read with the stdcell Liberty that the flow and the sign-off command use
(the flow platform's copy, revision 0.1.3). With the kit's own stdcell
Liberty (revision 0.1.4) the same session reports less slack, and hold at the
fast corner fails by 11 ps at ``u_config_sync/core_active$_DFF_PN0_/SCD``.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off, the fallback of run 011
     - Views on the platform's Liberty
     - Views on the kit's Liberty
   * - setup, func, slow (ns)
     - +0.1192
     - +0.1192
     - +0.0859
   * - hold, func, slow (ns)
     - +0.2402
     - +0.2402
     - +0.1911
   * - hold, func, fast (ns)
     - +0.0282
     - +0.0282
     - -0.0108
   * - setup, func, fast (ns)
     - +2.7660
     - +2.7521
     - +2.7129
   * - setup and hold, shift, slow (ns)
     - +11.8636, +0.2402
     - not run
     - +11.8440, +0.1911

The setup figure at the fast corner differs by 14 ps from the sign-off's
even on the same Liberty, on the ``sysref`` input. The written SDC holds the
reference registers that the slow corner's session picked (for ``core_clk``,
``u_mixer1/g_output[0].partial_sum[8]$_DFF_PN0_/CLK``), while the sign-off
session of the fast corner picks its own (``u_delay_line0/odd_held[0]$_DFF_PN0_/CLK``),
so the port budgets of the SDC view match the sign-off exactly only at the
slow corner. The Liberty views are written on the kit's Liberty, like the
last column.

Derates in the Liberty views
----------------------------

``write_timing_model`` leaves the timing derates out. In a scratch session on
the the fallback of run 011 database at the slow corner, the model written with the grade and
the model written after ``unset_timing_derate`` are the same apart from their
library name. Their ``core_clk`` to ``tx_lane0_data[0]`` rise arc runs from
2.857 ns at 1 fF to 4.163 ns at 300 fF in both, while OpenSTA times the path
behind that arc at 3.227 ns with the grade and 2.863 ns without it (15 fF
load). The Liberty views therefore hold the corner's delays without the aging
and OCV derates.

What was not checked
--------------------

* The Liberty views were not used in a chip-level session, and their arcs
  were not compared with the netlist timing.
* The LEF pins were not compared with the GDS pin shapes, and neither view
  was run through DRC or LVS here (the sign-off DRC of this GDS fails, as
  stated above).
* The netlist session was run at the slow and fast corners in func and at the
  slow corner in shift, not at the typical corner.
* The SDC was read only by OpenSTA.
