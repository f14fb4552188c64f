r13: revision B as an ECO on the routed base, SIGNOFF PASS
==========================================================

Revision B defers the coefficient load to the counter's next frame start and
reads ``LOAD_PENDING`` from the fabric's commit request. Its RTL is
``eco/revision_b.patch`` on the frozen sources, and its bench
``eco/bench_revision_b.patch``. The layout is a scripted change on the
signed-off revision A database of r12 (``make eco``), never a new placement
or routing of the block. The whole sign-off ran once on commit 3d73dc0::

    make signoff REVISION=B SIGNOFF_ARGS=--record SIGNOFF_JOBS=12

Synthesis
---------

Synthesis of revision B gives 36,221 cells against revision A's 36,106, with
4,493 registers in both. The change itself is small: in ``coef_ctrl`` the
``coef_load`` flop becomes a gate and a pending flop is added, and in
``ahb_regs`` one status bit gets an OR. The other 100 or so cells of the
difference are synthesis rebalancing the datapath. A run that keeps the two
modules whole gives 13 against 16 cells in ``coef_ctrl`` and 1,508 against
1,520 in ``ahb_regs``. The estimate of about 40 gates and three flops
assumed a two-flop synchronizer for the pending bit, which the specification
rejects (DR-14). ``make equiv REVISION=B`` proves the synthesized netlist
equal to the patched RTL, and the same netlist against revision A's RTL is
not equivalent.

The change on the layout
------------------------

``flow/eco/find_changes.py`` compares the two synthesized netlists register by
register. Thirteen register and clock-gate inputs differ: the enables of the
seven first-stage coefficient gates of section 1, ``hrdata[1]``, and the
inputs of ``acknowledge``, ``busy``, ``line[1]`` and the new ``pending``.
A copied cone stops where a gate of the routed base already computes the
same function, proved on a decision diagram, so the bus read mux is reused
and not copied again (213 cells otherwise). ``flow/eco/eco.tcl`` then edits
the database:

.. code-block:: text

    base instances without fill  43569
    added                        22
    moved                        0
    removed                      13
    added and moved              22 of at most 217 (0.5%)

    u_coef_ctrl.pending$_DFF_PP0_ clock clk, leaf clknet_leaf_663_clk, fanout 4 to 5
    u_coef_ctrl.pending$_DFF_PP0_ after u_fabric_running_sync.q$_DFF_PP0_ in chain 3

The new flop is a scan flop on an existing leaf of the ``clk`` tree, with no
clock buffer added. It takes the place of the removed ``coef_load`` flop in
chain 3, so every chain keeps its length. Incremental global and detailed
routing left 0 router and 0 antenna violations, and the stricter antenna
deck finds no gate over a limit on the ECO's GDS. The stage takes about two
minutes, most of it the netlist comparison, and repeats its DEF and netlist
exactly.

.. list-table::
   :header-rows: 1

   * - slack, flow's extraction (ns)
     - revision A
     - revision B
   * - functional, slow, setup and hold
     - +0.510, +0.210
     - +0.510, +0.210
   * - functional, fast, setup and hold
     - +2.720, +0.050
     - +2.720, +0.050
   * - shift, slow, setup and hold
     - +2.280, +0.210
     - +1.790, +0.210
   * - shift, fast, setup and hold
     - +5.070, +0.060
     - +4.890, +0.060

The shift mode loses 0.49 ns on the path from ``haddr[10]`` to ``hrdata[1]``
through the new gates, still far from its 40 ns period. The new path from
``frame_next`` to the seven clock-gate enables has 1.93 ns of setup slack at
the slow corner.

Sign-off
--------

The run took 68 minutes, DRC with the kit's extra rules for 67 of them::

    PASS  frozen       7 of 7 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3994 s
    SIGNOFF PASS dmx_top_eco: 31 passed; not applicable: levels, faults, record

``frozen`` compared the final layout with revision A's final DEF: ports,
pins, pin order, outline, clock tree and placement have 0 changes outside the
14 cells that ``except`` names (the 13 removed cells and the added flop). Its
figures give 22 cells added, 13 removed, 0 resized, 0 moved and 102 nets
rerouted. ``equiv`` proved the ECO's netlist equal to the resynthesized
revision B netlist (all 4,493 registers, 136 outputs and 1,796 SRAM
inputs), and ``rtl`` equal to the patched RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (r12)
     - revision B (r13)
   * - setup and hold slack, sign-off
     - +0.484, +0.048 ns
     - +0.484, +0.048 ns
   * - write latency (goal exactly 10 cycles)
     - 10 cycles
     - 10 cycles
   * - cells added and moved (goal at most 217)
     - 
     - 22 and 0
   * - power in the workload
     - 58.3 mW
     - 56.3 mW
   * - static IR drop, VDD and VSS
     - 0.086%, 0.041%
     - 0.086%, 0.040%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - DRC (862 rules), LVS
     - 0, clean
     - 0, clean

Each power figure comes from its own revision's workload run on its own
netlist. The 2.0 mW between them was not analysed further; the layouts
differ only by the 22 added and 13 removed cells.

The own checks passed on the ECO's layout in the same make: scan shift
through all eight chains (597, 597, 597, 597, 597, 596, 596 and 316 flops),
the four-state check of the patched RTL and of revision B's netlist, the 20
layout targets with the latency of both revisions (10 cycles each), and the
supply feed points.

The revision B bench accepts either of two frame starts when the commit
falls within 32 samples of one, and does not run ``frame_sync`` held high
(``tb/README.rst``). The mutant survivors 13 and 104 in ``coef_ctrl`` are
explained there.
