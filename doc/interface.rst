Wrench-DUC interface specification
==================================

Wrench-DUC takes two JESD204B lanes from the host FPGA on ``rx_clk``, carries
two complex channels through an NCO mixer, a 2x halfband interpolator and a
programmable delay line on ``core_clk``, and sends four JESD204B lanes to two
DACs. Software sets it up through an APB register file on ``apb_pclk``. SYSREF
aligns the local multiframe clock (LMFC), the NCO phases and the transmit
multiframes.

This document gives everything that can be seen at the ports and in the
registers. You can write a testbench from it alone. The structure behind it
(units, memories, floorplan, budgets) is given in the Wrench-DUC specification
and plan.

Conventions
-----------

Cycle numbering
  Cycle c is the ``core_clk`` cycle that starts at rising edge c. A register
  holds v in cycle c when it was loaded at edge c. An output "in cycle c" is
  the value of its port register in cycle c, and an input "sampled at edge c"
  is its value at that edge. All ports are launched and sampled on rising
  edges of their clock.

Octets
  Octet 0 of a lane word is the first in time and sits in bits [7:0]. Its flag
  is ``charisk[0]`` (``codeerr[0]`` on receive). Octet 1 is bits [15:8],
  octet 2 bits [23:16] and octet 3 bits [31:24].

Samples
  A 16-bit sample is signed two's complement and is sent with its high octet
  first, so octet 0 holds s[15:8] and octet 1 holds s[7:0].

Control characters
  Only these control characters are used. On the transmit lanes a control
  character always carries its ``charisk`` bit at 1, and every other octet
  carries 0.

  .. list-table::
     :header-rows: 1

     * - Name
       - Code
       - Value
     * - /K/
       - K28.5
       - 0xBC
     * - /R/
       - K28.0
       - 0x1C
     * - /A/
       - K28.3
       - 0x7C
     * - /Q/
       - K28.4
       - 0x9C
     * - /F/
       - K28.7
       - 0xFC

K
  K is the number of frames in a multiframe, ``LINK_CFG.K_MINUS_1`` + 1, from
  5 to 32 and 32 after reset. One frame is one lane word, so the LMFC period
  is K core cycles. The receive link and both transmit links use the same K.

Ports
-----

The edge column names the side of the block on which the pin is placed.

Receive PHY
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``rx_clk``
     - in
     - 1
     -
     - west
     - receive PHY clock, 137.5 MHz, same frequency as ``core_clk`` with an
       unknown phase
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - west
     - reset of the lane receivers, active low
   * - ``rx_lane0_data``
     - in
     - 32
     - rx_clk
     - west
     - lane 0 decoded octets, one word per cycle
   * - ``rx_lane0_charisk``
     - in
     - 4
     - rx_clk
     - west
     - lane 0 control character flags, one per octet
   * - ``rx_lane0_codeerr``
     - in
     - 4
     - rx_clk
     - west
     - lane 0 decode error flags, one per octet
   * - ``rx_lane1_data``
     - in
     - 32
     - rx_clk
     - west
     - lane 1 decoded octets
   * - ``rx_lane1_charisk``
     - in
     - 4
     - rx_clk
     - west
     - lane 1 control character flags
   * - ``rx_lane1_codeerr``
     - in
     - 4
     - rx_clk
     - west
     - lane 1 decode error flags

Transmit PHY
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``tx_lane0_data``
     - out
     - 32
     - core_clk
     - east
     - lane 0 of link 0 (I of channel 0, DAC 0), one word per cycle
   * - ``tx_lane0_charisk``
     - out
     - 4
     - core_clk
     - east
     - lane 0 control character flags
   * - ``tx_lane1_data``, ``tx_lane1_charisk``
     - out
     - 32, 4
     - core_clk
     - east
     - lane 1 of link 0 (Q of channel 0, DAC 0)
   * - ``tx_lane2_data``, ``tx_lane2_charisk``
     - out
     - 32, 4
     - core_clk
     - east
     - lane 0 of link 1 (I of channel 1, DAC 1)
   * - ``tx_lane3_data``, ``tx_lane3_charisk``
     - out
     - 32, 4
     - core_clk
     - east
     - lane 1 of link 1 (Q of channel 1, DAC 1)

Core clock, SYSREF and SYNC~
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 137.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - reset of the core, active low
   * - ``sysref``
     - in
     - 1
     - core_clk
     - north
     - JESD204B Subclass 1 SYSREF, one-shot or periodic, edge sensitive
   * - ``rx_sync_n``
     - out
     - 1
     - async
     - north
     - SYNC~ to the host, low to request code group synchronization. Driven
       from a ``core_clk`` register.
   * - ``tx_sync_n``
     - in
     - 2
     - async
     - north
     - SYNC~ from DAC 0 (bit 0, link 0) and DAC 1 (bit 1, link 1), low to
       request code group synchronization

APB
~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``apb_pclk``
     - in
     - 1
     -
     - north
     - APB clock, 50 MHz, asynchronous to the other clocks
   * - ``apb_presetn``
     - in
     - 1
     - async
     - north
     - reset of the register file, active low
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - north
     - byte address
   * - ``apb_psel``
     - in
     - 1
     - apb_pclk
     - north
     - select
   * - ``apb_penable``
     - in
     - 1
     - apb_pclk
     - north
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - apb_pclk
     - north
     - 1 for a write
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - north
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - apb_pclk
     - north
     - write byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - north
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb_pclk
     - north
     - ready, low only in and shortly after reset
   * - ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     - north
     - transfer error
   * - ``apb_irq``
     - out
     - 1
     - apb_pclk
     - north
     - interrupt, active high

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in test, bypasses the reset synchronizers, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - static in func
     - south
     - scan shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - per chain
     - south
     - scan chain inputs, unread in functional use
   * - ``scan_out``
     - out
     - 8
     - per chain
     - south
     - scan chain outputs, 0 while ``test_mode`` is 0

Every output is driven straight from a register, ``scan_out`` aside. The
receive PHY inputs, ``sysref`` and ``tx_sync_n`` go straight into a register.
The APB inputs pass through the register file's address decode before they
reach its registers, within their 9 ns budget.

Clocks and resets
-----------------

``core_clk`` and ``rx_clk`` run at 137.5 MHz from one reference, with the same
frequency and an unknown phase. ``apb_pclk`` runs at 50 MHz, asynchronous to
both.

Each reset is active low. It acts at once when it is asserted, whether its
clock runs or not. It is released through a two-stage synchronizer in its own
domain, so the domain's logic acts for the first time at the third rising
edge of its clock after the reset pin rises. If the pin rises so close to an
edge that the synchronizer's first stage misses it, that edge does not count,
and every edge count after a reset in this document moves one edge later. The
reset pins may change at any time relative to the clocks. What a domain
ignores around its reset is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Ports while in reset and after it
   * - ``core_rst_n``
     - The transmit lanes send zero (data 0, ``charisk`` 0) while the core is
       in reset and /K/ from the fourth ``core_clk`` edge after ``core_rst_n``
       rises. ``rx_sync_n`` is low. The sample of ``sysref`` at the third edge
       is not used, and the sample at the fourth edge serves only as the low
       reference, so the earliest SYSREF edge that counts is sampled high at
       the fifth edge after a low sample at the fourth. A ``sysref`` that stays
       high across the reset is not an edge. ``tx_sync_n`` reads as low until
       its synchronizer has sampled it after the reset.
   * - ``rx_rst_n``
     - The words at the receive ports are ignored while the lane receivers are
       in reset and at the first four ``rx_clk`` edges after ``rx_rst_n``
       rises, because the lane enable from the core passes through a
       synchronizer that is reset too. If the lane enable is high, the word
       sampled at the fifth edge is the first one taken.
   * - ``apb_presetn``
     - ``apb_pready`` is low from the fall of ``apb_presetn`` until the third
       rising ``apb_pclk`` edge after it rises, and high from then on, so the
       first transfer can complete at the fourth edge. A transfer that is in
       its access phase meanwhile waits and then completes normally, judged
       on the state after the reset, so a configuration or UPDATE write that
       waited is refused, since BUSY is then 1. ``apb_irq`` is low.

