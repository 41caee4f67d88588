Wrench-DUC design review
========================

The plan was reviewed once, before any design work, against the requirements
alone. The review worked concrete cases through the plan step by step (area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards), recomputed
its budgets, and kept only faults that a failing case could show. Every fix
below is now part of the Wrench-DUC specification and plan or of the Wrench-DUC
interface specification, and a change of the architecture gets the same
review.

Testbench runs are named by their plusarg, for example ``+test=ilas``. A
finding is closed when its covering run passes. R12 is closed by the full
sign-off of run 008 and again by runs 012, 014 (release 1.0) and 023
(release 1.1). R11 is closed by run 023 (release 1.1): the trunk report
finds all 78,692 um of trunk away from pin access on Metal4 and Metal5 at
0.40 um, the nets through clock gates included, after the trunk stage that
routes every trunk again on Metal4 and Metal5 with its wide segments seen at
full width by the router and its checker (runs/022_trunk_attempt3.rst).
Release 1.0 had left 1,057 um of trunk off those layers.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The PHY may lock its comma on any of the four K28.5 octets of a word,
       so /R/ can land in octet 1, 2 or 3. With /R/ in octet 2, every buffer
       word holds Q of frame n - 1 and I of frame n, and /F/ sits in octet 1,
       where replacement never looks. A PHY that keeps aligning on K28.7 shifts
       the word in mid-stream.
     - serious
     - Each lane receiver realigns the octets at the ILAS start. The PHY holds
       its comma alignment after code group sync.
     - ``test=ilas``, with ILAS at octet offsets 0 to 3, with data whose last octet
       repeats, against the model, latency checked at each offset.
   * - R2
     - A full-scale tone at fs_in/4 (+32767, +32767, -32767, -32767 repeated)
       gives +46,351 at the even outputs of the built 15-tap halfband, which
       wraps to -19,185 with rounding alone. The review's figure of 46,388 was
       for a 19-tap design. The worst case is 32767 x 1.57 at 15 taps.
     - moderate
     - The halfband rounds and saturates to 16 bits, and the model does the
       same.
     - ``test=tones``, with full-scale tones at fs_in/8 and fs_in/4 against the
       model, outputs clipped with no sign reversal.
   * - R3
     - With the LMFC edge plus RBD on the cycle in which lane ready crosses,
       one ``rx_clk`` phase releases at that edge and another 32 cycles later.
       A testbench that predicts from SYSREF, K and RBD alone reads two
       latencies 32 cycles apart (17 and 49 at the planned depth).
     - moderate
     - The release rule counts from the later lane's /R/ at the ports and is
       exact unless a core edge falls within 1.5 ns of the rx edge that
       samples that /R/. In that free window the release may move one release
       point either way. The testbench keeps its ILAS out of it.
     - ``test=phase``, with the ``rx_clk`` phase swept over one period outside
       the free window at two RBD values, latency equal in all.
   * - R4
     - A SYSREF at cycle 1,000 moves the LMFC edges by 11 cycles, and a core
       reset alone restarts the LMFC 9 cycles off. Reads go on from the old
       release, so the latency becomes 6 or 38, and the DACs see their ILAS 9
       frames off their LMFC.
     - serious
     - LMFC valid. A core reset or a SYSREF that moves the LMFC or an NCO
       phase clears it, ``rx_sync_n`` is held low and the transmit links send
       /K/ until an aligned restart.
     - ``test=sysref``, with SYSREF after link-up and SYSREF one cycle off, and
       ``test=resets``, with a core reset in mid-traffic followed by SYSREF. Each
       with the plain run's latency.
   * - R5
     - Each run prints its largest latency, so a run with 15 and then 14, or a
       fault that adds a stage after the second SYSREF in every run, passes
       both the 32-cycle limit and the zero spread over runs.
     - serious
     - The testbench fails a run in which any latency differs from the first
       one measured in it.
     - A sign-off fault entry, a patch that drops a pipeline register after
       the second SYSREF, which must turn the testbench red.
   * - R6
     - Channel 1 and link 1, gated off across a one-shot SYSREF, keep their
       old phase and counters. Enabled 1,001 cycles later with FTW
       0x1000_0000, NCO1 is 202.5 degrees from NCO0, and link 1's /A/ is 9
       frames off DAC 1's LMFC.
     - serious
     - Accumulators, LMFC, frame and multiframe counters and SYSREF stages
       stay on the free-running clock. Only data stages are gated, and they
       send zero when off.
     - ``test=gating``, with channel 1 and link 1 disabled across a SYSREF and
       enabled 1,001 cycles later, NCO1 compared with NCO0 and the /A/
       positions of both links compared.
   * - R7
     - With ``rx_clk`` 100 ppm slow the reader reaches the writer after about
       30,000 cycles, then reads entries being written and later frames 256
       entries old, while every crossed level stays clean.
     - serious
     - Each lane's write pointer crosses in Gray code, and the core flags a
       spacing change of more than two entries from the release.
     - ``test=drift``, with ``rx_clk`` at +2000 and -2000 ppm (the same drift as
       100 ppm, reached 20 times sooner), DRIFT0 and DRIFT1 raised at a change of
       exactly 3 entries and before the first wrong frame leaves a transmit lane.
   * - R8
     - At delay 512 the first 257 cycles of reads return entries that were
       never written, which are unknown in the kit's model. The
       self-synchronous scrambler then stays unknown, and so does ``charisk``
       of the last octet.
     - moderate
     - Zero at the delay-line output until an entry has been written since
       reset, and zero from unmap until the release.
     - Four-state simulation in Icarus at delay 512 with the transmit link up
       before the receive link. No control output may be unknown, and the
       first frames must be zero.
   * - R9
     - 256 entries allow a stay of 255 cycles. The SRAM alone reaches 508
       samples, one register cycle reaches 510, and 511 and 512 read the entry
       that is being written.
     - serious
     - A two-cycle register stage is switched in for 509 to 512, and the SRAM
       stay is shortened by two cycles.
     - ``test=delay``, with impulses at 508, 509, 511 and 512 checking the offset,
       with an assertion that no delay SRAM reads the address it writes in the
       same cycle.
   * - R10
     - LMFC, register file, unmap, both NCOs, both mixers and all halfbands,
       27,700 cells, fill 68 to 74% of the centre column of about 665 um
       before repair, while the west band holds under 5%.
     - moderate
     - NCO, mixer, read control and unmap of each channel in the west band
       beside its lane buffer.
     - Utilization per region after global placement in the floorplan check,
       with no global-route overflow.
   * - R11
     - ``rx_clk`` needs about 1,500 um of trunk to both lane buffers and
       ``apb_pclk`` a similar tree. With stock rules these trunks land on
       Metal2 and Metal3 at minimum width.
     - moderate
     - Trunk rule and the Metal4 to Metal5 range on all three clocks. The
       trunk report covers every root.
     - Trunk report after detailed routing, with zero length off Metal4 and
       Metal5 at the double rule for each clock. Closed: 0 of 78,692 um off
       Metal4 and Metal5 in run 023 (release 1.1), with sign-off's routing,
       drc and lvs passing. Release 1.0 (run 014) left 1,057 of 75,954 um
       off them; the trunk stage's earlier versions left shorts (run 016)
       and 27 Metal4 spacing errors at wide trunk wires (run 020). The
       trunks' spacing of 0.42 um is not checked by the report: a scratch
       measurement in run 023 found every trunk shape on Metal4 and Metal5
       at least 0.42 um from other nets, but for one via stack at a leaf
       buffer's pin.
   * - R12
     - After stitching, ``scan_out`` is a functional flip-flop's output that
       toggles in ``func`` with no output delay, so the constrained check
       fails. CI misses it before stitching.
     - moderate
     - ``scan_out`` is gated with ``test_mode`` and is constant in ``func``.
     - Full sign-off timing in ``func`` after stitching, constrained check
       clean. Closed: clean in run 008.

