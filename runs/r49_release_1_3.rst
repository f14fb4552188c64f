r49 to r51: release 1.3 of both revisions and the grade
======================================================

Release 1.3 is commit cf68c79. Its design files are those of 35038f3,
which the whole runs r45 to r47 signed off; the commits after 35038f3
change documents, records and the recorded figures only. The release was
made in a fresh clone of the repository beside the working checkout, so
that the sign-off command finds and compares the lock, with an empty
``build`` (a link to a new folder under ``/var/cache``), one sign-off at a
time, in this order::

    make signoff REVISION=B SIGNOFF_ARGS=--release
    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=160 SIGNOFF_ARGS=--release

Each ``make signoff`` rebuilds what is out of date (synthesis, the layout
with its spare cells, the metal-only change for revision B, the hand-off
views), runs the sign-off command with ``--release``, the benches, and then
the own checks on its own layout. As for the earlier releases, the command
leaves out the kit's extra DRC rules for a release of over 10,000 cells; the
whole runs r45 to r47 ran them on the same three layouts with 0 violations.

.. list-table::
   :header-rows: 1

   * - run
     - build
     - verdict
     - time
     - own checks
   * - r49
     - revision B
     - ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
     - 34 minutes
     - 0 of 4 failed
   * - r50
     - revision A
     - ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
     - 22 minutes
     - 0 of 4 failed
   * - r51
     - 160 MHz grade
     - ``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels, faults``
     - 29 minutes
     - 0 of 4 failed

Against r48, the first release run of revision B from a clone outside the
lock's folder, ``lock`` now runs and passes (2 of 2 items in revision B,
3 of 3 in revision A and the grade), so revision B counts 32 checks passed where r48
counted 31.

Lines of r49's sign-off report::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 354 s
    PASS  lvs          11 of 11 items passed, 1117 s
    PASS  drc          3 of 3 items passed, 1189 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults

Every figure of the three runs lies within the ``record`` check's 2% of
``runs/signoff.csv``, and those below equal r45 to r47 to the digits
printed::

    dmx_top:     synth_cells=36227 power_mw=50.701 setup_slack_ns=0.34251 hold_slack_ns=0.043822
    dmx_top_eco: synth_cells=36248 power_mw=48.738 setup_slack_ns=0.33976 hold_slack_ns=0.043816
    dmx_top_160: synth_cells=36508 power_mw=57.279 setup_slack_ns=0.31399 hold_slack_ns=0.061948

The rebuilt layouts equal the committed manifests exactly, read in the
release clone after r50 (the grade's hand-off sums after r51): revision A's synthesized and routed netlists, DEF
and GDS equal ``eco/base.sha256`` (``make base-check``, 4 of 4), revision
B's routed netlist, DEF and GDS equal ``eco/revision_b.sha256`` (``make
eco-check``, 3 of 3), and the hand-off sums of all three equal
``views/*/views.sha256``. The committed timing views were also read once
more for the trap of writing several corners in one session: revision A's
clock-to-output of ``hreadyout`` at the smallest load is 0.855 ns fast,
1.333 ns typical and 2.159 ns slow, so each view carries its own corner.

The own checks passed on every layout: scan shift through the 8 chains
(603, 603, 602 five times and 322 flops in revision A), the four-state check
on the RTL and the routed netlist, the 20 layout targets with the latency
of 10 cycles in both revisions, and the feed points (290 on VDD, 270 on
VSS); the grade's chains hold 648, 648, 647 five times and 322 flops.

Nothing is open at this release. ``signoff/pending`` lists no row.
