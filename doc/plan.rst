Wrench-DUC specification and plan
=================================

Wrench-DUC is the two-channel digital upconverter core of a DAC bridge chip. It
receives two JESD204B lanes from the host FPGA, mixes each of its two complex
channels with its own NCO, interpolates each channel by 2 with a halfband
filter, delays it by a programmable number of samples for multi-chip
alignment, and sends four JESD204B lanes to a pair of DACs. It is implemented
as one flat level, ``wrench_duc``, on IHP SG13G2 at the long-life grade
(15 years at 125 C), with six two-port SRAM macros.

What is seen at the ports and registers, cycle by cycle and bit by bit, is
given in the Wrench-DUC interface specification. The reset sequence, the power
feed and the hand-off views are given in the Wrench-DUC integration notes.

Every size and figure below is planned or derived, apart from the cell counts
of the first synthesis. Where a figure depends on a run, its derivation is
given, and the run that replaces it is named.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Core clock
     - 137.5 MHz (7.27 ns), the 5.5 Gb/s lane rate divided by 40, at the slow
       corner (1.08 V, 125 C) with the grade's derates
   * - Hold
     - met at the slow and the fast corner
   * - Other clocks
     - ``rx_clk`` 137.5 MHz and ``apb_pclk`` 50 MHz, both asynchronous to
       ``core_clk``. Scan shift at 25 MHz.
   * - Clock uncertainty
     - 220 ps for setup, 50 ps for hold
   * - Throughput
     - 550 MS/s complex at the outputs, both channels together
   * - Latency
     - at most 32 core cycles from release to the first transmit octet, at
       delay 0, identical after every SYSREF
   * - Size
     - about 32,000 logic cells and six SRAM macros
   * - Outline
     - 2:1 rectangle, long east to west, 52% starting utilization
   * - Static IR drop
     - within 3% on each rail
   * - Layers
     - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2
       kept for the chip

Links and rates
---------------

Every lane carries one 4-octet frame in every core cycle, so one frame is one
32-bit lane word. All rates follow from the 137.5 MHz core clock.

.. list-table::
   :header-rows: 1

   * - Link
     - L
     - M
     - F
     - S
     - N and N'
     - K
     - SCR
   * - Receive, host to block
     - 2
     - 4
     - 4
     - 1
     - 16
     - 32 after reset, 5 to 32 programmable
     - 0
   * - Transmit, one link per DAC
     - 2
     - 2
     - 4
     - 2
     - 16
     - the same K
     - 1 after reset, programmable

Receive lane 0 carries channel 0 (I0 and Q0) and receive lane 1 carries
channel 1. Transmit lanes 0 and 1 form link 0 and carry I0 and Q0 to DAC 0,
two samples of one converter per frame. Lanes 2 and 3 form link 1 and carry
channel 1 to DAC 1. A multiframe is K frames, so the LMFC period is K core
cycles.

Each channel takes one complex sample in and sends two out in every cycle. The
block therefore sends 2 channels x 2 samples x 137.5 MHz = 550 MS/s complex,
independent of the halfband length. Each transmit lane runs at
32 bits x 137.5 MHz x 10/8 = 5.5 Gb/s.

Both 137.5 MHz clocks come from one reference, with the same frequency and an
unknown phase, as Subclass 1 requires. A frequency offset between them shows as
a lane buffer drift event and never as silent data loss.

Units
-----

There is one module per file, with the prefix ``duc_``. Cell estimates count
logic cells, without buffers and ties, and are replaced by the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 10 8 8

   * - Unit
     - Clock
     - Function
     - Region
     - Estimate
     - Synthesis
   * - ``duc_rx_lane`` x2
     - rx_clk
     - code group sync, ILAS start, octet realignment, alignment character
       replacement, lane buffer write
     - west
     - 1,200
     - 1,308
   * - ``duc_rx_release``
     - core_clk
     - all lanes ready, release at LMFC edge plus RBD, read addressing of both
       buffers, drift check, lane skew guard, receive link control
     - west
     - 300
     - 546
   * - ``duc_unmap``
     - core_clk
     - lane words to I and Q of both channels, ILAS skipped
     - west
     - 300
     - 258
   * - ``duc_nco`` x2
     - core_clk
     - 32-bit phase accumulator, phase offset, 12-bit sine and cosine, phase
       reset on SYSREF
     - west
     - 4,000
     - 3,430
   * - ``duc_mixer`` x2
     - core_clk
     - complex multiply 16 x 12, round and saturate to 16 bits
     - west
     - 8,200
     - 8,354
   * - ``duc_halfband`` x4
     - core_clk
     - 2x symmetric halfband with fixed coefficients, round and saturate, one
       each for I and Q of each channel
     - centre
     - 12,600
     - 12,352
   * - ``duc_delay_line`` x2
     - core_clk
     - even and odd SRAMs, delay of 0 to 512 output samples, zero until written
     - east
     - 1,700
     - 1,520
   * - ``duc_tx_link`` x2, ``duc_tx_lane`` x4
     - core_clk
     - transport mapping, scrambler, /K/, ILAS, /A/ and /F/ insertion, SYNC~
       handling
     - east
     - 3,000
     - 2,096
   * - ``duc_lmfc``
     - core_clk
     - SYSREF capture and distribution, LMFC counter, LMFC valid
     - centre
     - 300
     - 71
   * - ``duc_apb_regs``, ``duc_config_sync``
     - apb_pclk, core_clk
     - APB register file, configuration and status crossings, interrupt
     - centre
     - 2,300
     - 2,133
   * - wrappers
     -
     - ``duc_sram_2p``, ``duc_clock_gate``, ``duc_sync``, ``duc_reset_sync``
     -
     -
     - in their units
   * - top level
     - core_clk
     - channel drain counters, clock gates
     -
     -
     - 59
   * - total
     -
     -
     -
     - 33,800
     - 32,127

