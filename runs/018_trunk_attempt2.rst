Trunk stage, attempt 2: supply straps counted as grid, six router iterations
===========================================================================

Run 018 is the second recorded attempt to bring the trunk stage back into the
flow, on the router's database 5_2_route.odb of run 014 (release 1.0) in a
work folder of its own, at 8 threads and seed 42. It is the stage of commit
5e0fc27, run one session at a time through the flow's ``run`` target, and
then the ECO stage of that commit on its result.

Causes addressed
----------------

Attempt 1 (run 017) stopped at its final check on a Metal4 short between
the trunk net ``clknet_4_15_0_channel1_clk`` and ``VDD``, which its trunk
pass had seen but counted as a marker against an other net. This attempt:

* counts a supply net (special, or of type POWER or GROUND) as part of the
  grid, so that a marker between a trunk and a supply strap must be cleared
  in the trunk pass;
* lets the trunk pass's router run to its iteration 6 instead of 3.

Two tries before the recorded one were stopped:

* With the router allowed ten iterations, its iteration 7 was the first on
  stubborn tiles (``Start 7th stubborn tiles iteration``); after iterations
  4 to 6 at 72, 71 and 71 markers it had reached 30% of iteration 7 after
  13 minutes, against about a minute for each earlier one, and was stopped.
  The pass now stops after iteration 6.
* The marker sorting read a marker's sources as a Tcl list, which drops the
  backslashes of an escaped bus index (``even_held\[19\]``), so those nets
  were not found and 6 markers between a trunk and such a net counted as
  markers against a cell. The sources are now split at blanks. Read again
  with the corrected sorting, the same report gave 10 markers that only a
  trunk can clear, all between two trunk nets, and none against a cell or
  the grid.

The stage
---------

Trunk pass, first session (110 trunk nets, 6 minutes)::

  trunk pass: 71 markers after iteration 6       (434, 104, 96, 76, 72, 71, 71)
  trunk pass check: 69 markers, 10 that only a trunk can clear
    other net, Metal3: 50
    trunk and trunk, Metal4: 8
    other net, Metal4: 8
    trunk and trunk, Metal5: 2
    within a trunk, Metal4: 1
  7 held trunk nets named, for the next session: clknet_1_0_1_channel1_clk
    clknet_1_1_0_apb_pclk_regs clknet_2_0_0_rx_clk_regs clknet_4_5_0_channel0_clk
    clknet_6_1_0_core_clk_regs clknet_6_29_0_core_clk_regs clknet_6_49_0_core_clk_regs

Trunk pass, second session (117 trunk nets, 5 minutes)::

  trunk pass: 63 markers after iteration 6       (450, 93, 86, 67, 64, 63, 63)
  trunk pass check: 61 markers, 0 that only a trunk can clear
    other net, Metal3: 52
    other net, Metal4: 8
    within a trunk, Metal4: 1

Other nets around the fixed trunks (13 minutes)::

  351 trunk nets fixed, 38876 other wires cleared
  other nets: 0 markers        (8149, 1485, 1137, 8, 2, 2, 0)
  antenna round 1: 0 markers   (11, 0)

Check with no net fixed (43 seconds)::

  0 fixed wires written again as ordinary ones
  check with no net fixed: 65 markers, 0 that only a trunk can clear
    within a trunk, Metal4: 64
    within a trunk, Metal5: 1
  0 markers between two nets or a net and a cell or the grid, 65 within one net

The stage wrote its database. No marker between two objects is left, so the
short and the spacing errors between trunk nets of run 016 are gone, and so
is the short to ``VDD`` of run 017. The 65 markers within one trunk net are
the checker's reading of short jogs of the double-width wire (run 017).

Trunk report
------------

``scripts/trunk_report.tcl`` on the stage's database (5_trunk.odb)::

  trunk_report: core_clk has 273 trunk nets, 6 gate nets and 522 leaf nets
  trunk_report: rx_clk has 36 trunk nets, 4 gate nets and 82 leaf nets
  trunk_report: apb_pclk has 25 trunk nets, 6 gate nets and 54 leaf nets
  trunk_report: core_clk trunk, length by layer and width
    pin    Metal2         0.200      135.915
    pin    Metal3         0.200      241.980
    pin    Metal4         0.400      453.590
    pin    Metal5         0.400      152.260
    rest   Metal4         0.400    27013.785
    rest   Metal5         0.400    40951.940
  trunk_report: rx_clk trunk, length by layer and width
    pin    Metal2         0.200       34.075
    pin    Metal3         0.200       66.120
    pin    Metal4         0.400      105.960
    pin    Metal5         0.400      135.200
    rest   Metal4         0.400     3514.510
    rest   Metal5         0.400     1776.980
  trunk_report: apb_pclk trunk, length by layer and width
    pin    Metal2         0.200        0.420
    pin    Metal3         0.200       23.520
    pin    Metal4         0.400       69.795
    pin    Metal5         0.400       27.180
    rest   Metal4         0.400     1507.020
    rest   Metal5         0.400     1501.120
  trunk_report: PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width

