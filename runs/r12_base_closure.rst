r12: closure of revision A for hand-off
=======================================

This run closes revision A before revision B is built on it. It adds the
locked outline goal, the stricter antenna deck, a manifest of the base with a
rebuild that repeats it, and one whole sign-off on the layout that those
leave. The layout is the r10 layout, rebuilt from the committed files of
commit f15008f by ``make synth pnr-gds`` in 2 minutes 43 seconds. The whole
sign-off ran on commit b993890, whose RTL, constraints and layout scripts
equal those of f15008f::

    signoff run signoff/dmx_top.toml -j 8 --record

Outline goal
------------

The locked limits now hold the outline at the starting utilization of 53%,
frozen with the RTL, as a goal on ``die_area_um2`` between 2,160,000 and
2,170,000 um2. The die is 1803.06 x 1202.04 um, 2,167,350 um2, and the goal
passed.

Antennas
--------

The SRAM views carry antenna figures on every pin. An input such as
``A_DIN[16]`` of the 256x32 SRAM states ``ANTENNAGATEAREA 0.20085`` and
``ANTENNAMAXAREACAR 9.838188`` on Metal2, and the outputs state
``ANTENNADIFFAREA``. The router's own check therefore sees the SRAM pins. The
kit's antenna deck still counts a diode that only a higher metal joins, so
``make antenna-strict`` runs a copy of it that counts each layer's area until
the diode is reached, and fails on any gate over a limit or a report that
lacks a rule.

Since r04 the clock-tree stage has put an ``sg13g2_antennanp`` beside every
SRAM input that logic drives and beside every gate that an SRAM output
drives, before global routing (878 diodes). ``make antenna-case`` strips those
diodes from the final DEF and streams it again, which is the layout as it
would be without that fix:

.. list-table::
   :header-rows: 1

   * - layout
     - gates over a limit
     - violations (rule and layer)
     - worst ratio
   * - without the SRAM diodes (``make antenna-case``)
     - 22
     - 86 (``Ant.b`` on Metal3 to TopMetal2)
     - 422.2, against 200
   * - revision A as built
     - 0
     - 0
     - under 200 on every gate
   * - revision B, the ECO
     - 0
     - 0
     - under 200 on every gate

Each run of the deck takes 20 to 24 minutes on one core. The deck lists only
gates over a limit, so the worst ratio of a clean layout is not printed.

Manifest and rebuild
--------------------

``eco/base.sha256`` holds the SHA-256 of the synthesized netlist, the routed
netlist, the final DEF and the GDS, written by ``make base-manifest``.
``make base-repeat`` rebuilds revision A from nothing in ``build/repeat`` at
the pinned four threads and compares the sums. The first rebuild gave the
same netlists and DEF, and every stage database up to ``9_eco.odb`` was
byte-equal, but the GDS differed in 1,064 bytes, which were the dates of its
library and cells. The GDS is now written without dates (commit c7adb6b), and
``make base-repeat`` then repeated all four files exactly, in 3 minutes
34 seconds:

.. code-block:: text

    manifest: synth        same  build/repeat/syn/dmx_top.synth.v
    manifest: routed       same  build/repeat/pnr/dmx_top.final.v
    manifest: def          same  build/repeat/pnr/dmx_top.final.def
    manifest: gds          same  build/repeat/pnr/dmx_top.final.gds

The check fails on a changed file, as seen with a corrupted netlist in place
of the synthesized one (``manifest: FAIL 1 of 4 files differ``). The final
database ``10_finish.odb`` itself does not repeat byte for byte, so it is not
in the manifest, and the ECO starts from it only after the manifest's files
have been checked.

Sign-off
--------

The run took 76 minutes on 8 jobs, DRC with the kit's extra rules for
75 minutes of it::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4533 s
    SIGNOFF PASS dmx_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r12
   * - setup slack, sign-off
     - +0.484 ns
     - +0.484 ns
   * - hold slack, sign-off
     - +0.048 ns
     - +0.048 ns
   * - die area (goal 2,160,000 to 2,170,000 um2)
     - not a goal
     - 2,167,350 um2
   * - write latency (goal exactly 10 cycles)
     - 10 cycles
     - 10 cycles
   * - power in the workload
     - 58.3 mW
     - 58.3 mW
   * - static IR drop, VDD and VSS
     - 0.086%, 0.041%
     - 0.086%, 0.041%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - DRC (862 rules), LVS
     - 0, clean
     - 0, clean

The own checks passed on the same layout (``make own-checks``, 87 s): scan
shift through all eight chains, the four-state check of the RTL and the
synthesized netlist, the 20 layout targets, among them the latency of both
revisions (10 cycles each, with revision B's bench of the same commit
series), and the supply feed points.

Not run here: the hand-off views' comparison with committed copies, which
the configuration did not yet list, and the worst paths by class, which are
in r11 on the same layout.