Release 1.2 adds spectral inversion (Wrench-DUC interface specification,
section Spectral inversion). CTRL grows to 8 bits in ``duc_apb_regs``, its
held copy and a shadow bit per channel in ``duc_config_sync``, and each Q
lane's ``duc_tx_lane`` (parameter ``INVERTIBLE``) negates and clips both
samples of its frame register on their way to the scrambler while its
channel's bit, delayed by one cycle in the top level, is 1. The delay keeps
the ports' switch at the third cycle after the load, and the negation adds no
stage, so the latency stays 15 cycles. The negation does not sit in front of
the frame register, because that input has the least slack of the lane:
+0.96 ns at the slow corner on release 1.1's routing, against +4.2 ns at the
scrambler's input, and the first ECO trial with the negation in front of the
frame register missed setup by 1.793 ns (run 024). The I lanes carry no
inversion logic. The change is made as a functional ECO on release 1.1's
layout (section Release 1.2 ECO).

The estimates add up to 33,900 cells, and the die size below uses 33,800. The
synthesis column gives the logic cells of the first synthesis at 15 taps,
without buffers, ties and macros, as recorded in the run record First
synthesis and the halfband length.

The halfband length moves the size most. It is ``HB_TAPS`` in the package
``duc_pkg``, and 15, 19 and 23 taps (4n+3) are accepted. The first synthesis
gave 32,127, 33,412 and 35,892 logic cells for them, so ``HB_TAPS`` is 15, the
count nearest 32,000. The step from 15 to 19 taps adds about 1,300 cells and
the step from 19 to 23 about 2,500, against the 2,000 estimated. The 15-tap
coefficients are -109, 1127, -4523 and 19889 (outermost first, scaled by
2^15). The 19-tap and 23-tap sets stay in ``duc_pkg`` as accepted
alternatives, and the Wrench-DUC interface specification, section Halfband
interpolator, lists all three.

Memories
--------

The six memories are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros
(702.83 x 136.97 um). Every signal pin sits on the bottom edge on Metal2, and
the supplies ``VDD!``, ``VSS!`` and ``VDDARRAY!`` run upright on Metal4 over the
full height. Each sits behind ``duc_sram_2p``, which ties the BIST inputs off,
``A_DLY`` and ``B_DLY`` to 1 and the bit masks to all ones. Port A writes and
port B reads.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port A (write)
     - Port B (read)
   * - ``u_rx_buf0``, ``u_rx_buf1``
     - rx_clk
     - core_clk
   * - ``u_dly0_even``, ``u_dly0_odd``, ``u_dly1_even``, ``u_dly1_odd``
     - core_clk
     - core_clk

Every SRAM input is driven from a register, and every read output is captured
in a register with no logic in between. The reasons are the macro's own
timing at this grade:

* The kit's slow Liberty gives 5.25 to 5.5 ns from clock to ``DOUT``, or up to
  6.2 ns with the grade's derates. After the 220 ps uncertainty, 7.05 ns of the
  period remain, so about 0.85 ns is left for the capture register's setup and
  the wire. No gate fits in front of that register. It is placed beside the
  pins, and the macro clock must not arrive later than the capture register's
  clock.
* The input hold time is up to 1.38 ns at the slow corner and 0.64 ns at the
  fast one. A register in the pin channel gives a short, known path that the
  hold repair pads with delay cells, and room is left in the channel for them.

The macro has no collision handling, so no read ever addresses the entry that
is written in the same cycle. In the delay line an entry can therefore be read
at most 255 cycles after its write. With the read one cycle after the write at
a setting of 0, the SRAM alone reaches 2 x 254 = 508 samples. For settings of
509 to 512 a two-cycle register stage is switched in behind the SRAM, and the
SRAM stay is shortened by the same two cycles. An assertion in the delay line
checks that no delay SRAM reads the address it writes in the same cycle.

The delay line writes and reads both of its SRAMs in every cycle once the
core is out of reset, also while its channel is disabled. It knows
which entries have been written from its write pointer and one flag that is
set when the pointer first wraps. The two-cycle stage for 509 to 512 and the
one-cycle swap register for odd settings sit on the read side, behind the
capture registers. The outputs leave through two select levels and the zero
mask without a register of their own, and the transmit lane registers them.

