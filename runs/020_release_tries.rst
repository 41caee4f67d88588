Release tries with the trunk stage
==================================

Run 020 is ``make signoff`` of the trunk stage's commits, meant as the
release run of release 1.1, in a fresh clone with an empty ``build/``, at 8
threads and seed 42, with ``HOME`` set to an empty folder and
``SIGNOFF_ARGS=--record``. Neither try signed off, so release 1.1 was not
cut, the flow went back to release 1.0's build inputs, and the figures
recorded by these tries were not kept.

First try: commit 5e0fc27
-------------------------

Every stage up to routing gave release 1.0's database again (5_2_route.odb
bit for bit that of run 014), and the trunk stage gave that of run 018 bit
for bit (5_trunk.odb). The ECO stage added 39 delay cells, and its antenna
round left all 351 trunk nets with no wire (runs/018_trunk_attempt2.rst).
The sign-off command then failed on them::

  FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 351 of 39266 loaded nets have no or partial parasitics (unrouted or open?): apb_pclk, channel0_clk, channel1_clk, core_clk, lane0_clk and 346 more
  FAIL  routing      5 of 6 items passed
          fail opens: 351 of 39274 signal nets open: apb_pclk (clkbuf_0_apb_pclk/A on Metal1 at 1129.730 912.665 um does not reach port apb_pclk), ...
  FAIL  lvs          9 of 10 items passed
          fail opens: 351 opens: ...

The run was stopped in drc. Commit f170e70 mends the ECO's antenna round.

Second try: commit f170e70
--------------------------

The same clone took f170e70 and ran ``make signoff`` again. The stages up to
the trunk stage were kept, since their inputs had not changed and their
databases were those of the first try, bit for bit those of runs 014 and
018. The ECO stage ran again::

  eco: before: worst setup 0.126 ns, worst hold 0.018 ns, 0 slew and 0 capacitance misses
  eco: hold round 1: 39 endpoints under 0.070 ns
  eco: 39 delay cells added for hold
  eco: router: 0 markers
  eco: antenna round 1: 0 markers
  eco: after: worst setup 0.128 ns, worst hold 0.068 ns, 0 slew and 0 capacitance misses

The sign-off command::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    6 of 6 items passed, 23 s
  PASS  placement    3 of 3 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 52 s
  PASS  antenna      1 of 1 items passed, 67 s
  PASS  grid         7 of 7 items passed, 107 s
  PASS  crossings    13 of 13 items passed, 112 s
  PASS  electrical   19 of 19 items passed, 156 s
  PASS  parasitics   3 of 3 items passed, 157 s
  PASS  corners      12 of 12 items passed, 158 s
  PASS  slack        39 of 39 items passed, 158 s
  PASS  bench        17 of 17 items passed, 187 s
  PASS  macros       7 of 7 items passed, 215 s
  PASS  exceptions   3 of 3 items passed, 237 s
  PASS  clocks       22 of 22 items passed, 237 s
  PASS  constrained  19 of 19 items passed, 237 s
  PASS  sdc          24 of 24 items passed, 237 s
  FAIL  routing      5 of 6 items passed, 330 s
  PASS  coverage     3 of 3 items passed, 333 s
  PASS  gatesim      24 of 24 items passed, 359 s
  PASS  power        5 of 5 items passed, 373 s
  PASS  rtl          6 of 6 items passed, 410 s
  PASS  ir           2 of 2 items passed, 508 s
  PASS  mutants      2 of 2 items passed, 509 s
  PASS  lvs          10 of 10 items passed, 547 s
  FAIL  drc          3 of 5 items passed, 1453 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 37 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL wrench_duc (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, rebuilt, levels, record

Every trunk net is routed now, lvs passes, and parasitics and opens pass. The
one failure is in routing::

  FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/Metal4: 27 in build/signoff/wrench_duc/routing/violations.txt:
            clknet_0_lane0_clk and clknet_2_0_0_lane0_clk at 20.830 776.793 um,
            clknet_0_lane0_clk and clknet_2_0_0_lane0_clk at 20.833 776.580 um,
            clknet_0_lane0_clk and clknet_2_1_0_lane0_clk at 20.830 773.433 um and 24 more
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Of the 27 errors, 21 lie between two clock nets and 6 between a trunk and a
signal net (``u_delay_line0/net8255``, ``u_delay_line0/net11801``).

Why the stage's check let them pass
-----------------------------------

At (20.83, 776.7) um the database holds ``clknet_0_lane0_clk`` as a Metal4
wire of the double width on x = 21.12 um (20.92 to 21.32 um) and
``clknet_3_5_0_rx_clk_regs`` as one on x = 20.16 um (19.96 to 20.36 um). On
the track between them, x = 20.64 um, ``clknet_2_0_0_lane0_clk`` comes down
from Metal5 to a buffer pin by a via stack whose Metal4 enclosure reaches
from about 20.50 to 20.79 um: 0.135 um from each wide wire, against the
layer's 0.21 um. The detailed router's checker did not report it in any of
these readings of the same layout:

* the trunk stage's database, and the final database, as written (run 018's
  check: no marker between two nets);