The outputs take these values in each reset. A reset that is not named for an
output leaves that output's register alone, and its effect reaches the output
only through the behaviour described in the section Resets of one domain.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Output
     - Reset
     - Value in the reset and after it
   * - ``tx_lane0_data`` to ``tx_lane3_data``, ``tx_lane0_charisk`` to
       ``tx_lane3_charisk``
     - ``core_rst_n``
     - 0, from the fall of ``core_rst_n`` until the fourth ``core_clk``
       edge after it rises, and /K/ from that edge, since the shadow
       LINKn_EN bits reset to 1
   * - ``rx_sync_n``
     - ``core_rst_n``
     - 0, from the fall of ``core_rst_n`` until a SYSREF has set LMFC valid
       and the receive link has reached code group sync (section Receive
       link control and rx_sync_n)
   * - ``apb_prdata``, ``apb_pslverr``
     - ``apb_presetn``
     - 0, until the first transfer after the reset loads them
   * - ``apb_pready``
     - ``apb_presetn``
     - 0, from the fall of ``apb_presetn`` until the third ``apb_pclk``
       edge after it rises, and 1 from that edge
   * - ``apb_irq``
     - ``apb_presetn``
     - 0, and 0 after the reset until some bit is 1 in both IRQ_STATUS and
       IRQ_ENABLE
   * - ``scan_out``
     - none
     - 0 while ``test_mode`` is 0

``rx_rst_n`` resets no output register. ``rx_sync_n`` goes low in reaction to
it, as given in the section Resets of one domain.

What a reset of one domain does to the others is given in the section Resets
of one domain.

SYSREF and the LMFC
-------------------

Capture and alignment
~~~~~~~~~~~~~~~~~~~~~

``sysref`` is captured by a port register on ``core_clk``. Let s be the first
core edge that samples ``sysref`` high after an edge that sampled it low. The
aligned cycle is

  c0 = s + 4.

The LMFC count is 0 in every cycle c0 + m K, and both NCO phase accumulators
hold 0 in cycle c0. The first octet of every transmit multiframe leaves the
ports in cycle c0 + 2 + m K, and ``rx_sync_n`` changes to high only in a cycle
c0 + m K.

LMFC valid
~~~~~~~~~~

The LMFC is valid only after a SYSREF has aligned it. It is not valid after a
core reset. Every SYSREF aligns the LMFC count and both NCO accumulators to its
c0. What it does to LMFC valid depends on the state of LMFC valid in the cycle
before c0:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - LMFC not valid
     - LMFC valid is set from cycle c0. After a core reset this needs the
       automatic configuration load to have completed, as given below.
   * - LMFC valid, and the LMFC count would have been 0 in cycle c0
     - LMFC valid stays set. No link restarts and no event is raised.
   * - LMFC valid, and the LMFC count would not have been 0 in cycle c0
     - The SYSREF moves the LMFC. LMFC valid is clear in cycles c0 + 1 to
       c0 + K - 1 and set again in c0 + K. The event SYSREF_MOVED is raised
       in cycle c0 + 1. A transmit link in ILAS or DATA cuts its current
       multiframe short at the ports, starts a new one in cycle c0 + 2 and
       sends /K/ from cycle c0 + 4. ``rx_sync_n`` does not rise in c0, and a
       link in CGS that meets the conditions of the section States starts its
       ILAS at c0 + 2 and also sends /K/ from c0 + 4.

The NCO phase plays no part in this. An accumulator that would not have held 0
in cycle c0 restarts from 0 there and nothing else happens.

After a core reset, LMFC valid cannot be set until the automatic configuration
load that follows the reset has reached the shadow registers (section
Configuration loads). A SYSREF before that aligns the LMFC count and the
accumulators as usual but leaves LMFC valid clear, so the links stay down, and
the next SYSREF after the load sets it. The load reaches the shadows no earlier
than the 29th ``core_clk`` edge after ``core_rst_n`` rises, because the core
holds its active flag low for 18 edges and the handshake then takes two
``apb_pclk`` cycles and six ``core_clk`` cycles. It has reached them when a
read of UPDATE returns BUSY 0, if the read's setup cycle comes after the fourth
``apb_pclk`` edge after ``core_rst_n`` rises. An earlier read can still show
the BUSY of before the reset (section Configuration loads). So a SYSREF first
sampled high at or before the 24th edge after ``core_rst_n`` rises never sets
LMFC valid, and a SYSREF sampled after such a read has returned BUSY 0 sets
it. For a SYSREF in between, either outcome is correct. You must therefore
issue SYSREF after BUSY has fallen.

A configuration load that changes K clears LMFC valid. In the load cycle e, the
first cycle in which the shadow registers hold the loaded values, LMFC valid is
already clear, and K takes its new value in cycle e + 1. The frames that leave
the ports before the /K/ of cycle e + 3 (section States) are therefore shaped
with the old K on the old alignment. A SYSREF is then needed, and it aligns
without raising SYSREF_MOVED. A SYSREF whose c0 lies near the load has these
outcomes:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - c0
     - Outcome
   * - e - 1
     - The SYSREF acts as in the table above in cycle e - 1, and raises
       SYSREF_MOVED if it moved a valid LMFC. LMFC valid is clear from cycle
       e until the next SYSREF.
   * - e
     - The load wins. LMFC valid stays clear until the next SYSREF.
   * - e + 1
     - LMFC valid is set from cycle e + 1, and the LMFC counts with the new K.

A core reset clears LMFC valid too.

While LMFC valid is clear, ``rx_sync_n`` is low and every enabled transmit link
is in CGS, so every release and every ILAS that follows falls on aligned edges.

SYSREF rising edges must be at least K core cycles apart. Closer edges are
outside this specification.

A periodic SYSREF with a period of T core cycles, T a multiple of K, falls on
LMFC edges once it has aligned the LMFC. It keeps LMFC valid set and every link
up, whatever the frequency words. Each of its edges restarts both accumulators
at 0 in its c0, so the NCO phase steps there unless FTW x T is a multiple of
2^32 for that NCO.

Receive link
------------

Lane receiver
~~~~~~~~~~~~~

Each lane receiver works on its own lane in ``rx_clk``. It is enabled by a lane
enable from the core. While its lane enable is low, it holds its code group
sync, its ready flag and its buffer writes off.

Code group sync
  The receiver counts consecutive octets that are K28.5 with ``charisk`` 1 and
  ``codeerr`` 0, in octet order and across words. Four in a row give code
  group sync for the lane. Any other octet restarts the count at 0.

ILAS start
  After code group sync, the first octet that is not /K/ must be /R/ with
  ``charisk`` 1. It may sit in any octet position p (0 to 3) of its word, and
  the ILAS then starts with offset p. Any other octet, or any ``codeerr``
  before the ILAS start, returns the lane to counting. So does a ``codeerr``
  in an octet after the /R/ in the word that holds the /R/.

Realignment and writing
  From the ILAS start, frame f is made of octets p to 3 of word n + f followed
  by octets 0 to p - 1 of word n + f + 1, where word n holds the /R/. So frame
  0 starts with the /R/. Frames are written to the lane buffer at addresses
  0, 1, 2 and on, one per ``rx_clk`` cycle, wrapping at 256. The PHY must hold
  its comma alignment once code group sync is done, because /F/ (K28.7) is
  itself a comma.

Character replacement
  In every frame from frame 0 on, an octet 3 that carries ``charisk`` 1 and
  the value /F/ or /A/ is replaced by octet 3 of the previous frame as it was
  written. Frame 0 has no previous frame, so such an octet is written as 0
  there. No other octet is replaced, and ``charisk`` is not stored.

Loss
  Frame f is written in the cycle in which the port register holds word
  n + f + 1. If that word carries a ``codeerr`` in any octet, frame f is not
  written and the lane returns to counting. A low lane enable does the same.
  Writing stops, and the lane's ready and code group sync flags drop at the
  next ``rx_clk`` edge.

Ready
  A lane is ready once frame 0 has been written.

The block does not check the host's ILAS content. It skips the 4 K frames from
frame 0 on, whatever they hold.

Receive link control and rx_sync_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_sync_n`` is low while any of these holds:

* the core is in reset
* LMFC valid is clear
* ``CTRL.RX_EN`` is 0
* a lane has no code group sync
* the receive link is restarting

It rises in a cycle c0 + m K, the first such cycle after both lanes show code
group sync to the core. A lane has code group sync from the ``rx_clk`` edge
after the one at which the port register takes the word that completes its
fourth /K/, and shows it to the core from the second ``core_clk`` edge after
that, or the third if its synchronizer takes one cycle more. The receiver
never reports errors by short SYNC~ pulses. Every low level on ``rx_sync_n``
is a synchronization request.

