Release 1.3: clean run of commit 838dce0
=========================================

Run 028 is ``make signoff`` in a fresh clone with an empty ``build/``, at 8
threads and seed 42, with ``HOME`` set to an empty folder and
``SIGNOFF_ARGS=--record``, so that the sign-off command added release 1.3's
rows to runs/signoff.csv. The clone was made at commit 2437313 and ran ``make
eco-gds`` (release 1.1 and release 1.2) from 01:45; it was moved to 838dce0
before that stage reached release 1.2's ECO. The commits in between change
release 1.3's patch options, its sign-off configuration and the Makefile's
release 1.3 targets, none of release 1.1's or release 1.2's build inputs, so
every stage that the clone built ran on the inputs of 838dce0. ``make
signoff`` followed at 03:04 and ended at 04:01; ``make release-1.1-hashes``,
``make release-1.2-hashes``, ``make views``, ``make reports`` and ``make
view-timing`` followed in the same clone. The ECO trials of run 027 and CI ran
on the same machine meanwhile, so the times are longer than alone.

Releases 1.1 and 1.2
--------------------

Every database and netlist that runs 023 and 025 hashed came out bit for bit
the same (9 of 9 and 6 of 6, ``1_2_yosys.v`` included, since ``build/`` was no
link here).

ECO stage
---------

::

  functional_patch: 98 registers of a changed kind keep their release names
  functional_patch: 1838 endpoint pins differ in structure, 71 registers only in the changed netlist, 69 only in the release
  functional_patch: 1838 cones compared by proof, 166 not equal
  functional_patch: 2 new registers, 0 removed, 166 endpoint pins with a changed function, 0 with a changed clock
  eco_patch: 329 cells copied from the changed netlist, 0 tie cells
  eco_patch: 166 pins moved to new cones, 0 registers removed
  eco_patch: 39 buffers keep the patched nets within a fanout of 8
  eco_patch: 293 cells swept in all, listed in swept_cells.txt
  eco_patch: 350 spare cells of the start database kept
  eco_patch: 772 nets to route: new or with changed pins
  eco_patch: router: 0 markers
  eco_patch: trunks: 351 nets unchanged
  eco: before: worst setup 0.103 ns, worst hold 0.029 ns, 0 slew and 0 capacitance misses
  eco: 9 delay cells added for hold
  eco: 9 cells added, 0 cells resized or moved
  eco: after: worst setup 0.103 ns, worst hold 0.074 ns, 0 slew and 0 capacitance misses

The 98 tie cells of the write registers' resets are made as the reconnected
pins are, after the count of copied cells. The two new flops went into chain 1
(566 to 568). The patch and the final database equal trial 7's of run 027
(final database SHA-256 ``aadfbac6...``); ``runs/release_1_3.sha256`` holds
the hashes for ``make release-1.3-hashes``. runs/028_eco_cells.png shows the
copied cells, ties and buffers and the new and changed registers.

Sign-off
--------

::

  PASS  slack        39 of 39 items passed, 60 s
  PASS  frozen       6 of 6 items passed, 129 s
  PASS  bench        17 of 17 items passed, 282 s
  PASS  equiv        6 of 6 items passed, 407 s
  PASS  gatesim      24 of 24 items passed, 464 s
  PASS  mutants      2 of 2 items passed, 570 s
  PASS  drc          3 of 3 items passed, 1081 s
  PASS  faults       7 of 7 items passed, 147 s
  SIGNOFF PASS wrench_duc-r13: 30 passed; not applicable: lock, rebuilt, levels, record

``lock`` is not applicable in the clone, which has no locked limits beside
it, and ``record`` because this run wrote release 1.3's rows. The figures:
setup +0.103 ns (0.102624) at the slow corner on the delay line's SRAM read,
hold +0.079, +0.162 and +0.297 ns at the fast, typical and slow corners, 550.2
MS/s, latency 15 cycles in every run, coverage 99.84% of lines and 99.42% of
branches, mutants 30 of 30 and 18 of 20, 126.6 mW, IR drop 2.33 mV (0.19%)
on VDD and 1.21 mV (0.10%) on VSS, clock slew 61 ps at the pins. The frozen
figures: 477 cells added, 293 removed (each named under ``except``), 0 resized,
0 moved, 1,201 nets routed again.

