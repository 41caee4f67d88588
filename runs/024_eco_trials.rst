Release 1.2 ECO: trials on release 1.1's final database
======================================================

Run 024 covers the trials of the ECO stage (``make eco-layout``) in the
working build, whose release 1.1 databases equal run 023's bit for bit
(``runs/release_1_1.sha256``). Every trial started from release 1.1's
``6_final.odb`` at 8 threads and seed 42. The sign-off command ran on trials
6 and 7 only (``signoff run signoff/wrench_duc_r12.toml``, 8 and 6 jobs).
Trial 7 is the stage of commit b60f97f, which the release run 025 repeated.

Functional diff
---------------

Synthesis of the patched sources with release 1.1's settings maps units
again whose RTL did not change: ``u_rx_lane0`` came out with 693 cells
against 661, under other cell names. A first diff by structure therefore
named 898 register inputs as changed, among them the I lane's. Unchanged RTL
of release 1.1 synthesized in another variant gave the same netlist, byte for
byte (SHA-256 ``d6e1a19e...``), so the remapping follows from the change
elsewhere. The diff now proves each input cone that differs in structure,
with every register cut into an input, by Yosys's ``equiv_simple``, and
pairs the registers that synthesis merged under other names (four
``u_tx_link0/control_data`` bits)::

  functional_patch: 898 endpoint pins differ in structure, 10 registers only in the changed netlist, 4 only in the release
  functional_patch: 898 cones compared by proof, 66 not equal
  functional_patch: 6 new registers, 0 removed, 66 endpoint pins with a changed function, 0 with a changed clock
  functional_patch: 411 cells copied from the changed netlist, 66 pins reconnected

The 66 were the 64 frame register bits of the Q lanes and ``prdata[7:6]``.
Top-level bus nets are named with escaped brackets in the database, which
the first version missed, so the delay line's output selects were copied as
well (489 cells); with both spellings the count fell to 411.

Routing scope
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Trial
     - Routing
     - Result
   * - 1
     - changed nets routed, every other net as it was (ROUTED)
     - 0 markers after 5 iterations, but the trunk net
       ``clknet_6_37_0_core_clk_regs`` was left with no wire, and the wire
       grew by 105 mm (1,816,297 um against 1,711,405)
   * - 2
     - every other net FIXED as a net, not only by its paths
     - 834 markers after three iterations, 676 of them Metal2 shorts at the
       pins of new cells under fixed wires; stopped
   * - 3
     - as 2, but nets whose Metal1 or Metal2 wires cross a new cell are
       routed too (640 nets); new cells placed by ten rounds of relaxation
       between their inputs and loads (pin boxes 91.6 mm to 35.3 mm)
     - 0 markers after 5 iterations, 351 trunks unchanged wire for wire,
       1,742,769 um of wire

The detailed router keeps a net whose wire type is FIXED, but rips up any
other net near a marker and leaves a net whose guides are spent with no wire,
which is what took the trunk in trial 1. Trial 2's first version also stopped
in its antenna round on a Tcl error of its own hold and release procedures,
which were rewritten (``eco/route_scope.tcl``).

Setup
-----

The ECO's judge, ``flow/eco.tcl`` unchanged, timed trial 3::

  eco: before: worst setup -1.793 ns, worst hold 0.069 ns, 0 slew and 0 capacitance misses

The path ran from ``u_delay_line1/captured_long`` through the delay line's
output selects and the negation's carry chain into
``u_tx_lane3/frame_word[18]``: the negation alone took 4.4 ns in seven levels
of ``nand4_1`` and ``nor3_2``. On release 1.1's routing the frame register's
input had +0.96 ns of slack, and the scrambler's input +4.2 ns. The RTL now
negates between the frame register and the scrambler, with the inversion bit
delayed by one cycle (commit 592f300), which keeps the ports' behaviour. The
patch then changes 96 register inputs (the Q lanes' ``scrambled`` and
``history`` bits and ``prdata[7:6]``), adds 8 registers and copies 807 cells,
since the Q lanes' scramblers are copied with their new input. Trial 4::

  eco: before: worst setup -0.080 ns, worst hold 0.053 ns, 0 slew and 0 capacitance misses

The worst path runs from ``u_tx_lane1/frame_word[8]`` through the negation
and the copied scrambler into ``u_tx_lane1/scrambled[25]``.

Repair
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Repair of trial 4
     - Setup after
     - Note
   * - ``repair_timing`` with rebuffering
     - none
     - stops on RSZ-0074, no global route for a patched net
   * - sizing and pin swaps, margin 0.12 ns
     - +0.011 ns
     - 2 cells sized up, 2 pin swaps, then no larger size left
   * - placement parasitics, margin 0.2 ns
     - -0.080 ns
     - the estimate does not see the path
   * - a global route of every net first
     - none
     - RSZ-0074 again, on ``eco_net_151``
   * - sizing, pin swaps and cloning
     - +0.011 ns
     - no clone made

Each kept one delay cell for hold, on ``u_hb1_q/partial_carry[5]`` SCD
behind a restitched chain, which ended at +0.070 ns. The ECO keeps the
sizing and pin swaps. The release target of +0.10 ns is not met by them; the
copied scrambler cells were taken for the cause, since release 1.1's
scrambler of the same lane, sized in the flow, had +4.2 ns.

Keeping the release's scrambler (trial 5)
-----------------------------------------

