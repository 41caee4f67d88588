Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001 first synthesis (15, 19, 23 taps)
     - fce35f9
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 32,127 / 33,412 / 35,892 logic cells
   * - 002 placement, run 1
     - fce35f9 (19 taps)
     - detailed placement
     - -11.5 (scan ports mis-constrained), +0.56 register to register
     - -38,046
     - not read
     - none
     - none
     - core 2,138,720 um2
   * - 002 placement, run 2
     - 99270ce
     - global placement, stopped
     - none
     - none
     - none
     - 0.37 placement overflow
     - none
     - core 2,138,720 um2
   * - 002 placement, run 3
     - 99270ce RTL, 457fa43 flow
     - detailed placement
     - +0.598
     - 0
     - -0.249 (before the tree)
     - none
     - none
     - 52.4% utilization, 543,988 um2 cells
   * - 003 clock tree, memories on the register tree
     - 50173ac
     - clock tree
     - +0.02
     - 0
     - -0.017
     - not routed
     - not routed
     - 55%
   * - 003 route and sign-off
     - 50173ac
     - GDS, full sign-off (SIGNOFF FAIL, 26 checks pass)
     - +0.092
     - 0
     - -0.074 (fast), +0.004 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - 1,189,620 um2, 55.6%
   * - 005 hold ECO, not kept
     - 848cf3a
     - ECO on the routed database, timing only
     - +0.128
     - 0
     - -0.085 (fast, 32 misses)
     - 0
     - 0 router markers, 1 antenna fault
     - 6 delay cells added
   * - 006 repair order, two trials on the netlist of 003
     - 669babf flow, 50173ac RTL
     - global routing
     - -0.150 and -0.20 (global-route estimate)
     - -0.6 and -1.16
     - +0.080 (flow margin)
     - 0
     - not routed
     - 52% at placement
   * - 007 new RTL to GDS, full sign-off (SIGNOFF FAIL, 27 checks pass)
     - 761749c RTL, 669babf flow
     - GDS, full sign-off
     - +0.124
     - 0
     - +0.026 (fast), +0.119 (typical), +0.236 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - 1,188,927 um2, 56%
   * - 008 Metal5 counted twice in the last slew pass, full sign-off
     - 761749c RTL, 4407b22 flow
     - GDS, full sign-off
     - +0.119
     - 0
     - +0.028 (fast), +0.126 (typical), +0.240 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - 1,189,170 um2, 56%
   * - 009 clean rebuild of the flow of 008, full sign-off (SIGNOFF PASS, 31 checks)
     - 269228e
     - GDS, full sign-off
     - +0.119
     - 0
     - +0.028 (fast), +0.126 (typical), +0.240 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - 1,189,170 um2, 56%; trunk report fails
   * - 010 attempt 1, trunks routed alone and fixed
     - 1fb8614
     - detailed routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 23 router markers left, shorts at ten trunk via stacks
     - trunk pass: 0 um of trunk on Metal2 and Metal3
   * - 010 attempt 2, trunks routed alone and left movable (trial)
     - 1fb8614 with the trunk wires not fixed
     - detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - trunk report fails, 2,611 um off Metal4 and Metal5
   * - 010 attempt 3, fixed trunks released where they block a pin (trial)
     - 1fb8614
     - detailed routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 46 router markers after the second pass
     - not routed clean
   * - 011 attempt 4, padding beside the trunk buffers, clean clone
     - 0745174
     - detailed routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 31 router markers after six iterations
     - not routed clean
   * - 011 attempt 5, Metal2 kept clear beside the trunk buffers, clean clone
     - 5d9850b
     - detailed routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 25 router markers after six iterations
     - not routed clean
   * - 011 fallback, routing of run 009 with the ECO stage, clean clone (SIGNOFF FAIL)
     - c047d14
     - GDS, full sign-off
     - +0.119
     - 0
     - +0.028 (fast), +0.126 (typical), +0.240 (slow)
     - 0
     - 0 router markers; 33,375 Metal2 minimum-area errors from the ECO's write
     - 1,189,170 um2, 56%
   * - 012 release, clean clone, full sign-off (SIGNOFF PASS, 31 checks; trunk report fails)
     - 7795c5b
     - GDS, full sign-off, ECO passed the database on
     - +0.119
     - 0
     - +0.028 (fast), +0.126 (typical), +0.240 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - 1,189,170 um2, 56%
   * - 013 hand-off views and reports of run 012
     - dfd3bc7
     - views and reports
     - as run 012
     - as run 012
     - as run 012
     - 0
     - as run 012
     - as run 012
   * - 014 release 1.0, clean clone of the release inputs, full sign-off (SIGNOFF PASS, 31 checks; trunk report fails), views and reports
     - 2b59dab
     - GDS, full sign-off, views, reports
     - +0.119
     - 0
     - +0.028 (fast), +0.126 (typical), +0.240 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - 1,189,170 um2, 56%
   * - 015 trunk stage trials on the routing of run 014 (trunk report passes)
     - de9aca6
     - trunk stage, ECO judgement
     - +0.126 (ECO judgement)
     - 0
     - +0.018 (fast, ECO judgement)
     - 0
     - 0 router markers after the stage
     - as run 014
   * - 016 clean run with the trunk stage (SIGNOFF FAIL on routing, drc and lvs; trunk report passes)
     - 5d41dd1
     - GDS, full sign-off
     - +0.126
     - 0
     - +0.024 (fast), +0.116 (typical), +0.234 (slow)
     - 0
     - 5 shorts, 31 spacing errors between trunk nets on Metal4 and Metal5; drc 29 (M4.b, M5.b)
     - 1,189,170 um2, 56%
   * - 017 trunk stage attempt 1 on the routing of run 014: trunk pass checked, result checked with no net fixed (stage stops on a trunk short to VDD)
     - scripts of 5e0fc27 before the supply and iteration changes
     - trunk stage, final check
     - not timed
     - not timed
     - not timed
     - 0
     - 1 short between a trunk and VDD, 68 markers within one net
     - as run 014
   * - 018 trunk stage attempt 2 on the routing of run 014 (check passes, trunk report passes)
     - 5e0fc27
     - trunk stage, ECO
     - +0.126 (ECO judgement before repair)
     - 0
     - +0.018 (fast, ECO judgement before repair)
     - 0
     - 0 markers between two objects, 65 within one net
     - as run 014, plus 39 delay cells
   * - 019 hold of the views on the kit's cell Liberty; ECO repair trial on the routing of run 014
     - 5e0fc27 (view check), earlier repair scripts
     - views timed; ECO repair stopped in antenna repair
     - +0.119 (views, platform), +0.086 (views, kit)
     - 0
     - +0.028 (views, platform, fast), -0.011 (views, kit, fast)
     - 0
     - 9 markers at misplaced delay cells (repair trial)
     - as run 014
   * - 020 release tries of the trunk stage: 5e0fc27 (351 trunk nets open after the ECO) and f170e70 (SIGNOFF FAIL on routing and drc, 27 Metal4 spacing errors at trunk wires; trunk report passes)
     - 5e0fc27, f170e70
     - GDS, full sign-off
     - +0.128
     - 0
     - +0.066 (fast), +0.146 (typical), +0.266 (slow)
     - 0
     - 27 Metal4 spacing errors at sign-off's routing check; drc 25 M4.b, 1 M4.e
     - 1,189,796 um2, 55.6%
   * - 021 sign-off of release 1.0's build again with --record (SIGNOFF PASS, 30 checks; runs/signoff.csv written again, unchanged)
     - 2b59dab (the build of run 014)
     - full sign-off
     - +0.119
     - 0
     - +0.028 (fast), +0.126 (typical), +0.240 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - as run 014
   * - 022 trunk stage, attempt 3: wide trunk segments given patches so that the router and its checker see their full width, all 351 trunks routed in one pass; a held-trunk try was stopped in its second session
     - 0be5955 (scripts tried in a work folder on run 014's routing)
     - GDS; sign-off's routing, drc and lvs only
     - +0.108 (ECO judgement)
     - 0
     - +0.069 (ECO judgement, fast)
     - 0
     - 0 router and checker markers; routing, drc and lvs pass
     - as run 014, plus 38 delay cells
   * - 023 release 1.1: ``make signoff`` of 0be5955 in a fresh clone, with views, reports and view timing (SIGNOFF PASS, 30 checks; 8 of 8 scripts; trunk report passes)
     - 0be5955
     - full sign-off
     - +0.108
     - 0
     - +0.069 (fast), +0.148 (typical), +0.266 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - 2,206,891 um2 die, 55.6%
   * - 024 release 1.2 ECO trials on release 1.1's final database: functional diff, routing scope, RTL restructure, repair, a kept-net trial, and a sign-off trial that failed equiv, gatesim, electrical and frozen
     - 592f300 to b60f97f (working build)
     - ECO stage; sign-off on trial 6 and trial 7
     - -1.793, then -0.080, +0.021 after sizing (trial 6); +0.103 (trial 7, sign-off)
     - not read
     - +0.070 (ECO judgement, fast); +0.077 (trial 7, sign-off)
     - 0
     - 0 router markers in every trial that routed
     - 807 to 815 cells copied, 350 spare cells
   * - 025 release 1.2: ``make signoff`` of b60f97f in a fresh clone (SIGNOFF PASS, 30 checks; 8 of 9 scripts, the floorplan check stopped on the routed database), with release 1.1's hashes, views, reports and view timing; ``make signoff`` again in the same clone at b13fffb (SIGNOFF PASS, 31 checks, record 18 of 18; 9 of 9 scripts) and release 1.1's configuration there (SIGNOFF PASS, 30 checks, record 18 of 18)
     - b60f97f
     - full sign-off
     - +0.103
     - 0
     - +0.077 (fast), +0.162 (typical), +0.296 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - 2,206,891 um2 die; 1,200 cells added, 386 removed, 0 moved
   * - 026 release 1.2: ``make signoff`` of 99f16bc in a clean checkout with an empty ``build/`` (SIGNOFF PASS, 32 checks with lock, record 18 of 18; 9 of 9 scripts in the same run); release 1.1's and release 1.2's databases equal runs 023 and 025
     - 99f16bc (inputs of b60f97f)
     - full sign-off
     - +0.103
     - 0
     - +0.077 (fast), +0.162 (typical), +0.296 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - as run 025
   * - 027 release 1.3 ECO trials on release 1.2's final database: fanout loop on a shared tie net, repair of release nets, a patch made against the synthesized netlist of release 1.2 that failed equiv and gatesim, the patch against the final netlist, and a sign-off trial
     - uncommitted states up to 838dce0 (working build)
     - ECO stage; sign-off on trials 4 and 7
     - +0.103 (trials 3 to 7)
     - not read
     - +0.021 and +0.029 (ECO judgement, fast); +0.079 (trial 7, sign-off)
     - 0
     - 0 router markers in every trial that routed
     - 329 to 354 cells copied
   * - 028 release 1.3: ``make signoff`` in a fresh clone at 838dce0 (SIGNOFF PASS, 30 checks; 11 of 11 checks of signoff_all.sh), with release 1.1's and 1.2's hashes, views, reports and view timing
     - 838dce0
     - full sign-off
     - +0.103
     - 0
     - +0.079 (fast), +0.162 (typical), +0.297 (slow)
     - 0
     - 0 router markers, 0 drc markers
     - 2,206,891 um2 die; 477 cells added, 293 removed, 0 moved
