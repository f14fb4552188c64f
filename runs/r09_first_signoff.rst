r09: rebuilt layout and the first whole sign-off run
====================================================

Runs r04 to r08 routed a netlist synthesized before the frame buffer's valid
compare took the enable (commit ba9bfd8), because their make calls kept the
old synthesis. The equivalence proof of that routed netlist against the new
RTL ended undecided on the three ``at_threshold`` flops, which was the first
sign of the mismatch. This run synthesized the RTL of commit ff30031 afresh
and took it through the whole flow with ``make synth pnr-gds`` (5 minutes),
then ran the whole sign-off once::

    signoff run signoff/dmx_top.toml -j 14 --record

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 36,156 (35,885 logic cells, 4,490 registers, 42 clock gates)
   * - setup, slow corner, extracted (flow)
     - +0.64 ns, TNS 0
   * - hold, fast corner, extracted (flow)
     - +0.06 ns functional, +0.07 ns shift
   * - section loop, extracted (``10_finish_loop.rpt``)
     - +1.08 ns
   * - ``clk`` insertion, slow and fast
     - 1.337 to 1.468 ns, 0.579 to 0.638 ns
   * - ``fab_clk`` insertion, slow and fast
     - 0.691 to 0.719 ns, 0.298 to 0.309 ns
   * - router violations, antenna violations
     - 0, 0
   * - placed area
     - 1,260,010 um2, 60% of the core
   * - equivalence of the routed netlist (``make equiv``)
     - equivalent, 10 SRAMs at their pins, scan_en held at 0

Sign-off
--------

@SIGNOFF@

Not covered: the revision B ECO, the kit's density rules (not asked for),
and the stricter antenna deck of the closing notes.
