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

The run took 67 minutes on 14 cores, 56 of them in DRC with the kit's extra
rules. Every check that ran passed. The verdict line was::

    SIGNOFF FAIL dmx_top (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir, record; not applicable: frozen, rebuilt, levels, faults

and each of the six failures was the same item, for example::

    FAIL  equiv        6 of 7 items passed, 158 s
            fail pending/*: nothing fails under the pending row dmx_top:equiv: remove the row

because signoff/pending still held rows written before those checks had
run. The rows were removed after this run. Selected lines of the report:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 39 of 39 items, setup +0.583 ns, hold +0.048 ns over both modes and
       all three corners
   * - clocks, electrical, sdc, constrained, exceptions
     - all items pass
   * - gatesim, equiv, rtl
     - pass; rtl notes that 91 of 15,402 compare points (transform outputs)
       rest on 20,000 random cycles
   * - bench, coverage, mutants
     - 15 of 15, 100% lines and branches, 28 of 30 and 18 of 20
   * - crossings, structure
     - 7 of 7 each; the shift mode only shifts chains and was not searched
   * - power, ir
     - 58.8 mW; static drop 0.06% on VDD and 0.04% on VSS at the assumed
       chip grid's feed points
   * - drc, lvs
     - 3 of 3 (front end, back end, extra rules; density not asked for),
       11 of 11 (the SRAMs are black boxes)
   * - goals
     - 3 of 3; latency margin 2 cycles
   * - record
     - 19 figures written to ``runs/signoff.csv``, not compared

The next whole run on the cleaned list should print SIGNOFF PASS; until it
does, the design is not signed off.

Not covered: the revision B ECO, the kit's density rules (not asked for),
and the stricter antenna deck of the closing notes.
