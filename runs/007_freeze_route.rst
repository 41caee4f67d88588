Frozen RTL to GDS and full sign-off
===================================

The RTL of commit 761749c (the reload after each reset and the LMFC-only
restart) was taken from synthesis to GDS with the flow of commit 669babf, and
``signoff run signoff/wrench_duc.toml -j 8 --record`` was run on the result.

Flow
----

Synthesis gave 31,665 logic cells (32,127 in run 001, the NCO's move
detection being gone). Placement ended at 52% utilization, with all eight
chains stitched and 16 scan ports buffered. The tree left 23 registers on
inner tree nets, each of which got its own leaf buffer, and the repair after
the tree, on the Metal4 clock estimate, found no setup miss and inserted
1,054 hold buffers. Global routing repaired 75 more hold endpoints, reported
+0.11 ns of setup slack with TNS 0 and no overflow, and left 0 antenna
violations. Detailed routing ended with 0 markers.

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2165 s
   PASS  lvs          10 of 10 items passed, 703 s
   FAIL  electrical   17 of 20 items passed, 353 s
         fail slew/func/slow_1p08V_125C: 17 pins over; worst
         u_delay_line0/odd_captured[5]$_DFF_PN0_/SCD 1.354 ns (at most 0.9)
   figures: ... setup_slack_ns=0.12414 hold_slack_ns=0.025509 ...
   SIGNOFF FAIL wrench_duc (not signed off): 27 passed; failed: slack, clocks,
   electrical, record

Slack, clocks and record failed only on pending rows that no longer had a
miss under them: every hold miss of run 003, the three clock pins over the
clock slew limit and the ten unbuffered scan ports are gone, and the run was
recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 003
     - Run 007
   * - setup, slow corner
     - +0.092 ns
     - +0.124 ns
   * - hold, fast corner
     - -0.074 ns, 6 misses
     - +0.026 ns
   * - hold, typical corner
     - -0.041 ns, 1 miss
     - +0.119 ns
   * - clock slew, typical corner
     - 360 ps at 3 pins
     - 59 ps
   * - data slew over 0.9 ns, slow corner
     - 64 pins, worst 1.17 ns
     - 17 pins, worst 1.354 ns
   * - scan ports without a buffer
     - 10
     - 0
   * - trunk off Metal4 and Metal5 away from pins
     - 1,023 um
     - 1,107 um (core_clk 750, rx_clk 207, apb_pclk 150)

The project's own scripts on this layout: derate report pass, scan shift
pass on the routed netlist, clock transitions fail (clock nets 0.294 ns, 11
data pins over 0.9 ns on nominal extraction, worst 1.214 ns), trunk report
fail as in the table.

Cause of the slew misses
------------------------

All 17 pins sit on delay-line nets that go round a memory. The net from
``u_delay_line1/place8229`` to ``u_delay_line1/_528_`` spans 27 x 230 um, but
the memory between its ends blocks Metal1 to Metal4, so it is routed on
638 um of Metal5 and 232 um of Metal4. Over the memories Metal5 runs between
the grid's Metal5 straps. The last slew pass at global routing estimated
0.625 ns at its load, just inside its 30% margin, and extraction gave
1.18 ns, so the net's capacitance came out about twice the platform's Metal5
estimate. Run 008 counts Metal5 at twice the platform's capacitance in that
pass (flow/global_route.tcl).