Run 014 had 1,057 um of trunk on Metal2 and Metal3 away from pin access; here
there is none, and the trunk length away from pin access is 76,265 um, all
of it on Metal4 and Metal5 at 0.40 um.

ECO judgement
-------------

The ECO stage of commit 5e0fc27, on the stage's database::

  eco: before: worst setup 0.126 ns, worst hold 0.018 ns, 0 slew and 0 capacitance misses
  eco: repair needed, see the repair session
  eco: 351 trunk nets held as FIXED wires
  eco: hold round 1: 39 endpoints under 0.070 ns
  eco: 39 delay cells added for hold
  eco: 39 cells added, 0 cells resized or moved
  eco: 38840 nets routed again
  route_release: 0 trunk nets in routing violations
  route_release: 1 rounds of antenna repair
  eco: after: worst setup 0.207 ns, worst hold 0.043 ns, 0 slew and 0 capacitance misses

Those after figures are of a broken database. The repair session's router
went through 8208, 1415, 1166, 13 and 0 markers with the trunks fixed, but
its antenna round (flow/route_release.tcl) then wrote every trunk back as an
ordinary wire and called the router a second time, which left all 351 trunk
nets with no wire. Nothing in the session checked for open nets; the first
release try of this commit (run 020) failed sign-off on them. Commit f170e70
repairs antennas as the trunk stage does, with the trunks fixed while the
router runs, and stops the session on any router marker, a trunk without
wire or an unrouted net. Its repair session on the same stage database::

  eco: router: 0 markers
  eco: antenna round 1: 0 markers        (6, 0)
  eco: after: worst setup 0.128 ns, worst hold 0.068 ns, 0 slew and 0 capacitance misses

and the trunk report on its database (5_4_eco.odb) passes. Timed there with
its fast-corner extraction and the sign-off's functional constraints, one
endpoint is under the 0.07 ns target, ``u_tx_lane3/charisk[3]`` D at
+0.0676 ns; with the kit's later cell Liberty the same session reads
+0.0270 ns there, and no endpoint misses.

The picture shows the trunk wiring alone around ``clkload121`` on the
stage's database, in the window of run 015 (x 1,005 to 1,060 um, y 232 to
262 um; Metal2 grey, Metal3 red, Metal4 green, Metal5 blue, vias black),
drawn by scripts/trunk_picture.sh. Only the via stacks at the buffer pins
leave Metal4 and Metal5.

.. image:: 018_trunk_clkload121_stage.png
   :width: 600

The check on a known bad database
---------------------------------

The stage's last session (flow/trunk_check.tcl of commit 5e0fc27) was run
once on the trunk stage's database of run 016, which failed sign-off on
shorts between trunk nets, in a scratch work folder at 2 threads::

  trunk_check: check with no net fixed: 70 markers, 15 that only a trunk can clear
    within a trunk, Metal4: 54
    trunk and trunk, Metal5: 2
    within a trunk, Metal5: 1
    trunk and trunk, Metal4: 13
  trunk_check: 15 markers between two nets or a net and a cell or the grid, 55 within one net
  Error: trunk_check.tcl, 46 trunk_check: 15 markers with no net fixed

It fails there, as it should.

Decision
--------

This attempt meets the causes named for run 016 as the stage's own check sees
them: the trunk pass ends with no marker that only a trunk can clear, and the
stage's result has no marker between two objects with no net fixed. Commit
5e0fc27 carries it, with the ECO's antenna round mended in f170e70. The
release try of f170e70 (runs/020_release_tries.rst) then failed sign-off's
routing check on 27 Metal4 spacing errors at trunk wires, which neither the
router nor its checker reports, so the stage went out of the flow again. The
third attempt was not made: the cause of those errors was found too
late for a stage change, its trial and a clean run.
