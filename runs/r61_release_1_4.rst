r61 to r65: release 1.4 of all five designs
===========================================

Release 1.4 is commit b262556. Its design files are those of 9fde48b, on
which the whole runs r59 and r60 signed off the compact derivative, and of
release 1.3 for revisions A and B and the grade; b262556 adds the figures
of r59 and r60 to ``runs/signoff.csv`` and changes documents. The release
was made in a fresh clone of the repository beside the working checkout,
so that the sign-off command finds and compares the lock, with an empty
``build`` (a link to a new folder under ``/var/cache``), one sign-off at a
time, in this order::

    make signoff LAYOUT=compact REVISION=B SIGNOFF_ARGS=--release
    make signoff LAYOUT=compact SIGNOFF_ARGS=--release
    make signoff REVISION=B SIGNOFF_ARGS=--release
    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=160 SIGNOFF_ARGS=--release

The compact revision B ran first, so that its make is seen to build
synthesis, the compact base and the change from nothing. Each make rebuilt
what was out of date, ran the sign-off command with ``--release``, the
benches, and the own checks on its own layout. After each revision's run,
``make eco-check`` or ``make base-check`` (with ``LAYOUT=compact`` for the
compact derivative) compared the rebuilt layout with its manifest. The
clone's ``git status`` was clean after the five runs.

.. list-table::
   :header-rows: 1

   * - run
     - build
     - verdict
     - time
     - own checks
     - manifest
   * - r61
     - compact revision B
     - ``SIGNOFF PASS dmx_top_compact_eco: 32 passed; not applicable: levels, faults``
     - 20 minutes
     - 0 of 4 failed
     - 3 of 3 files equal ``eco/compact_revision_b.sha256``
   * - r62
     - compact revision A
     - ``SIGNOFF PASS dmx_top_compact: 31 passed; not applicable: frozen, levels, faults``
     - 11 minutes
     - 0 of 4 failed
     - 4 of 4 files equal ``eco/compact_base.sha256``
   * - r63
     - revision B
     - ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
     - 19 minutes
     - 0 of 4 failed
     - 3 of 3 files equal ``eco/revision_b.sha256``
   * - r64
     - revision A
     - ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
     - 13 minutes
     - 0 of 4 failed
     - 4 of 4 files equal ``eco/base.sha256``
   * - r65
     - 160 MHz grade
     - ``SIGNOFF PASS dmx_top_160: 31 passed; not applicable: frozen, levels, faults``
     - 17 minutes
     - 0 of 4 failed
     - its hand-off sums equal ``views/160/views.sha256`` (``rebuilt``)

In every run, ``rebuilt`` (8 of 8) found the committed hand-off views
equal to those built, ``lock`` passed, and ``record`` passed (20 or 21
items) within 2% of ``runs/signoff.csv``. Against the whole runs r59 and
r60, ``record`` now compares, so each compact level counts one check more.
As for the earlier releases, the command leaves out the kit's extra DRC
rules for a release of over 10,000 cells; r59 and r60 ran them on the
compact layouts, and r45 to r47 on the others, with 0 violations.

The figures equal those of r59, r60 and r45 to r47 to the digits printed::

    dmx_top_compact:     synth_cells=36227 power_mw=50.631 setup_slack_ns=0.27257 hold_slack_ns=0.057623
    dmx_top_compact_eco: synth_cells=36248 power_mw=48.664 setup_slack_ns=0.18214 hold_slack_ns=0.057617
    dmx_top:             synth_cells=36227 power_mw=50.701 setup_slack_ns=0.34251 hold_slack_ns=0.043822
    dmx_top_eco:         synth_cells=36248 power_mw=48.738 setup_slack_ns=0.33976 hold_slack_ns=0.043816
    dmx_top_160:         synth_cells=36508 power_mw=57.279 setup_slack_ns=0.31399 hold_slack_ns=0.061948

Revision B of release 1.3 was made again to the same sums by the change
step as it now stands, which gained the spare-buffer step for the compact
base (r63 and ``make eco-check``).

``signoff/pending`` held one row of the project's own, on the outline's
utilization and keep-out share, which the sign-off command does not judge;
it did not stop the release.
