Trunk stage, attempt 1: markers between trunks cleared in the trunk pass
=========================================================================

Run 017 is the first recorded attempt to bring the trunk stage of
runs 015 and 016 back into the flow. Like every attempt, it ran on the
router's database 5_2_route.odb of run 014 (release 1.0) in a work folder of
its own, at 8 threads and seed 42, with the stage's scripts run one session
at a time through the flow's ``run`` target.

Cause addressed
---------------

Run 016 failed sign-off on shorts and spacing errors between trunk nets. Its
first session (the trunk pass) had ended at 76 markers, 12 of them between
two trunk nets, and the second session fixes every trunk, so its router
could not see those pairs. This attempt changes two things:

* The trunk pass ends with the detailed router's checker (``check_drc``)
  over the whole block, and sorts each marker by its sources: against an
  other net (the second session routes those again), between trunk nets or
  between a trunk and a cell or the grid (only the trunk pass can clear
  those), or within one net. When a marker of the second kind names a held
  trunk, the session writes no database and names the trunk; the stage runs
  the pass again from the router's database with the named trunks routed
  from the start together with the 110 of run 015, up to four sessions.
* A last session reads the stage's database afresh, writes every wire as an
  ordinary one, runs the checker over the whole block and stops the stage on
  any marker between two nets or between a net and a cell or the grid.

Why the checker and not a routing pass
--------------------------------------

A detailed routing pass with no net fixed, started on run 016's database of
the trunk stage (5_trunk.odb), reported 318 markers after its iteration 0
(``Number of violations = 318``), where the checker reads 70 on the same
database: from a finished routing the router routes every region again in
its first iteration, so its count is not a check of the database. The
checker reads the database as it is. On run 016's database it found 70
markers, among them 15 between two trunk nets on Metal4 and Metal5, which
sign-off had failed; on run 014's routed database it found one. The checker
ran in 36 to 40 s.

Markers within one net
----------------------

The checker also reports spacing markers inside a single trunk net, where a
wire of the double width jogs by less than its width: on run 016's database
53 on Metal4 and 1 on Metal5, at places such as ``clknet_3_4_0_lane1_clk`` at
(21.22, 190.06) um, where the database holds three overlapping Metal4
segments that form one shape. Sign-off's drc of run 016 listed 27 M4.b and
2 M5.b errors, none of them at such a place, and run 014, which signed off,
has one such marker (``clknet_1_0_2_channel0_clk`` at (1115.42, 568.90) um).
The checks of this stage count and list markers within one net, and do not
stop on them.

A first try: trunks released within the session
-----------------------------------------------

The first version of the pass released each named held trunk in the same
session (its wire written again as ROUTED) and called the router again. The
pass went through 434, 104, 96 and 76 markers, named 17 trunk nets, released
8 held ones, and the router's second call went through 160, 161, 149 and 141
markers. It left the 8 released trunks with no wire at all, and the
checker, which reads only the wires that are there, then found no marker
that only a trunk could clear. A check that every trunk net has a wire now
follows each router call, and a named trunk is routed from the start in a
new session instead.

The attempt
-----------

First pass session (110 trunk nets)::

  trunk pass: 76 markers after three iterations      (434, 104, 96, 76)
  trunk pass check: 76 markers, 12 that only a trunk can clear
    other net, Metal3: 50
    trunk and trunk, Metal4: 9
    other net, Metal4: 13
    trunk and trunk, Metal5: 3
    within a trunk, Metal4: 1
  8 held trunk nets named, for the next session

Second pass session (118 trunk nets)::

  trunk pass: 67 markers after three iterations      (453, 92, 86, 67)
  trunk pass check: 67 markers, 0 that only a trunk can clear
    other net, Metal3: 52
    other net, Metal4: 14
    within a trunk, Metal4: 1

Other nets around the fixed trunks::

  351 trunk nets fixed, 38876 other wires cleared
  other nets: 0 markers        (8149, 1506, 1139, 12, 2, 2, 0)
  antenna round 1: 0 markers   (11, 0)

Check with no net fixed::

  check with no net fixed: 69 markers, 0 that only a trunk can clear
    within a trunk, Metal4: 66
    within a trunk, Metal5: 1
    within another net, Metal4: 1
    other net, Metal4: 1
  1 markers between two nets or a net and a cell or the grid, 68 within one net

Result
------

The stage stopped at its check. The one marker between two objects is a
Metal4 short between the supply net ``VDD`` and the trunk net
``clknet_4_15_0_channel1_clk`` at (1351.58, 408.10) um. The second pass
session's check had already found it, but counted it as a marker against an
other net, since ``VDD`` is a net outside the trunk set, and so let it pass
to the second session, where both are fixed. The trunk report and the ECO
judgement were not run, because the stage wrote no database.

The next attempt (run 018) counts a supply net as part of the grid, which
no session moves, and lets the trunk pass run more router iterations.
