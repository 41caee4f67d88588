Slew repair with Metal5 counted beside the memory straps
========================================================

Run 007 left 17 delay-line pins over the 0.9 ns slew limit, on nets that go
round a memory on Metal5 between the grid's Metal5 straps. Its last slew pass
at global routing had estimated 0.625 ns at the worst of them, and extraction
gave 1.18 ns. Run 008 starts from the clock tree of run 007 (same RTL, same
placement and tree) and changes only that pass: it counts Metal5 at twice the
platform's capacitance (flow/global_route.tcl, commit 4407b22).

Global routing
--------------

The pass found 32 slew violations where run 007's had found one, resized 20
cells and inserted 15 buffers. The setup pass after it, on the same
pessimistic Metal5, repaired 10 endpoints back to +0.059 ns. The stage's own
report, on the platform's figures, read +0.11 ns and TNS 0, as in run 007.
Detailed routing ended with 0 markers and 0 antenna violations.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 007
     - Run 008
   * - data slew over 0.9 ns, slow corner, both modes
     - 17 pins, worst 1.354 ns
     - 0 pins
   * - clock transitions script, nominal extraction
     - 11 data pins over, worst 1.214 ns
     - pass, data 0.740 ns, clock 0.284 ns
   * - trunk off Metal4 and Metal5 away from pins
     - 1,107 um, 108 vias
     - 1,057 um, 107 vias
   * - stricter antenna deck on the GDS (ratio over 200)
     - 0 gates
     - 0 gates

``signoff run signoff/wrench_duc.toml -j 8 --record`` on this layout failed
only on the pending rows that no longer had a miss under them, and recorded
runs/signoff.csv. With those rows removed, a second full run on the same
layout gave:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  electrical   19 of 19 items passed (slew/func/slow_1p08V_125C: 0 pins over; worst
         u_delay_line1/_571_/A_N 0.8257 ns, at most 0.9)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  record       1 of 1 items passed
   figures: ... setup_slack_ns=0.11921 hold_slack_ns=0.028223 ...
   SIGNOFF PASS wrench_duc: 31 passed; not applicable: frozen, rebuilt, levels

The project's trunk report still fails (1,057 um, see the table), so the block
is not signed off. The derate report, the scan shift on the routed netlist and
the clock transitions script pass.

The strict antenna deck is the kit's antenna.drc with diodes taken out of the
count, run by hand with klayout on 6_final.gds; on the GDS of run 003 it had
found six gates on three nets at a cumulative ratio of up to 254.
