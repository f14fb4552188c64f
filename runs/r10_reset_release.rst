r10: slave fix for the reset release, and SIGNOFF PASS
======================================================

A transfer whose address phase came at the first or second ``fab_clk`` edge
after ``fab_rst_n`` rose met a slave still held by its reset synchronizer.
It ended with OKAY and no effect (DR-15 of the design review). The new
transfers of the ``fab_reset`` bench run show it on the RTL of commit
ff30031::

    write CTRL <= 0xd0158cee: 0 wait states, expected 4 to 4
    read CTRL: read 0x00000000, expected 0x00000006 under mask 0x00000007
    read ID: 0 wait states, expected 2 to 2

All 20 cases at edges 1 and 2 failed there, and the 10 at edge 3 passed.
Commit cff40d7 adds two flops outside the reset that record such an address
phase and hold ``hreadyout`` low, keeps the address and direction in
registers without reset, and decides the transfer at the first edge out of
reset. All eleven bench runs then pass, ``fab_reset`` in 1.4 s.

The layout was rebuilt from committed files with ``make synth pnr-gds``
(3 minutes), and the whole sign-off ran once on commit 7c0b807::

    signoff run signoff/dmx_top.toml -j 14 --record

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - cells at synthesis
     - 36,156
     - 36,106 (4,493 registers, 42 clock gates)
   * - setup, slow corner, extracted (flow)
     - +0.64 ns
     - +0.51 ns, TNS 0
   * - hold, fast corner, extracted (flow)
     - +0.06 ns
     - +0.05 ns functional, +0.06 ns shift
   * - section loop, extracted (``10_finish_loop.rpt``)
     - +1.08 ns
     - +1.04 ns
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - placed area
     - 1,260,010 um2
     - 1,251,319 um2, 60% of the core
   * - equivalence of the routed netlist (``make equiv``)
     - equivalent
     - equivalent, 10 SRAMs at their pins, ``scan_en`` held at 0

Sign-off
--------

The run took 67 minutes on 14 cores, and DRC ran for nearly all of it beside
the other checks. Its verdict::

    SIGNOFF PASS dmx_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r10
   * - slack, setup
     - +0.583 ns
     - +0.484 ns
   * - slack, hold
     - +0.048 ns
     - +0.048 ns
   * - power, workload
     - 58.8 mW
     - 58.3 mW
   * - static IR drop, VDD and VSS
     - 0.06%, 0.04%
     - 0.086%, 0.041%
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (547 of 547), 100% (181 of 181)
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same four survivors
   * - DRC, LVS
     - 0 violations, 11 of 11
     - 0 violations (862 rules), 11 of 11

The setup slack is 0.1 ns lower than r09's, on a layout of the same
settings with a slightly different netlist. The section loop, which sets
the clock, moved by 0.04 ns only.

Own checks
----------

``make own-checks`` on this layout: scan shift passed on all eight chains
(chain 7 has 316 flops, three more than before), the four-state check
passed on the RTL and the routed netlist, and the feed points match the
layout. ``own-targets`` passed 19 of 20 items and failed the one that
stays in ``signoff/pending``: the latency of revision B, which does not
exist yet. The hand-off views were written by ``make handoff``.

Not covered: the revision B ECO, the kit's density rules (not asked for),
and the stricter antenna deck of the closing notes.
