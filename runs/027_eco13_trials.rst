Release 1.3 ECO trials on release 1.2's final database
=======================================================

Release 1.3 mends four faults of release 1.2's RTL. The trials built release
1.3's ECO stage on release 1.2's final database of run 026, in a working
build at 8 threads and seed 42, with the RTL and bench of the release (the
patches 30 and 40 of ``eco/``).

RTL and bench
-------------

The bench tests of ``+test=k`` and ``+test=drift`` were written from the
interface specification apart from the RTL. On release 1.2's RTL they failed
as due, among them::

  BENCH ERROR SCR 0, K 5: lane 0 in cycle 5617, frame 4 of its multiframe, sends 00000000 flags 0000 after a frame sent with flag 1, expected 7c000000 flags 1000
  BENCH ERROR K 32 to 5 in CGS, load b + 5: lane 0 sends 0302011c flags 0001 in cycle 6379, e + 3
  BENCH ERROR K 32 to 22 in ILAS, load at frame 25: lane 0 sends 7c666564 flags 1000 in cycle 9583, e + 2
  BENCH ERROR K 12 to 6, load r + 23: link 0 sends samples 0000e7ff 00005800 in cycle 11462, e + 272
  BENCH ERROR lane skew of 192 frames: IRQ_STATUS 00000003 after the restart, expected 00000001

On the first mended RTL they found one more fault: a SYSREF that moved a
valid LMFC with its alignment at the edge of a K change recorded the move
one cycle after the load had cleared LMFC valid, so the restore that the
move scheduled set LMFC valid again at the next multiframe end, without a
SYSREF. The move is now not recorded when a load that changes K lands at the
same edge. With that, all twelve bench runs pass (17 of 17 items).

Patch
-----

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Trial
     - Result
     - Cause and fix
   * - 1
     - The patch session did not end in the fanout step.
     - Each lane buffer write register's RESET_B was tied through the one
       release tie net of the same function (``u_apb_regs/_0805_``), which
       then had 99 loads; the buffering loop does not end above 64 loads.
       The step now stops on such a net.
   * - 2
     - ``eco_patch: u_apb_regs/_0805_ has 99 loads, 98 of them new``
     - A tied pin now gets a tie cell of its own, as the flow gives it.
   * - 3
     - Patch routed with 0 markers; judge setup +0.103 ns, hold +0.021 ns
       and 4 slew misses; the repair resized one cell and buffered five
       release nets for their fanout.
     - Those nets are scan enables that sign-off passes. The repair now
       holds every release cell at its size and every release net
       unbuffered.
   * - 4
     - Repair of trial 3's patch: setup +0.103 ns, hold +0.072 ns, 0 slew
       misses. Sign-off: equiv failed (28 of 3,953 registers' next states
       differ: the lanes' octet 3 and ``buf_write_en``), gatesim failed on
       the final netlist (lane 1 sent ``20bcbcbc`` with flags 7 in CGS).
     - The patch was made against release 1.2's synthesized netlist, but
       release 1.2's database holds release 1.1's names and functions
       outside the cones its ECO copied, so nets that the patch reused by
       name or cone carried other functions. The patch is now made against
       release 1.2's final netlist, the database's own, with the cones
       hashed through buffers and delay cells, scan flops taken as the
       flops they replaced, and the spare cells left alone.
   * - 5
     - 72 registers only in the new netlist, 70 only in the release; one
       lane buffer data register was not kept by name.
     - Repair had sized that register to drive 2; a register's family is
       now compared without the drive. Stopped before the patch.
   * - 6
     - 98 registers kept by name, 69 paired by proof (the non-inverting
       lanes' frame registers, which synthesis named ``frame_sent``, merged
       ILAS constants and ``k_load``), 2 new, 0 removed; 174 changed pins,
       eight of them the scan outputs.
     - The scan outputs are driven by the layout and only declared in the
       RTL; the patch now leaves them alone. Stopped before the patch.
   * - 7
     - Trial 6's patch without the ports: 329 cells copied, 39 fanout
       buffers, 293 cells swept, 0 router markers, trunks unchanged; judge
       setup +0.103 ns, hold +0.029 ns; repair added 9 delay cells and
       resized nothing; after it setup +0.103 ns, hold +0.074 ns.
     - Sign-off passed every check but two. Record had no release 1.3 rows
       yet. Faults passed 6 of 7: the buffer_reset fault looked for text
       that the passing check prints too, and now looks for the failing
       line; run again, faults passed 7 of 7. The project's scripts passed
       on its final database: trunk report, write port check, floorplan
       (31 of 31), cell count, scan shift, four-state run, transitions and
       the release window at every corner.

Release 1.2's ECO patch, made again with each version of the patch script,
equals run 026's byte for byte.

Trial 7's figures: setup +0.103 ns at the slow corner, hold +0.079 ns at the
fast corner, 477 cells added, 293 removed, 0 resized or moved, 1,201 nets
routed again, coverage 99.84% of lines and 99.42% of branches, mutants 30 of
30 and 18 of 20.
