Wrench-DUC integration notes
============================

Wrench-DUC is delivered to the chip as one hard block, ``wrench_duc``, closed
on IHP SG13G2 at the long-life grade. It is a 2:1 rectangle, long east to
west, planned at about 2,150 x 1,075 um and fixed after the first synthesis.
It routes signals on Metal1 to Metal5, carries its supply pins on TopMetal1
and leaves TopMetal2 to the chip. These notes give what you need to place it,
feed it, time it and bring it up. The behaviour at the ports is given in the
Wrench-DUC interface specification, and the derivation of sizes and budgets in
the Wrench-DUC specification and plan.

The block's current release is 1.3, release 1.2's layout with four link
faults mended by an ECO (section Release 1.3); release 1.2 added spectral
inversion to release 1.1 in the same way (section Release 1.2). The figures
of release 1.3 are measured in run 028, a clean ``make signoff``, where the
text names run 028; others are measured on release 1.2 in run 025 or on
release 1.1 in run 023 (commit 0be5955), whose ports, pins, outline, grid and
clock trees both later releases keep. The views listed below are written by
``make views`` from release 1.3's final database.

Pins and edges
--------------

The receive SerDes sits west of the block and the transmit SerDes east of it,
so the lanes enter on the west edge and leave on the east edge. APB, SYSREF and
the SYNC~ signals come from the north, and the core clock, core reset and test
pins from the south.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - Edge
     - Pins, in order along the edge
     - Count
     - Span and layer
   * - west
     - north to south: receive lane 0 (data, charisk, codeerr), ``rx_clk``,
       ``rx_rst_n``, receive lane 1
     - 82
     - between the two lane buffers, about 721 um, Metal3
   * - east
     - north to south: transmit lanes 0, 1, 2 and 3, each data then charisk
     - 144
     - between the two delay-line pairs, about 287 um, Metal3
   * - north
     - west to east: ``rx_sync_n``, ``sysref``, the APB port, ``tx_sync_n[1:0]``
     - 92
     - the centre of the edge, about 664 um, Metal2
   * - south
     - west to east: ``scan_in[7:0]``, ``test_mode``, ``scan_en``,
       ``core_rst_n``, ``core_clk``, ``scan_out[7:0]``
     - 20
     - the centre of the edge, Metal2

The LEF abstract keeps this order and gives each pin's position. Buses run
from bit 0 in the direction given. Every output is driven from a register. The
receive lane inputs, ``sysref`` and ``tx_sync_n`` go straight into a register,
and the APB inputs pass through the register file's address decode first, so
you can time the chip's wires to the pins from the budgets below.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - Clock
     - Period
     - Root inside the block
     - Requirement on the chip
   * - ``core_clk``
     - 7.27 ns
     - south pin, centre of the edge
     - 137.5 MHz from the same reference as ``rx_clk``
   * - ``rx_clk``
     - 7.27 ns
     - west pin, centre of the west band
     - the receive PHY's clock, same frequency as ``core_clk``, any phase
   * - ``apb_pclk``
     - 20 ns
     - north pin
     - 50 MHz, asynchronous to both

The two 137.5 MHz clocks must come from one reference, as JESD204B Subclass 1
requires. A frequency offset between them is detected as lane drift and
restarts the receive link, so it must not occur in operation. In shift mode
the tester drives all three clock pins at 25 MHz.

Balancing your clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three clocks has its own tree inside the block, from its pin to
the block's registers and SRAM clock pins. The Liberty views carry each tree's
insertion delay on its clock pin, as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and their setup, hold and clock-to-output arcs
count from the pin with the tree included. The port budgets of the block count
from the mean clock arrival at its registers.

Your clock tree must therefore balance to that mean arrival, not to the pin.
Give your tree builder each clock pin of the block as a sink with the block's
mean insertion delay, so that your tree reaches the pin earlier by that much
than it reaches your own registers, and both sides see the same edge at the
same time. This applies to ``core_clk`` against the transmit PHY and the
SYSREF source, to ``rx_clk`` against the receive PHY, and to ``apb_pclk``
against the APB master. The block holds its port registers within 300 ps of
the mean arrival.

If you balance to the pin instead, the block's registers are clocked late by
the whole insertion delay. The output budgets lose that time, and the input
hold checks at the block need it from your wires.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Shortest insertion delay, rise / fall (ns)
     - Longest insertion delay, rise / fall (ns)
   * - ``core_clk``
     - 2.032 / 2.009
     - 2.381 / 2.470
   * - ``rx_clk``
     - 1.017 / 0.965
     - 1.203 / 1.259
   * - ``apb_pclk``
     - 0.869 / 0.838
     - 0.952 / 0.919