* the same with the rule taken off every trunk net in the session;
* the final database written as DEF and read into a fresh session.

In all three the trunk wires are paths of the rule's width. The sign-off
command's routing check writes them as minimum-width paths with rectangles
of the full width (its routing/nets.def) and then finds these 27. So the
router, which routes and checks the trunks as paths of the rule's width, did
not see the spacing from them to another net's via stack or wire, and
neither did the stage's check. Run 016's database had the same errors at the
same places among its 31 (its routing check named
``clknet_0_lane0_clk and clknet_2_0_0_lane0_clk at 20.830 776.793 um``).

What the next attempt needs
---------------------------

* Hold the trunks, once routed, as minimum-width paths with rectangles of
  the full width, as the layout has them, so that the router routing the
  other nets, and the checker, hold other shapes to the layer's spacing from
  them; then the trunk pass must also see a neighbouring trunk's via stack
  that way.
* Judge each trial with ``signoff run --only routing`` on its database before
  a clean run, not only with the stage's own check.

Sign-off's drc agrees with its routing check::

  FAIL  drc          3 of 5 items passed, 1453 s
          fail rule/M4.b: 25 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (20.93, 523.74), (20.93, 524.10), (21.31, 297.54) and 22 more
          fail rule/M4.e: 1 of '5.17. M4.e Min. space of Metal4 lines if, at least one line is wider than 0.195 um and the parallel run is more than 1.0 um is 0.24 um' at (1371.65, 808.62)

The project's scripts passed 7 of 8 (only the sign-off command failed); the
trunk report passed::

  clock_transitions: clock nets, 6207 pins, worst 0.306 ns at clkbuf_leaf_136_core_clk_regs/A, limit 0.500 ns, 0 violations
  clock_transitions: data nets, 119639 pins, worst 0.751 ns at u_delay_line1/_571_/A_N, limit 0.900 ns, 0 violations
  trunk_report: PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width
  signoff_all: 7 passed, 1 failed

Apart from the routing and drc failures, the figures kept the margins that
the release was to keep. Against release 1.0 (run 014):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014 (release 1.0)
     - Run 020, second try
   * - setup, func, slow (ns)
     - +0.119
     - +0.128
   * - hold, fast / typical / slow (ns)
     - +0.028 / +0.126 / +0.240
     - +0.066 / +0.146 / +0.266
   * - clock slew at the clock pins (ps)
     - 59
     - 60
   * - clock and data transitions (ns)
     - 0.284 and 0.740
     - 0.306 and 0.751
   * - IR drop, VDD (%) at the workload's power (mW)
     - 0.194 at 126.1
     - 0.195 at 126.1
   * - placed cells, utilization
     - 39,164, 55.6%
     - 39,214, 55.6%
   * - excepted endpoints
     - 8,624
     - 8,638

The excepted endpoints grew by 14 as in run 016. The trunk stage's antenna
round added the same 7 diodes on the core reset net ``net9160``
(``ANTENNA_39`` to ``ANTENNA_45``), the cause traced in run 021; the ECO's
antenna round added 4 more (``ANTENNA_46`` to ``ANTENNA_49``, on ``net1601``,
``net1602`` and ``scan_port_net_7``), which did not change the count. The
views, the view timing and the reports were not made for this run, since it
did not sign off.