An entry that has not been written since the last core reset reads as zero at
the delay line's output, and unmap sends zero until the release, so no unknown
SRAM content reaches the scrambler or the control flags. Lane buffer reads
trail the writes by the release rule and never catch up while both clocks stay
on frequency. A drift of the spacing by more than two entries is flagged, and
the receive link restarts before a wrong frame leaves a transmit lane.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Root
     - Sinks
   * - ``core_clk``
     - 7.27 ns
     - 40 ns
     - south pin, centre
     - datapath, transmit links, LMFC, buffer reads, all delay-line ports,
       core side of the crossings
   * - ``rx_clk``
     - 7.27 ns, asynchronous to core_clk
     - 40 ns
     - west pin, centre of the west band
     - lane receivers, buffer writes
   * - ``apb_pclk``
     - 20 ns, asynchronous
     - 40 ns
     - north pin, centre
     - register file, APB side of the crossings

Resets
~~~~~~

The resets ``core_rst_n``, ``rx_rst_n`` and ``apb_presetn`` are active low.
Each is asserted asynchronously and released through ``duc_reset_sync`` in its
own domain, so that the first edge at which the domain's logic acts is the
third rising edge of its clock after the reset pin rises. Each domain can be
reset alone. What the other domains then see is specified in the Wrench-DUC
interface specification, section Resets of one domain. No port accepts a
transfer while the logic behind it is in reset.

Modes and scan
~~~~~~~~~~~~~~

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and the tester drives all three clock ports at 25 MHz.
``test_mode`` bypasses the reset synchronizers, so the tester controls every
reset pin directly.

Every flip-flop is scanned. There are eight chains and no chain crosses a clock
domain, so no lockup latch is needed:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - 0 to 5
     - core_clk
     - the core's flip-flops, balanced by length and stitched by location
   * - 6
     - rx_clk
     - both lane receivers
   * - 7
     - apb_pclk
     - register file and the APB side of the crossings

The scan ports are declared in the RTL, with ``scan_out`` tied low and
``scan_in`` unread, and the chains are stitched by location after placement.
No chain ends on the first stage of a synchronizer. After stitching each
``scan_out`` bit is gated with ``test_mode``, so it is constant 0 in ``func``
and needs no output budget there.

Clock gating
~~~~~~~~~~~~

Clock gates are ``duc_clock_gate`` around ``sg13g2_slgcp_1``, with ``scan_en``
on the test enable so that every gate is open in ``shift``. They gate data
stages only:

* Each channel's sine and cosine stage, mixer and halfbands. The gate is
  enabled by ``CTRL.CHn_EN`` and kept open for ``CHANNEL_DRAIN_CYCLES`` edges
  after it falls, counted by a drain counter in the top level, so that every
  register of the channel, the halfband history included, holds zero when the
  gate closes. ``CHANNEL_DRAIN_CYCLES`` is (HB_TAPS + 1) / 2 + HB_LATENCY - 1,
  which is 10 at 15 taps.
* Each transmit link's lane data registers. The gate is enabled by
  ``CTRL.LINKn_EN`` and kept open for three edges after it falls, until zero
  has reached the port registers.
* Each lane receiver's data path, enabled by its lane enable after the
  synchronizer.
* The APB register groups, each enabled by its write strobes. The groups are
  CTRL with LINK_CFG, NCO0_FTW and NCO0_POFF with DELAY0, NCO1_FTW and
  NCO1_POFF with DELAY1, and IRQ_STATUS with IRQ_ENABLE. The interrupt group
  is also clocked whenever an event arrives.

Every gate is also open while its domain is in reset, so that the gated
registers take their reset values.

A disabled stage sends zero. The phase accumulators, the LMFC counter, the
links' frame and multiframe counters and the SYSREF stages stay on the
free-running ``core_clk``, so that they keep their SYSREF alignment while a
channel or a link is off.

Crossings
~~~~~~~~~

Crossings use the two-flop ``duc_sync`` only.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Direction
     - Signals
     - Scheme
   * - rx_clk to core_clk
     - each lane's ready and code group sync levels, each lane's write pointer
       in Gray code
     - ``duc_sync`` on every bit
   * - core_clk to rx_clk
     - each lane's enable
     - ``duc_sync``
   * - apb_pclk to core_clk
     - configuration (staging registers to core shadow registers)
     - four-phase request and acknowledge through ``duc_sync``, with the
       staged words qualified by the synchronized request
   * - core_clk to apb_pclk
     - status, events
     - status by the same handshake, events as toggles through ``duc_sync``
   * - pin to core_clk
     - ``tx_sync_n[1:0]``
     - ``duc_sync`` inside each transmit link
   * - rx_clk to core_clk
     - lane buffer data
     - inside the SRAM, ordered by the release rule
   * - pin to core_clk
     - ``sysref``
     - synchronous to core_clk, with its own input budget

Each handshake receiver, in the core for the configuration and on the APB
side for the status, captures the data when it first sees the request and
loads it only if the request is still high at the next three edges. A reset of
the sending side drops the request before the last check, so data that may
have been corrupted by that reset is never loaded. The APB side raises a new
request only once the acknowledge is low and the core is seen active, and a
request that is pending when the core is reset is served after the reset ends.
After a core reset the core side holds its status requests, event toggles and
active flag low for 16 cycles, longer than three APB cycles, so that the APB
side always sees the reset and ignores the toggles that fall with it.

