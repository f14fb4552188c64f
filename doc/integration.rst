Ialomita-DMX integration notes
==============================

``dmx_top`` is one hard block of 1803.06 x 1202.04 um with ten SRAMs inside.
It routes signals on Metal2 to TopMetal1 and draws nothing on TopMetal2, which
is left to the chip grid. Its pins sit on the die edge, its supplies are
TopMetal1 straps that the chip grid feeds from above, and it contains a
keep-out for the chip's process and total-dose monitor. These notes give what
you need to place, feed, time and test the block at chip level. The ports and
registers are described in the interface document, and the function in the
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
     - use
   * - ``clk``
     - 140 MHz (7.142 ns)
     - 25 MHz (40 ns)
     - datapath, frame buffers, snapshot and every SRAM
   * - ``fab_clk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - AHB-Lite slave, shadow bank and held settings

The two clocks are asynchronous to each other, and every path between them
inside the block ends in a synchronizer or a register that is held for the
whole handshake. You must not time them together at chip level. Each clock
enters on its own pin and has its own tree inside the block, so you see one
clock pin per clock with the insertion delay given below.

``rst_n`` and ``fab_rst_n`` are active low. Each is asserted asynchronously
and released through a two-flop synchronizer on its own clock, so the
release needs no timing at chip level. A reset takes effect inside the block
at the second edge of its own clock after the pin rises. The first ADC word is
captured at the third ``clk`` edge after ``rst_n`` rises. ``fab_rst_n`` must
be the reset of the bus that drives the slave, so that no transfer starts
while it is low. A transfer that starts at the first or second ``fab_clk``
edge after it rises is recorded and waits until the slave's own reset has
ended. Hold each reset low for at least two cycles of its own clock. Either
domain can be reset alone while the other runs, with the outcome stated in the
specification.

After power-up, write ``CTRL`` with the enables off, then ``DELAY``, then
``CTRL`` with the enables wanted. Every settings write carries both held
registers, and the one not yet written is undefined. In silicon that cannot
raise ``sbk_valid``, because a sub-band needs 257 clean samples first. In a
four-state chip simulation, however, ``sbk_valid`` and ``sbk_start`` are
unknown (X) from the first settings handshake until ``DELAY`` has been
written, about 20 cycles of ``clk`` with the sequence above.

Clock insertion
~~~~~~~~~~~~~~~

``make paths`` measures the insertion delay of each clock from its pin to
every register and SRAM clock pin, on the routed layout with the parasitics
that the sign-off extracts for each corner (slow with 1.12 times the
extracted capacitance, fast with 0.88 times). The skew is the spread of the
late arrivals. The figures are from ``make paths`` on revision A's layout of
release 1.3 (run r42). Revision B, a metal-only change whose pending flop is
a spare flop that is already on its leaf, has the same tree.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - clock pins
     - insertion (ns)
     - skew (ns)
   * - ``clk``
     - slow, 1.08 V, 125 C
     - 4226 (10 SRAMs)
     - 1.668 to 1.931 (mean 1.811), SRAMs 1.668 to 1.788
     - 0.264 (flops alone 0.226)
   * - ``clk``
     - fast, 1.32 V, -40 C
     - 4226
     - 0.700 to 0.790 (mean 0.747), SRAMs 0.700 to 0.737
     - 0.090 (flops alone 0.082)
   * - ``fab_clk``
     - slow, 1.08 V, 125 C
     - 322
     - 1.018 to 1.071 (mean 1.037)
     - 0.053
   * - ``fab_clk``
     - fast, 1.32 V, -40 C
     - 322
     - 0.428 to 0.452 (mean 0.441)
     - 0.024

Release 1.2 had 1.351 to 1.516 ns on ``clk`` at the slow corner, with a skew
of 0.165 ns. The new clock gates sit five to seven levels below the root,
and the tree builder balances the registers behind them against the rest,
so the whole tree is about 0.37 ns later. The port budgets count from the
mean arrival, so the ports' timing moves with it.

The shift mode gives the same figures, because it times the same trees.

Port timing
-----------

Every budget is the share of the period that the block leaves to the chip
outside its pins. It counts from the mean arrival of the clock at the block's
registers, not at the clock pin, so the insertion delay above comes on top of
the clock arrival at the pin. The block is timed with an ``sg13g2_buf_4``
driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
     - inside the block
   * - ``adc_data[95:0]``, ``adc_valid``
     - ``clk``
     - input arrives at most 3.2 ns after the clock
     - a register at the pin, no logic ahead of it
   * - ``frame_sync``
     - ``clk``
     - input arrives at most 3.9 ns after the clock
     - a register at the pin
   * - ``sbk_i``, ``sbk_q``, ``sbk_valid``, ``sbk_start``
     - ``clk``
     - 2.9 ns of the period left after the output
     - a register at the pin, no logic behind it
   * - AHB inputs
     - ``fab_clk``
     - input arrives at most 10 ns after the clock
     - decoded in the address phase
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``fab_clk``
     - 10 ns of the period left after the output
     - from registers, ``hreadyout`` through one gate
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 6), ``fab_clk`` (chain 7)
     - 10 ns in and out, in shift mode only
     - the first and last flop of each chain
   * - ``rst_n``, ``fab_rst_n``
     - none
     - asynchronous
     - reset synchronizers
   * - ``scan_en``, ``test_mode``
     - none
     - static in each mode
     - case analysis

