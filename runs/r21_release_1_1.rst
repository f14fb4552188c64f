r21 to r26: release 1.1 of the grade and both revisions
=======================================================

Release 1.1 is commit 43f611e. It was first made from commit 76a7d94 (runs
r21 to r23), and made again from 43f611e (runs r24 to r26) after the CI of
76a7d94 failed, as described below. A fresh clone of the repository was built
from nothing by make, first revision A and B (``make synth pnr-gds eco
handoff``, 6 minutes) and then the grade (``make synth pnr-gds handoff
GRADE=160``, 4 minutes). Revision A's synthesized netlist, routed netlist, DEF and GDS
equal ``eco/base.sha256``, revision B's routed netlist, DEF and GDS equal
``eco/revision_b.sha256``, and the hand-off sums of all three equal the
committed ``views/*/views.sha256``. The clone was then brought to 76a7d94,
which changed only the Makefile's ``signoff`` target, the documents and
``runs/signoff.csv``, and the three builds were signed off in it, one after
the other::

    make signoff GRADE=160 SIGNOFF_ARGS=--release
    make signoff REVISION=B SIGNOFF_ARGS=--release
    make signoff SIGNOFF_ARGS=--release

Each ``make signoff`` rebuilds what is out of date, writes the hand-off views,
runs the sign-off command with ``--release``, runs the benches of revision A,
revision B and (for the grade) the grade, and then the own checks on its own
layout.

.. list-table::
   :header-rows: 1

   * - run
     - build
     - verdict
     - time
     - own checks
   * - r21
     - 160 MHz grade
     - ``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels, faults``
     - 24 minutes
     - 0 of 4 failed
   * - r22
     - revision B
     - ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
     - 21 minutes
     - 0 of 4 failed
   * - r23
     - revision A
     - ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
     - 22 minutes
     - 0 of 4 failed

Every figure of the three runs equals the recorded one in ``runs/signoff.csv``
(the ``record`` check, within its 2%). The grade's is::

    figures: ... synth_cells=36435 ... power_mw=65.725 period_ns=6.25 setup_slack_ns=0.25154 hold_slack_ns=0.048413 ...

As for release 1.0, the release runs leave out the kit's extra DRC rules,
which the sign-off command does for a release of over 10,000 cells. r12, r13
and r20 ran them on the same three layouts with 0 violations.

The CI run of 76a7d94 on a clean checkout failed one of its 15 steps, the
unit tests. The section's unit bench names its RTL files itself, and that
list lacked the new package ``rtl/dmx_grade.sv``, so the bench did not build.
Commit 43f611e adds the package to the list and runs the bench on the
grade's package as well. It changes no design file, constraint, layout
script or sign-off input, and CI then passed all 15 steps in 17 minutes. The
clone was brought to 43f611e and the three release runs were made again:

.. list-table::
   :header-rows: 1

   * - run
     - build
     - verdict
     - time
     - own checks
   * - r24
     - 160 MHz grade
     - ``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels, faults``
     - 22 minutes
     - 0 of 4 failed
   * - r25
     - revision B
     - ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
     - 21 minutes
     - 0 of 4 failed
   * - r26
     - revision A
     - ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
     - 18 minutes
     - 0 of 4 failed

Open at this release: the bench change that ``signoff/pending`` lists as the
project's own row ``tb:commit_busy_phase``, which waits for the bench to be
unlocked. The sign-off does not judge that row, and it is not a failed check
of any of the three builds. The 76a7d94 runs were made before the row was
written, and the 43f611e runs with it.
