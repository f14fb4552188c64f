r14 and r15: release 1.0 of both revisions
==========================================

Release 1.0 is commit ace2949. A fresh clone of the repository was built
from nothing by make (``make synth pnr-gds eco handoff`` and both benches,
6 minutes 46 seconds on four threads). Its synthesized netlist, routed
netlist, DEF and GDS equal the manifest ``eco/base.sha256``, and its
revision B DEF and hand-off sums equal those of r13. The clone was then
brought to ace2949, which changed only ``runs/signoff.csv``, and both
revisions were signed off in it, one after the other::

    make signoff REVISION=B SIGNOFF_ARGS=--release SIGNOFF_JOBS=12
    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

Each ``make signoff`` rebuilds what is out of date, writes the hand-off views
of both revisions, runs the sign-off command with ``--release``, runs both
benches, and then the own checks on its revision's layout.

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - verdict
     - time
     - own checks
   * - r14
     - B
     - ``SIGNOFF PASS dmx_top_eco: 32 passed; not applicable: levels, faults``
     - 18 minutes
     - 0 of 4 failed
   * - r15
     - A
     - ``SIGNOFF PASS dmx_top: 31 passed; not applicable: frozen, levels, faults``
     - 18 minutes
     - 0 of 4 failed

Both runs compared their figures with ``runs/signoff.csv`` (``record``, 22
and 21 figures within 2%), proved the committed views in ``views/`` equal to
the ones just built (``rebuilt``, 8 items each), and compared the locked
limits (``lock``). ``signoff/pending`` listed nothing.

As the sign-off command does for a release of over 10,000 cells, DRC ran
without the kit's extra rules (914 and 971 s)::

    PASS  drc          3 of 3 items passed, 914 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Those rules ran on the same two layouts in r12 and r13, with 0 violations.
The mutant check of r14 left the survivors that ``tb/README.rst`` explains
(7, 21, 92 and 97 as in revision A, and 13 and 104 in ``coef_ctrl``).