The lane enables are low while ``CTRL.RX_EN`` is 0 and during a restart. At
all other times they are high, also while LMFC valid is clear, so the lanes
can reach code group sync before the first SYSREF.

The receive link restarts when, after the release, a lane's ready flag is lost
(event LANE_LOSTn), when a lane drifts (event DRIFTn), when LMFC valid is
cleared, or when ``CTRL.RX_EN`` is cleared. Before the release, a lane that
loses code group sync after ``rx_sync_n`` has risen restarts the link too,
without an event. So does a lane skew that is too large: when one lane has
shown ready alone to the core for 192 cycles, the link restarts and raises
DRIFTn for that lane. A skew of up to 190 frames between the two lanes' /R/
is always accepted, and one of 193 frames or more always restarts the link.

A restart stops the buffer reads, makes unmap send zero, and holds both lane
enables low for at least K cycles and until both lanes show neither ready nor
code group sync to the core. The lane enables rise at the ``core_clk`` edge
after the first cycle in which both conditions hold. The link then starts
again from code group sync. The receive link also begins with a restart after
a core reset. After a load in cycle e that clears RX_EN, ``rx_sync_n`` is low
from cycle e + 1.

Release rule
~~~~~~~~~~~~

Let t_R be the rising ``rx_clk`` edge at which the port registers sample the
word that holds the later lane's /R/. If both lanes' /R/ are sampled at the
same edge, that edge is t_R. Let c_R be the first rising ``core_clk`` edge
strictly later than t_R. The read address 0 is applied to both lane buffers in
cycle r, the first cycle with

  (r - c0) mod K = min(RBD, K - 1)   and   r >= c_R + 6,

where RBD is ``LINK_CFG.RBD``. Such cycles are the release points. The margin
of 6 cycles is ``RELEASE_MARGIN`` in the package ``duc_pkg``. The rule holds
for every octet offset p. The margin follows from the receive pipeline below,
in which ``rx_clk`` edges are counted from t_R and ``core_clk`` edges from
c_R.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Step
   * - t_R
     - The port registers take word n, which holds the later lane's /R/.
   * - t_R + 1
     - The lane runs with offset p and forms frame 0 from word n and
       word n + 1.
   * - t_R + 2
     - The buffer write registers hold frame 0 for address 0.
   * - t_R + 3
     - The buffer writes frame 0. Ready is set, and the Gray write pointer
       becomes 1.
   * - c_R + 3
     - The first synchronizer stage samples ready.
   * - c_R + 4
     - The second synchronizer stage holds ready.
   * - c_R + 5
     - The release unit is armed.
   * - r
     - The read address 0 is applied, at the first release point at or after
       c_R + 6.
   * - r + 1
     - The buffers read frame 0.
   * - r + 2
     - The capture registers hold frame 0.
   * - r + 3
     - Unmap holds the samples of frame 0, which are sent as zero because
       frame 0 belongs to the ILAS.

Whether the sample at c_R + 3 sees ready depends on the clock tree delays to
the ready flip-flop and to the first synchronizer stage, the flip-flop's
clock-to-output delay, the wire and the setup time. A core edge within 1.5 ns
of t_R on either side, at the ports, lies in the free window. When no
``core_clk`` edge lies in it, the rule above is exact. When one does, the bound
c_R + 6 may become c_R + 5 or c_R + 7. The release then moves one release point
earlier if a release point falls on c_R + 5, or one release point later if one
falls on c_R + 6. The width of 1.5 ns is planned. On the final database of
release 1.3 (run 028, with the sign-off extraction) the core edges whose
outcome may differ from the rule lie from 0.806 ns before t_R up to t_R at
the slow corner, from 0.543 ns before at the typical and from 0.411 ns before
at the fast corner. They lie inside the planned window at every corner,
because the core clock reaches the first synchronizer stage about 1 ns later
than ``rx_clk`` reaches the ready flip-flops. In a zero-delay RTL simulation
the rule is exact at every phase, coincident edges included, since c_R is
then the next core edge.

To predict the release from the ports alone, keep t_R out of the free window,
or choose RBD so that no release point falls on c_R + 5 or c_R + 6. The
release cycle then follows from the SYSREF timing, K, RBD and t_R.

From the release on, the read address advances by one in every cycle, wrapping
at 256, until a restart. Frame n after the release is read in cycle r + n.
STATUS.RX_LINK_UP is 1 from the release until a restart.

Drift
~~~~~

Each lane's write pointer crosses to the core in Gray code. The core takes the
write pointer minus the read pointer (mod 256) in the release cycle r as its
reference and compares it in every cycle from r + 1 on. A change of more than
2 entries either way (``DRIFT_LIMIT``) raises the event DRIFTn for that lane,
and the receive link restarts. ``rx_sync_n`` falls and the reads stop at the
latest at the seventh ``core_clk`` edge after the ``rx_clk`` edge of the buffer
write, or at the third ``core_clk`` edge after the read address, that takes
the spacing beyond the limit. A lane that loses its ready flag in the same
cycle masks every drift flag of that cycle, since its pointer reset can look
like a drift, so only LANE_LOSTn is raised. With ``rx_clk`` off frequency by up
to 100 ppm either way, the event comes before the first frame that was read
from an entry being written, or from an entry 256 frames old, leaves a
transmit lane.

Datapath
--------

Unmap
~~~~~

Frame n read in cycle r + n is unmapped to the channel of its lane:
I = {octet 0, octet 1} and Q = {octet 2, octet 3}, each signed 16-bit. Lane 0
feeds channel 0 and lane 1 feeds channel 1. Unmap sends I = Q = 0 before the
release, during a restart, and for frames 0 to 4 K - 1 (the ILAS). The first
data frame is frame 4 K.

NCO
~~~

Each channel has a 32-bit phase accumulator A. It holds 0 in cycle c0 and
then adds the channel's FTW (``NCOn_FTW``) in every cycle:

  A(c0) = 0,   A(c + 1) = (A(c) + FTW) mod 2^32.

While FTW stays the same, the logical phase is P(c) = A(c) =
FTW x (c - c0) mod 2^32. A configuration load that changes FTW changes the
step from the load on, and the accumulator goes on from its current value.
Before the first SYSREF after a core reset the phase is not specified.

The output phase is p = (P + POFF x 2^16) mod 2^32, where POFF is
``NCOn_POFF``. The frame whose read address is applied in cycle r is
multiplied by the sine and cosine of p for P(r).

Sine and cosine come from a quarter-wave table of 256 entries:

  Q[k] = round(2047 x sin(2 pi (k + 0.5) / 1024)),  k = 0 to 255,

rounded half away from zero. Reference values are Q[0] = 6, Q[1] = 19,
Q[127] = 1443, Q[128] = 1452, Q[254] = 2047 and Q[255] = 2047. With the
quadrant q = p[31:30] and the index i = p[29:22]:

.. list-table::
   :header-rows: 1

   * - q
     - sine
     - cosine
   * - 0
     - +Q[i]
     - +Q[255 - i]
   * - 1
     - +Q[255 - i]
     - -Q[i]
   * - 2
     - -Q[i]
     - -Q[255 - i]
   * - 3
     - -Q[255 - i]
     - +Q[i]

The results are 12-bit signed values in the range -2047 to 2047.

Mixer
~~~~~

The mixer upconverts by e^(+jp):

  yI = I x cos - Q x sin,   yQ = I x sin + Q x cos,

in full precision, then rounds half up and saturates to 16 bits:

  out = sat16((y + 1024) >>> 11),

where ``>>>`` is an arithmetic shift and sat16 clips to -32768 to 32767.

Halfband interpolator
~~~~~~~~~~~~~~~~~~~~~

Each component (I and Q of each channel) is interpolated by 2. For the input
sequence x[m], one sample per cycle, the halfband produces an even output e[m]
and an odd output o[m]:

  e[m] = sat16((sum over k = 0 to T - 1 of G[k] x x[m - k] + 2^14) >>> 15)

  o[m] = x[m - (T/2 - 1)]

