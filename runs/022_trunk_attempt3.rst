Trunk stage, attempt 3: the trunks' full width seen by the router, all trunks in one pass
=========================================================================================

Run 022 is the third recorded attempt to bring the trunk stage back into the
flow. Like attempts 1 and 2 (runs 017 and 018), it starts from the router's
database 5_2_route.odb of run 014 (release 1.0) in a work folder of its own,
at 8 threads and seed 42, and runs one session at a time through the flow's
``run`` target, then the ECO stage, the final stage and the sign-off
command's routing, drc and lvs checks on the result. The scripts tried are
those of commit 0be5955, with flow/trunk_reroute.tcl in an earlier wording
that still carried the unused code for held trunks; the release run of
0be5955 (run 023) repeated this run's databases bit for bit.

Cause addressed
---------------

Release try 2 of run 020 passed the stage's own guard and failed sign-off on
27 Metal4 spacing errors at trunk wires of the double width
(runs/020_release_tries.rst). The detailed router's reader of a database
(``io::Parser::updateNetRouting`` in the router's public source, read for
this run) gives each wire segment its layer's minimum width and skips the
segment's non-default rule, so a fixed trunk wire of 0.40 um is 0.20 um
wide to the router and to its checker. A via stack on the track between
two trunk wires then stands 0.225 um from them as the router reads them,
and 0.125 to 0.135 um from their drawn edges. Sign-off's routing check writes each such segment as a
minimum-width path plus a full-width rectangle, which the router's reader
takes as a patch of the net, and finds the errors.

Changes (commit 0be5955):

* ``patch_wide`` (flow/fix_wire.tcl) gives each segment of a net that is
  wider than its layer's rule a patch of the segment's exact box, once; a
  second call adds none. The trunk pass patches every trunk after routing
  it, before its check, and every later session reads the patches: the
  second session and the ECO keep them through ``fix_wire``, and the guard
  checks that none is missing.
* The trunk pass routes all 351 trunk nets together, with every other wire
  fixed, instead of the 110 trunks with wire below Metal4 (see the held-trunk
  try below).
* The guard (flow/trunk_check.tcl) fails on any marker. The markers within
  one trunk net that attempts 1 and 2 let pass are gone with the patches.

Patches seen by the checker
---------------------------

On run 020's final database, the router's checker over the box
(0, 700) to (100, 800) um reported 4 markers, each within one trunk net.
After ``patch_wide`` on the 351 trunk nets (2,714 patches, 1 s; a second
call added 0), the same box reported 8 markers and none within a net: the
8 Metal4 spacing errors of sign-off's list at x = 20.4 and 20.8 um,
between ``clknet_0_lane0_clk``, ``clknet_2_0_0_lane0_clk``,
``clknet_2_1_0_lane0_clk`` and ``clknet_3_5_0_rx_clk_regs``.

The guard seen to fail
----------------------

flow/trunk_check.tcl of 0be5955 on run 020's trunk stage database
(5_trunk_routed.odb, the patches added by ``patch_wide`` in a scratch
session first), in the flow's ``run`` target::

  trunk_check: check with no net fixed: 23 markers, 21 that only a trunk can clear
  trunk_check:   trunk and trunk, Metal4: 21
  trunk_check:   other net, Metal4: 2
  Error: trunk_check.tcl, 51 trunk_check: 23 markers with no net fixed

The 21 trunk-to-trunk markers are the places of sign-off's 21 clock-net
errors in run 020; the other 2 are ``u_delay_line0/net8255`` against
``clknet_3_7_1_channel0_clk``, also in sign-off's list. Sign-off's other 4
(``u_delay_line0/net11801``) arose in the ECO, after this database. On the
same database without patches the guard of commit 5e0fc27 had found 0
markers between two nets (run 020).

Held-trunk try (stopped)
------------------------

The scripts of f170e70 with the patches only, routing the 110 trunks with
low wire and holding the other 241 with their patches:

* Session 1 (1,395 patches on the held trunks): the router ended at 99
  markers after iteration 6 (443, 128, 136, 107, 103, 101, 99); the check
  found 86, 24 of them between two trunk nets on Metal4, now that the held
  trunks' width was seen. 14 held trunks were named for session 2.
* Session 2 (124 trunks): 88, 69, 69 at iterations 2 to 4, then iteration 5
  on stubborn tiles took 35 minutes; 60 markers after iteration 6, of which
  2 between two trunk nets, naming one more held trunk.

