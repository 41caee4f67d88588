Repair settings after the first sign-off
========================================

The first full sign-off (run 003) left hold misses at six memory inputs,
64 slow data pins in the delay lines, ten unbuffered scan ports and three
clock pins over the clock slew limit. The flow was changed for each, and the
changes were tried on the netlist of run 003 in a separate work area, from
placement through global routing. Detailed routing was not run in this trial.

Changes
-------

* The memory clock pins get 0.2 ns of hold uncertainty in the flow after the
  tree (flow/cts.tcl), 0.15 ns above the clocks, for the 0.12 ns that run 003
  lost at those pins between the flow's estimates and sign-off. Sign-off reads
  the constraints without it. The other endpoints keep a flow margin of
  0.08 ns (0.05 before).
* Slew and capacitance repair aim 30% and 20% below the limits in every
  repair pass, for the up to 30% more transition that extraction at maximum
  RC gave the delay-line nets in run 003.
* Each scan port gets a buffer at its pin once the chains are stitched
  (flow/scan_ports.tcl). The stitching reaches the ports after the flow's
  own port buffers are in place.
* Registers that the tree builder leaves on inner tree nets get a buffer of
  the leaf cell at the register (flow/clock_sinks.tcl). There were 15 in the
  tree of run 003, 19 in the trial and 23 in run 007.

First trial
-----------

With hold repaired after the tree as before, global routing ended at
-0.150 ns of setup slack at ``u_nco0/sine[9]``, against +0.073 ns in run 003.
The path held two ``sg13g2_dlygate4sd3_1`` cells (0.70 and 0.72 ns at the slow
corner) that the hold repair after the tree had put there:

.. code-block:: text

   0.131    7.605 ^ u_nco0/_0937_/Y (sg13g2_a21oi_1)
   0.698    8.303 ^ u_nco0/hold11183/X (sg13g2_dlygate4sd3_1)
   0.089    8.392 v u_nco0/_0938_/Y (sg13g2_nor3_1)
   0.721    9.113 v u_nco0/hold11184/X (sg13g2_dlygate4sd3_1)
           -0.385   slack (VIOLATED)     slow corner, global-route estimate

At global routing the same path had +0.883 ns of hold slack at the fast
corner. After the tree, with placement estimates, it had read +0.523 ns with
the two cells, because the capture register's clock arrived at 1.711 ns there
against 1.108 ns at global routing. The platform estimates clock wires at
2.49e-3 per um, about four times the resistance of Metal4, where the trunks
run, so the gated branches looked 0.6 ns late and the hold repair chased skew
that the routed tree does not have.

Second trial
------------

Hold repair was left to global routing, and the tree stage repaired setup
only (+0.128 ns). Global routing then repaired setup to +0.067 ns, but its hold
repair (979 endpoints, 16 minutes) and the slew pass after it left the flow's
own report at -0.20 ns (``5_global_route.rpt``), because the flow repairs setup
ahead of hold.

What the flow does now
----------------------

After the tree the clock wires are estimated on Metal4
(``set_wire_rc -clock -layer Metal4``), and setup and hold are repaired
there. Global routing repairs what is left, repairs slews with the margins,
and then repairs setup once more with buffer removal off, so that no hold
buffer is taken out. Run 007 takes the new RTL through this flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup after the tree (ns)
     - Setup at global routing (ns)
     - Hold at global routing (ns)
     - Overflow
   * - run 003
     - +0.02
     - +0.07
     - +0.05 (flow margin)
     - 0
   * - first trial
     - +0.094
     - -0.150
     - +0.080 (flow margin)
     - 0
   * - second trial
     - +0.128
     - -0.20
     - +0.080 (flow margin)
     - 0