where T = (HB_TAPS + 1) / 2 is the number of taps in the even branch and
HB_TAPS is the package constant, 15 in this design. G is symmetric and sums to
2^15. The odd output is the centre tap alone, a pure delay. The output sample
order is e[m], o[m], e[m + 1], o[m + 1] and on. Samples before the first input
after a core reset are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 6 54 12 18

   * - HB_TAPS
     - T
     - G[0] to G[T - 1]
     - o[m]
     - Use
   * - 15
     - 8
     - -109, 1127, -4523, 19889, 19889, -4523, 1127, -109
     - x[m - 3]
     - built
   * - 19
     - 10
     - 85, -600, 1986, -5396, 20309, 20309, -5396, 1986, -600, 85
     - x[m - 4]
     - accepted alternative
   * - 23
     - 12
     - -70, 375, -1093, 2570, -5871, 20473, 20473, -5871, 2570, -1093, 375,
       -70
     - x[m - 5]
     - accepted alternative

The 19-tap and 23-tap sets stay in ``duc_pkg``, so either can be built by
changing ``HB_TAPS`` alone. The sum of the magnitudes of G is 1.565, 1.732 and
1.859 times 2^15 for 15, 19 and 23 taps, so a full-scale input can exceed the
16-bit range at the even outputs. Such outputs are clipped, never
wrapped. For example, the input +32767, +32767, -32767, -32767 repeated (a
full-scale tone at fs_in/4) gives even outputs of +46,351 and -46,351 with 15
taps before saturation, which would wrap to -19,185 and +19,185. They leave as
+32,767 and -32,768.

Delay line
~~~~~~~~~~

The halfband outputs of a channel form the interleaved sequence y, with
y[2m] = e[m] and y[2m + 1] = o[m]. The delay line outputs

  z[j] = y[j - d],

where d is ``DELAYn`` (0 to 512 output samples, larger values act as 512).
z[j] is 0 where y[j - d] was produced before the last core reset. An odd d
moves samples between the even and odd positions of a lane word. The delay
line adds the same fixed number of cycles at every d, plus the d samples
themselves.

After a configuration load that changes d, the output follows the new d
exactly from the seventh core cycle after the load of the shadow register. In
the cycles before, the output samples are taken from y or are 0, but which
ones is not specified.

Spectral inversion
~~~~~~~~~~~~~~~~~~

Each channel can invert its output spectrum. While ``CTRL.CHn_INV`` is 1 in
the channel's shadow, every Q sample that the channel sends is negated, and
every I sample is sent as it is. Channel 0 sends its Q samples on transmit
lane 1 and channel 1 on transmit lane 3, the lanes with LID 1. The negation is
the last step of the chain: it acts on the delay line's output z of the Q
component, as the samples enter the transmit lane, so

  zQ'[j] = sat16(-zQ[j]),   zI'[j] = zI[j],

where sat16 clips to -32768 to 32767. The only value that the clip changes is
-32768, which is sent as +32767 (octets 0x7F and 0xFF before scrambling) and
never wraps back to -32768, so the Q lane of an inverted channel never carries
-32768. Every other value v is sent as -v exactly, and 0 stays 0, so the zeros
of a disabled channel, of the delay line before its samples arrive and of the
receive ILAS frames, which unmap sends as zero, are not changed. Negating the
mixer's output instead would not give -v at the ports, because the halfband
rounds half up and clips, and neither is symmetric about 0.

The value -32768 reaches z in even samples from a clipped halfband output and
in odd samples from a clipped mixer output, which the centre tap passes on.
With FTW = 0 and POFF = 0, host frames with I = Q = -32768 give zQ = -32768 in
both samples of every word, which then leaves as 0xFF7F_FF7F before scrambling
instead of 0x0080_0080. Host frames with I = 0 and Q = +32767, +32767, -32767,
-32767 repeated give the halfband the fs_in/4 tone of the section Halfband
interpolator at an amplitude of 32751, and its even Q samples leave the delay
line as +32767, 0, -32768 and 0 repeated.

The negated samples are then mapped, scrambled and given character replacement
in DATA as any other samples. The scrambler history runs on across a change of
the setting, with no new ILAS and no event, so a self-synchronous descrambler
recovers every sample, the first ones under the new setting included. Because
the history carries the change on, the scrambled octets after a change differ
from those of the other setting even where the samples are 0. Check them
against the sent words scrambled with one continuous history, or after
descrambling. With SCR = 0, octet 3 is compared with octet 3 of the previous
frame as that frame was sent, under the setting that applied to it. Control
characters, CGS and ILAS are not affected. The inversion changes no latency: a
frame leaves in the same cycle with the bit at 0 or 1, and the latency stays
15 cycles (section Latency).

While ``CHn_INV`` is 0 in the shadow, the Q lane of channel n is that of a
block without spectral inversion, cycle for cycle, whatever the other
channel's bit, and the I lanes always are. So while both shadow bits are 0,
every transmit port and every other output is that of a block without spectral
inversion, cycle for cycle, apart from CTRL bits 6 and 7 in ``apb_prdata``,
which read back as written.

A configuration load that changes ``CHn_INV`` in cycle e, the cycle in which
the shadow register is loaded, takes effect at a word boundary. The Q lane of
channel n sends DATA words under the old setting up to cycle e + 2 and under
the new one from cycle e + 3. The delay line's output of cycle c leaves the
ports in cycle c + 3, so samples already in the delay line are negated as they
leave, whatever the delay. Both samples of a word are always sent under the
same setting, and the I lanes never change. The switch is not tied to the LMFC
or to a multiframe, so cycle e + 3 can carry any frame of a multiframe, the
last one included, and the link stays in DATA. A link in OFF, CGS or ILAS
shows no change, and its first DATA word is sent under the setting in effect.

The cycle e is not visible at the ports, but these bounds are:

* every DATA word that leaves before the edge that completes the UPDATE write
  is sent under the old setting
* every DATA word that leaves after the start of the setup cycle of a later
  read of UPDATE that returns BUSY 0 is sent under the new setting
* between the two, the setting changes exactly once

The cycle itself can be seen when the same load also changes the enable of the
other link. ``LINKm_EN`` rising or falling in cycle e gives /K/ or zeros on
that link from cycle e + 3 (section States), the cycle of the first word under
the new setting. A load that changes both bits switches transmit lanes 1 and 3
in the same cycle. If the load also changes ``DELAYn``, the samples follow the
new d exactly from cycle e + 10 at the ports, the seventh cycle after the load
at the delay line's output (section Delay line). In cycles e + 3 to e + 9 the
Q samples are the unspecified delay-line outputs, each negated by the new
setting, so each is 0 or sat16(-y[k]) for some k.

The bits are fields of CTRL, in byte 0 with the enables. They are staged,
loaded by UPDATE and refused with ``apb_pslverr`` while BUSY is 1 like every
other field. A CTRL write with ``apb_pstrb[0]`` at 0 leaves them as they are,
and they read back as written. Bits [31:8] of CTRL stay reserved.

The automatic load after each reset loads the bits again. After a core reset
the shadow bits are 0 until that load, but no link reaches DATA before it,
because LMFC valid waits for the load (section LMFC valid). So every DATA word
after a core reset is sent under the staged setting, without a software write.
An APB reset returns the staged bits to 0. The core keeps its shadow bits, and
the Q lanes go on in DATA under the old setting until the automatic load
brings 0, without a restart of the links. A load that was in progress at the
reset may first bring the values staged before it. Every DATA word that leaves
after the start of the setup cycle of the first read of UPDATE that returns
BUSY 0 after the reset is sent uninverted. A receive reset changes neither the
staged nor the shadow bits. The Q lanes go on in DATA through the receive
restart, and the samples after the new release are sent under the same
setting. SYSREF has no effect on the bits. A SYSREF on the LMFC edges leaves
the links in DATA, and one that moves the LMFC restarts them. In both cases
the inversion goes on as it was. A load and a SYSREF alignment in the same
cycle both take effect.

The ID register is the same in blocks with and without spectral inversion. In
a block without it, CTRL bits 6 and 7 are reserved, so they read 0 and ignore
writes. To tell the two apart, write CTRL with bit 6 at 1 while BUSY is 0,
read it back, and write CTRL back before the next UPDATE. A core reset in
between would load the probe value, since the automatic load carries the
staged values. Software written for a block without spectral inversion must
write CTRL bits 6 and 7 as 0, since this block acts on them.

Disabled channel
~~~~~~~~~~~~~~~~

While ``CTRL.CHn_EN`` is 0, the channel's sine and cosine, mixer outputs and
halfband outputs are 0, and its halfband history is cleared. When the channel
is enabled again, its outputs follow the formulas above with x[m] = 0 for
every sample that entered while the channel was disabled. Its accumulator runs
on throughout, so its phase keeps the SYSREF alignment.

