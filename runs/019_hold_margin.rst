Hold margin for the kit's later cell Liberty
============================================

The flow, sign-off and the views read the cells' Liberty of the flow's
platform (revision 0.1.3). Timed with the kit's own copy (revision 0.1.4),
the views of release 1.0 miss hold at the fast corner (run 013). Run 019
measures that difference, adds a check of the views on both copies, and
tries an ECO hold target that covers it (not in the released flow). Everything here ran on
release 1.0 (run 014): its views, or its routed database in a work folder
of its own at 4 threads.

The difference between the two copies
-------------------------------------

OpenSTA timed the views of release 1.0 (netlist, fast-corner SPEF, the
``func`` SDC) twice, with each copy of the fast cell Liberty, and listed every
endpoint within 0.08 ns of a hold miss: 38 with the platform's copy, 175 with
the kit's. For the 38 endpoints on both lists the kit's copy reads 0.016 to
0.045 ns less hold slack; the largest differences are at scan inputs
(``u_unmap/ch0_q[2]`` SCD 0.0627 against 0.0178 ns) and at data inputs
(``u_tx_lane0/data[25]`` D 0.0532 against 0.0115 ns). With the kit's copy six
scan inputs miss, the worst ``u_config_sync/core_active`` SCD by 0.0108 ns.

The views' timing check
-----------------------

``make view-timing`` (scripts/view_timing.sh) loads the views in five
OpenSTA sessions, one for each corner and mode that they hold (slow func,
slow shift, typical func, fast func, fast shift), once with the platform's
cell Liberty and once with the kit's, and fails on any setup or hold miss or
on a session that gives no result. On the views of release 1.0::

  view_timing: platform Liberty 0.1.3, fast corner, mode func: setup +2.7518 ns at u_lmfc/sysref_capture$_DFF_PN0_/D (0 misses), hold +0.0282 ns at u_config_sync/core_active$_DFF_PN0_/SCD (0 misses)
  view_timing: PASS, 5 sessions with platform Liberty, no setup or hold miss
  view_timing: kit Liberty 0.1.4, fast corner, mode func: setup +2.7125 ns at u_lmfc/sysref_capture$_DFF_PN0_/D (0 misses), hold -0.0108 ns at u_config_sync/core_active$_DFF_PN0_/SCD (6 misses)
  view_timing: kit Liberty 0.1.4, fast corner, mode shift: setup +14.4032 ns at u_config_sync/toggles_delayed[3]$_DFF_PN0_/RESET_B (0 misses), hold -0.0109 ns at u_config_sync/core_active$_DFF_PN0_/SCD (6 misses)
  view_timing: FAIL, 2 of 5 sessions with kit Liberty missed or did not end

So the check fails on the release 1.0 views with the kit's copy, as it
should. Its first version read the worst path's figures after a second path
search, which frees the paths of the first, and crashed; it now reads them
first.

The ECO's hold target
---------------------

The ECO stage judged the routed database of run 014 at setup +0.119 ns and
hold +0.020 ns, and passed it on unchanged, since it repaired only misses.
It now repairs every endpoint with less than 0.07 ns of hold slack: the
largest difference between the two copies (0.045 ns), and the ECO's reading
of hold up to 8 ps below sign-off's (run 009), with room to spare. Its
repair session had never run on a real miss before; on run 014's routing it
showed three faults:

* ``repair_timing -hold -hold_margin 0.07`` found 158 endpoints under the
  target, with no extraction read, and inserted no buffer (RSZ-0064).
  The repair session now reads the judgement's extracted SPEF of each corner
  first (35 endpoints under the target then), and puts a delay cell
  (``sg13g2_dlygate4sd1_1``) in front of each endpoint under the target,
  beside its cell, up to three rounds; one round served.
* ``global_route -end_incremental`` stopped on congestion (GRT-0116) after
  the resizing of that first version. A session with the same reads and no
  change passed it; the run with delay cells passed it too.
* The placement was recorded before the fill was removed, so the new delay
  cells took the numbers of removed fill cells, counted as moved cells and
  were locked through legalization. They stayed on top of the cells beside
  them, and the router stopped at 9 markers, all at the delay cells of
  ``u_delay_line1`` (Metal1 shorts to ``VDD`` and to neighbouring pins). The
  fill is now removed first. That run was stopped in its antenna repair.

On run 014's routing the repair session's router also keeps release 1.0's
trunks fixed, whose Metal2 and Metal3 jogs take pin access from their
neighbours (run 010); the trunk stage removes them first. The repair session
with these mends, and with its antenna round mended too, ran on the trunk
stage's database in runs 018 and 020 and ended there at 0 router markers
with every net routed; with the kit's later cell Liberty its database read
+0.027 ns of fast-corner hold (runs/018_trunk_attempt2.rst). Since the
trunk stage did not sign off, the released flow keeps release 1.0's ECO
stage, and the views of release 1.0 still miss hold with the kit's copy.
