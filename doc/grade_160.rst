160 MHz speed grade
===================

The 160 MHz grade is revision A's channelizer run from a 1,280 MS/s ADC:
eight samples in and three sub-band samples out per clock at a main clock of
6.25 ns. It takes revision A's place in the same chip slot, with the same
function, ports, latency and register map, so that you can mix the grade and
revision A on one payload. This page is the grade's plan. The results are
added to it as the runs in ``runs/`` record them.

What stays
----------

The grade is built from the sources of revision A. Every difference in the
RTL is chosen by the package parameter ``dmx_speed::FAST``, which is 0 in
``rtl/dmx_speed.sv`` and 1 in ``rtl/grade_160/dmx_speed.sv``. The grade's
design description (``designs/dmx_top_160.json``) names the second file, and
``make ... GRADE=160`` builds from it into ``build/g160``. Revisions A and B
name the first file, and must build the same netlists as at release 1.0,
which ``make base-repeat`` and revision B's recorded DEF sum prove.

.. list-table::
   :header-rows: 1

   * - item
     - grade
     - revision A
   * - ``clk`` in the functional mode
     - 6.25 ns
     - 7.142 ns
   * - ``fab_clk``
     - 20 ns
     - 20 ns
   * - both clocks in the shift mode
     - 40 ns
     - 40 ns
   * - uncertainty, setup and hold
     - 0.2 and 0.05 ns
     - 0.2 and 0.05 ns
   * - derates, late and early
     - 1.05 and 0.95
     - 1.05 and 0.95
   * - bound on crossings and asynchronous inputs
     - 6.0 ns
     - 7.0 ns
   * - port budgets
     - the same absolute figures
     - ADC 3.2, frame sync 3.9, sub-bands 2.9, AHB 10.0 ns
   * - latency to the frame-buffer write
     - 10 cycles
     - 10 cycles
   * - outline, keep-out, pins and pin order
     - revision A's
     - 1803.06 x 1202.04 um

The layout flow reads ``flow/settings_160.tcl`` after ``flow/settings.tcl``.
It fixes the core at revision A's 312 rows, so that the die, the keep-out,
the pins, the SRAM places, the supply straps and the feed points come out as
revision A's whatever the grade's cell area.

Budget per path class
---------------------

At 6.25 ns every path of the main clock has 0.892 ns less than at 7.142 ns.
The table starts from the class slacks of r11, on sign-off parasitics of the
routed revision A, and subtracts that figure where the period enters the
check. Bounds drop by 1.0 ns with ``max_delay_ns``. Hold, removal and the
shift mode do not depend on the main clock's period.

.. list-table::
   :header-rows: 1

   * - class
     - r11 setup at 7.142 ns
     - expected at 6.25 ns
     - limited by
   * - snapshot SRAM read
     - +0.484
     - -0.408
     - 5.553 ns access, a buffer on the output net, a slow edge at the flop
   * - transform
     - +0.665
     - -0.227
     - the product by 181, the sum and the rounding in the second stage
   * - section first stage
     - +0.799
     - -0.093
     - two buffers on ``y`` of the section before, digit fanout
   * - section loop
     - +1.030
     - +0.138
     - 28 cells of selection, compression, add and saturation
   * - frame-buffer SRAM read
     - +1.207
     - +0.315
     - 5.42 ns access
   * - frame sync (north)
     - +2.177
     - +1.285
     - the 3.9 ns budget
   * - reset recovery
     - +2.889
     - +1.997
     - the reset tree, 3.26 ns
   * - ADC inputs (west)
     - +2.911
     - +2.019
     - the 3.2 ns budget
   * - clock gate enables
     - +3.003
     - +2.111
     - the reset term of the gate enables
   * - sub-band outputs (east)
     - +3.200
     - +2.308
     - the 2.9 ns budget
   * - SRAM address and control
     - +4.245
     - +3.353
     - hold at the fast corner, not setup
   * - crossings (bound)
     - +4.402
     - +3.402
     - the digit encoding of the shadow coefficients
   * - SRAM write data
     - +5.110
     - +4.218
     - hold at the fast corner
   * - AHB inputs, shift bound
     - +2.178
     - +1.178
     - the read multiplexer against the functional ports' bound
   * - reset inputs, shift bound
     - +2.887
     - +1.887
     - ``rst_n`` through the bypass and the reset tree
   * - scan ports, functional bound
     - +5.154
     - +4.154
     - the chain's last flop to ``scan_out``

The AHB slave runs on ``fab_clk`` and keeps its r11 figures, apart from the
shift-mode bound above. Five classes fall short or come close. A first
layout of the unchanged RTL, synthesized at 6.25 ns, was built to see how
much synthesis alone recovers before any RTL change (attempt 0 in
``runs/``).

SRAM access
-----------

