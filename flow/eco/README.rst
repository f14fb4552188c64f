Revision B layout change
========================

Revision B is built as a metal-only change on revision A's routed layout,
not by a new run of the flow. It connects spare cells that the base already
holds, and ties off the cells that only revision A used. No cell is added,
moved, resized or removed, and the fill stays as it is, so a respin of
revision B remakes only metal and via masks. ``doc/spares.rst`` gives the
spare cells and the plan of the change.

The stage has four steps:

.. list-table::
   :header-rows: 1

   * - script
     - work
   * - ``find_changes.py``
     - compares the synthesized netlists of both revisions register by
       register and writes the copied cones as one module (``cone.v``, with
       its table ``cone.json``) and as a free patch (``copied.tcl``)
   * - ``tools/spare_map.tcl``
     - maps the cones onto the spare logic types alone (``mapped.v``)
   * - ``spare_patch.py``
     - writes the patch on spare types (``patch.tcl``)
   * - ``eco.tcl`` with ``netlist_edit.tcl`` and ``spare_edit.tcl``
     - connects spares on ``build/pnr/10_finish.odb`` as the patch says,
       routes the changed nets, extracts and times the result

Running the change
------------------

From the top of the checkout, with ``flow/eco.mk`` included by the Makefile:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make eco-patch``
     - ``build/eco/patch.tcl``, ``changes.txt`` and ``spare_changes.txt``
   * - ``make eco-route``
     - the change's database and its final views
   * - ``make eco``
     - the above and ``build/eco/dmx_top.final.gds``
   * - ``make eco-check``
     - compares the routed netlist, DEF and GDS with ``eco/revision_b.sha256``

The revision B netlist is synthesized first by ``make synth REVISION=B``.
``ECO_BASE_DIR`` points the stage at another routed base, and ``ECO_DIR``
at another output folder. The comparison takes about two minutes and the
change itself under half a minute. The final views are named as the base's,
so the hand-off target can read them with ``HANDOFF_FROM=build/eco``.

Finding the change
------------------

Registers keep their names between the revisions, but gate and net names do
not. Every register input, clock-gate enable and output port is compared by
the function of its fan-in cone, first by structure and then, where the
structure differs, on a decision diagram of the cone. Cones whose diagram
grows too large are compared on 8,192 random input words, and
``changes.txt`` lists each of them as compared by simulation only. The
equivalence checks of the sign-off cover the whole netlist.

The cone of a changed input is copied from revision B back from the register
until it reaches a register, a port, or a net that a gate of the routed base
already computes. Such a net is found by simulation and then proved equal on
a decision diagram. Synthesis then maps the copied cones onto the spare
types, with every other cell barred, and ``spare_patch.py`` stops if the
mapped netlist holds any other cell.

Editing the database
--------------------

Every object is found by query, so the stage runs on any rebuild of the
base. The steps are:

1. Each changed endpoint takes its new net. Where a buffer or inverter tree
   of the base leads only to inputs of one new signal, the loads at the top
   of the tree move, so the repaired tree stays.
2. Each patch cell gets a target point, the mean of the pins that it
   connects and of its neighbours in the patch. The cells with the fewest
   free spares within 200 um go first, and each takes the nearest free spare
   of its type. A new register takes a spare flop of its own clock. The
   stage stops and names the type if no spare lies within reach.
3. Each input of a chosen spare moves from its tie net to its signal, and
   each input on an existing signal then moves to the nearest buffered copy
   of that signal with room under the fanout limit of 8. A spare flop keeps
   its clock leaf and its place in the scan chain, so only ``D`` and
   ``RESET_B`` are rewired.
4. Gates that drive nothing any more are tied off back through their cones:
   each keeps its place, its inputs move to the nearest tie net with room,
   and an output net left with no load is taken away. A register that
   revision B drops keeps its clock and chain, with its data input tied.
5. The stage stops if any instance was added, moved, resized or removed.
6. The changed nets lose their wires and are routed again. An antenna on
   them is repaired by metal jumps alone, for up to three rounds.
7. The routed change is extracted and timed. A new net, or a base net that
   the change taps, that breaks a slew or load limit takes the free spare
   buffer nearest its driver for the pins that the change added. A patch
   gate on a path with less setup slack than ``route_setup_margin`` in
   either mode at the slow corner moves to the free spare of its type with
   the least wire to the pins that it joins, and its old spare is tied off
   again. Steps 5 and 6 then run once more, up to three routes in all. On
   revision A's base two long nets take spare buffers and no path falls
   under the margin, so the change still repeats ``eco/revision_b.sha256``.
   On the compact base two long nets take spare buffers and two gates move
   (run r94).

Results
-------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco_report.txt``
     - the spares used with their distances and the spares in reach, the
       spare buffers added and the gates moved, the cells tied off, the
       chains, and the worst slack of the base and the change
   * - ``scan_chains.rpt``
     - the chains of the changed layout
   * - ``eco_timing.rpt``, ``eco_paths.rpt``
     - timing on the extracted layout, and the worst paths through the
       spares used
   * - ``dmx_top.final.def``, ``.v``, ``.spef``, ``.gds``, ``10_finish.odb``
     - the final views, named as the base's

The stage repairs timing only by the moves of step 7. It stops on a
negative setup or hold slack in any mode and corner, on a router or
antenna violation, and on a slew, load or fanout violation left after
step 7.