The figures are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of the slow corner's Liberty view of release 1.3 (run 028), written from the
platform's cell Liberty that the flow and sign-off read. The Liberty view of
each corner carries that corner's values: ``core_clk`` 1.285 to 1.641 ns at
the typical corner and 0.874 to 1.155 ns at the fast corner. The views of
releases 1.1 and 1.2 (runs 023 and 025) differ by at most 2 ps; the ECOs hung
their new flops on existing leaves of the trees.

Power
-----

Supply pins
~~~~~~~~~~~

The block has two supply nets, ``VDD`` and ``VSS``. The SRAMs' ``VDDARRAY!``
is joined to ``VDD`` inside the block. The pins are vertical TopMetal1 straps
over the full height of the block, 4 um wide, each net repeating every
75.6 um, with the two nets 37.8 um apart.

Feed points
~~~~~~~~~~~

The block's supply pins are on TopMetal1 only, and the block uses no
TopMetal2, so your grid must feed it from TopMetal2. Run your TopMetal2
straps horizontally over the block, a ``VDD`` and a ``VSS`` strap every
100 um. The block is fed where a TopMetal2 strap crosses a TopMetal1 pin of the
same net. Place a TopVia2 array at every such crossing.
The feed points of each net then lie on a grid that is 100 um apart along
each TopMetal1 pin, set by your strap pitch, and 75.6 um apart across the
pins, set by the block's. That gives 27 x 10 feed points for VDD and 28 x 10
for VSS over the 2,085 x 1,058 um outline. The block's own IR analysis is run with feeds at
exactly these points, at y = 50 um plus multiples of 100 um. A pin that you
leave without its feed points raises the drop in the block beyond what that
analysis found.

If your straps alternate ``VDD`` and ``VSS`` every 100 um instead, each net is
fed every 200 um along each pin. Tell the block team, so that the analysis is
repeated with that pitch.

IR-drop share
~~~~~~~~~~~~~

The block's own static drop is within 3% of the supply on each rail, measured
from the feed points to the cells and macros at the workload's power. The
planned drop is under 2 mV. Run 028 (release 1.3) measured 2.335 mV (0.19%) on
``VDD`` and 1.21 mV (0.10%) on ``VSS`` at 126.6 mW, the typical-corner power of
the testbench's workload run, fed at the 270 ``VDD`` and 280 ``VSS`` points
above; runs 025 (release 1.2) and 023 (release 1.1) measured the same drops
at 126.5 and 126.1 mW.
The drops of the levels add, so the drop of your grid from the pads to the
feed points comes on top of the block's. Your own grid must therefore stay
within your chip limit less 3% at the feed points. With a chip limit of 5%,
2% is left for the chip's grid.

Fill
~~~~

The block's GDS carries no metal fill, and its DRC is run without the density
rules. Your chip's fill step must fill over the block's whole area, on every
layer that has a density rule, TopMetal1 and TopMetal2 included, and your chip
DRC then checks the density across the block. The block's parasitics and
Liberty views do not include fill. If your fill comes close to the block's
signal wires, extract the chip with the fill and time the block from its
netlist with that extraction.

Hand-off views
--------------

``make views`` writes every view from the routed database into build/views.
It takes the parasitics of the sign-off run, so run the sign-off command on
the routed block first.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the routed block, without fill
   * - LEF
     - abstract with the pin order above, TopMetal1 supply pins, and
       obstructions on Metal1 to TopMetal1 over the block, with TopMetal2
       left free
   * - Liberty
     - timing views at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C) corners, each written in a session of its own with
       one corner loaded, from constraints without a driving cell on the clock
       ports
   * - Netlist
     - the final Verilog netlist with the scan chains
   * - SPEF
     - parasitics for each corner, maximum RC at slow and minimum RC at fast
   * - SDC
     - one file for each mode, ``func`` and ``shift``

The views are wrench_duc.gds, wrench_duc.v, wrench_duc.lef,
wrench_duc_slow.lib, wrench_duc_typ.lib, wrench_duc_fast.lib, the SPEF of
each corner under the same names, wrench_duc_func.sdc and
wrench_duc_shift.sdc. Release 1.3's were written by ``make views`` in run
028, and ``make view-timing`` timed its netlist, SPEF and SDC with OpenSTA
in five corner and mode sessions for each cell Liberty: with the platform's
copy to sign-off's slack (setup +0.103 ns, hold +0.079 ns), with the kit's
later copy at setup +0.070 ns and hold +0.039 ns, with no miss. Release
1.1's views (run 023) were also loaded once with KLayout and OpenROAD; that
load was not repeated for releases 1.2 and 1.3, whose GDS and LEF come from
the same scripts.

