Record figures written again from release 1.0
=============================================

The sign-off command's record check compares a run's main figures with
runs/signoff.csv. That file held the figures of run 008. Run 021 writes it
again from release 1.0's build, and traces the record failure of run 016.

The record failure of run 016
-----------------------------

Run 016 failed the record check on excepted endpoints, 8,638 against the
8,624 recorded. The sign-off command's exception audit of the shift mode
(timing/shift/slow_1p08V_125C/audit.tsv) differs between run 014 and run 016
in two lines only, the endpoints covered by two exceptions of the shift
constraints, each 3,953 in run 014 and 3,960 in run 016:

* ``set_max_delay 16.0 -ignore_clock_latency -from`` the three reset ports
  (the shift constraints, "Bound the resets"), and
* ``set_false_path -hold -from`` the same ports.

The 7 endpoints that each gained are the inputs of the 7 antenna diodes
that the trunk stage's antenna round added (``ANTENNA_39`` to
``ANTENNA_45``), all on ``net9160``. That net is a branch of the core reset
tree: ``place9161`` (sg13g2_buf_8) drives it from ``net9480``, which
``place9481`` (sg13g2_buf_16) drives from ``core_reset_n``, the output of the
reset bypass multiplexer ``_32_``. A diode's input counts as an endpoint, and
every pin behind the reset ports is covered by both exceptions, so 7 diodes
added 14 excepted endpoints. No exception and no timing path moved. Run 020
repeats it with the same 7 diodes.

The run
-------

Run 021 ran ``signoff run signoff/wrench_duc.toml -j 8 --record`` in the
clone of run 014 (commit 2b59dab, release 1.0's build inputs, its build kept
as run 014 left it), with ``HOME`` set to an empty folder. It took 21
minutes::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    6 of 6 items passed, 38 s
  PASS  placement    3 of 3 items passed, 67 s
  PASS  equiv        6 of 6 items passed, 84 s
  PASS  crossings    13 of 13 items passed, 91 s
  PASS  antenna      1 of 1 items passed, 96 s
  PASS  grid         7 of 7 items passed, 110 s
  PASS  bench        17 of 17 items passed, 144 s
  PASS  macros       7 of 7 items passed, 183 s
  PASS  parasitics   3 of 3 items passed, 220 s
  PASS  electrical   19 of 19 items passed, 222 s
  PASS  corners      12 of 12 items passed, 222 s
  PASS  slack        39 of 39 items passed, 224 s
  PASS  coverage     3 of 3 items passed, 242 s
  PASS  clocks       22 of 22 items passed, 306 s
  PASS  constrained  19 of 19 items passed, 306 s
  PASS  sdc          24 of 24 items passed, 306 s
  PASS  exceptions   3 of 3 items passed, 306 s
  PASS  routing      6 of 6 items passed, 395 s
  PASS  gatesim      24 of 24 items passed, 402 s
  PASS  power        5 of 5 items passed, 434 s
  PASS  rtl          6 of 6 items passed, 473 s
  PASS  mutants      2 of 2 items passed, 563 s
  PASS  ir           2 of 2 items passed, 575 s
  PASS  lvs          10 of 10 items passed, 608 s
  PASS  drc          3 of 3 items passed, 1272 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 41 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wrench_duc: 30 passed; not applicable: frozen, rebuilt, levels, record

The command wrote its 16 record figures to runs/signoff.csv. The file came
out byte for byte equal to the committed one, which run 008 wrote (commit
0dac74b): runs 008, 012 and 014 give the same figures (setup +0.119211 ns,
hold +0.028223 ns, 611,571 um2 of cells, 8,624 excepted endpoints), so the
record check had been comparing release 1.0's figures all along, and the
file is unchanged.