A load in cycle e that clears CHn_EN makes the halfband outputs 0 from the
first output of the frame read in cycle e - 7. A load that sets it lets the
frames read from cycle e - 2 on enter as x[m].

Worked example
~~~~~~~~~~~~~~

With FTW = 0 and POFF = 0, p = 0, so sine = Q[0] = 6 and cosine = Q[255] =
2047. A frame with I = 16384 and Q = 0 gives yI = 16376 and yQ = 48. With
15 taps and all other frames 0, the I even outputs e[m] to e[m + 7] are -54,
563, -2260, 9940, 9940, -2260, 563 and -54, and o[m + 3] = 16376. All other I
outputs are 0.

Transmit link
-------------

Each transmit link has two lanes. Link 0 drives lanes 0 and 1, and link 1
drives lanes 2 and 3. Within a link, the lane for I has lane number (LID) 0
and the lane for Q has LID 1.

States
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Output on both lanes of the link
   * - core reset
     - data 0, ``charisk`` 0
   * - OFF, while ``CTRL.LINKn_EN`` is 0
     - data 0, ``charisk`` 0
   * - CGS
     - /K/ in every octet, ``charisk`` 1111
   * - ILAS
     - four multiframes of ILAS, as below
   * - DATA
     - samples, scrambled if SCR is 1, with character insertion

A disabled link is in OFF, whatever else holds. An enabled link is in CGS
after a core reset, when it leaves OFF, while LMFC valid is clear, and while
its ``tx_sync_n`` bit, after the synchronizer, is low. Each entry into CGS
starts the count of /K/ frames again. A link leaves CGS for ILAS at a
multiframe boundary at the ports, a cycle b = c0 + 2 + m K, once all of these
hold:

* ``tx_sync_n`` for the link was sampled high at the edge b - 4
* LMFC valid is set in cycle b - 3
* the link is enabled
* the link has sent /K/ for at least K frames before b

After the SYSREF that sets LMFC valid, the first ILAS therefore starts at
c0 + 2 + K at the earliest.

A low ``tx_sync_n`` while the link is already in CGS keeps it there but does
not restart its count of /K/ frames. A low sample at an edge after b - 4 sends
the link back to CGS with the port timing below, so the first ILAS frames may
still leave before the /K/.

The ports react to a change inside the core as follows:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Ports
   * - ``LINKn_EN`` falls in cycle e
     - zeros from cycle e + 3
   * - ``LINKn_EN`` rises in cycle e
     - /K/ from cycle e + 3
   * - LMFC valid clears in cycle e
     - /K/ from cycle e + 3
   * - ``tx_sync_n[n]`` first sampled low at core edge e
     - /K/ from cycle e + 4

A change of an enable takes effect in the cycle in which the shadow register
is loaded. ``tx_sync_n`` passes a two-flop synchronizer, so a change that
coincides with a sampling edge may act one cycle later, and a change that
coincides with the edge b - 4 may act at that boundary or at the next one. A
low level that lasts at least two core cycles is always seen.

The ILAS lasts four multiframes, so DATA starts at b + 4 K. A link leaves ILAS
or DATA for CGS when any condition for CGS holds. It raises the event
TXn_RESYNC when it leaves DATA while it is enabled and its synchronized
``tx_sync_n`` bit is low, even if LMFC valid clears in the same cycle. Leaving
ILAS raises no event. ``STATUS.TXn_DATA`` is 1 while the link is in DATA.

The link's frame counter is 0 in the cycles c0 + m K and the ports follow it
two cycles later. A SYSREF that moves the LMFC therefore cuts the multiframe
in progress at the ports short, as given in the section LMFC valid.

The DAC must not report errors by short SYNC~ pulses, because every low level
on ``tx_sync_n`` that the synchronizer sees makes the link resynchronize.

ILAS
~~~~

In ILAS multiframe i (0 to 3), octet j (0 to 4K - 1) of the multiframe is the
data value j mod 256 with ``charisk`` 0, except these:

* octet 0 is /R/
* octet 4K - 1 is /A/
* in multiframe 1, octet 1 is /Q/, and octets 2 to 15 are the 14
  configuration octets below

Octet j sits in frame j div 4 of the multiframe, at octet position j mod 4 of
that lane word. ILAS is not scrambled. The configuration octets are:

.. list-table::
   :header-rows: 1
   :widths: 8 8 54 30

   * - Octet
     - j
     - Bits
     - Value at K = 32, SCR = 1
   * - 0
     - 2
     - DID [7:0] = 0
     - 0x00
   * - 1
     - 3
     - ADJCNT [7:4] = 0, BID [3:0] = 0
     - 0x00
   * - 2
     - 4
     - [7] = 0, ADJDIR [6] = 0, PHADJ [5] = 0, LID [4:0]
     - 0x00 (LID 0), 0x01 (LID 1)
   * - 3
     - 5
     - SCR [7], [6:5] = 0, L-1 [4:0] = 1
     - 0x81 (0x01 with SCR = 0)
   * - 4
     - 6
     - F-1 [7:0] = 3
     - 0x03
   * - 5
     - 7
     - [7:5] = 0, K-1 [4:0]
     - 0x1F
   * - 6
     - 8
     - M-1 [7:0] = 1
     - 0x01
   * - 7
     - 9
     - CS [7:6] = 0, [5] = 0, N-1 [4:0] = 15
     - 0x0F
   * - 8
     - 10
     - SUBCLASSV [7:5] = 1, N'-1 [4:0] = 15
     - 0x2F
   * - 9
     - 11
     - JESDV [7:5] = 1, S-1 [4:0] = 1
     - 0x21
   * - 10
     - 12
     - HD [7] = 0, [6:5] = 0, CF [4:0] = 0
     - 0x00
   * - 11
     - 13
     - RES1 = 0
     - 0x00
   * - 12
     - 14
     - RES2 = 0
     - 0x00
   * - 13
     - 15
     - FCHK
     - 0x46 (LID 0), 0x47 (LID 1)

FCHK is the sum of the field values DID, BID, ADJCNT, LID, PHADJ, ADJDIR,
L-1, SCR, F-1, K-1, M-1, N-1, CS, N'-1, SUBCLASSV, S-1, JESDV, CF and HD,
mod 256. With the fixed fields this is (38 + LID + SCR + K - 1) mod 256.
SCR and K-1 are the shadow values in effect.

DATA
~~~~

Each lane word carries two samples of its converter from the delay line
output. Octets 0 and 1 hold the even sample z[2n] and octets 2 and 3 the odd
sample z[2n + 1], each high octet first. So the word before scrambling is
{z[2n + 1][7:0], z[2n + 1][15:8], z[2n][7:0], z[2n][15:8]} in bits [31:0].

Scrambler
  With SCR = 1, each lane is scrambled with 1 + x^14 + x^15. The bit stream
  runs from octet 0 bit 7 first to octet 3 bit 0 last, and

    s[n] = d[n] xor s[n - 14] xor s[n - 15].

  The history is all zero at the first DATA octet, and only DATA octets enter
  it. With SCR = 0, octets are sent as they are. A change of SCR in DATA needs
  no new ILAS. After a load in cycle e that changes SCR in DATA, the word that
  leaves in cycle e + 1 is scrambled under the old setting and given the
  character insertion of the new setting, and from cycle e + 2 both follow the
  new setting. After a change from 1 to 0, octet 3 of the word in cycle e + 2,
  the first that is not scrambled, is compared with octet 3 of the word in
  cycle e + 1 as scrambled. The history is kept in every DATA frame whatever
  SCR is, so after a change to 1 the lane is scrambled as if SCR had been 1
  since the first DATA frame.

Character insertion
  Only octet 3, the last octet of the frame, can be replaced:

  * SCR = 1: a scrambled octet 3 of 0xFC in a frame that is not the last of
    its multiframe is sent as /F/, and a scrambled octet 3 of 0x7C in the last
    frame of a multiframe is sent as /A/. The value stays the same and only
    ``charisk[3]`` is set. The scrambler history keeps the scrambled value.
    This applies from the first DATA frame on.
  * SCR = 0: when octet 3 equals octet 3 (the data value) of the previous
    frame, it is sent as /A/ in the last frame of a multiframe, even if the
    previous frame's octet 3 was itself replaced. In any other frame it is
    sent as /F/, unless the previous frame's octet 3 was replaced. The first
    DATA frame is never replaced.