Constraints and the grade
-------------------------

The block is timed at the long-life grade, which only tightens the kit. The
SDC of each mode sets:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Setting
     - Value
   * - Late cell delays
     - 1.134 (5% OCV times 8% aging)
   * - Early cell delays
     - 0.95
   * - Net delays
     - 1.05 late, 0.95 early
   * - Maximum transition
     - 0.9 ns on data nets, 0.5 ns on clock nets
   * - Clock uncertainty
     - 220 ps setup, 50 ps hold
   * - Input driver and output load
     - ``sg13g2_buf_4`` on every input, 15 fF on every output

The port budgets of the block in ``func`` are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``rx_lane*``
     - ``rx_clk``
     - input 2.9 ns
   * - ``tx_lane*``
     - ``core_clk``
     - output 2.9 ns
   * - ``sysref``
     - ``core_clk``
     - input 3.6 ns
   * - ``apb_*``
     - ``apb_pclk``
     - 9 ns in and out
   * - ``rx_sync_n``, ``tx_sync_n[1:0]``
     - asynchronous
     - no budget, synchronized inside
   * - every timed port in ``shift``
     - its clock at 40 ns
     - 40% of the period

Margins at the ports
~~~~~~~~~~~~~~~~~~~~

Run 023 (release 1.1) left these margins inside the budgets above, in mode
``func`` with the sign-off parasitics (the reports of ``make reports``). A
positive figure is time that the block does not use, beyond the outside
delay that the constraints give the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
     - Hold, slow corner (ns)
   * - receive lane inputs
     - 2.572
     - 0.153
     - 0.463
   * - ``sysref``
     - 1.752
     - 0.221
     - 0.641
   * - APB inputs
     - 6.839
     - 0.087
     - 0.292
   * - transmit lane outputs
     - 3.190
     - 0.204
     - 0.552
   * - APB outputs
     - 9.937
     - 0.148
     - 0.433

The block's own worst setup slack is +0.108 ns at the slow corner and its
worst hold slack +0.069 ns at the fast corner, both inside the block.

The Liberty views do not carry the grade's derates. ``write_timing_model``
writes the same model with and without them: on the database of run 011's
fallback, whose timing equals run 012's, the ``core_clk`` to
``tx_lane0_data[0]`` arc read 2.857 ns at 1 fF and 4.163 ns at 300 fF in both
cases, while the path behind it timed at 3.227 ns with the grade and 2.863 ns
without it at 15 fF (slow corner). Apply the grade's cell derates (1.134 late,
0.95 early) and net derates (1.05 late, 0.95 early) to the block's arcs exactly
once, as to your own cells. The SDC views carry the derates as plain
``set_timing_derate`` lines.

The views and sign-off read the cells' Liberty of the flow's platform
(revision 0.1.3). The kit's own copy is a later revision (0.1.4). ``make
view-timing`` times the views with both, one corner and mode a session. On
release 1.3 neither has a miss: with the kit's copy the worst hold slack is
+0.039 ns at the fast corner and the worst setup slack +0.070 ns at the slow
corner, against +0.079 and +0.103 ns with the platform's copy (run 028; on
release 1.1, +0.028 and +0.075 ns against +0.069 and +0.108 ns, run 023).
The ECO gives every endpoint 0.07 ns of hold for this reason. Time the block with
the copy that your chip uses; with the kit's, expect the smaller setup margin.

The written SDC of each mode takes the reference registers of its port
budgets at the slow corner. Sign-off chooses them again at each corner, so at
the fast corner the SDC can differ from sign-off by a few tens of picoseconds
(``sysref`` setup 2.751 ns against 2.759 ns in release 1.1).

SYSREF and SYNC~
----------------