The register file is the master copy of the configuration. At the end of an
APB reset, and whenever the APB side sees the core's active flag low, it marks
a reload and holds ``UPDATE.BUSY`` at 1. The reload is an ordinary request,
raised once the core is seen active again, and any request raised to an active
core counts as the reload. The core marks its shadows as loaded at the first load
whose request it captured while its active flag was high. A request that was
raised before the APB side saw a core reset is captured well inside the
16-cycle hold-off, so only the reload sets the mark, and LMFC valid cannot be
set without it. The events that are lost around each reset are
listed in the Wrench-DUC interface specification, section Status and
interrupts.

Every path that crosses between clocks is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (7.27 ns) and has its hold check
removed. So a Gray pointer is seen one step at a time, and a staged word is
stable long before the synchronized request qualifies it. The asynchronous pins
``tx_sync_n`` and ``rx_sync_n`` are bounded the same way between the pin and
their register inside the block.

Latency
-------

The latency is counted in core cycles from the cycle in which a frame's read
address is applied to the lane buffer to the cycle in which the first transmit
octet that depends on that frame leaves on a transmit lane, at a delay setting
of 0. It must be at most 32, and the same after every SYSREF. The exact
definition, and how the testbench predicts the release from the ports, are
given in the Wrench-DUC interface specification, section Latency.

The depth follows from the unit latencies in ``duc_pkg``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Constant
   * - buffer read, ``DOUT`` capture register and unmap register
     - 3
     - ``UNMAP_LATENCY``
   * - mixer (Booth products and complex sum compressed to two rows, then the
       final add, rounding and saturation)
     - 2
     - ``MIXER_LATENCY``
   * - halfband (pre-add, coefficient digits compressed to two rows, then the
       final add, rounding and saturation)
     - 3
     - ``HB_LATENCY``
   * - delay line at 0 (write register, write, read, ``DOUT`` capture, with
       the output selects unregistered)
     - 4
     - ``DELAY_LATENCY``
   * - transport mapping, scrambler, character insertion and port register
     - 3
     - ``TX_LATENCY``
   * - total
     - 15
     -

The 15 cycles are derived from the unit latencies, and the testbench measures
the latency in every run. The remaining 17 cycles are a reserve for timing
fixes. The NCO runs beside the data with matching depth (``NCO_LATENCY`` = 3),
so that its sine and cosine for a frame meet that frame at the mixer. A
register stage at every region boundary is part of the depths above.

The LMFC is valid only after a SYSREF has aligned it. A core reset, a
configuration load that changes K, or a SYSREF that moves the LMFC phase clears
it. After a core reset it can be set only once the shadows have been loaded
again. Every SYSREF restarts both NCO accumulators at 0 in its c0, and that
alone clears nothing, so a periodic SYSREF on LMFC edges keeps every link up
whatever the frequency words. While it is clear, ``rx_sync_n`` is held low and
both transmit links send /K/, so the host and the DACs restart their links and
every release and every ILAS falls on SYSREF-aligned edges. Until the first
SYSREF after a core reset, the LMFC counter and the links' frame counters run
freely from 0 at the reset. A SYSREF that aligns while LMFC valid is clear sets
it from its c0, and also cancels the restore that a moving SYSREF has
scheduled for c0 + K.

A lane sets its ready flag at the third ``rx_clk`` edge after the edge that
samples its /R/. Counted from c_R, the first core edge after the rx edge that
samples the later lane's /R/, the core samples ready at c_R + 3, holds it in
the second synchronizer stage at c_R + 4 and arms the release unit at
c_R + 5, so the earliest release is c_R + 6 (``RELEASE_MARGIN``). The
receive timing cycle by cycle and the free window of 1.5 ns around the rx edge
that samples the later /R/ are given in the Wrench-DUC interface
specification, section Release rule. The window is planned from the clock
arrivals at the ready flip-flops and the first synchronizer stages, and
``make release-window`` measures it on the final database at each sign-off
corner. A lane that
shows ready alone for 192 cycles restarts the receive link with a drift event
on that lane. This keeps the earlier lane's writer at most about 230 entries
ahead of the reader at the release at K = 32, inside the 256 entries.

SYSREF is captured once, beside its pin, and sent through equal register stages
to both NCOs, the LMFC counter and both transmit links. The LMFC is aligned four
cycles after the capture edge (``SYSREF_TO_LMFC``). The phase accumulator closes
its loop in one cycle by splitting the sum into two 16-bit halves with a
registered carry, and its output is realigned behind the split.

Floorplan
---------

The data flows from west to east. Channel 0 takes the north half and channel 1
the south half.

::

   north: rx_sync_n, SYSREF, APB, tx_sync_n between the macros
   +------------------+--------------------------+------------------+
   | u_rx_buf0   R0   |                          | u_dly0_even  R0  |
   |------------------|  LMFC, APB registers     |  ch0 delay logic |
   | ch0 read, unmap, |  ch0 halfbands I, Q      | u_dly0_odd   MX  |
  W| NCO, mixer       |                          |------------------|E
   | rx lanes 0, 1    |                          |  TX links 0, 1   |
   | ch1 read, unmap, |  ch1 halfbands I, Q      |------------------|
   | NCO, mixer       |                          | u_dly1_odd   R0  |
   |------------------|                          |  ch1 delay logic |
   | u_rx_buf1   MX   |                          | u_dly1_even  MX  |
   +------------------+--------------------------+------------------+
   south: core_clk, core_rst_n, test and scan pins

Die size
~~~~~~~~

