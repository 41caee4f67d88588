Make targets
============

The Makefile drives the reference model, the checks of CI, the flow and the
hand-off. Flow results go to ``build/flow``, sign-off results to
``build/signoff``, views to ``build/views`` and reports to ``build/reports``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make ci``
     - the checks of CI, as the README lists them
   * - ``make cases``
     - writes ``tests/cases/`` from the reference model
   * - ``make check-cases``
     - checks that ``tests/cases/`` equals a fresh generation
   * - ``make synth``, ``make floorplan``, ``make place``
     - the flow up to that stage
   * - ``make cts``, ``make route``
     - the clock tree, and global and detailed routing
   * - ``make trunk``
     - the trunk stage: the clock trunks routed again on Metal4 and Metal5 on
       the routed database, the other nets routed again around them, and the
       result checked with no net fixed
   * - ``make eco``
     - the ECO stage on the trunk stage's database, with its hold target
   * - ``make final``, ``make gds``
     - the final stage and the GDS
   * - ``make signoff``
     - release 1.3: the whole flow, both ECO stages, the sign-off command on
       ``signoff/wrench_duc_r13.toml`` and the project's scripts
   * - ``make signoff-1.2``
     - release 1.2: the whole flow, the ECO stage on release 1.1's final
       database, the sign-off command on ``signoff/wrench_duc_r12.toml`` and
       the project's scripts
   * - ``make signoff-1.1``
     - release 1.1: the whole flow, the sign-off command on
       ``signoff/wrench_duc.toml`` and the project's scripts
   * - ``make release-1.1-hashes``
     - compares release 1.1's databases and netlists with the hashes of its
       release run (``runs/release_1_1.sha256``), the GDS left out since its
       headers carry the time of writing
   * - ``make release-1.2-hashes``
     - compares release 1.2's synthesized netlist, patch, databases and final
       netlist with the hashes of its release run 025
       (``runs/release_1_2.sha256``)
   * - ``make release-1.3-hashes``
     - compares release 1.3's patch, databases and final netlist with the
       hashes of its release run 028 (``runs/release_1_3.sha256``)
   * - ``make eco-source``, ``make eco13-source``
     - release 1.2's sources in ``build/eco/src`` and release 1.3's in
       ``build/eco13/src``: release 1.1's RTL, bench, tests and model with
       the release's patches of ``eco/`` applied in name order
   * - ``make eco-synth``, ``make eco13-synth``
     - synthesis of release 1.2's or 1.3's RTL with release 1.1's settings
       (flow variants ``r12`` and ``r13``)
   * - ``make eco-layout``, ``make eco-gds``
     - release 1.2's ECO stage on release 1.1's final database: functional
       diff, patch, spare cells, routing of the changed nets, judgement and
       repair, final stage, and its GDS
   * - ``make eco13-layout``, ``make eco13-gds``
     - release 1.3's ECO stage on release 1.2's final database, in the same
       steps without new spare cells
   * - ``make picture-route``, ``make picture-eco13``, ``make picture-eco``
     - pictures of release 1.3's final layout (``runs/layout_route.png``),
       of the cells that its ECO added or changed (``runs/028_eco_cells.png``)
       and of those that release 1.2's ECO added (``runs/025_eco_cells.png``)
   * - ``make spare-map``
     - writes ``doc/spare_map.rst``, the map of the spare cell groups, from
       release 1.3's final database (``scripts/spare_map.tcl``)
   * - ``make views``
     - the hand-off views of release 1.3 from its final database and the
       sign-off extraction
   * - ``make reports``
     - the timing, port budget, IR drop and trunk reports
   * - ``make view-timing``
     - times the written views in each corner and mode, with the platform's
       and with the kit's cell Liberty, and fails on any miss
   * - ``make check-floorplan``
     - holds the placed design to the floorplan and scan targets
   * - ``make check-flow``
     - fails the placed database on constraint, macro or supply faults
   * - ``make fourstate``, ``make scan-shift``
     - the four-state start-up run and the scan shift simulation
   * - ``make buffer-write-check``
     - holds the registers that drive the lane buffers' write port of release
       1.3's synthesized netlist to no asynchronous clear
   * - ``make release-window``
     - the release rule's window at each sign-off corner on release 1.3's
       final database, from the flow's extraction
   * - ``make trunk-report``, ``make clock-transitions``,
       ``make derate-report``, ``make cell-count``
     - one of the project's scripts on its own
   * - ``make picture``
     - a picture of the placed layout

Kept stages
-----------

Each flow target first compares a hash of each stage's inputs (the RTL, the
constraints, the settings and the stage's own scripts) with the one stored
beside ``build/flow`` when the stage last ran. A stage whose inputs are
unchanged keeps its results whatever their dates, and a stage whose inputs
changed runs again with every stage after it. A fresh checkout over a kept
``build/`` therefore reruns nothing that it does not need.
