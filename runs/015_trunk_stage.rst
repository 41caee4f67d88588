Trunks moved onto Metal4 and Metal5 after routing
=================================================

The clean run of this stage, run 016 (runs/016_trunk_stage_clean.rst), met
the trunk report but failed sign-off on shorts and spacing errors between
trunk nets, and the stage was taken out of the flow again. This record keeps
the trials that led to it.

Run 015 tried a sixth way of meeting the trunk rule: instead of routing the
trunks first (runs/010_trunk_first.rst), it starts from the finished, clean
routing and moves only the trunk nets that have wire below Metal4 away from
their pins. All trials ran at 8 threads and seed 42 in a scratch work folder,
on the router's database 5_2_route.odb of run 014 (release 1.0) unless named
otherwise. The result is the trunk stage of commit de9aca6, whose two
sessions share their report procedures from commit 5d41dd1 on
(flow/trunk_reroute.tcl, flow/trunk_others.tcl and flow/trunk_log.tcl,
``make trunk``).

The stage
---------

1. First session: the trunk nets are those with the ``clock_trunk`` rule
   (351). A trunk net is routed again if it has a segment on Metal1 to Metal3
   that does not lie within one row of one of its pins, the trunk report's
   test (110 nets). Every other wire is written again as FIXED, the 110 wires
   are removed, and the router runs with Metal4 and Metal5 as its only
   layers, with the pin access of the routing stage, up to its iteration 3
   (four passes over the block; the script's note calls them three
   iterations).
   The other wires are in place, so the via stacks avoid the pin access of
   the routed neighbours.
2. Second session: every trunk wire is written again as FIXED, every other
   signal wire is removed, and the router routes those nets again from their
   guides on Metal2 to Metal5.
3. Antennas are checked with the trunks as ordinary wires. A repair round
   adds diodes with the global router in its incremental mode, fixes the
   trunks again and routes with fresh pin access.
4. The stage stops on any router marker or open net, places the fill and
   writes 5_trunk.odb, which the ECO stage reads.

What the trials gave
--------------------

The first session's router went through 434, 104, 96 and 76 markers (50 on
Metal3, 23 on Metal4, 3 on Metal5, all against the fixed wires). The second
session went through 8,149, 1,495, 1,136, 13, 2, 2 and 0 markers, in about
7 minutes. The antenna check then found one net, the repair added 7 diodes,
and the router went from 11 markers to 0; the check after it found none.

The trunk report on the stage's database passed::

  total: pin access 987.780 um, rest 67959.745 um
  total: pin access 344.130 um, rest 5293.200 um
  total: pin access 117.355 um, rest 3011.580 um
  trunk_report: PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width

against 1,057 um off Metal4 and Metal5 on the routing of run 014. The ECO
stage's judgement on the same database, with sign-off's constraints and
extraction scaling, left nothing to repair::

  eco: before: worst setup 0.126 ns, worst hold 0.018 ns, 0 slew and 0 capacitance misses
  eco: nothing to repair, the routed database is passed on as it is

On run 009's database the same judgement read hold +0.020 ns where sign-off
read +0.028 ns.

The database above was made in three pieces, not by one run of the committed
scripts: the first session as committed, the second session up to its
routing (the same script without the antenna part, which crashed, see
below), and the antenna part from a database written after that routing.
The clean run of 5d41dd1 runs the stage end to end.

The pictures show the trunk wiring alone around ``clkload121``, the longest
jog of run 009 (x 1,005 to 1,060 um, y 232 to 262 um; Metal2 grey, Metal3
red, Metal4 green, Metal5 blue, vias black, cell outlines grey). On the
routing of run 014 a 24 um Metal3 run and a Metal2 jog join the buffer's
input to the trunk; after the stage the input is reached by a via stack from
a Metal4 wire. They were drawn by scripts/trunk_picture.sh.

.. image:: 015_trunk_clkload121_run014.png
   :width: 600

.. image:: 015_trunk_clkload121_stage.png
   :width: 600

Trials that did not serve
-------------------------

* **One session, repair in place.** With the trunks fixed and the other wires
  kept as the start, the router stayed at 152 to 141 markers for eight
  iterations, mostly Metal3 shorts between a trunk via stack and the leaf net
  of the same buffer. Releasing the 38 trunk nets that the markers named
  made the router's next first iteration run over 15 minutes at 20%, and it
  was stopped. Routing the other nets again from their guides, in a session
  of their own, is what converged.
* **All trunks with any lower-layer wire** (244 nets, pin access included):
  the second pass stayed at 257 to 256 markers for five iterations and was
  stopped. The trunk report's own test selects 110.
* **Trunks read back without being written again as FIXED.** In a new
  session on a database whose trunk nets carried the FIXED flag but the
  router's own wire encoding, the router converged but moved the trunks, and
  the trunk report found 1,845 um off Metal4 and Metal5. The second session
  therefore writes every trunk wire again as FIXED.
* **Wires held as special shapes.** Copying every other wire into special
  wires, so that the router cannot move them, stopped the router in its first
  iteration (``DRT-0053 updateGCWorker cannot find frNet in DRWorker``).
* **Antenna repair.** In a session read from a routed database,
  ``repair_antennas`` needs the global router's incremental mode, or the
  router aborts in ``GuideProcessor::coverPins`` on the diodes; it needs
  fresh pin access, or the router aborts on the diodes' missing access
  points; and the other nets need their FIXED flag cleared, or the antenna
  checker stops with ``ANT-0016``.
* **A first trial on 6_final.odb of run 012** took 117 nets by segment
  length (over one row on Metal1 to Metal3), left 49 um off Metal4 and Metal5
  on nets it had not selected, and read hold -0.036 ns at the ECO judgement,
  at ``u_delay_line0/even_captured[31]`` (scan input). The trunk report's
  test and the router's database before fill replaced both.

Not checked here
----------------

* The stage's database was not signed off in this run; the clean run of
  5d41dd1 does that.
* The clock skew and insertion delays after the stage were not compared with
  run 014's, apart from the ECO judgement's worst slacks.