Scripts
-------

All eleven checks of ``scripts/signoff_all.sh 1.3`` passed::

  frozen_except: signoff/wrench_duc_r13.toml lists the 293 swept cells
  cell_count: 31668 logic cells against 32000 planned (-1.0%)
  check_floorplan: 31 passed, 0 failed
  clock_transitions: clock nets, 6217 pins, worst 0.306 ns at clkbuf_leaf_136_core_clk_regs/A, limit 0.500 ns, 0 violations
  clock_transitions: data nets, 122219 pins, worst 0.772 ns at u_rx_lane0/buf_write_en$_DFF_PN0_/D, limit 0.900 ns, 0 violations
  scan_shift: chain lengths from build/flow/results/ihp-sg13g2/wrench_duc/r13/scan_chains.txt: 566 568 572 566 566 566 300 249
  buffer_write_check: 148 pins, 82 registers, 0 with an asynchronous clear
  release_window: PASS at every sign-off corner
  signoff_all: release 1.3, 11 passed, 0 failed

Trunk report
~~~~~~~~~~~~

The report walks all 351 nets that carry the trunk rule. The one that carries
an antenna diode, which earlier versions of the report left out::

  trunk_report: clknet_1_0_1_core_clk alone, length by layer and width, counted in the core_clk table
    pin    Metal4         0.400        0.960
    pin    Metal5         0.400        2.780
    rest   Metal4         0.400      326.940
    rest   Metal5         0.400      127.560
    total: pin access 3.740 um, rest 454.500 um

All trunks together hold 79,147 um off pin access (core_clk 69,617, rx_clk
6,349, apb_pclk 3,181), all on Metal4 and Metal5 at 0.40 um. On a scratch
copy of this final database with a 20 um Metal3 segment added to that net
(``tests/trunk_layer/add_metal3.tcl``) the report failed::

  trunk_report: FAIL  core_clk has 20.000 um of trunk off pin access that is not on Metal4 or Metal5 at the double width
  trunk_report: FAIL  core_clk has 1 trunk vias below Metal4 away from every pin of their net

Release window
~~~~~~~~~~~~~~

With the sign-off extraction, in ns from each clock's edge at its port:

.. list-table::
   :header-rows: 1
   :widths: 16 8 20 18 20 18

   * - Corner
     - Lane
     - ``rx_clk`` at ready
     - ready to stage 1
     - ``core_clk`` at stage 1
     - free core edges
   * - slow
     - 0 / 1
     - 1.104 to 1.308 / 1.103 to 1.307
     - 0.350 to 0.421 / 0.397 to 0.476
     - 2.128 to 2.514 / 2.165 to 2.556
     - -0.806 to -0.035 / -0.789 to -0.004
   * - typical
     - 0 / 1
     - 0.715 to 0.846 / 0.714 to 0.845
     - 0.218 to 0.263 / 0.246 to 0.294
     - 1.386 to 1.634 / 1.416 to 1.668
     - -0.542 to -0.054 / -0.543 to -0.050
   * - fast
     - 0 / 1
     - 0.506 to 0.597 / 0.506 to 0.597
     - 0.145 to 0.175 / 0.162 to 0.194
     - 0.979 to 1.151 / 1.005 to 1.181
     - -0.400 to -0.070 / -0.411 to -0.075

A core edge x ns after t_R sees ready for certain when x is at least the late
rx arrival plus the long path plus setup minus the early core arrival, and
misses it for certain when x is at most the early rx arrival plus the short
path minus the late core arrival minus hold. With the edges between the free
interval and t_R, whose outcome differs from the rule, the window reaches
0.806 ns before t_R at the slow corner (0.543 typical, 0.411 fast) and not
after it, inside the planned 1.5 ns on both sides. The same script, with its
limit narrowed to 0.7 ns, failed on release 1.2's database.

Not run
-------

The release window is measured, not constrained: the functional constraints
bound the ready path only by ``set_max_delay 3.6 -ignore_clock_latency``.
No gate-level run puts the receive reset inside the lane buffers' setup
window; the write port is held by the structural check only.
