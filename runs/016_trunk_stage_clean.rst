Clean run with the trunk stage
==============================

Run 016 is ``make signoff`` of commit 5d41dd1, which adds the trunk stage of
run 015 between routing and the ECO stage, in a fresh clone with an empty
``build/``, at 8 threads and seed 42, with ``HOME`` set to an empty folder.
It started at 18:41 and the sign-off command ended at about 19:49.

Flow
----

Every stage up to routing repeated run 014. The trunk stage went through the
same counts as in run 015, and the ECO stage passed its database on::

  trunk_reroute: 351 trunk nets, 110 with wire below Metal4, 38876 other routed nets
  trunk_reroute: trunk pass: 76 markers after three iterations
  trunk_others: 351 trunk nets fixed, 38876 other wires cleared
  trunk_others: other nets: 0 markers
  trunk_others: antenna round 1: 0 markers
  eco: before: worst setup 0.126 ns, worst hold 0.018 ns, 0 slew and 0 capacitance misses
  eco: nothing to repair, the routed database is passed on as it is

The trunk wiring around ``clkload121`` in the final database is the picture
``015_trunk_clkload121_stage.png`` of run 015, pixel for pixel.

Sign-off
--------

::

  PASS  antenna      1 of 1 items passed, 75 s
  PASS  slack        39 of 39 items passed, 126 s
  FAIL  routing      4 of 8 items passed, 349 s
          fail rules/Metal_Spacing/Metal4: 28 ... clknet_0_lane0_clk and clknet_2_0_0_lane0_clk at 20.830 776.793 um ...
          fail rules/Metal_Spacing/Metal5: 3 ...
          fail rules/Short/Metal4: 7 ... clknet_2_3_0_apb_pclk_regs and clknet_6_29_0_core_clk_regs at 1213.320 995.820 um ...
          fail shorts: 5 shorts: clknet_6_1_0_core_clk_regs to delaynet_0_rx_clk on Metal4 at 21.120 549.725 um, ...
  FAIL  lvs          9 of 10 items passed, 398 s
          fail shorts: 4 shorts: clknet_6_1_0_core_clk_regs [...] with rx_clk [...] with delaynet_0_rx_clk [...], ...
  FAIL  drc          3 of 5 items passed, 1127 s
          fail rule/M4.b: 27 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' ...
          fail rule/M5.b: 2 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' ...
  FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 8638, recorded as 8624 (within 0.02)
  SIGNOFF FAIL wrench_duc (not signed off): 27 passed; failed: routing, drc, lvs, record; not applicable: frozen, rebuilt, levels

The project's scripts passed 7 of 8; the trunk report passed for the first
time::

  trunk_report: PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width
  clock_transitions: clock nets, 6207 pins, worst 0.305 ns at clkbuf_leaf_136_core_clk_regs/A, limit 0.500 ns, 0 violations
  clock_transitions: data nets, 119557 pins, worst 0.727 ns at u_delay_line1/_587_/A_N, limit 0.900 ns, 0 violations
  signoff_all: failed: signoff
  signoff_all: 7 passed, 1 failed

Timing stayed close to run 014: setup +0.126 ns at the slow corner (run 014:
+0.119), hold +0.024, +0.116 and +0.234 ns at the fast, typical and slow
corners (+0.028, +0.126, +0.240), clock slew 58 ps (59), IR drop 0.19% at
126.1 mW.

Cause
-----

Every short and spacing error that the sign-off command names lies between
two nets of the ``clock_trunk`` rule (``rx_clk`` and ``delaynet_0_rx_clk``
carry it too), on Metal4 and Metal5. The
first session's router report (5_trunk_pass1_drc.rpt) already named these
pairs among its 76 markers, for example ``clknet_6_29_0_core_clk_regs`` and
``clknet_2_3_0_apb_pclk_regs``. The second session fixes every trunk wire
and routes the other nets; its router then reported 0 markers, although
these trunk pairs were still in contact. It does not report a marker between
two fixed nets, so the stage's check on the router's count let them pass.

Decision
--------

The trunk stage does not give a layout that signs off, so it is taken out of
the flow again, and the release keeps the flow of run 014. Before it can
return, the first session must end with no marker between two trunk nets
(more iterations there, or a check of the first session's report that stops
the stage on such a pair), and the stage must check its result with a
router run in which no net is fixed. The code is in commits de9aca6 and
5d41dd1.

Not checked
-----------

* Views and reports were not written for this run.
* The ``record`` failure (excepted endpoints 8,638 against 8,624 recorded)
  was not traced; the trunk stage changed the buffers' wiring and 7 diodes
  were added.