The core is a 2:1 rectangle sized so that the scan-inserted netlist and the six
macros fill 52% of it. From the estimates:

* Logic: 33,800 cells at an average of 18.5 um2 cover about 625,300 um2. The
  average assumes about one scan flip-flop in seven (``sg13g2_sdfrbpq_1``,
  63.5 um2) among gates of about 10.5 um2.
* Macros: 6 x 702.83 x 136.97 um = 577,600 um2.
* Core area: (625,300 + 577,600) / 0.52 = 2,313,000 um2.
* Sides: a 2:1 rectangle of that area is 2,151 x 1,075 um.

The core is therefore about 2,150 x 1,075 um, rounded to whole rows of 3.78 um
and whole sites of 0.48 um. The margin between die and core holds the pins and
is small against these sizes. The size is fixed after the first synthesis, when
the synthesized cell area replaces the estimate and ``HB_TAPS`` has been chosen.
Buffers, the clock trees and timing repair are added later and raise the
utilization above the starting 52%.

Macros
~~~~~~

Macros are placed in R0 or MX only, so their Metal4 supply pins stay upright
under the horizontal Metal5 straps. Each has a 20 um halo and sits with its halo
against the core edge. In R0 the pins face south and in MX they face north.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Pins face
   * - ``u_rx_buf0``
     - north-west corner
     - R0
     - south, into the west band
   * - ``u_rx_buf1``
     - south-west corner
     - MX
     - north, into the west band
   * - ``u_dly0_even``
     - north-east corner
     - R0
     - south, into channel 0's pin channel
   * - ``u_dly0_odd``
     - below ``u_dly0_even``, 100 um apart
     - MX
     - north, into the same channel
   * - ``u_dly1_odd``
     - above ``u_dly1_even``, 100 um apart
     - R0
     - south, into channel 1's pin channel
   * - ``u_dly1_even``
     - south-east corner
     - MX
     - north, into the same channel

Each delay-line pair faces each other across a channel of 100 um, which leaves
60 um between the halos for the delay line's pin registers and hold cells. The
transmit links sit between the two pairs, beside the east pins. The lane
buffers face the west band, where the lane receivers sit beside the west pins.

Regions
~~~~~~~

Each channel's read control, unmap, NCO and mixer fill the west band beside its
lane buffer, and the halfbands, LMFC and register file sit in the centre, so
that neither region holds most of the logic. The planned utilization of each
region, from the unit estimates and the 18.5 um2 average, is:

.. list-table::
   :header-rows: 1

   * - Region
     - Free area
     - Logic
     - Cells
     - Planned utilization
   * - west band, 742.8 x 721.1 um between the lane buffers' halos
     - 535,600 um2
     - lane receivers, release, unmap, NCOs, mixers
     - 14,000
     - 48%
   * - centre column, 664.3 x 1,075 um
     - 714,200 um2
     - halfbands, LMFC, register file, configuration crossing
     - 15,200
     - 39%
   * - east column outside the delay-line macros and halos
     - 272,700 um2
     - delay-line logic, transmit links and lanes
     - 4,700
     - 32%

The floorplan check reports the utilization of each region after global
placement, together with the global-route overflow. A channel that overflows is
widened.

Pins by edge
~~~~~~~~~~~~