Second review
-------------

A second review of the plan worked four cases on SYSREF, K and the resets of
one domain through the plan, with nothing run. Each case now has a directed
check in the testbench, and each check was seen to fail on a design that has
the fault.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A SYSREF at LMFC count 7 both aligns the LMFC, which would set LMFC
       valid, and moves it, which would clear it. If clearing wins, a one-shot
       SYSREF never brings the links up. If setting wins in DATA,
       ``rx_sync_n`` is low too briefly for the host to take it as a
       synchronization request, and the old release stays 7 cycles off.
     - serious
     - None needed. The plan already let an alignment set LMFC valid when it
       was clear, and a move in DATA restarts the receive link, which holds
       ``rx_sync_n`` low for at least K cycles and until both lanes have
       dropped and regained code group sync. The transmit links send /K/
       for at least K frames.
     - ``test=sysref``: one SYSREF at count 7 after a core reset brings every
       link up, and one in DATA restarts every link with the run's latency.
       The host model takes a low under 8 cycles as an error report, and the
       bench fails any such low.
   * - S2
     - With K = 32, a SYSREF every 1,024 cycles and FTW 0x12345678, every
       edge moved the NCO phase reference, which the plan counted as a move.
       Every link restarted once a period and 550 MS/s was lost.
     - serious
     - Every SYSREF still restarts both accumulators at 0, but only a move of
       the LMFC clears LMFC valid and raises SYSREF_MOVED.
     - ``test=sysref``: five periods of that SYSREF in DATA with no restart,
       no event, no gap in 5,120 words a link, and the output against a phase
       that restarts at each c0.
   * - S3
     - K is changed from 32 to 20 after the SYSREF, and the new K is loaded
       at LMFC count 8. The counter then wraps 12 cycles off the SYSREF's
       edges while LMFC valid stays set.
     - serious
     - None needed. A load that changes K already cleared LMFC valid until the
       next SYSREF.
     - ``test=k``: the links stay down for 2,000 cycles after the load, and
       the next SYSREF brings them up on K = 20 edges with the run's latency.
   * - S4
     - A core reset alone left the shadows at their reset values (K = 32)
       while the register file read K = 16, and nothing loaded them again.
       An APB reset in mid load was thought to let a mix of old and reset
       bits reach the shadows.
     - serious
     - The block loads the whole register file again by itself after either
       reset, with BUSY at 1 until then, and after a core reset LMFC valid
       waits for that load. The confirm step of the handshake already kept a
       load whole across an APB reset.
     - ``test=resets``: core reset with K = 16 staged and no software write,
       an early SYSREF that must not bring the links up, and APB resets 0 to 6
       cycles into a load, each followed by K = 32 behaviour.