It was stopped before its third session, once the single pass below had
passed its guard in less time.

The stage
---------

Trunk pass (351 trunk nets on Metal4 and Metal5, 13 minutes with its
check)::

  trunk pass: 120 markers after iteration 6     (1062, 174, 141, 125, 124, 121, 120)
  3205 patches on the wide segments of 351 trunk nets routed here
  trunk pass check: 118 markers, 0 that only a trunk can clear
    other net, Metal3: 102
    other net, Metal4: 12
    other net, Metal2: 4

Other nets around the fixed trunks (14 minutes)::

  351 trunk nets fixed, 38876 other wires cleared
  router: 8473, 1478, 1123, 20, 2, 2, 0, 8, 0 markers by iteration
  other nets: 0 markers
  antenna round 1: 0 markers

Guard with no net fixed (47 s)::

  check with no net fixed: 0 markers, 0 that only a trunk can clear

Trunk report on the stage's database (scripts/trunk_report.tcl of 0be5955,
which judges the nets through clock gates as trunk nets)::

  core_clk has 279 trunk nets (6 of them at clock gates) and 522 leaf nets
  rx_clk has 40 trunk nets (4 of them at clock gates) and 82 leaf nets
  apb_pclk has 31 trunk nets (6 of them at clock gates) and 54 leaf nets
  350 trunk nets, 350 on the clock_trunk rule, 350 with routed wires
  core_clk: pin Metal4 0.400 651.815, pin Metal5 0.400 264.100,
            rest Metal4 0.400 27511.530, rest Metal5 0.400 41651.070 um
  rx_clk:   pin Metal4 0.400 128.945, pin Metal5 0.400 171.740,
            rest Metal4 0.400 4060.440, rest Metal5 0.400 2288.220 um
  apb_pclk: pin Metal4 0.400 94.805, pin Metal5 0.400 68.040,
            rest Metal4 0.400 1584.600, rest Metal5 0.400 1596.560 um
  vias below Metal4: at pins only
  PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width

No trunk segment lies on Metal1 to Metal3: each trunk pin is reached by a
via stack. The trunk length away from pin access is 78,692 um, against
75,954 um in run 014.

ECO
---

Judgement before repair: setup +0.115 ns, hold +0.014 ns (fast corner),
0 slew and 0 capacitance misses. The repair session held the 351 trunks
fixed with their patches, put 38 delay cells (``sg13g2_dlygate4sd1_1``)
in front of the endpoints under the 0.07 ns hold target (37 in round 1,
1 in round 2), routed the 38,841 other nets again to 0 markers, and ended
with 0 markers after one antenna round. Judgement after repair::

  after: worst setup 0.108 ns, worst hold 0.069 ns, 0 slew and 0 capacitance misses

Sign-off on the result
----------------------

The final stage (the flow's ``do-finish`` and ``do-gds``) ran on the ECO's
database, and ``signoff run --only routing,drc,lvs`` on it::

  PASS  routing      6 of 6 items passed, 230 s
  PASS  lvs          10 of 10 items passed, 414 s
  PASS  drc          3 of 3 items passed, 1112 s
  SIGNOFF PARTIAL wrench_duc (not signed off): 3 passed

The routing check's notes: the router's checker skips some LEF58_ENCLOSURE
rules of the LEF, and nets with a non-default rule were held to the LEF's
spacing, not to that rule's 0.42 um. drc noted that density was not
checked. The other sign-off checks were not run on this trial.

Pictures
--------

Trunk wiring (Metal4 green, Metal5 blue, lower layers red and grey) in the
window (14, 768) to (30, 782) um of the final database, drawn by
scripts/trunk_picture.sh:

* runs/022_trunk_lane0_x20_run020.png: run 020, where a via stack of
  ``clknet_2_0_0_lane0_clk`` and one of ``clknet_2_1_0_lane0_clk`` stand
  on the track between two 0.40 um Metal4 wires, 0.135 um from each;
* runs/022_trunk_lane0_x20_final.png: the same window in this run, where
  sign-off's routing check found nothing.

Verdict
-------

The stage's guard, sign-off's routing check and the trunk report agree on
this database. The commit was released in run 023, a clean ``make signoff``
(runs/023_release.rst).
