Release 1.2: one clean run of commit 99f16bc
=============================================

Run 026 is ``make signoff`` of commit 99f16bc in a clean checkout whose
``build/`` was an empty folder, at 8 threads and seed 42, with ``HOME`` set to
an empty folder. Commit 99f16bc holds release 1.2's build inputs of b60f97f
unchanged and the floorplan check of b13fffb, which reads the routed database.
The checkout lies beside the locked limits, so the lock check ran. The
sign-off command compared its figures with the rows of runs/signoff.csv that
run 025 wrote.

The run started at 23:15 and ended at 00:39 (84 minutes). Release 1.1's
final database was written at 00:08, release 1.2's ECO stage ended at 00:24,
and the sign-off command and the nine scripts took the rest.

Databases
---------

``make release-1.1-hashes`` matched all nine of run 023's hashes. ``make
release-1.2-hashes`` matched the patch, both ECO databases and the final
netlist of run 025::

  1_2_yosys.v: FAILED
  eco_patch.json: OK
  5_trunk.odb: OK
  5_4_eco.odb: OK
  6_final.odb: OK
  6_final.v: OK

The synthesized netlist names its sources by path, and ``build/`` was a link
to another folder here, as the make target notes. The patch made from it is
the same, byte for byte.

Sign-off
--------

::

  SIGNOFF PASS wrench_duc-r12: 32 passed; not applicable: rebuilt, levels
  PASS  record       18 of 18 items passed, 0 s
  signoff_all: release 1.2, 9 passed, 0 failed

The nine that ``scripts/signoff_all.sh`` counts are the sign-off command and
the eight scripts frozen_except, cell_count, floorplan (31 of 31), derates,
clock_transitions, trunk_report, fourstate and scan_shift. Every
figure of the record equals run 025's: setup +0.103 ns at the slow corner,
hold +0.077, +0.162 and +0.296 ns at the fast, typical and slow corners,
0.19% IR drop at 126.474 mW, 550.2 MS/s, latency 15 cycles in every run,
coverage 99.68% of lines and 98.98% of branches, mutants 30 of 30 and 18 of
20, and 1,200 cells added, 386 removed, 0 resized or moved by the ECO.

Not run
-------

``make views``, ``make reports`` and ``make view-timing`` were not run here.
Run 025 ran them on the same databases.
