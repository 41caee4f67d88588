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
(release 1.1). R11 is closed by run 028 (release 1.3): the trunk report
walks all 351 nets that carry the trunk rule, the nets through clock gates
and the one that carries an antenna diode included, and finds all of their
length away from pin access on Metal4 and Metal5 at 0.40 um, after the trunk
stage that routes every trunk again on Metal4 and Metal5 with its wide
segments seen at full width by the router and its checker
(runs/022_trunk_attempt3.rst). Release 1.0 had left 1,057 um of trunk off
those layers.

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
       the free window at two RBD values, latency equal in all. The window
       on the final database is measured by ``make release-window`` at each
       sign-off corner and checked in every release 1.3 sign-off; in run 028
       it reaches 0.806 ns before the rx edge at the slow corner and not past
       it.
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
       Metal5 at the double rule for each clock. Closed: 0 um off Metal4 and
       Metal5 over all 351 trunk nets in run 028 (release 1.3); run 023
       (release 1.1) found 0 of 78,692 um with one net, which carries an
       antenna diode, left out of the count. Sign-off's routing, drc and
       lvs pass in both. Release 1.0 (run 014) left 1,057 of 75,954 um
       off them; the trunk stage's earlier versions left shorts (run 016)
       and 27 Metal4 spacing errors at wide trunk wires (run 020). The
       report also measures the trunks' spacing of 0.42 um: off pin access
       every trunk shape is at least 0.42 um from other nets, and the pairs
       below it are via stacks at leaf buffers' pins (0.275 um, run 028).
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

Spectral inversion review of release 1.2
----------------------------------------