The last frame of a multiframe is the one that leaves in a cycle
c0 + 2 + m K + K - 1.

Latency
-------

The latency L of a frame is the number of core cycles from the cycle in which
its read address is applied to the lane buffers to the first cycle in which a
transmit port register holds an octet that depends on that frame, at a delay
setting of 0. Frame n after the release is read in cycle r + n, so its first
dependent octet leaves in cycle r + n + L.

L is 15 cycles. This figure is derived as the sum of the unit latencies in
the package ``duc_pkg``, and the testbench measures it in every run:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Constant
     - Stage
     - Cycles
   * - ``UNMAP_LATENCY``
     - buffer read, capture register, unmap
     - 3
   * - ``MIXER_LATENCY``
     - mixer
     - 2
   * - ``HB_LATENCY``
     - halfband
     - 3
   * - ``DELAY_LATENCY``
     - delay line at d = 0
     - 4
   * - ``TX_LATENCY``
     - transmit lane up to its port register
     - 3
   * - total
     -
     - 15

The first dependent octets are octets 0 and 1 of the word, which carry e[m]
and with it the term G[0] x x[m]. L must be at most 32, and the same for every
frame after every SYSREF, restart and reset.

To measure L, the testbench predicts r from the release rule, sends a frame
that differs from its neighbours (for example the impulse of the worked
example in frame 4K + 10, after the ILAS), and finds the first transmit word
that differs from the prediction without that frame. The testbench fails a run in
which any measured latency differs from the first one measured in that run.

At a delay setting d, sample y[j] leaves as z[j + d]. The even sample e[m]
then leaves floor(d/2) cycles later than at d = 0, in octets 0 and 1 when d is
even and in octets 2 and 3 of the same word when d is odd.

Registers
---------

Access
~~~~~~

The register file is an APB4 slave with a 12-bit byte address and 32-bit word
registers. Once out of reset, ``apb_pready`` is always 1, so every transfer
takes a setup cycle and one access cycle.

* The read data and ``apb_pslverr`` of a transfer are decided from the
  register state in the cycle before the cycle in which the transfer
  completes, which is the setup cycle while ``apb_pready`` is 1.
* A write takes effect at the edge that completes the access cycle, and only
  if its ``apb_pslverr`` is 0. It changes only the bytes whose ``apb_pstrb``
  bit is 1. A write with ``apb_pstrb`` at 0 completes like any other write
  and changes nothing. A read ignores ``apb_pstrb``.
* ``apb_pslverr`` is 1 for an unmapped address (0x034 to 0xFFC), for an
  address whose bits [1:0] are not 0, and for a write to a configuration
  register (CTRL, LINK_CFG, NCO0_FTW, NCO0_POFF, NCO1_FTW, NCO1_POFF, DELAY0,
  DELAY1) or to UPDATE while ``UPDATE.BUSY`` is 1, whatever the written data
  and strobes. Such a write is ignored, and such a read returns 0.
* Reads of every mapped register, and writes to IRQ_STATUS and IRQ_ENABLE,
  are accepted whatever BUSY is.
* A write to a read-only register or bit, or to a reserved bit, is ignored
  without an error. Reserved bits read 0.
* ``apb_prdata`` is 0 in every write transfer. ``apb_prdata`` and
  ``apb_pslverr`` change only at the edge that ends a setup cycle, and keep
  their values between transfers.

Each RW field reads back as it was last written, apart from K_MINUS_1, which
reads back as stored, and UPDATE.REQ, which reads 0. RBD and DELAY read back as
written, also above the limits with which the core uses them.

The reset values below are those of an APB reset. A core reset or a receive
reset resets no register of the register file. After a core reset
``UPDATE.BUSY`` rises for the automatic load, STATUS shows the core's new state
once it has been sampled (section Status and interrupts), and IRQ_STATUS takes
the events that either reset causes.

Map
~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4455_4301
     - device identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000_003F
     - channel, link, receive and scrambler enables, spectral inversion
   * - 0x008
     - LINK_CFG
     - RW
     - 0x0000_001F
     - K and RBD
   * - 0x00C
     - NCO0_FTW
     - RW
     - 0
     - channel 0 frequency tuning word
   * - 0x010
     - NCO0_POFF
     - RW
     - 0
     - channel 0 phase offset
   * - 0x014
     - NCO1_FTW
     - RW
     - 0
     - channel 1 frequency tuning word
   * - 0x018
     - NCO1_POFF
     - RW
     - 0
     - channel 1 phase offset
   * - 0x01C
     - DELAY0
     - RW
     - 0
     - channel 0 delay
   * - 0x020
     - DELAY1
     - RW
     - 0
     - channel 1 delay
   * - 0x024
     - UPDATE
     - RW
     - 0x0000_0002
     - shadow load request and busy flag
   * - 0x028
     - STATUS
     - RO
     - 0 until sampled
     - core state
   * - 0x02C
     - IRQ_STATUS
     - RW1C
     - 0
     - latched events
   * - 0x030
     - IRQ_ENABLE
     - RW
     - 0
     - interrupt enables

Fields
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 10 46

   * - Register
     - Bits
     - Field
     - Reset
     - Function
   * - CTRL
     - 0
     - CH0_EN
     - 1
     - channel 0 enable
   * - CTRL
     - 1
     - CH1_EN
     - 1
     - channel 1 enable
   * - CTRL
     - 2
     - LINK0_EN
     - 1
     - transmit link 0 enable
   * - CTRL
     - 3
     - LINK1_EN
     - 1
     - transmit link 1 enable
   * - CTRL
     - 4
     - RX_EN
     - 1
     - receive link enable
   * - CTRL
     - 5
     - SCR
     - 1
     - scrambling on both transmit links
   * - CTRL
     - 6
     - CH0_INV
     - 0
     - spectral inversion of channel 0, 1 to negate its Q samples on
       transmit lane 1
   * - CTRL
     - 7
     - CH1_INV
     - 0
     - spectral inversion of channel 1, 1 to negate its Q samples on
       transmit lane 3
   * - LINK_CFG
     - [4:0]
     - K_MINUS_1
     - 31
     - K - 1. A value below 4 is stored as 4.
   * - LINK_CFG
     - [12:8]
     - RBD
     - 0
     - release point within the multiframe, used as min(RBD, K - 1)
   * - NCOn_FTW
     - [31:0]
     - FTW
     - 0
     - added to the phase accumulator every cycle
   * - NCOn_POFF
     - [15:0]
     - POFF
     - 0
     - added to the phase as POFF x 2^16
   * - DELAYn
     - [9:0]
     - DELAY
     - 0
     - delay in output samples, values above 512 act as 512
   * - UPDATE
     - 0
     - REQ
     - 0
     - write 1 with ``apb_pstrb[0]`` at 1 to load every shadow register from
       the staging registers. Reads 0.
   * - UPDATE
     - 1
     - BUSY
     - 1
     - 1 while a load is pending or in progress, including the automatic
       load after each reset. Read only.
   * - STATUS
     - 0
     - LMFC_VALID
     - 0
     - LMFC valid
   * - STATUS
     - 1
     - RX_LINK_UP
     - 0
     - the receive link is releasing
   * - STATUS
     - 2
     - TX0_DATA
     - 0
     - link 0 is in DATA
   * - STATUS
     - 3
     - TX1_DATA
     - 0
     - link 1 is in DATA
   * - STATUS
     - 4
     - LANE0_CGS
     - 0
     - lane 0 has code group sync
   * - STATUS
     - 5
     - LANE1_CGS
     - 0
     - lane 1 has code group sync
   * - IRQ_STATUS, IRQ_ENABLE
     - 0
     - DRIFT0
     - 0
     - lane 0 buffer spacing changed by more than 2 entries
   * - IRQ_STATUS, IRQ_ENABLE
     - 1
     - DRIFT1
     - 0
     - the same for lane 1
   * - IRQ_STATUS, IRQ_ENABLE
     - 2
     - LANE_LOST0
     - 0
     - lane 0 lost its ready flag after the release
   * - IRQ_STATUS, IRQ_ENABLE
     - 3
     - LANE_LOST1
     - 0
     - the same for lane 1
   * - IRQ_STATUS, IRQ_ENABLE
     - 4
     - SYSREF_MOVED
     - 0
     - a SYSREF moved a valid LMFC
   * - IRQ_STATUS, IRQ_ENABLE
     - 5
     - TX0_RESYNC
     - 0
     - link 0 left DATA because ``tx_sync_n[0]`` went low
   * - IRQ_STATUS, IRQ_ENABLE
     - 6
     - TX1_RESYNC
     - 0
     - link 1 left DATA because ``tx_sync_n[1]`` went low