The minimum delays are zero, so the block holds correctly with an input that
changes right at the clock edge that launched it.

Pins
----

West and east pins are on Metal3, north and south pins on Metal2, each on a
routing track and at the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - order
     - spacing
   * - west
     - from the north: ADC lanes 0 to 3 (``adc_data`` bits 0 to 47, bit 0 of a
       lane first), ``adc_valid``, ``clk``, ``rst_n``, lanes 4 to 7 (bits 48 to
       95), above the snapshot column (lowest pin at about 671 um)
     - spread evenly
   * - north
     - ``frame_sync`` alone, halfway between the west core edge and the
       keep-out (x = 208.32 um)
     -
   * - east
     - three groups from the north, sub-band 0 first, each centred on the
       channel of its frame-buffer pair: ``sbk_start``, ``sbk_valid``,
       ``sbk_i[15]`` to ``sbk_i[0]``, ``sbk_q[15]`` to ``sbk_q[0]``
     - 1.68 um, on the nearest track
   * - south
     - from the west: ``scan_en``, ``test_mode``, ``scan_in[0]`` to
       ``scan_in[7]``, ``haddr[0]`` to ``haddr[13]``, ``hready``, ``hsel``,
       ``hsize[0]`` to ``hsize[2]``, ``htrans[0]``, ``htrans[1]``,
       ``hwdata[0]`` to ``hwdata[31]``, ``hwrite``, ``fab_clk``,
       ``fab_rst_n``, ``hrdata[0]`` to ``hrdata[31]``, ``hreadyout``,
       ``hresp``, ``scan_out[0]`` to ``scan_out[7]``
     - 2.88 um

The LEF of the block gives every pin's exact place. ``make own-targets``
checks the placed or routed layout against this order.

Keep-out
--------

The keep-out is the square (406.08, 706.86) to (795.84, 1096.20) um in the
block's coordinates, 389.76 um on a side (7.00% of the die), centred one
third of the width from the west edge and one quarter of the height from the
north edge. Inside it the block places no cell and routes nothing on Metal1,
Metal2 or Metal3, and its Metal1 rails stop at its edge. You can therefore
place the monitor there and wire it on Metal1 to Metal3.

The block does use Metal4 and above over the keep-out. Its signal wires may
cross it on Metal4, Metal5 and TopMetal1, and its Metal5 and TopMetal1 supply
straps run across it. The monitor's own wiring must stay below Metal4 inside the
square, and its connections must leave through Metal1 to Metal3 at the
square's edge or go up through a gap that you agree with the block owner.

Power
-----

The block has one supply pair, ``VDD`` (1.2 V) and ``VSS``, and no supply
ring. Its supply pins are TopMetal1 straps that run from south to north across
the core. The grid below them is Metal1 rails along the rows and Metal5
straps, with extra Metal5 straps over every SRAM.

.. list-table::
   :header-rows: 1

   * - shapes
     - width (um)
     - pitch (um)
     - place
   * - TopMetal1 ``VDD`` straps (29)
     - 4.0
     - 60.48
     - x = 55.44 + 60.48 k um, from y = 11.12 to 1190.92 um
   * - TopMetal1 ``VSS`` straps (30)
     - 4.0
     - 60.48
     - x = 25.20 + 60.48 k um, same extent
   * - Metal5 straps across the core
     - 2.0
     - 60.48
     - along the middle of a row
   * - Metal5 straps over each SRAM
     - 2.0
     - 20.16
     - across the SRAM's Metal4 supply pins

The chip grid must feed the block from TopMetal2. The block's analysis
assumes a TopMetal2 grid of horizontal straps 10 um wide, ``VDD`` and ``VSS``
alternating 60 um apart, so that each net has a strap every 120 um. In the
block's coordinates the ``VDD`` straps are at y = 60 + 120 k um and the
``VSS`` straps at y = 120 + 120 k um. Every crossing of a TopMetal2 strap with
a TopMetal1 strap of the same net is a via stack and a feed point, which gives
290 points on ``VDD`` and 270 on ``VSS``. If your grid has another pitch or
phase, tell the block owner, because the feed points in the sign-off
configuration must then be rewritten (``make own-power-sources`` writes them
from the final layout).