The specification of spectral inversion (Wrench-DUC interface specification,
section Spectral inversion) was worked through case by case before its RTL was
written, as the testbench sees it, from the ports alone. The port timing e + 3
was checked against release 1.1. There the delay line's output enters the
transmit lane unregistered and passes its frame, scrambler and port registers,
three stages, as an enable passes the link's state and control registers and
the port register. The sample values come from the reference model, and
nothing else was run. Each finding is resolved in that section. The covering
tests were then added to the testbench (the release 1.2 bench patch in
``eco/``); with release 1.1's RTL six of the twelve runs fail (sysref,
resets, ilas, gating, tones and apb), and with release 1.2's RTL all twelve
pass, in the release run 025 as in CI.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 28

   * - Id
     - Finding
     - Severity
     - Resolution
     - Covering test
   * - S5
     - The load cycle e is not visible at the ports, so the rule "old setting
       up to e + 2, new from e + 3" cannot be checked, and the text gave no
       bound that can. A design that applied the bit 300 cycles late, or at
       the next multiframe, would pass every check written from it.
     - serious
     - Three port bounds. DATA words before the edge that completes the
       UPDATE write are under the old setting, those after the setup cycle of
       a later read of BUSY 0 under the new one, and the setting changes once
       between them, at a word boundary. The exact cycle shows when the same
       load changes the other link's enable (/K/ or zeros from e + 3). The
       switch is not tied to a multiframe.
     - Inversion switch in DATA (``test=inversion``): link 0 in DATA with the
       passthrough case, CH0_INV set and cleared by UPDATE at ten phases
       across a multiframe. On descrambled lane 1 words check the bounds, a
       single switch and both samples of every word under one setting, with
       lanes 0, 2 and 3 unchanged. Switch cycle: link 1 OFF, one load sets
       LINK1_EN and CH0_INV, and the first inverted lane 1 word leaves with
       the first /K/ of lanes 2 and 3. One load of both bits switches lanes
       1 and 3 in the same cycle.
   * - S6
     - With SCR = 1 every scrambled octet after a switch differs from the
       uninverted stream, even where the Q samples are 0, so "takes effect at
       one lane word" did not describe the ports. The text did not say whether
       the scrambler history restarts at the switch. If it did, the DAC's
       descrambler would decode up to 15 bits after it wrongly.
     - moderate
     - The history runs on across the switch, with no ILAS and no event. The
       ports are checked against the sent words scrambled with one continuous
       history, or after descrambling, where the switch falls at exactly one
       word.
     - Scrambler across the switch (``test=inversion``, SCR = 1): raw lane 1
       octets against the model that scrambles the sent samples, negated from
       the switch word on, with one history. The DAC model recovers every
       sample, the switch word included. STATUS.TX0_DATA stays 1, and no
       TX0_RESYNC, /K/ or ILAS appears.
   * - S7
     - With SCR = 0 the text did not say whether octet 3 of the first frame
       after a switch is compared with the previous octet 3 as sent or as it
       would be under the new setting. With the odd Q sample at 1, octet 3 is
       0x01 before the switch and 0xFF after. A design that compares under the
       new setting sends /F/, the DAC restores 0x01, and -1 arrives as -255.
     - moderate
     - Octet 3 is compared with octet 3 of the previous frame as that frame
       was sent, under the setting that applied to it.
     - Replacement across the switch (``test=inversion``, SCR = 0, FTW = 0,
       I = 0): host Q = 1 (zQ = 1, octet 3 0x01 then 0xFF), where the first
       word after the switch is never replaced, and host Q = 4610 (zQ =
       0x1200, octet 3 0x00 under both settings), where it is sent as /F/ or
       /A/ whenever the previous frame was not replaced. The DAC model
       restores every sample.
   * - S8
     - The rule for -32768 had no port stimulus. The halfband example is
       stated at the halfband input, and with I = 0 at FTW = 0 a host Q of
       32767 reaches only 32751 there. The text did not say that -32768 also
       reaches odd samples, from a clipped mixer output through the centre
       tap, so a design that clips the even samples alone would pass a test
       built on that example.
     - moderate
     - -32768 reaches z in even and odd samples. Host frames I = Q = -32768 at
       FTW = 0 put it in both samples of every word, sent inverted as
       0xFF7F_FF7F. Host Q = +32767, +32767, -32767, -32767 with I = 0 gives,
       also at FTW = 0,
       even Q samples +32767, 0, -32768, 0. An inverted channel's Q lane never
       carries -32768.
     - Inversion at full scale (``test=tones`` with CH0_INV = 1, and the
       constant -32768 frames): every Q sample that the model gives as -32768,
       a quarter of the even and of the odd Q samples of channel 0 in
       ``tones_fs4``, leaves as +32767, and every other v as -v. No
       descrambled Q sample of an inverted channel is 0x8000, and lane 0
       equals the uninverted model.
   * - S9
     - The reset rules named only shadow and staged bits, which the ports do
       not show. After an APB reset in DATA with CH0_INV at 1, the text left
       open when lane 1 stops being inverted and whether the links restart.
       After a core reset the shadow is 0 until the automatic load, which
       read as if uninverted data could leave first. A receive reset and
       SYSREF had no stated port outcome.
     - moderate
     - After a core reset no link reaches DATA before the automatic load, so
       every DATA word follows the staged bit without a write. After an APB
       reset the Q lanes stay inverted in DATA until the automatic load
       brings 0, and are uninverted from the first read of BUSY 0, with no
       link restart. A receive reset and SYSREF, on or off the LMFC edges,
       leave the bits alone.
     - Inversion across resets (``test=resets``, CH0_INV = 1 loaded, K = 32,
       SCR = 1): after a core reset and no write, the first DATA word on lane
       1 is inverted. Across a receive reset in mid-traffic lane 1 is
       inverted before and after the new release. Across an APB reset in DATA
       lane 1 is inverted up to the rise of ``apb_presetn`` and uninverted
       from the first read of BUSY 0, with one switch, TX0_DATA at 1 and CTRL
       reading 0x3F. Inversion across SYSREF (``test=sysref``): SYSREF on and
       off the LMFC edges after the load, and a load after a SYSREF, with
       every DATA word on lane 1 inverted and the run's latency.
   * - S10
     - After a load that changes DELAY the delay line's output is unspecified
       for seven cycles, and the text did not say how the sign rule applies
       to those samples or from which port cycle the new delay is exact. A
       design that negates at the delay line's input switches d samples late,
       256 words at d = 512, which a test at d = 0 cannot see.
     - moderate
     - Samples already in the delay line are negated as they leave. In a load
       that changes both, port words e + 3 to e + 9 carry 0 or sat16(-y[k]),
       and from e + 10 the new d is exact and negated.
     - Delay and inversion in one load (``test=inversion``): DELAY0 from 0 to
       512 with CH0_INV from 0 to 1, and back, in one load that also sets
       LINK1_EN to mark e. Lane 1 is uninverted at the old d up to e + 2,
       each Q sample is 0 or sat16(-y[k]) in e + 3 to e + 9, and sat16(-y[j -
       512]) from e + 10. At a fixed d = 512 a switch meets the bounds of S5.
   * - S11
     - In release 1.1 CTRL bits 6 and 7 are reserved, read 0 and ignore
       writes without an error (its register file keeps bits [5:0] only), so
       the text's claim holds, but software that wrote 0xFF or 0xFFFF_FFFF to
       enable everything was correct there and inverts both channels here.
       The read-back probe also stages its value, which the next UPDATE or
       the automatic load after a core reset carries.
     - moderate
     - Software written for release 1.1 must write bits 6 and 7 as 0. The
       probe writes bit 6 as 1 while BUSY is 0, reads it and writes CTRL back
       before the next UPDATE. The bits share byte 0 and ``apb_pstrb[0]``
       with the enables, follow the BUSY and ``apb_pslverr`` rules of every
       field, and bits [31:8] stay reserved.
     - CTRL bits 6 and 7 (``test=apb``): reset value 0x3F, 0xFFFF_FFFF
       written reads 0xFF with no error, a write with ``apb_pstrb[0]`` at 0
       or while BUSY is 1 leaves bits [7:0], the latter with
       ``apb_pslverr``. 0x3F after an APB reset. The probe sequence changes
       no port, and 0xFF written and loaded inverts lanes 1 and 3.
   * - S12
     - "While both bits are 0, every octet at the ports is that of a block
       without spectral inversion" named neither staged nor shadow bits, was
       false for ``apb_prdata`` while a 1 is staged but not loaded, and said
       nothing of one channel inverted, where lanes 0 and 2 and the other Q
       lane must still match release 1.1. No test compared the releases.
     - moderate
     - The statement is on the shadow bits and per lane. The I lanes always,
       and the Q lane of a channel whose shadow bit is 0, are those of
       release 1.1 cycle for cycle. With both bits 0 every output is,
       apart from CTRL bits 6 and 7 read back.
     - Release 1.1 equivalence: every existing run passes on release 1.2
       with both bits 0, the plain workload included. The port traces of 11
       runs were compared once, cycle by cycle, with the same runs on release
       1.1 and were equal (``test=apb`` differs only in CTRL bits 7:6 read
       back); the bench has one design and writes no file, so this comparison
       is not a bench check. One channel inverted: ``test=gating`` and
       ``test=tones`` check the other channel's lanes and the I lane against
       the model while one Q lane is inverted. ``+test=workload +invert=2``
       runs the workload with channel 1 inverted, lane 3 against the model's
       samples inverted and scrambled; it is not one of the twelve runs.