Configuration loads
~~~~~~~~~~~~~~~~~~~

The configuration registers are staging copies and hold the master copy of
the configuration. The core works from shadow copies, which a four-phase
request and acknowledge handshake loads all at once, in one core cycle. A load
is applied in full or not at all. Writing 1 to ``UPDATE.REQ`` starts a load.
The block also starts one by itself at the end of an APB reset and after every
core reset, so the core always gets the whole staged configuration again and
you write nothing after a reset.

``UPDATE.BUSY`` reads 1 while a load is pending or in progress. It rises in the
cycle after an UPDATE write that writes REQ as 1 with ``apb_pstrb[0]`` at 1, so
the next transfer already sees it, at the end of an APB reset, and when the
register file sees a core reset. It falls when the handshake is back at rest.
While ``core_clk`` is stopped or the core is in reset, a load waits and BUSY
stays 1. Configuration writes and every UPDATE write are refused while BUSY is
1, judged in the setup cycle. BUSY can rise in the access cycle of a write only
when the register file sees a core reset. That write is taken, and the
automatic load that follows the reset carries its value, because the load
request waits for the core to become active. So the staged values never change
while the core is taking a load. When BUSY reads 0 again, the shadows hold the
staged values.

With both clocks running, BUSY follows an UPDATE write or a reset as below.
The bounds count ``apb_pclk`` cycles at 50 MHz and ``core_clk`` cycles at
137.5 MHz from the edge that completes the write or from the rise of the reset
pin, and include one extra cycle at each synchronizer that the handshake
passes.

.. list-table::
   :header-rows: 1
   :widths: 16 30 32 22

   * - Cause
     - BUSY reads 1
     - BUSY reads 0 again at the latest
     - Simulated, worst of 300
   * - UPDATE write
     - from the next transfer
     - 9 ``apb_pclk`` cycles plus 11 ``core_clk`` cycles after the edge that
       completes the write (260 ns)
     - not simulated
   * - ``apb_presetn``
     - from the end of the reset, so in the first transfer
     - 13 ``apb_pclk`` cycles plus 11 ``core_clk`` cycles after
       ``apb_presetn`` rises (340 ns)
     - 279 ns
   * - ``core_rst_n``
     - at the latest from the fourth ``apb_pclk`` edge after ``core_rst_n``
       falls, and so from the fourth edge after it rises
     - 29 ``core_clk`` cycles plus 12 ``apb_pclk`` cycles after
       ``core_rst_n`` rises (451 ns)
     - 367 ns

After an UPDATE write the register file requests the load at the next
``apb_pclk`` edge, and after an APB reset at its fifth ``apb_pclk`` edge, once
it has seen the core active. The core synchronizes, confirms and loads the
request in six cycles, the acknowledge returns in three ``apb_pclk`` cycles,
the core drops it in three cycles and the register file sees it fall in three
more ``apb_pclk`` cycles. After a core reset the request waits for the core's
active flag, which rises at the 18th ``core_clk`` edge after ``core_rst_n``
rises and takes three ``apb_pclk`` cycles to be seen. The simulated figures
come from resets at drifting clock phases, in which the synchronizers never
add a cycle.

A load affects the core as follows. The load cycle e, the first cycle in
which the shadow registers hold the loaded values, is not visible at the
ports, but each effect is fixed relative to it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Effect of a changed value
   * - CHn_EN
     - As in the section Disabled channel.
   * - LINKn_EN
     - Disabled, the link goes to OFF and sends zero. Enabled again, it starts
       from CGS. The port timing is given in the section States.
   * - RX_EN
     - Cleared, the receive link restarts and stays down. Set, it starts from
       code group sync.
   * - SCR
     - Used by both links, also in DATA with the timing given in the section
       DATA, and announced in the next ILAS. Change it while the links are
       disabled or in CGS, since a change in DATA is not announced to the
       DACs.
   * - K_MINUS_1
     - Clears LMFC valid in the load cycle and is used from the cycle after
       it, so the links restart after the next SYSREF (section LMFC valid).
   * - RBD
     - Used from the next release.
   * - FTW
     - The step from cycle e to e + 1 is the new FTW. The next SYSREF
       restarts the accumulator at 0 in its c0 and has no other effect.
   * - POFF
     - Applies from the frame read in cycle e - 1.
   * - CHn_INV
     - The Q lane of the channel follows the new value from the third cycle
       after the load, also in DATA and without a restart. The section
       Spectral inversion gives the bounds that the ports show.
   * - DELAY
     - As in the section Delay line.

After a core reset the shadows hold the reset values until the automatic load
brings the staged values. A load that was in progress when the core was reset
completes after the reset ends, and the automatic load follows it. After an APB
reset the staging registers hold their reset values, and the core keeps its
shadows until the automatic load brings those reset values. A K other than 32
then clears LMFC valid, as any load that changes K does.

Status and interrupts
~~~~~~~~~~~~~~~~~~~~~

STATUS is a sample of the core's state, renewed continuously through a second
handshake. While the core is out of reset and active, STATUS shows a state of
the core no older than 24 ``apb_pclk`` cycles. After an APB reset it reads 0
until the first sample arrives. From the fall of ``core_rst_n`` STATUS keeps
the last sample taken before the core reset. The first sample after it is
taken at the 19th ``core_clk`` edge after ``core_rst_n`` rises and reaches
STATUS within 7 ``apb_pclk`` cycles after that edge. It shows LMFC_VALID,
RX_LINK_UP, TX0_DATA and TX1_DATA at 0, and the LANEn_CGS bits as the lanes
show them then.

Each event is a one-cycle pulse in the core, which crosses to the APB side as
a toggle and sets its bit in IRQ_STATUS within 6 ``apb_pclk`` cycles. A bit
stays set until software writes 1 to it with ``apb_pstrb[0]`` at 1. Writing 0
has no effect. ``apb_irq`` is a register that holds the OR of IRQ_STATUS AND
IRQ_ENABLE of the previous cycle.

Events are lost in these cases:

* An event raised less than 3 ``apb_pclk`` cycles before ``core_rst_n`` falls
  may be dropped.
* An event raised in the first 16 core cycles after a core reset ends, that is
  before the 18th ``core_clk`` edge after ``core_rst_n`` rises, is dropped. One
  raised in the two cycles after that may be dropped.
* An event raised while the register file is in reset, or before the third
  ``apb_pclk`` edge after ``apb_presetn`` rises, is dropped.