``sysref`` is the only one of these pins that is timed. ``rx_sync_n`` and
``tx_sync_n`` are asynchronous, and the block bounds them inside, between the
pin and its register, by one core period.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Pin
     - Inside the block
     - What your chip must do
   * - ``sysref``
     - captured by one register on ``core_clk``, input budget 3.6 ns, minimum
       outside delay 0
     - Bring SYSREF from the pad ring so that it changes at the block's pin
       between 0 and 3.6 ns after the ``core_clk`` edge at the block's mean
       clock arrival, at every corner. Time it as a ``core_clk`` input at the
       pin. Send it from the same source as the DACs' SYSREF.
   * - ``tx_sync_n[1:0]``
     - a two-flop synchronizer on ``core_clk`` in each transmit link, at
       most 7.27 ns from the pin
     - Connect bit 0 to the SYNC~ of DAC 0 and bit 1 to that of DAC 1. Treat
       them as asynchronous, with no timing relation to any clock. A low level
       shorter than two core cycles may be missed. Tie the bit of a DAC that
       you do not use to a fixed level, and keep its LINKn_EN at 0.
   * - ``rx_sync_n``
     - driven from a ``core_clk`` register, at most 7.27 ns to the pin
     - Connect it to the host FPGA's SYNC~ input, which must synchronize it.
       Treat it as asynchronous. It changes only on LMFC edges.

SYSREF is edge sensitive. Its rising edges must be at least K core cycles
apart, and a periodic SYSREF needs a period that is a multiple of K (section
Link partners). After every core reset the links stay down until a SYSREF that
comes after ``UPDATE.BUSY`` has fallen. Your SYSREF source must therefore be
able to send one at a time that software chooses, or run periodically.

The DACs must not report errors by SYNC~ pulses, because the block takes every
low level that it sees on ``tx_sync_n`` as a request to resynchronize. When a
DAC releases SYNC~ close to the core edge that decides the next multiframe
boundary, the block starts its ILAS at that boundary or one multiframe later.
Both lie on LMFC edges, so the DAC's deterministic latency is kept.

Link partners
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Partner
     - Settings
   * - Host FPGA (transmitter)
     - L = 2, M = 4, F = 4, S = 1, N = N' = 16, K as ``LINK_CFG``, no
       scrambling, Subclass 1, JESD204B. Lane 0 carries I0 and Q0, lane 1
       carries I1 and Q1. The two lanes' /R/ must arrive within 190 frames
       of each other, since a larger skew restarts the receive link.
   * - DAC 0 and DAC 1 (receivers)
     - L = 2, M = 2, F = 4, S = 2, N = N' = 16, K as ``LINK_CFG``,
       scrambling as ``CTRL.SCR``, Subclass 1, JESD204B. Error reporting by
       SYNC~ pulses disabled, since every low level on ``tx_sync_n`` makes
       the link resynchronize. The DAC's LMFC is aligned by the same SYSREF,
       and its RBD is set from the block's multiframe timing, which leaves the
       ports in cycles c0 + 2 + m K.

SYSREF goes to the block and to both DACs from the same source. It can be
one-shot or periodic. A periodic SYSREF must have a period T that is a
multiple of K, so that its edges fall on LMFC edges and the links stay up.
Each edge also restarts both NCO phases at 0, which is a phase step in the
output unless FTW x T is a multiple of 2^32 for that NCO.

The latency is the same at every bring-up only if the release does not depend
on the phase between ``rx_clk`` and ``core_clk``. From the host's ILAS timing
against SYSREF, set RBD so that no release point falls on c_R + 5 or c_R + 6,
as given in the Wrench-DUC interface specification, section Release rule.

Reset sequence
--------------

The block has three resets, one for each clock domain, and no power-on reset
of its own. Each is active low and acts at once when it is asserted, with or
without a clock. It is released through a synchronizer in its own domain, so
your reset pins need no timing relation to any clock. Each domain starts at
the third rising edge of its own clock after its reset pin rises.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - What your chip must do
     - What happens if it does not
   * - Assert ``core_rst_n``, ``rx_rst_n`` and ``apb_presetn`` at power-up.
     - A domain that has not been reset starts from unknown register values,
       so its outputs and everything it sends to the other domains are
       unknown.
   * - Keep ``test_mode`` and ``scan_en`` at 0 in functional use.
     - With ``test_mode`` at 1 the reset pins bypass their synchronizers, so
       a release reaches the flip-flops asynchronously to their clock. With
       ``scan_en`` at 1 every clock gate is open and the flip-flops shift.
   * - Release the three resets in any order, with the clocks started
       before or after the release.
     - Every order works, as described below. A domain whose clock is
       stopped when its reset pin rises stays in reset until two edges of
       that clock have arrived.
   * - Send SYSREF only after software has read ``UPDATE.BUSY`` as 0 after
       the last core reset, and after the last load that changes K.
     - A SYSREF before the automatic load that follows a core reset aligns
       the LMFC but leaves it not valid, and a load that changes K clears
       LMFC valid. In both cases ``rx_sync_n`` stays low and the transmit
       links send /K/ until the next SYSREF.