The diff learned to keep a laid-out cone whose inputs the change only
replaces: a new named net of a unit is paired with the unit's register of
the same bit in its fan-in, each changed input is proven equal to the
release's cone with that register's output driven by the new net's cone
(both sides then read the same registers), and the patch moves the
register's loads that the release had onto the new net, leaving the next
flop's scan input on the register. Synthesis names no net between the Q
lanes' negation and scrambler, so a trial patch kept ``frame_sent`` with a
``keep`` attribute. The diff then kept both scramblers::

  functional_patch: u_tx_lane1: 47 of 47 changed inputs keep the release's cone, fed from 32 new nets
  functional_patch: 426 cells copied from the changed netlist, 2 pins reconnected
  eco_patch: 64 register outputs feed their loads through new nets: 140 pins moved
  eco_patch: 30 dead cells swept
  eco: before: worst setup -0.813 ns, worst hold 0.070 ns, 0 slew and 0 capacitance misses

31 endpoints missed, all in the Q lanes' scramblers, 28 of them in
``u_tx_lane3``. The worst path, ``u_tx_lane3/frame_word[25]`` to
``u_tx_lane3/scrambled[16]``, spends 6.0 ns in 17 levels of the copied
negation (``nand4_1`` and ``nor3_2`` carry chains, slews up to 0.69 ns) and
0.85 ns in the release's scrambler. The cause is the kept net: synthesis
maps each stretch of logic between kept nets and registers to the clock
period on its own, so the negation alone was given the whole period. Without
the attribute the negation and scrambler are mapped as one stretch, which
gave -0.080 ns in trial 4. The ECO therefore copies the scramblers again;
the diff's search for such inputs stays, and finds none in the released
patch. The trial was stopped in its repair session.

Sign-off trial of trial 6
-------------------------

Trial 6 is trial 4's patch with the escape fix and the swept cells listed,
repaired to setup +0.021 ns and hold +0.070 ns. ``signoff run
signoff/wrench_duc_r12.toml -j 8`` on it failed five checks:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Failure
     - Cause and fix
   * - equiv, gatesim, power, ir
     - 14 registers' next states differ from the changed netlist
       (``u_tx_lane1`` and ``u_tx_lane3``: ``scrambled[7:9]``,
       ``scrambled[25]``, ``scrambled[27]``, ``history[11]``,
       ``history[13]``); every gate-level run sends 0x0080 on both links
       before any data, which also stops the activity run of power and ir
     - The nets ``u_tx_lane1/_236_`` and ``u_tx_lane3/_236_``, names that
       synthesis gave in both netlists to different cones (the
       release's reads ``frame_word[4,5,22,24]`` and ``history[2:4]``, the
       new one ``frame_word[15:0]`` and ``lane_invert[0]``), were taken as
       proven equal, and the copied cones read the release's net.
       ``equiv_simple`` proves each ``$equiv`` cell with the others as cut
       points, so with unequal outputs in the same run a cell can read as
       proven only because an unequal one is assumed. The proof now runs
       again on what it proved until it proves all of it; the named nets
       then prove 0 of 454, and 815 cells are copied
   * - electrical
     - 27 pins over the fanout limit of 8, the worst ``eco_cell_115/X`` at
       10; 8 ports (``apb_paddr[2:9]``) meet logic with no buffer
     - The synthesized cones carry no buffers, and the copied read
       multiplexer read the address ports' nets in front of their buffers.
       The patch now puts the loads that a net gains over 8 on buffers of
       their own (27 buffers), and new logic reads a port behind its buffer
       and drives an output port's buffer
   * - frozen
     - ``u_delay_line0.wire10699`` moved 12 um and flipped; four ``except``
       names matched no change
     - The setup repair had sized a release cell, which legalization then
       moved. The repair now sizes only the ECO's own cells. Added cells and
       fill are not changes of [frozen] placement, so their names left the
       list

Everything else passed, lvs and routing included.

Trial 7
-------

With those fixes (commit b60f97f) the patch copied 815 cells, added 27
fanout buffers and swept 386 cells; the router ended at 0 markers after one
antenna round, and the 351 trunks were unchanged. The judge then read::

  eco: before: worst setup 0.103 ns, worst hold 0.070 ns, 0 slew and 0 capacitance misses
  eco: nothing to repair, the routed database is passed on as it is

The fanout buffers took the copied scramblers' paths off the worst list:
the worst setup path is release 1.1's SRAM read
(``u_dly0_odd/u_macro/B_DOUT[9]`` to ``u_delay_line0/odd_captured[9]``),
5 ps below its +0.108 ns in run 023. The sign-off command passed every check
but record, which had no row for ``wrench_duc-r12`` yet: frozen 6 of 6
(1,200 cells added, 386 removed, 0 resized, 0 moved, 1,698 nets routed
again), equiv and rtl 6 of 6, gatesim 24 of 24, setup +0.103 ns and hold
+0.077 ns. The trunk report passed on its final database (closest pair off
pin access 0.420 um) and the scan shift passed on all eight chains.

Release 1.1's GDS
-----------------

``make release-1.1-hashes`` compared ``6_final.gds`` too, and it fails on
every rebuild: KLayout writes the time of writing into the library and
structure headers (``BGNLIB`` read 2026-12-21 12:42:48 on this rebuild). The
target now compares every database and netlist that run 023 hashed but the
GDS, which is streamed from ``6_final.odb``. With one byte of a copied
``6_final.v`` changed, the target failed (``6_final.v: FAILED``).

The new top-level registers were first created with unescaped brackets,
which the extraction then wrote under names that OpenSTA could not find
(STA-1650 on ``lane_invert[0]$_DFF_PN0_``); the diff now escapes top-level
names as the database does.