The specification allows a static IR drop of 3% of 1.2 V (36 mV) per rail,
and the drops of the levels add. The block takes the whole 3% from the
TopMetal2 feed points down to its cell pins, because that is the limit that
its sign-off holds it to. The drop in the chip grid, from the bumps down to
the TopMetal2 straps over the block, is not part of it. Your chip budget must
therefore allow for the block's 36 mV on top of the drop in your own grid, or
agree a smaller share for the block with its owner.

Workload power
~~~~~~~~~~~~~~

The sign-off gives the power of the ``workload`` run of the testbench at the
typical corner (1.2 V, 25 C), from its activity on the routed netlist,
averaged over the whole run with the reset. ``scripts/power_groups.py``
splits it by group. The clock network is every buffer, inverter and clock
gate on a net traced from ``clk`` or ``fab_clk``. A combinational cell is
counted in the section array when every register, clock gate and SRAM input
that it reaches belongs to the 21 all-pass sections. Release 1.3 gates the
clocks of the registers that hold (the specification's "Clock gating") and
must stay within 52.8 mW in revisions A and B and 59.8 mW in the grade.

.. list-table:: Workload power in mW, release 1.2 (r31 to r33) and release 1.3 (r45 to r47)
   :header-rows: 1

   * - group
     - A, 1.2
     - A, 1.3
     - B, 1.2
     - B, 1.3
     - grade, 1.2
     - grade, 1.3
   * - clock network (``clk`` and ``fab_clk``)
     - 9.170
     - 7.833
     - 9.170
     - 7.803
     - 10.776
     - 8.852
   * - SRAMs
     - 11.375
     - 10.291
     - 10.366
     - 9.340
     - 12.699
     - 11.479
   * - registers outside the section array
     - 14.451
     - 10.045
     - 14.277
     - 9.821
     - 16.349
     - 11.410
   * - combinational logic outside the section array
     - 3.403
     - 2.375
     - 3.257
     - 2.273
     - 3.766
     - 2.630
   * - section array, registers
     - 11.715
     - 11.640
     - 11.502
     - 11.432
     - 13.246
     - 13.203
   * - section array, combinational logic
     - 8.620
     - 8.517
     - 8.167
     - 8.069
     - 9.610
     - 9.705
   * - total
     - 58.734
     - 50.701
     - 56.740
     - 48.738
     - 66.448
     - 57.279
   * - energy of the run (nJ)
     - 1,300.8
     - 1,122.9
     - 1,327.1
     - 1,140.0
     - 1,306.6
     - 1,126.2
   * - of which spare cells (the spare flops' clock pins)
     - 0.265
     - 0.263
     - 0.264
     - 0.262
     - 0.302
     - 0.302

The runs last 22,147 ns in revision A, 23,390 ns in revision B and
19,663 ns in the grade, in both releases, so power and energy fall by the
same share: 13.7% in revision A, 14.1% in revision B and 13.8% in the grade.
Leakage is 0.010 mW in all of them. Revision B reads 2.0 mW below revision A
although it does the same work. Its testbench waits about 174 more cycles
of ``clk`` for the deferred load, with the ADC idle, so the same workload is
averaged over a run that is 5.6% longer, and the run as a whole uses 1.5%
more energy than revision A's (1,140.0 against 1,122.9 nJ). The SRAMs fall
by more than the run length, because their clock power depends on the duty
cycles of their enables, which the longer idle wait lowers. You should
compare revisions by the energy of the run, not by this average. The grade
runs the same vectors at 6.25 ns and uses about the same energy as revision
A, so its higher figure comes from the shorter run.

Workload power by unit
~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_units.py`` splits the same power table by unit. Registers,
SRAMs and clock gates are booked by their hierarchical names. A
combinational cell belongs to the unit whose registers, macros, clock gates
or output ports its forward cone reaches, and a cell whose cone reaches
several units is counted as shared. Each clock buffer is split over the
units by the clock sinks below it. The last column is the share of the
rising clock edges at a unit's flops that leave the flop's value unchanged,
from the toggle rates of the sign-off's activity file. The table is revision
A of release 1.2, from the release run r37 (58.734 mW, 22,147 ns,
1,300.8 nJ).

.. list-table:: Workload power of release 1.2, revision A, by unit, mW (r37)
   :header-rows: 1

   * - unit
     - registers
     - SRAMs
     - logic
     - clock tree share
     - total
     - flops
     - edges held
   * - all-pass sections (21)
     - 11.715
     -
     - 8.620
     - 3.849
     - 24.184
     - 2,352
     - 70.4%
   * - commutator
     - 0.713
     -
     - 0.005
     - 0.218
     - 0.936
     - 84
     - 67.9%
   * - ADC capture
     - 0.795
     -
     - 0.096
     - 0.236
     - 1.127
     - 97
     - 68.2%
   * - branch-0 delay
     - 0.876
     -
     - 0.040
     - 0.264
     - 1.180
     - 108
     - 67.9%
   * - DFT
     - 1.594
     -
     - 0.815
     - 0.452
     - 2.861
     - 190
     - 67.4%
   * - frame buffer 0 with its two SRAMs
     - 1.709
     - 3.430
     - 0.364
     - 0.582
     - 6.085
     - 235
     - 79.6%
   * - frame buffer 1 with its two SRAMs
     - 1.673
     - 3.419
     - 0.300
     - 0.602
     - 5.994
     - 235
     - 80.8%
   * - frame buffer 2 with its two SRAMs
     - 1.665
     - 3.440
     - 0.306
     - 0.579
     - 5.990
     - 235
     - 81.6%
   * - snapshot with its four SRAMs
     - 3.733
     - 1.085
     - 1.123
     - 1.397
     - 7.338
     - 507
     - 81.4%
   * - frame timing
     - 0.197
     -
     - 0.005
     - 0.081
     - 0.283
     - 33
     - 93.8%
   * - coef_ctrl
     - 0.048
     -
     - 0.000
     - 0.021
     - 0.069
     - 8
     - 99.9%
   * - AHB registers (``fab_clk``)
     - 0.633
     -
     - 0.051
     - 0.509
     - 1.193
     - 314
     - 99.7%
   * - handshakes, resets and settings at the top level
     - 0.549
     -
     - 0.017
     - 0.255
     - 0.821
     - 95
     - 99.8%
   * - spare cells
     - 0.265
     -
     - 0.000
     - 0.127
     - 0.392
     - 45
     - 100%
   * - logic shared by several units
     -
     -
     - 0.282
     -
     - 0.282
     -
     -

The AHB registers see 0.357 of the ``clk`` edges (``fab_clk`` at 50 MHz) and
the section registers 0.602, because their coefficient registers are gated.
Every other unit runs on the full clock. Note that a data flop with random
data holds on about half of its edges, so a figure near 70% in the datapath
does not mean that its clock is wasted. The figures that point at waste are
the snapshot unit, which never captures in the workload, and the registers
that hold on more than 99% of their edges.

.. list-table:: Clock trees of release 1.2, revision A, by subtree, mW (r37)
   :header-rows: 1

   * - subtree
     - cells
     - power
   * - ``clk`` trunk, above leaves of several units
     - 375
     - 4.190
   * - ``clk`` leaves and branches of the sections
     - 607
     - 2.290
   * - ``clk`` clock gates of the sections
     - 42
     - 0.090
   * - ``clk`` leaves and branches of the three frame buffers
     - 157
     - 1.105
   * - ``clk`` leaves and branches of the snapshot unit
     - 83
     - 0.587
   * - ``clk`` leaves and branches of the DFT, commutator, ADC capture and
       branch-0 delay
     - 49
     - 0.306
   * - ``clk`` leaves of frame timing, the top level and the spares
     - 15
     - 0.077
   * - ``fab_clk`` trunk
     - 19
     - 0.201
   * - ``fab_clk`` leaves and branches of the AHB registers
     - 60
     - 0.324


Release 1.3 against release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The same split of each design's power, with each unit's share of the clock
trees, for release 1.2 (the release runs r37, r36 and r38, which gave the
figures of r31 to r33) and release 1.3 (r45 to r47).

.. list-table:: Workload power by unit with its clock share, mW
   :header-rows: 1

   * - unit
     - A, 1.2
     - A, 1.3
     - B, 1.2
     - B, 1.3
     - grade, 1.2
     - grade, 1.3
   * - all-pass sections (21)
     - 24.184
     - 24.231
     - 23.518
     - 23.575
     - 27.513
     - 27.595
   * - commutator
     - 0.936
     - 0.947
     - 0.922
     - 0.934
     - 1.065
     - 1.066
   * - ADC capture
     - 1.127
     - 1.166
     - 1.107
     - 1.145
     - 1.323
     - 1.306
   * - branch-0 delay
     - 1.180
     - 1.176
     - 1.163
     - 1.159
     - 1.371
     - 1.330
   * - DFT
     - 2.861
     - 2.893
     - 2.788
     - 2.820
     - 3.304
     - 3.376
   * - frame buffer 0 with its two SRAMs
     - 6.085
     - 5.771
     - 5.736
     - 5.384
     - 6.873
     - 6.507
   * - frame buffer 1 with its two SRAMs
     - 5.994
     - 5.711
     - 5.651
     - 5.330
     - 6.771
     - 6.363
   * - frame buffer 2 with its two SRAMs
     - 5.990
     - 5.761
     - 5.647
     - 5.379
     - 6.750
     - 6.357
   * - snapshot with its four SRAMs
     - 7.338
     - 0.775
     - 7.176
     - 0.748
     - 8.375
     - 0.900
   * - frame timing
     - 0.283
     - 0.294
     - 0.278
     - 0.289
     - 0.330
     - 0.336
   * - coef_ctrl
     - 0.069
     - 0.073
     - 0.068
     - 0.073
     - 0.083
     - 0.083
   * - AHB registers (``fab_clk``)
     - 1.193
     - 0.288
     - 1.207
     - 0.302
     - 1.020
     - 0.276
   * - spare cells
     - 0.392
     - 0.468
     - 0.391
     - 0.467
     - 0.465
     - 0.534
   * - handshakes, resets and settings at the top level
     - 0.821
     - 0.851
     - 0.817
     - 0.847
     - 0.967
     - 0.938
   * - logic shared by several units
     - 0.282
     - 0.297
     - 0.270
     - 0.285
     - 0.238
     - 0.311
   * - total
     - 58.734
     - 50.701
     - 56.740
     - 48.738
     - 66.448
     - 57.279

The largest savings, in revision A (the grade's are about 14% larger on
``clk``):

.. list-table::
   :header-rows: 1

   * - unit
     - saving, mW
     - fix
   * - snapshot unit
     - 6.563
     - the staging registers run only from an arm to the end of its capture,
       the read stage only when the SRAMs deliver a read, and the SRAM clocks
       only when their enable is sampled high. The SRAM data inputs stop
       toggling with the staging registers.
   * - AHB slave
     - 0.905
     - the shadow bank (one gate per branch), the held settings, the address
       record and the read data load only on their own writes and answers
   * - frame buffers, all three
     - 0.826
     - the read path of a disabled sub-band stops once its outputs are zero,
       through the first 35% of the workload, in which the sub-bands are
       disabled
   * - clock trees
     - the 1.337 mW less of the clock network is inside the rows above
     - leaves of up to eight sinks, the gates five to seven levels below
       the root, and every buffer below a gate stopping with it

The section array, the DFT and the input registers gain up to 0.05 mW
each, because the new tree and the power recovery changed the cells around
them. What is left in the snapshot unit (0.775 mW) is mostly the internal
power of the staging flops' data inputs, which follow the ADC word and the
write data while their clock is stopped.

Scan
----

Every flop is a scan flop on one of eight chains. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``fab_clk``, and no chain mixes clocks. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]`` without inversion.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``clk``
     - 603
   * - 1 to 6
     - ``clk``
     - 602 each
   * - 7
     - ``fab_clk``
     - 323

The chains hold the 45 spare flops (38 on ``clk`` and 7 on ``fab_clk``).
The 160 MHz grade's chains hold 648, 648, 647, 647, 647, 647, 647 and 322
flops.

``make own-scan`` traces the chains from the routed netlist and shifts a
random pattern through all eight in simulation. To
shift, hold ``scan_en`` and ``test_mode`` high, hold ``rst_n`` and
``fab_rst_n`` high, and run both clocks at 25 MHz or slower. ``test_mode``
bypasses both reset synchronizers, so the tester drives the resets directly.
Every clock gate opens while ``scan_en`` is high. In functional mode
``scan_en`` and ``test_mode`` must be tied low. The SRAMs are not on the chains,
and every SRAM is disabled while ``scan_en`` is high, so shifting never writes
them. Their own built-in test ports are tied off inside the block, and the
block's memory self-test below tests them instead.

Memory self-test
----------------

The block tests its ten SRAMs itself, at the main clock, with March C- over
every word and a solid and a checkerboard background. A tester at wafer sort
or the payload's controller in a ground test runs it over AHB alone, so it
needs no port of its own:

1. Bring both clocks up and release both resets, as for normal operation.
   Read ``STATUS`` until bit ``MAIN_RESET`` reads 0. A main reset that met a
   handshake in flight keeps the bit set until one read has returned it.
2. Write 1 to ``MBIST`` (0x0018). The write gets an error response while a
   test is in flight or the main domain is in reset.
3. Poll ``MBIST`` until ``MBIST_BUSY`` reads 0 and ``MBIST_DONE`` reads 1.
4. ``MBIST_FAILED`` (bit 2) gives the verdict. On a failure, ``MBIST_FAIL``
   (0x001C) names every failing macro and ``MBIST_FIRST`` (0x0020) the
   first failure's macro, address, March element and background.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - run time, main-clock cycles from the take to the end
     - 5,126
   * - at 140 MHz (revisions A and B, compact derivative)
     - 36.61 us, about 36.7 us with the crossings
   * - at 160 MHz (grade)
     - 32.04 us, about 32.1 us with the crossings
   * - macros tested
     - 0 to 5 frame buffers (sub-band k, SRAM b as 2k + b), 6 to 9 snapshot
   * - power while it runs
     - about 75 mW at 140 MHz and 85 mW at 160 MHz (estimate from the
       SRAMs' Liberty access energy, not simulated)

Meanwhile the filter, the transform and the frame timing keep running, and a
coefficient commit loads as usual. The sub-band outputs go low
(``sbk_valid``, ``sbk_start``, ``sbk_i``, ``sbk_q``) four cycles after the
main domain takes the start, and come back 5,382 + d cycles after they fell,
with the first frame start written after the test. The test overwrites the
snapshot SRAMs: a capture in progress is abandoned, an arm during the test is
ignored, and a snapshot read gets an error response. Arm a new capture after
the test before reading the snapshot. A main reset stops the test and clears
its result. A fabric reset does not stop it, and the result can be read once
the fabric is up again.

A test that starts while sub-bands are enabled is allowed, so the payload can
run it without reconfiguring the block, but the downstream beamformer sees
about 37 us without valid samples. The block's supply must carry the test's
higher power for that time, which the workload limits do not cover.

Deliverables
------------

Each revision is delivered as one set of views of ``dmx_top``. Revision A is
the base design. Revision B is the coefficient-commit change described in the
specification, made as a change on revision A's routed layout, with the same
pins, pin order, keep-out, SRAM placement, clock tree and latency.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS (``dmx_top.gds``)
     - the full layout, with the SRAMs and standard cells merged
   * - LEF (``dmx_top.lef``)
     - outline, pins, the TopMetal1 supply straps, and obstructions over the
       whole block on every layer it uses, except the keep-out square on
       Metal1 to Metal3
   * - Liberty (``dmx_top_slow.lib``, ``dmx_top_typ.lib``,
       ``dmx_top_fast.lib``)
     - timing views at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
       (1.32 V, -40 C), each written in a session with only its own
       corner's libraries and parasitics loaded
   * - netlist (``dmx_top.v``)
     - the routed gate-level Verilog, with scan and without fill cells
   * - SPEF (``dmx_top_slow.spef``, ``dmx_top_typ.spef``,
       ``dmx_top_fast.spef``)
     - the block's extracted parasitics at each corner
   * - SDC (``sdc/``)
     - the functional and shift constraints of the block's sign-off

``make handoff`` writes revision A's views from its routed layout into
``build/handoff/A`` and revision B's from the ECO's layout into
``build/handoff/B``, and ``make handoff GRADE=160`` the 160 MHz grade's into
``build/handoff/160``, each with the SHA-256 sums of all its views in
``views.sha256``. The LEF, Liberty and constraints of each, and
their ``views.sha256``, are also kept in the repository under ``views/A``,
``views/B`` and ``views/160`` (``make handoff-commit`` copies them), and each sign-off
configuration proves them equal to a fresh build. The netlists, GDS and SPEF
are not kept in the repository, and their sums in ``views.sha256`` identify
them.

The timing views are written from the functional constraints without the
input driving cell, so that your own driver is not counted twice. They leave
out path exceptions given with ``-through`` or ``-to``, which only makes them
tighter. The kit has one set of extraction rules, so the slow and fast SPEF
are the extracted parasitics with the capacitance scaled by 1.12 and 0.88, as
the sign-off's corners scale it.

The measured latency from ADC input to frame-buffer write is 10 cycles of
``clk`` (2 x ``SECTIONS`` + 4 at three sections) in both revisions, from the
``workload`` runs of the two testbenches.

Revision B
----------

Revision B changes only the coefficient commit. Its pins, ports, timing
views' port budgets, keep-out, supply and scan chains are those of revision
A. From release 1.2 on, revision B is a metal-only change on revision A's
layout: it connects spare cells that revision A already holds and ties off
the cells that only revision A used, so every cell of revision A stays where
it is, and the scan chains and clock tree are revision A's. The pending flop
is a spare scan flop that sits on a clock leaf and in a chain in revision A.

A chip whose base layers were made for revision A can therefore be turned
into revision B by remaking only these masks, as the layer-by-layer
comparison of the two GDS files gives them (``make eco-masks``):

.. list-table::
   :header-rows: 1

   * - masks
     - revision B against revision A
   * - Activ, GatPoly, Cont, NWell, pSD and the other base layers
     - unchanged
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - changed
   * - TopVia1, TopMetal1
     - changed (long nets of the change run on TopMetal1)

Metal1 changes only where a ``Via1`` lands on it. Release 1.3 made revision
B again on its own base, with the same result: 29 spare gates and one spare
flop connected, 16 cells tied off, 73 nets routed again, and the same
layers changed. Release 1.3's base layers differ from release 1.2's, because
its clock gates are new cells, so a chip of release 1.3 needs a full mask
set for revision A, after which revision B is again a metal-only change.
Releases 1.0 and 1.1 made revision B with 22 new cells, so their revision B
needs a full mask set; it stays buildable from their commits.

Spare cells
~~~~~~~~~~~

Revision A and the 160 MHz grade carry 45 clusters of spare cells, 900 cells
in all (``doc/spares.rst``). They are fixed, powered and tied, drive
nothing, and are named ``spare_<cluster>_<type>_<n>``. The 45 spare flops
are clocked and sit in the scan chains (chain lengths below), so the chains
are 45 flops longer in all than in release 1.1. A spare flop has no reset,
so it is unknown after reset until the first clock edge loads its 0.
A later change that needs a gated clock uses a spare clock gate, whose clock
input is tied, so such a change alters the clock tree.

Software sees these differences:

.. list-table::
   :header-rows: 1

   * - behaviour
     - revision A
     - revision B
   * - load of the active bank after a commit write
     - within about 100 ns
     - at the next frame start of the frame counter, 1 to 256 cycles of
       ``clk`` after the request is taken (up to about 1.9 us)
   * - ``STATUS`` bit 1, ``LOAD_PENDING``
     - reads 0
     - reads 1 from the transfer after the commit write until the load has
       finished
   * - shadow writes and a second commit
     - refused for about 150 ns after the commit write
     - refused until the deferred load has finished
   * - fabric reset while the load waits
     - (no wait)
     - cancels the commit, and the active bank stays all old
   * - sync that realigns the frame counter while the load waits
     - (no wait)
     - restarts the wait, so the load comes 256 words after that sync;
       syncs that keep realigning hold it back

Software that polls ``LOAD_PENDING`` after a commit in revision B can take
2 us as its time-out with regular syncs or none. A main reset during the wait
drops the commit and clears the active bank, and the first ``STATUS`` read
that shows ``LOAD_PENDING`` cleared then also shows ``MAIN_RESET``, however
slowly you poll. That read clears the kept bit, so check it there.

160 MHz grade
-------------

The 160 MHz grade is revision A's function with ``clk`` at 6.25 ns, for an
ADC of 1,280 MS/s. It fits the slot of revisions A and B: the same outline,
keep-out, pins and pin order, layers, supply straps and feed points, the same
scan chains' ports and the same register map. Its views are in
``views/160`` and ``build/handoff/160``, written by ``make handoff GRADE=160``,
and its constraints are ``dmx_top_160.func.sdc``, ``dmx_top_160.shift.sdc``
and ``dmx_top_160.common.sdc``. ``doc/grade_160.rst`` describes how it was
closed.

What differs from revision A:

.. list-table::
   :header-rows: 1

   * - item
     - 160 MHz grade
     - revision A
   * - ``clk`` in the functional mode
     - 160 MHz (6.25 ns)
     - 140 MHz (7.142 ns)
   * - bound on crossings, resets and unbudgeted ports
     - 6.0 ns
     - 7.0 ns
   * - ``clk`` insertion, slow corner
     - 1.203 to 1.723 ns (mean 1.613), flops 1.467 to 1.723, SRAMs 1.203 to
       1.352
     - 1.668 to 1.931 ns (mean 1.811)
   * - ``clk`` insertion, fast corner
     - 0.509 to 0.723 ns (mean 0.679), flops 0.620 to 0.723, SRAMs 0.509 to
       0.574
     - 0.700 to 0.790 ns (mean 0.747)
   * - ``clk`` skew, slow and fast
     - 0.520 and 0.214 ns (flops alone 0.256 and 0.104)
     - 0.264 and 0.090 ns (flops alone 0.226 and 0.082)
   * - ``fab_clk`` insertion and skew
     - 0.993 to 1.021 ns, 0.028 ns slow; 0.425 to 0.443 ns, 0.018 ns fast
     - 1.018 to 1.071 ns, 0.053 ns slow; 0.428 to 0.452 ns, 0.024 ns fast
   * - latency to the frame-buffer write
     - 10 cycles, 62.5 ns
     - 10 cycles, 71.4 ns
   * - workload power, typical corner
     - 57.3 mW
     - 50.7 mW
   * - registers, and scan flops on chains 0 to 6 with the spares
     - 4,808, chains of 647 and 648
     - 4,493, chains of 602 and 603

The clock figures come from ``make paths GRADE=160`` and ``make paths`` on
the sign-off's parasitics of the release 1.3 layouts (runs r44 and r42). The SRAMs are clocked 0.1 to
0.5 ns before the flops on purpose, because their access time sets the
snapshot read at 6.25 ns. The port budgets are revision A's absolute
figures, and they count from the mean arrival at the registers, as in
revision A, which is 1.614 ns at the slow corner. Timing a chip with the grade therefore needs its own Liberty views,
not revision A's. The views of the grade give the port timing at 6.25 ns.

What does not differ: the reset behaviour and the two-flop synchronizers, the
shift mode at 40 ns on both clocks, the crossing schemes, the supply and the
IR-drop feed points, the keep-out, and the software interface. Revision B's
commit change is not in the grade.

Compact derivative
------------------

The compact derivative is revision A's netlist laid out anew in a smaller
outline, for a chip that has less room in each slot. Its revision A is the
level ``dmx_top_compact``, and its revision B, made as a metal-only change on
that layout, is ``dmx_top_compact_eco``. Both have the same ports, register
map, function, latency of 10 cycles, clocks, port budgets, layers, scan
chains' ports, pin sides and pin order as revisions A and B. Their views are
in ``views/compact_A`` and ``views/compact_B`` and are written by ``make
handoff LAYOUT=compact``. Their constraints are revision A's. Use the
compact views, not revision A's, because the outline, the pin places, the
supply straps and the clock insertion differ. The flow's
``flow/README.rst`` gives the derivation of the floorplan.

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
     - revisions A and B
   * - outline
     - 1661.31 x 1107.54 um, 1,839,967 um2
     - 1803.06 x 1202.04 um, 2,167,350 um2
   * - core
     - (10.08, 11.34) to (1651.20, 1096.20) um, 287 rows
     - 312 rows
   * - keep-out
     - (359.04, 635.04) to (748.80, 1024.38) um, 389.76 x 389.34 um, 8.25%
       of the die, centre (553.92, 829.71) um
     - (406.08, 706.86) to (795.84, 1096.20) um, 7.00% of the die
   * - west pins
     - 99, from ``adc_data[0]`` at y = 1088.64 um down to ``adc_data[95]``
       at y = 636.72 um; ``clk`` at y = 862.68 um
     - lowest pin at about 671 um
   * - east pins
     - 102, sub-band 0 from y = 971.04 um, sub-band 1 from 661.08 um,
       sub-band 2 from 351.12 um (each group's ``sbN_start`` first), 1.68 um
       apart on the nearest track
     - the same order in the taller outline
   * - south pins
     - 108, x = 676.80 to 984.96 um, 2.88 um apart
     - the same order and spacing
   * - north pin
     - ``frame_sync`` at x = 184.32 um
     - x = 208.32 um
   * - TopMetal1 ``VDD`` straps
     - 27, 4.0 um wide, x = 47.88 + 60.48 k um, from y = 11.12 to about
       1096.8 um
     - 29, x = 55.44 + 60.48 k um
   * - TopMetal1 ``VSS`` straps
     - 28, x = 17.64 + 60.48 k um
     - 30, x = 25.20 + 60.48 k um
   * - feed points on the assumed TopMetal2 grid
     - 243 on ``VDD`` and 252 on ``VSS``, at y = 60 + 120 k um and
       y = 120 + 120 k um as for revision A
     - 290 and 270
   * - ``clk`` insertion, slow corner
     - 1.466 to 1.709 ns (mean 1.584), skew 0.243 ns (flops alone 0.214)
     - 1.668 to 1.931 ns (mean 1.811), skew 0.264 ns
   * - ``clk`` insertion, fast corner
     - 0.625 to 0.728 ns (mean 0.667), skew 0.103 ns
     - 0.700 to 0.790 ns (mean 0.747), skew 0.090 ns
   * - ``fab_clk`` insertion and skew
     - 0.978 to 1.023 ns, 0.045 ns slow; 0.391 to 0.421 ns, 0.030 ns fast
     - 1.018 to 1.071 ns, 0.053 ns slow; 0.428 to 0.452 ns, 0.024 ns fast
   * - scan chains 0 to 7
     - 603, 602, 602, 602, 602, 602, 602 and 322 flops, with 44 spare flops
     - 45 spare flops
   * - spare cells
     - 880 in 44 clusters, 1.98% of the 44,537 instances
     - 900 in 45 clusters
   * - workload power, typical corner
     - 50.631 mW in revision A (1,121.3 nJ), 48.664 mW in revision B
       (1,138.3 nJ), runs r59 and r60
     - 50.701 mW and 48.738 mW

The clock figures come from ``make paths LAYOUT=compact`` on the sign-off's
parasitics of the compact revision A layout (run r59); revision B's
(r60) differ by at most 3 ps. The tree is about
0.23 ns earlier than revision A's at the slow corner, because the outline is
smaller, so the mean arrival from which the port budgets count is 1.584 ns,
and the compact Liberty views give the port timing from it. The pins keep
their sides and order, but their places move with the smaller outline.

The keep-out holds no cell and no routing on Metal1 to Metal3, as in
revision A, and the block's Metal4, Metal5 and TopMetal1 wires and straps
cross it. It is 389.76 um wide, as released, and 0.42 um less high
(389.34 um), because its north and south edges lie on the rows of the
smaller core. Its centre is 0.15 um east of one third of the die width and
0.95 um south of one quarter of the die height from the north edge, the
nearest places that the track and row grids allow.

The revision B change on the compact layout connects 46 spare gates and one
spare flop, adds two spare buffers on long nets, and ties off 17 cells. Two
of its gates moved after the first route to spares nearer their pins, to
keep the path from ``haddr`` to ``hrdata[1]`` in shift mode inside the
routed setup margin. It
adds, moves, resizes or removes no cell, and ``make eco-masks
LAYOUT=compact`` gives the same changed masks as on revision A's layout,
Metal1 to Metal5, TopMetal1, Via1 to Via4 and TopVia1. The base layers do
not change.