* Two events of one kind raised less than 3 core cycles apart can cancel in
  the toggle, so both may be lost. The block never raises two events of one
  kind less than K cycles apart.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - In its own domain
     - What the other domains see
   * - ``core_rst_n``
     - All core state is reset: LMFC not valid, shadows at reset values until
       the automatic load, accumulators 0, delay-line contents read as 0 until
       rewritten, receive link in a restart. The transmit lanes send zero
       during the reset and /K/ after it, as given in the section Clocks and
       resets. ``rx_sync_n`` is low. LMFC valid cannot be set before the
       automatic load has completed, as given in the section LMFC valid.
     - The lane enables fall and stay low for at least K cycles, so both lane
       receivers return to counting, stop writing and drop ready and code
       group sync. The register file keeps its staged values and raises no
       event, and events raised shortly before or just after the reset can be
       dropped, as given in the section Status and interrupts. STATUS keeps
       its last sample from before the reset until the first sample after it,
       as given in that section. BUSY rises and the register file loads the
       staged values again once the core is active, as given in the section
       Configuration loads. A load that was in progress completes after the
       reset ends, with the staged values, and the automatic load follows it.
   * - ``rx_rst_n``
     - The lane receivers return to counting, writes stop, and ready, code
       group sync and the write pointers are reset. Words at the ports are
       ignored as given in the section Clocks and resets. The lane buffers'
       write inputs change only at ``rx_clk`` edges, also when ``rx_rst_n``
       falls, so that a write at the reset lands at the entry that the lane
       was writing and never at one that the core still reads.
     - The core sees ready and code group sync drop after its two-flop
       synchronizers. If ``rx_sync_n`` was high, it goes low at the third
       ``core_clk`` edge after ``rx_rst_n`` falls, or at the fourth if a
       synchronizer takes one more cycle, and the receive link restarts,
       which holds the lane enables low for at least K cycles. A link that
       had not raised ``rx_sync_n`` stays in its state and does not restart
       for the reset. If the link was releasing, LANE_LOST0 and LANE_LOST1
       are raised, or only one of them if the two synchronizers see the drop
       in different cycles, and no drift is reported for the pointer reset.
       The transmit links go on, and send the zeros that unmap then sends.
   * - ``apb_presetn``
     - Every register returns to its reset value, IRQ_STATUS and IRQ_ENABLE
       are cleared, ``apb_irq`` is low and ``apb_pready`` is low until the
       third edge after the reset. BUSY reads 1 until the automatic load of
       the reset values has completed.
     - The core runs on with its shadows until the automatic load brings the
       reset values. Each changed field then acts as in the section
       Configuration loads, so a K other than 32 clears LMFC valid and the
       links wait for a SYSREF. An SCR of 0 returns to 1 at once, also in
       DATA, where the DACs are not told, so restart the links after such a
       reset. A load in progress is either completed with
       the values staged before the reset or dropped, never applied in part.
       Events raised while the register file is in reset, or before the third
       ``apb_pclk`` edge after ``apb_presetn`` rises, are dropped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A configuration write while a shadow load is in progress
     - Refused with ``apb_pslverr``. BUSY is judged in the transfer's setup
       cycle, so a write whose setup cycle sees BUSY at 1 is refused even if
       BUSY falls in its access cycle.
   * - A configuration or UPDATE write whose setup cycle sees BUSY at 0
       while BUSY rises in its access cycle
     - Taken. This happens only when the register file sees a core reset in
       that cycle, and the automatic load that follows carries the written
       value. An UPDATE write with REQ at 1 merges with that load.
   * - A read of a configuration register during a load
     - Returns the staged value, which is the value being loaded.
   * - A read of UPDATE, STATUS, ID, IRQ_STATUS or IRQ_ENABLE, or a write to
       IRQ_STATUS or IRQ_ENABLE, while BUSY is 1
     - Accepted as at any other time.
   * - A read of STATUS during a load
     - Returns the last sample, which may be from before the load.
   * - An UPDATE write while BUSY is 1
     - Refused with ``apb_pslverr``, also when it writes REQ as 0. No second
       load is made.
   * - An event and a W1C of the same bit in the same cycle
     - The event wins and the bit stays set.
   * - An event and a read of IRQ_STATUS in the same cycle
     - The read shows the bit as it stood in the setup cycle. A later read
       shows the event.
   * - Events of different kinds in the same cycle
     - Each sets its own bit of IRQ_STATUS.
   * - An event and a write to IRQ_ENABLE in the same cycle
     - Both take effect. ``apb_irq`` follows the new IRQ_STATUS and
       IRQ_ENABLE one cycle later.
   * - A write to ID or STATUS, or to a reserved bit of any register
     - Ignored without an error. The written register's other bits are
       taken as usual, and BUSY refuses a configuration or UPDATE write as
       above.
   * - A read or write at an unmapped address, or at an address whose bits
       [1:0] are not 0
     - ``apb_pslverr`` at 1. A write is ignored and a read returns 0.
   * - A write with ``apb_pstrb`` at 0, or an UPDATE write with
       ``apb_pstrb[0]`` at 0
     - Completes without an error unless BUSY refuses it, and changes
       nothing. Such an UPDATE write starts no load.
   * - A delay SRAM read and write of the same entry
     - Never happens. The read of an entry comes at least one cycle after its
       write, and an assertion checks it.
   * - A lane buffer read and write of the same entry
     - Kept apart by the release rule. A drift of more than 2 entries is
       flagged and restarts the link before a wrong frame leaves.
   * - SYSREF on an LMFC edge during the release, the ILAS or DATA
     - The accumulators restart at 0 in c0, whatever they held. Nothing else
       changes, and the release, the ILAS and the data go on.
   * - SYSREF off the LMFC edges during the release, the ILAS or DATA
     - The LMFC and the accumulators realign, SYSREF_MOVED is raised, LMFC
       valid is clear for K - 1 cycles, the receive link restarts and both
       transmit links return to CGS, each after one short multiframe at the
       ports. Both links then restart on the new alignment.
   * - SYSREF while the core is in reset, or in the first cycles after
     - Ignored. The earliest edge that counts is sampled high at the fifth
       edge after ``core_rst_n`` rises, after a low sample at the fourth, as
       given in the section Clocks and resets. A ``sysref`` that stays high
       across the reset must fall and rise again.
   * - SYSREF after a core reset, before the automatic load has completed
     - The LMFC count and the accumulators align, LMFC valid stays clear and
       the links stay down. The next SYSREF after the load sets LMFC valid.
       The section LMFC valid gives the edges up to which LMFC valid surely
       stays clear.
   * - A configuration or UPDATE write after a reset, before the automatic
       load has completed
     - Refused with ``apb_pslverr``, since BUSY is 1.
   * - A configuration load that changes K
     - LMFC valid is cleared, the receive link restarts and both transmit
       links go to CGS. They wait for a SYSREF, which aligns without
       SYSREF_MOVED.
   * - A load that changes K and a SYSREF alignment in the same cycle, or
       one cycle before or after it
     - As given in the section LMFC valid. In the same cycle the load wins,
       and LMFC valid stays clear until the next SYSREF.
   * - A load that leaves K unchanged and a SYSREF alignment in the same
       cycle
     - Both take effect. The SYSREF acts as in the section LMFC valid, and
       each changed field as in the section Configuration loads, so the step
       from c0 to c0 + 1 is the new FTW.
   * - A configuration load that changes FTW, followed by a SYSREF
     - The accumulators restart at 0 in the SYSREF's c0. The links go on and
       no event is raised.
   * - ``tx_sync_n`` low while the link is disabled
     - Ignored. The link stays in OFF.
   * - ``tx_sync_n`` low during CGS
     - The link stays in CGS. Its count of /K/ frames goes on.
   * - ``tx_sync_n`` low during ILAS
     - The link returns to CGS. No event.
   * - ``tx_sync_n`` low during DATA
     - The link returns to CGS and raises TXn_RESYNC.
   * - ``tx_sync_n`` low during DATA in the cycle in which LINKn_EN falls
     - The link goes to OFF. No event.
   * - A lane loss and a drift seen in the same cycle
     - Only LANE_LOSTn is raised. In general only the cause seen first is
       reported, and the link restarts once.
   * - A ``core_clk`` edge within 1.5 ns of t_R
     - The release may move one release point either way, as given in the
       section Release rule. Outside this window the release is exact.
   * - Two events of one kind less than 3 core cycles apart
     - Both may be lost. The block never raises them so close.
   * - A core reset during a shadow load, or an UPDATE write that meets a
       core reset
     - The load completes after the reset ends, with the staged values, and
       the automatic load follows it or takes its place. BUSY stays 1 until
       both are done.
   * - An APB reset during a shadow load
     - The load completes in full or not at all. The automatic load then
       brings the reset values.
   * - An APB transfer in its access phase when ``apb_presetn`` falls
     - ``apb_pready`` falls at once and the transfer waits. It completes after
       the reset, judged on the state after the reset, as given in the
       section Clocks and resets.
   * - A core reset and an APB reset that overlap
     - One automatic load follows, once both have ended and the core is
       active. It brings the APB reset values, and BUSY stays 1 until it is
       done.
   * - A receive reset while the link is releasing
     - The receive link restarts and LANE_LOSTn is raised, as given in the
       section Resets of one domain. The transmit links go on.

Test mode and scan
------------------

In functional use ``test_mode`` and ``scan_en`` are 0, ``scan_in`` is ignored
and ``scan_out`` is 0. In shift mode both are 1, the tester drives all three
clocks at 25 MHz, every clock gate is open and the reset pins act directly,
without the synchronizers, so they must be held high during shift. There are
eight chains from ``scan_in[i]`` to ``scan_out[i]``, shifted on rising edges:
chains 0 to 5 in ``core_clk``, chain 6 in ``rx_clk`` and chain 7 in
``apb_pclk``. Their lengths are fixed when the chains are stitched after
placement.