The receive PHY sits on the west edge and the transmit PHY on the east edge,
because the die places the two SerDes on opposite sides. APB and SYSREF come
from the north.

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 22 14

   * - Edge
     - Pins, in order along the edge
     - Count
     - Span
     - Layer
   * - west
     - north to south: ``rx_lane0_data[31:0]``, ``rx_lane0_charisk[3:0]``,
       ``rx_lane0_codeerr[3:0]``, ``rx_clk``, ``rx_rst_n``,
       ``rx_lane1_data[31:0]``, ``rx_lane1_charisk[3:0]``,
       ``rx_lane1_codeerr[3:0]``
     - 82
     - the west band, 721 um
     - Metal3
   * - east
     - north to south: ``tx_lane0_data[31:0]``, ``tx_lane0_charisk[3:0]``,
       then lanes 1, 2 and 3 alike
     - 144
     - between the delay-line pairs, about 287 um
     - Metal3
   * - north
     - west to east: ``rx_sync_n``, ``sysref``, ``apb_pclk``, ``apb_presetn``,
       ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pstrb[3:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``, ``apb_irq``, ``tx_sync_n[1:0]``
     - 92
     - the centre column, 664 um
     - Metal4
   * - south
     - west to east: ``scan_in[7:0]``, ``test_mode``, ``scan_en``,
       ``core_rst_n``, ``core_clk``, ``scan_out[7:0]``
     - 20
     - the centre column
     - Metal4

Buses run from bit 0 to the highest bit in the direction given. ``core_clk`` is
placed at the centre of the south edge, ``rx_clk`` at the centre of the west
band and ``apb_pclk`` near the centre of the north edge, so that each tree
starts close to the middle of its sinks. The 144 east pins come at a pitch of
about 2 um, every fourth Metal3 track. The LEF abstract keeps this order.

Power grid
----------

The grid has three levels:

* Metal1 rails along every row, at the cells' rail width.
* Horizontal Metal5 straps over each SRAM and its halo. They cross every Metal4
  supply pin of the macro and join it with vias, ``VDDARRAY!`` on the ``VDD``
  straps. They are planned 2 um wide, each net every 40 um, which gives three
  straps of each net across a macro. As built, they are 2 um wide at a pitch
  of 20 um, with the ``VSS`` strap 10 um from the ``VDD`` strap, which gives
  six or seven straps of each net across a macro. Outside the macros Metal5 is
  left to the horizontal signal routes of the datapath.
* Vertical TopMetal1 straps over the full height of the core, which are the
  block's supply pins. They were planned 4 um wide, ``VDD`` and ``VSS``
  alternating every 50 um. As built, they are 4 um wide at a pitch of
  75.6 um, with the ``VSS`` strap 37.8 um from
  the ``VDD`` strap, which gives 27 ``VDD`` and 28 ``VSS`` straps across the
  core. They join the Metal1 rails through via stacks, and the Metal5 straps
  where they cross them.

TopMetal2 is left to the chip. The chip's TopMetal2 straps cross the
TopMetal1 pins, and the crossings are the feed points, at a pitch that the
Wrench-DUC integration notes state.

The via stacks from TopMetal1 down to Metal1 take about 4 um of the Metal2 and
Metal4 tracks under each strap, which is about 8% of the vertical routing
across the block. The global-route layer adjustments allow for it.

The static drop is planned from a pessimistic assumption of 100 mW for the
whole block at the typical corner (83 mA at 1.2 V), twice that density in the
densest region, and feed points every 100 um along each strap:

* A Metal1 rail (0.44 um, 0.135 ohm per square) between two straps of its net
  100 um apart loses under 0.3 mV.
* A via stack carries under 0.1 mA and loses under 0.5 mV.
* A TopMetal1 strap segment between two feed points loses under 0.1 mV.
* The Metal5 connection of a macro loses well under 1 mV.

The planned drop is therefore under 2 mV, well within the 3% limit (36 mV at
1.2 V). The grid is sized by its routing blockage and by the macro connections
rather than by the drop. The sign-off IR check at the workload's power replaces
this estimate.

Clock trees
-----------

The ``core_clk`` root is the south pin, ``rx_clk`` is rooted on the west edge
and ``apb_pclk`` on the north edge. Leaf clusters have at most 8 sinks, the
kit's fanout limit. The SRAM clock pins hang on the register trees, not on a
separate macro tree: ``A_CLK`` of the lane buffers on the ``rx_clk`` tree, and
all other SRAM clock pins on the ``core_clk`` tree, beside their capture
registers.

The trunk of every clock, from its root to the last buffer level before the
leaf drivers, is routed on Metal4 and Metal5 with a rule of twice the minimum
width and spacing. The rule is made from the technology LEF, which gives a
minimum of 0.20 um width and 0.21 um spacing on both layers, so the trunks are
0.40 um wide at 0.42 um spacing. The ``rx_clk`` trunk reaches both lane buffers
about 760 um apart, and the ``apb_pclk`` trunk spans the centre column, so the
rule is applied to all three clocks. A script reports the trunk wire length by
layer and width for each clock after detailed routing, and all of it must be on
Metal4 and Metal5 at the double rule, apart from pin access.

The detailed router keeps no layer range for a single net, and with all nets
routed together it joins neighbouring trunk buffers by Metal2 and Metal3 runs
of up to 24 um (run 009). Routing the trunks first and alone left shorts at
trunk via stacks that the router could not clear (run 010). The flow
therefore has a trunk stage on the finished routing, before the ECO:

* every trunk net is routed again on Metal4 and Metal5 alone, with every
  other wire held fixed, so that each trunk pin is reached by a via stack
  that avoids the pin access of the routed neighbours;
* each wide trunk segment then gets a patch of its exact size, because the
  router reads a segment of a database at its layer's minimum width and
  skips its non-default rule; without the patches, the router and its
  checker saw a fixed 0.40 um trunk wire as 0.20 um wide, and sign-off found
  27 Metal4 spacing errors beside such wires (run 020);
* the session stops when the router's checker, over the whole block, finds a
  marker that only a trunk can clear;
* a second session fixes the trunks and routes every other net again from
  its guides around them, with antenna repair;
* a third session reads the result afresh, with no net fixed, and fails on
  any marker of the router's checker.

The trunk report also judges the nets through clock gates, since each lies
between the root and the last buffer level. On the routing of release 1.0 it
finds 1,082 um of trunk off Metal4 and Metal5 with them; after the trunk
stage it finds none (run 022).

ECO stage
~~~~~~~~~

An ECO stage runs on the trunk stage's database before the final stage. It
extracts the routed wires at the slow and fast corners, with the capacitance
scaled as sign-off scales it, and times the functional mode with the sign-off
constraints, without the flow's memory hold margin. When it finds no setup,
slew or capacitance miss and no hold slack under its target of 0.07 ns, it
passes the database on unchanged. Otherwise a repair session holds the
trunks fixed with their patches, repairs the misses with the placed cells
locked, puts a delay cell in front of each endpoint under the hold target,
routes every other net again from its guides, repairs antennas, stops on any
router marker or unrouted net, and reports what it changed in
``5_4_eco.rpt``. The shift mode is left to sign-off.

The hold target covers the cells' Liberty of the kit's later revision, which
gives up to 0.045 ns less fast-corner hold slack than the platform's copy
that the flow and sign-off read, over every endpoint within 0.08 ns of a
miss on the routing of run 014 (run 019).

Release 1.2 ECO
~~~~~~~~~~~~~~~

Release 1.2 is made on release 1.1's final database, not by a new layout.
Release 1.1's RTL, bench and flow stay as they are, so that ``make`` still
builds its databases bit for bit. The RTL and bench change stands as patches
in ``eco/``, which ``make eco-source`` applies to a copy of release 1.1's
sources. The ECO stage then runs these steps:

#. Synthesis of the changed RTL with release 1.1's settings. Synthesis maps
   units again whose RTL did not change, so the ECO compares the two netlists
   by function: each register's input cone is cut at registers and ports, and
   a cone that differs in structure is proven equal or not by Yosys's
   equivalence commands. Only the registers whose function changed, and the
   new ones, are patched.
#. Where a changed cone is the release's own cone with some register outputs
   replaced by new nets, the release's cone stays: the new nets are paired
   with the unit's registers of the same bit, each changed input is proven
   equal to the release's cone fed from the new nets' cones, and the loads
   of those registers that the release had move onto the new nets. The scan
   input of the next flop in the chain stays on the register. Release 1.2's
   patch has no such input: synthesis names no net between the Q lanes'
   negation and scrambler, and a net kept there by attribute let synthesis
   map the negation to the whole clock period on its own, which missed
   setup by 0.813 ns (run 024).
#. The other changed cones are copied from the new netlist into the
   database. Every net that the database already holds with the same
   function is reused, and the logic that nothing reads any more is swept.
#. New registers are scan flops. Each is stitched after the nearest register
   of its own clock in the chain, and clocked from the nearest leaf of its
   clock that is not a trunk and has fewer than eight loads.
#. The spare cell groups below are added.
#. The new cells are placed by their connections and legalized with every
   start cell locked. The fill is removed and placed again.
#. Only the nets whose pins changed are routed. Every other net is held as a
   FIXED net while the router runs, and the trunks are checked to be
   unchanged, wire for wire.
#. The ECO stage of the flow judges timing and repairs hold and setup, with
   the same hold target and routing scope.

Release 1.3 ECO
~~~~~~~~~~~~~~~

Release 1.3 is made in the same way on release 1.2's final database, with
the patches of both releases applied to release 1.1's sources. Three things
differ. A register that keeps its signal but loses its asynchronous clear
comes back from synthesis under another name, so a changed register of the
same unit, signal and master keeps its release name, place and chain
position, and only its changed pins move. Each pin that the new netlist ties
gets a tie cell of its own. Release 1.2's spare groups stay as they are and
no new ones are added. The ECO's cells and nets are named ``eco13_*``.

Spare cells
~~~~~~~~~~~

The spares serve a later metal-only fix. Each group holds the cells that a
small fix needs, with its inputs tied low through a tie cell of its own and
its outputs free:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Per group
   * - inverter
     - ``sg13g2_inv_1``
     - 1
   * - buffer
     - ``sg13g2_buf_1``
     - 1
   * - 2-input NAND
     - ``sg13g2_nand2_1``
     - 1
   * - 2-input NOR
     - ``sg13g2_nor2_1``
     - 1
   * - 2-input XOR
     - ``sg13g2_xor2_1``
     - 1
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 1
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 1
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
   * - scan flop
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - tie low
     - ``sg13g2_tielo``
     - 1

The groups stand on a grid of 7 columns by 5 rows over the core, one group
at the centre of each cell of the grid, which gives a pitch of 294.0 um by
207.0 um. A group whose centre falls within 25 um of a memory moves to the
memory's north edge. The 35 groups hold 315 logic cells, 1.0% of the 31,665
logic cells of release 1.1, and 35 tie cells. The spare cells are named
``spare_ROW_COLUMN_KIND``, and every one but the flop is kept from timing
repair.

Grade
-----

A script derives the grade's constraints from the installed kit at build time.
They only tighten the kit.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - Late cell delays
     - derated by 1.134 (5% OCV times 8% aging)
   * - Early cell delays
     - derated by 0.95
   * - Net delays
     - derated by 1.05 late and 0.95 early
   * - Maximum transition
     - 0.9 ns on data nets, 0.5 ns on clock nets
   * - Clock trunks
     - Metal4 and Metal5, 0.40 um width and 0.42 um spacing, all three clocks

The aging derate is meant for setup. The timer applies a late factor to every
late path, so in a hold check the capture clock is derated by 1.134 too. This
adds pessimism to hold and is kept.

Budgets
-------

I/O budgets
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. Every input is
driven by ``sg13g2_buf_4`` and every output sees 15 fF. Every data input is
captured in a register first and every output is driven straight from a
register, ``scan_out`` aside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget (func)
     - Left inside, after uncertainty
   * - ``rx_lane*``
     - rx_clk
     - input 2.9 ns
     - 4.15 ns to the port register, setup included
   * - ``tx_lane*``
     - core_clk
     - output 2.9 ns
     - 4.15 ns from the port register's clock
   * - ``sysref``
     - core_clk
     - input 3.6 ns, since it arrives from the pad ring
     - 3.45 ns to the capture register
   * - ``apb_*``
     - apb_pclk
     - 9 ns in and out
     - 10.78 ns
   * - ``rx_sync_n``, ``tx_sync_n[1:0]``
     - asynchronous
     - none
     - bounded at 7.27 ns by ``set_max_delay``
   * - every timed port in ``shift``
     - its clock at 40 ns
     - 40% of the period, 16 ns
     - 23.78 ns

The minimum outside delay is 0, so every input needs a hold margin of 50 ps
against the mean clock arrival. The hold repair supplies it where the input
path is shorter.

Uncertainty
~~~~~~~~~~~

The clock uncertainty is 220 ps for setup and 50 ps for hold, for every clock
in both modes.

Repair margins
~~~~~~~~~~~~~~

The flow repairs to margins beyond the sign-off limits, because its estimates
before detailed routing are optimistic in three known places. The figures come
from the routed runs 003 and 007.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Margin
     - Value
     - Reason
   * - hold, every endpoint
     - 0.08 ns
     - small losses from estimates to extraction at the fast corner
   * - hold, memory inputs
     - 0.2 ns of hold uncertainty on the memory clock pins, from the tree on
     - up to 0.12 ns lost at the memory inputs, whose hold time of about
       0.26 ns meets minimum-RC wires only at sign-off
   * - slew and capacitance
     - 30% and 20% below the limits
     - up to 30% more transition after extraction at maximum RC
   * - Metal5 capacitance in the last slew pass
     - twice the platform's figure
     - delay-line nets that go round a memory run on Metal5 between the
       grid's Metal5 straps, where extraction gave twice the estimate

After the tree, clock wires are estimated on Metal4, where the trunks run,
because the platform's clock wire estimate has four times its resistance and
makes the gated branches look up to 0.6 ns late. A register that the tree
builder leaves on an inner tree net gets its own buffer of the leaf cell.

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

The insertion delay of each tree is not bounded at the block, and the Liberty
views report it to the chip. The port registers are held within 300 ps of the
mean clock arrival, inside the 500 ps that sign-off allows with macros. Each
SRAM capture register is clocked no earlier than its macro's read clock pin.

Pipeline latency
~~~~~~~~~~~~~~~~

The pipeline latency is 15 cycles of the 32 allowed, as listed in the section
Latency. A stage added for timing is taken from the 17-cycle reserve, and
``duc_pkg`` is updated with it, so that the testbench's prediction follows.

Sign-off names
--------------

The level is ``wrench_duc``, and its sign-off configuration includes the
locked limits of the specification. The modes are ``func`` and ``shift``, and
the clocks are named as their ports. The testbench prints
``FIGURE output_msps`` (complex output samples per microsecond, both channels,
in the workload run) and ``FIGURE latency_cycles`` (the largest latency that
the run measured). The limits hold the throughput to at least 550, the latency
to at most 32 cycles and its spread over all runs to 0. The project's own
scripts measure the utilization per region, clock transitions, the late aging
derate, the trunk routing and the cell count against 32,000.

The locked limit ``cells`` is a ceiling at twice the estimate (64,000), since
synthesis settings alone move the count by about half, and the sign-off
command's size check holds the design under it. The specification's size of
about 32,000 cells is held by the cell count script, which counts the logic
cells of the synthesized netlist by unit and fails outside 15% of 32,000.

Known risks and answers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Answer
   * - A 16 x 12 product or a halfband sum takes most of the 7.27 ns period at
       the slow corner before the aging derate.
     - In the mixer, the Booth products and the complex sum are compressed to
       two rows in one stage, and the final add, rounding and saturation take
       a second. In the halfband, a pre-add stage, a stage that compresses the
       coefficient digits to two rows, and a final add with rounding and
       saturation.
   * - The phase accumulator must close its loop in one cycle.
     - Two 16-bit halves with a registered carry, output realigned.
   * - The datapath runs 64 bits in and 128 bits out across the full width,
       past six macros whose pins all sit on one side.
     - A register at every region boundary, counted in the latency table.
       Macros face the logic that uses them.
   * - SRAM ``DOUT`` arrives up to 6.2 ns after the clock.
     - Capture register at the pins with no logic in front, macro clock not
       later than the register's.
   * - SRAM input hold of up to 1.38 ns.
     - Registers in the pin channel, with room left for delay cells.
   * - SYSREF fans out to both NCOs, the LMFC counter and both links.
     - One capture flop and equal register stages to every consumer.
   * - Logic crowding the centre column.
     - NCOs and mixers in the west band, utilization per region reported at
       global placement.
   * - The latency bound limits the pipeline depth.
     - 15 cycles built, 17 in reserve.
   * - A periodic SYSREF realigns the NCOs on every edge.
     - Only a move of the LMFC phase clears LMFC valid. The accumulators
       restart at 0 on every SYSREF without restarting a link.
   * - A slow ``rx_clk`` brings the buffer reader onto the writer.
     - The Gray write pointer crosses to the core and a spacing change of more
       than two entries raises a drift event and restarts the receive link.
       The drift runs at +100 and -100 ppm check that the flag comes before
       the first wrong frame.
   * - 144 east pins within the transmit region.
     - About 2 um pitch on Metal3, port registers beside the pins, and the
       region's planned utilization is the lowest of the three.