The kit's views give the access time from ``A_CLK`` to ``A_DOUT`` at the slow
corner (1.08 V, 125 C) as 5.553 ns for the 256x48 snapshot SRAM and 5.42 ns
for the 256x32 frame-buffer SRAM. With 0.2 ns of uncertainty and the 5% late
derate on the net, a 256x48 read leaves about 0.5 ns for the wire, the
capture flop's setup and any clock skew between the SRAM and the flop. In
r11 a capacitance buffer on the output net took 0.398 ns and the slow edge
cost 0.452 ns of setup. Both SRAM reads go straight into a register, so no
RTL change can shorten them. They are fixed in the layout:

* The SRAM clock pins are taken one level up the tree. Each SRAM has a leaf
  buffer of its own today. After the tree is built, its clock pin moves to the
  net that drives that buffer, and the buffer goes. The SRAM then sees the
  clock one buffer earlier than the flops around it, about 0.1 to 0.2 ns at
  the slow corner.
* The read registers (``u_snapshot.read_stage`` and the frame buffers'
  ``read_data``) are placed beside the SRAM output pins, so that no buffer is
  needed on the output nets and the edge at the flop stays fast.

Both keep the cycle behaviour at every port. The snapshot read is the only
read that matters here, since the frame-buffer read has +0.315 ns left.

Hold on skewed paths
--------------------

Only the SRAM clock pins move, by an amount δ, and no flop's clock changes.

.. list-table::
   :header-rows: 1

   * - path
     - setup
     - hold
   * - flop to SRAM address, control and write data
     - loses δ from +3.35 and +4.22 ns
     - gains δ, from +0.068 and +0.048 ns
   * - SRAM output to its read register
     - gains δ
     - loses δ from +1.742 ns at the fast corner
   * - flop to flop, scan shift included
     - unchanged
     - unchanged

At the fast corner δ is about half its slow value, because the buffer is
faster, so the read paths keep more than 1.5 ns of hold. No SRAM is on a scan
chain. If the layout needs more than one level, the register side is delayed
instead, by a delay cell on the clock of the read registers' leaves. That
costs δ on the paths out of those registers (at least +2.3 ns to the
sub-band outputs and +1 ns into the frame-buffer multiplexer) and δ of hold on
the scan paths into them, which hold repair covers.

Datapath
--------

The loop and the first stage of each section, and the second stage of the
transform, are restructured in the RTL without changing what any port sees
in any cycle:

* The loop gets two copies of ``y_feedback``, each driving half of the Booth
  rows, as the select lines already have. This removes the fanout buffer of
  0.27 ns that r11 shows on every bit.
* Each section gets a second copy of ``y``. One copy drives the low Booth rows
  of the next section's first stage, the other its high rows and its
  ``x_previous``. This removes the two buffers (0.40 ns) between ``y`` and
  the rows.
* The first-stage digits are stored twice, split by bit position, as the
  second stage's are.
* The transform's products by 181 move into its first stage, which stores
  ``r (d1 - d3)`` and ``r (d1 + d3)`` in place of ``d1 - d3`` and
  ``d1 + d3``. The products are exact, so the second stage still forms
  ``256 d0 + r (d1 - d3)`` and the other bins exactly, and rounds and
  saturates as before. The transform keeps two stages.

The copies add 14 x 2 + 15 x 3 flops per section, about 1,500 in all, and
the product registers 16 more flops. All are plain registers on ``clk`` with
the main reset, so they join the scan chains, and the chain lengths stay
within one flop of each other.

Scan, reset and crossings
-------------------------

The shift mode is unchanged: both clocks at 40 ns, with the same port
budgets. Every ``set_max_delay`` drops from 7.0 to 6.0 ns, in both modes: the
crossings in both directions, ``rst_n`` and ``fab_rst_n``, the scan ports in
the functional mode and the functional ports in the shift mode. Each still
sits below one main-clock period, which is what the crossings' schemes
assume. The reset synchronizers, the crossing list and the scan chains' ends
are those of revision A. Recovery keeps about 2 ns and removal does not
depend on the period.

Latency
-------

No register stage is added or removed on the way from the ADC to the
frame-buffer write. The copies sit beside the registers that they copy, and
the transform keeps its two stages, so the latency stays 10 cycles at three
sections (``2 x SECTIONS + 4``). Each bench run measures it, and the locked
limits hold it to exactly 10.

Order of the attempts
---------------------

1. Attempt 0: the unchanged RTL, synthesized and laid out at 6.25 ns.
2. Attempt 1: the RTL changes above.
3. Attempt 2: the SRAM clock pins one level up the tree.
4. Attempt 3: the read registers beside the SRAM pins, if still needed.

Each attempt is judged at global route, and the worst slack of every class
is recorded on the router's parasitics, with the loop's in particular. If
160 MHz is still missed after three well-founded attempts, the best period
and its limit are recorded, and the grade is listed as pending.