The order of release decides only what the block does in the meantime:

* If the register file leaves reset first, ``UPDATE.BUSY`` stays 1 until the
  core is active and the automatic load has completed, and configuration
  writes are refused until then.
* If the core leaves reset first, it runs on the reset values of its shadow
  registers, with both transmit links and the receive link enabled, K = 32 and
  SCR at 1. It sends /K/ on all four lanes from the fourth ``core_clk`` edge
  and holds ``rx_sync_n`` low. LMFC valid cannot be set before the register
  file has left reset and its automatic load has completed.
* The lane receivers ignore the receive ports until the core enables the
  lanes, which it does no earlier than K core cycles after the core reset
  ends, whether ``rx_rst_n`` rises before or after ``core_rst_n``.

Each domain can later be reset alone. The Wrench-DUC interface specification,
section Resets of one domain, gives every detail.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Reset alone
     - What the block does
     - What you must do then
   * - ``core_rst_n``
     - The transmit lanes send zero during the reset and /K/ after it, and
       ``rx_sync_n`` is low. The register file keeps the configuration and
       loads it into the core again by itself, with ``UPDATE.BUSY`` at 1
       until that load is done.
     - Send SYSREF again once BUSY has fallen. The host and the DACs then
       restart their links.
   * - ``rx_rst_n``
     - The receive link restarts and ``rx_sync_n`` goes low. If the link was
       releasing, LANE_LOST is raised. The transmit links keep running and
       send zero samples until the receive link is up again.
     - Nothing. The host restarts its link when it sees ``rx_sync_n`` low.
   * - ``apb_presetn``
     - Every register returns to its reset value, and the block loads those
       values into the core by itself, with BUSY at 1 until that load is
       done. A K other than 32 then clears LMFC valid. An SCR of 0 returns to
       1 at once, also in DATA, without a new ILAS.
     - Configure the block again and load it. Send SYSREF if K changes.
       Restart the links if they ran without scrambling.

In shift mode the reset pins act directly, so the tester holds them high.
Events raised just before or just after a reset can be lost, so read STATUS
after any reset rather than rely on IRQ_STATUS alone.

Software bring-up
-----------------

1. Wait until ``apb_pready`` is high, and check that ID reads 0x4455_4301.
   The first transfer can complete at the fourth ``apb_pclk`` edge after
   ``apb_presetn`` rises. Read UPDATE until BUSY is 0, which marks the end
   of the automatic load of the reset values.
2. Configure. Write LINK_CFG with K - 1 and RBD, NCO0_FTW, NCO0_POFF, NCO1_FTW,
   NCO1_POFF, DELAY0 and DELAY1. Write CTRL with the channel enables and SCR,
   with CH0_INV and CH1_INV as each DAC's spectrum needs (release 1.2; 0
   sends release 1.1's octets), and with LINK0_EN, LINK1_EN and RX_EN at 0.
   The disabled links send zeros to the DACs.
3. Load. Write 1 to UPDATE and read UPDATE until BUSY is 0.
4. SYSREF. Have the clock source send SYSREF to the block and the DACs. Read
   STATUS until LMFC_VALID is 1.
5. Enable the links. Write CTRL again with LINK0_EN, LINK1_EN and RX_EN at 1,
   write 1 to UPDATE and wait for BUSY to fall. The transmit links send /K/
   until their DACs release SYNC~, then ILAS, and STATUS shows TX0_DATA and
   TX1_DATA. ``rx_sync_n`` rises once both receive lanes have code group sync,
   and STATUS shows RX_LINK_UP from the release.
6. Clear IRQ_STATUS by writing 0x7F, and set IRQ_ENABLE for the events you
   want on ``apb_irq``.

A write to a configuration register or to UPDATE while BUSY is 1 is refused
with an error, so always wait for BUSY to fall. While ``core_clk`` is stopped
or the core is in reset, a load waits and BUSY stays 1. A later change of K
needs a new SYSREF. A later change of FTW keeps the links up, and the next
SYSREF restarts that NCO's phase at 0.

Release 1.3
-----------

Release 1.3 is release 1.2's layout with four faults of its RTL mended by an
ECO. The ports, pins, outline, supply grid, clock trees and spare cells are
those of release 1.2, so a chip floorplan for release 1.1 or 1.2 takes
release 1.3 as it is. What changes at the ports:

* With SCR = 0, a last octet of a multiframe that equals the last octet of
  the previous frame is sent as /A/ also when the previous frame was sent
  with /F/, as JESD204B asks. A receiver that follows the standard needs no
  change.
* A configuration load that changes K clears LMFC valid in its load cycle,
  and the frames that leave before the /K/ keep the old K. No ILAS starts
  between the load and the next SYSREF, and the host's ILAS never leaves as
  samples. Send SYSREF after each such load, as before.
* A lane skew of exactly 192 frames raises only the early lane's DRIFT bit.
* A receive reset at any phase of ``rx_clk`` leaves the lane buffer entries
  that the core still reads as they were.

Measured figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 028 measured release 1.3 with the sign-off command:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run 028)
     - Release 1.2 (run 025)
   * - worst setup slack, slow corner
     - +0.103 ns
     - +0.103 ns
   * - worst hold slack, fast / typical / slow corner
     - +0.079 / +0.162 / +0.297 ns
     - +0.077 / +0.162 / +0.296 ns
   * - power at the typical corner, workload run
     - 126.6 mW
     - 126.5 mW
   * - static IR drop, VDD / VSS
     - 0.19% / 0.10%
     - 0.19% / 0.10%
   * - cell area
     - 624,059 um2
     - 622,461 um2
   * - wire length
     - 1,771,721 um
     - 1,752,858 um

The worst setup path is the delay line's SRAM read in both releases. The ECO
moved no release 1.2 cell; it routed 1,201 nets, and the port budgets and
pins are those of release 1.1.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with a functional change made on it by
an ECO, not a new layout. The ports, pins, outline, supply grid and clock
trunks are those of release 1.1, so a chip floorplan for release 1.1 takes
release 1.2 as it is.

Measured figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 025 measured release 1.2 with the sign-off command:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 025)
     - Release 1.1 (run 023)
   * - worst setup slack, slow corner
     - +0.103 ns
     - +0.108 ns
   * - worst hold slack, fast / typical / slow corner
     - +0.077 / +0.162 / +0.296 ns
     - +0.069 / +0.148 / +0.266 ns
   * - power at the typical corner, workload run
     - 126.5 mW
     - 126.1 mW
   * - static IR drop, VDD / VSS
     - 0.19% / 0.10%
     - 0.19% / 0.10%
   * - cell area
     - 622,461 um2
     - 612,209 um2
   * - wire length
     - 1,752,858 um
     - 1,711,405 um

The worst setup path of both releases is the delay line's SRAM read
(``u_dly0_odd`` to ``u_delay_line0/odd_captured[9]``). The ECO moved no
release 1.1 cell. It routed 1,698 nets, the new ones included, of a block
whose release 1.1 layout has 39,275; the port budgets and the pins are those
of release 1.1.

Spectral inversion
~~~~~~~~~~~~~~~~~~

CTRL bits 6 (CH0_INV) and 7 (CH1_INV) invert each channel's output spectrum:
while a channel's bit is 1 in its shadow, every Q sample that it sends is
negated, and -32768 is sent as +32767. Both reset to 0, and with both at 0
every octet at the transmit pins equals release 1.1's, cycle for cycle. The
bits are loaded by UPDATE and by the automatic load after each reset, as
every other CTRL field. The Wrench-DUC interface specification, section
Spectral inversion, gives the cycle at which a load takes effect. Release
1.1 ignores these bits on write and reads them as 0, so software for release
1.1 keeps release 1.1's output on release 1.2 as long as it writes them as
0.

Spare cells
~~~~~~~~~~~

For a later metal-only fix, releases 1.2 and 1.3 carry 35 spare cell groups, 315
logic cells and 35 tie cells, over the standard-cell rows on a grid of 7
columns and 5 rows (pitch 294.0 um by 207.0 um, the core divided evenly;
a group that would fall within 25 um of an SRAM moves to 25 um above it).
Each group holds one each of ``sg13g2_inv_1``, ``sg13g2_buf_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1`` and ``sg13g2_sdfrbpq_1``, with every
input tied low through the group's own ``sg13g2_tielo`` and every output
unconnected. The spare scan flop's clock and reset are tied low too, so it is
held in reset and loads no clock tree. The cells are named
``spare_ROW_COLUMN_KIND``, row 0 at the south edge and column 0 at the west
edge. The netlist view carries them; no timing path runs through them. The
boxes below are those of the final database of the release run.

.. include:: spare_map.rst

