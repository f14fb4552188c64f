r34 to r38: release 1.2 of both revisions and the grade
=======================================================

Release 1.2 is commit 776f066. It was made in a fresh clone of the
repository with an empty ``build``, one sign-off at a time::

    make signoff REVISION=B SIGNOFF_ARGS=--release
    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=160 SIGNOFF_ARGS=--release

Each ``make signoff`` rebuilds what is out of date (synthesis, the layout
with its spare cells, the metal-only change for revision B, the hand-off
views), runs the sign-off command with ``--release``, runs the benches of
revision A, revision B and (for the grade) the grade, and then the own
checks on its own layout. As for releases 1.0 and 1.1, the command leaves
out the kit's extra DRC rules for a release of over 10,000 cells. The
whole runs r31 to r33 ran them on the same three layouts with 0
violations.

First making from 2671796
-------------------------

The release was first made from commit 2671796, the grade first. r34
passed (``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen,
levels, faults``, 27 minutes, own checks 0 of 4 failed). r35, revision B
next, stopped after 40 seconds::

    make[1]: *** No rule to make target 'build/syn/dmx_top.synth.v', needed by 'build/pnr/1_floorplan.inputs'.  Stop.
    ...
    own checks: 3 of 4 failed

Revision B's layout starts from revision A's routed base, and a make with
``REVISION=B`` had a rule for revision B's netlist only. The whole runs
r31 to r33 had built revision A first, so the gap did not show there. The
sign-off command did not run, and the own checks failed for want of a
layout. Commit 776f066 gives revision B's make a rule that synthesizes
revision A the same way that revision A's make synthesizes revision B. It
changes no design file, constraint, layout script or sign-off input.
Revision A's run from 2671796 was stopped, since that commit could no
longer be the release, and CI of 776f066 on a clean clone then passed 15
of 15 steps in 879 s.

Release runs from 776f066
-------------------------

Revision B ran first, so that the fix is seen to work from an empty
``build``.

.. list-table::
   :header-rows: 1

   * - run
     - build
     - verdict
     - time
     - own checks
   * - r36
     - revision B
     - ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
     - 30 minutes
     - 0 of 4 failed
   * - r37
     - revision A
     - ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
     - 19 minutes
     - 0 of 4 failed
   * - r38
     - 160 MHz grade
     - ``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels, faults``
     - 26 minutes
     - 0 of 4 failed

Lines of r36's sign-off report::

    PASS  frozen       7 of 7 items passed, 337 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults

Every figure of the three runs lies within the ``record`` check's 2% of
``runs/signoff.csv``, and those below equal r31 to r33 to the digits
printed::

    dmx_top:     synth_cells=36106 power_mw=58.734 setup_slack_ns=0.73898 hold_slack_ns=0.051092
    dmx_top_eco: synth_cells=36221 power_mw=56.74 setup_slack_ns=0.73898 hold_slack_ns=0.051138
    dmx_top_160: synth_cells=36435 power_mw=66.448 setup_slack_ns=0.24702 hold_slack_ns=0.053952

The rebuilt layouts equal the committed manifests exactly: revision A's
synthesized and routed netlists, DEF and GDS equal ``eco/base.sha256``
(``make base-check``), revision B's routed netlist, DEF and GDS equal
``eco/revision_b.sha256``, and the hand-off sums of all three equal
``views/*/views.sha256``.

The own checks passed on every layout: scan shift through the 8 chains
(603, 602 six times and 323 flops in revision A), the four-state check on
the RTL and the routed netlist, the 20 layout targets with the latency of
10 cycles in both revisions, and the feed points (290 on VDD, 270 on VSS).

Nothing is open at this release. ``signoff/pending`` lists no row.
