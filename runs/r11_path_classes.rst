r11: worst paths by class on the sign-off parasitics
=====================================================

This run breaks the timing of the routed revision A layout down by path
class, on the parasitics that the sign-off command extracts itself, and
measures both clock trees at both corners. The layout is the one of commit
f15008f, rebuilt by ``make synth pnr-gds``. Its sign-off slack (+0.48432 ns
setup, +0.047926 ns hold) and its clock arrivals on the router's parasitics
(1.392 to 1.544 ns for ``clk`` at the slow corner) equal those of r10, so it
is the r10 layout.

One command does all of it::

    make paths

The target is defined in ``scripts/paths.mk``. It first runs the sign-off's
timing group into a folder of its own, which also writes the sign-off's
parasitics per corner and the netlist that it timed::

    signoff run signoff/dmx_top.toml --only slack --out build/paths/signoff -j 4
    PASS  slack        39 of 39 items passed, 199 s
    figures: period_ns=7.142 setup_slack_ns=0.48432 hold_slack_ns=0.047926

That step reruns only when the final DEF, the constraints or the sign-off
configuration change, and it takes about 3.5 minutes. Then
``scripts/path_classes.tcl`` runs once per mode and corner, and
``scripts/clock_report.tcl`` once more beside it. Each session reads
``build/paths/signoff/layout/final.def`` (the sign-off's export of the routed
DEF, with the netlist of its ``final.v``), the kit's Liberty of the corner for
the cells and both SRAMs, ``build/paths/signoff/parasitics/CORNER.spef`` and
the mode's SDC. The four class sessions and four clock sessions take about
4 minutes. The results are in ``build/paths/MODE_CORNER/`` (``classes.txt``,
one full report per class and check, and ``clocks.txt``), with a summary in
``build/paths/summary.txt``.

Setup and recovery are reported at the slow corner (1.08 V, 125 C, maximum
RC) and hold and removal at the fast corner (1.32 V, -40 C, minimum RC), in
the functional and the shift mode. A class is found by pin and instance name
patterns and clock names, never by a list of instances. Every query of a class
and every selection inside it must match paths, or the session fails.

Timer
-----

The class script first ran in the router's timer. It agreed with the
sign-off on every check except the output budgets. The router's timer
measured the output delay from the early clock arrival at the reference
register that ``at_mean_arrival`` picks (1.415 ns), and the sign-off's open
OpenROAD from the late one (1.564 ns). The class sessions now run in the open
OpenROAD (``PATHS_TIMER``), which sign-off runs. The clock report stays in the
router's timer, as for ``own-targets``, because the two agree on clock pin
arrivals to within a picosecond on the pins compared.

.. list-table::
   :header-rows: 1

   * - path
     - router's timer
     - open OpenROAD
     - sign-off
   * - ``sb2_i[14]``, setup, slow
     - +3.097
     - +3.200
     - +3.2004
   * - ``sb0_q[8]``, hold, fast
     - +0.112
     - +0.156
     - +0.15603
   * - ``hreadyout``, setup, slow
     - +7.941
     - +7.986
     - (not its worst)
   * - ``hrdata[21]``, hold, fast
     - +0.192
     - +0.204
     - (not its worst)

With the open OpenROAD every worst figure of the sign-off's slack check is
found again in a class:

.. list-table::
   :header-rows: 1

   * - sign-off item
     - sign-off (ns)
     - class
     - class (ns)
   * - ``setup/func/slow``
     - +0.48432
     - SRAM read
     - +0.484
   * - ``output_setup/func/slow``
     - +3.2004
     - sub-band outputs
     - +3.200
   * - ``recovery/func/slow``
     - +2.8886
     - reset recovery and removal
     - +2.889
   * - ``hold/func/fast``
     - +0.047926
     - ADC inputs
     - +0.048
   * - ``output_hold/func/fast``
     - +0.15603
     - sub-band outputs
     - +0.156
   * - ``removal/func/fast``
     - +0.25523
     - reset recovery and removal
     - +0.255
   * - ``setup/shift/slow``
     - +2.1776
     - AHB inputs
     - +2.178
   * - ``recovery/shift/slow``
     - +2.887
     - reset inputs
     - +2.887
   * - ``output_setup/shift/slow``
     - +5.1858
     - AHB outputs
     - +5.186
   * - ``hold/shift/fast``
     - +0.048505
     - SRAM write data
     - +0.049
   * - ``output_hold/shift/fast``
     - +0.2949
     - scan ports (outputs)
     - +0.295

Overview
--------

Worst slack per class in ns. A dash marks a check that the constraints do
not make in that mode: crossings, reset inputs and, in the shift mode,
functional ports are bounded by ``set_max_delay`` with no hold check, and the
clocked reset paths do not exist in the shift mode, where ``test_mode``
bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - func setup, slow
     - func hold, fast
     - shift setup, slow
     - shift hold, fast
   * - section loop
     - 588
     - +1.030
     - +0.503
     - +33.888
     - +0.503
   * - section first stage
     - 525
     - +0.799
     - +0.248
     - +33.658
     - +0.248
   * - transform
     - 190
     - +0.665
     - +0.153
     - +33.523
     - +0.153
   * - SRAM read
     - 384
     - +0.484
     - +1.742
     - +33.342
     - +1.742
   * - SRAM address and control
     - 110
     - +4.245
     - +0.068
     - +37.103
     - +0.068
   * - SRAM write data
     - 384
     - +5.110
     - +0.048
     - +37.968
     - +0.049
   * - ADC inputs (west)
     - 97
     - +2.911
     - +0.048
     - +6.343 (bound)
     - \-
   * - frame sync (north)
     - 1
     - +2.177
     - +0.089
     - +6.305 (bound)
     - \-
   * - sub-band outputs (east)
     - 102
     - +3.200
     - +0.156
     - +6.146 (bound)
     - \-
   * - AHB inputs (south)
     - 294
     - +4.899
     - +0.137
     - +2.178 (bound)
     - \-
   * - AHB outputs (south)
     - 34
     - +7.986
     - +0.204
     - +5.186 (bound)
     - \-
   * - clock crossings
     - 1,037
     - +4.402
     - \-
     - +4.402
     - \-
   * - reset inputs
     - 6 (func), 4,283 (shift)
     - +6.079
     - \-
     - +2.887
     - \-
   * - reset recovery and removal
     - 4,234
     - +2.889
     - +0.255
     - \-
     - \-
   * - clock gate enables
     - 42
     - +3.003
     - +0.439
     - +3.453
     - +0.439
   * - scan shift
     - 4,485
     - \-
     - \-
     - +38.014
     - +0.125
   * - scan ports (south)
     - 16
     - +5.154 (bound)
     - \-
     - +27.981
     - +0.064

The timer checks the functional data paths in the shift mode too. There
they lead with the same paths as in the functional mode, with 32.858 ns more
setup slack (the 40 ns period) and the same hold slack, so the class tables
below list them for the functional mode only. At 140 MHz the block's setup is
set by the snapshot SRAM read, then the transform, the first stage and the
loop. Its hold is set by the SRAM inputs and the ADC capture registers, all
within 0.07 ns of zero.

Section loop
------------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - setup, slow
     - +1.030
     - ``g_branch[4].g_section[2].u_section.y_feedback[5]``
     - ``g_branch[4].g_section[2].u_section.y[0]``
   * - setup, slow
     - +1.030
     - ``g_branch[4].g_section[2].u_section.y_feedback[5]``
     - ``g_branch[4].g_section[2].u_section.y_feedback[0]``
   * - setup, slow
     - +1.041
     - ``g_branch[4].g_section[2].u_section.y_feedback[5]``
     - ``g_branch[4].g_section[2].u_section.y_feedback[1]``
   * - hold, fast
     - +0.503
     - ``g_branch[2].g_section[2].u_section.y_feedback[13]``
     - ``g_branch[2].g_section[2].u_section.y[13]``
   * - hold, fast
     - +0.505
     - ``g_branch[2].g_section[2].u_section.y_feedback[13]``
     - ``g_branch[2].g_section[2].u_section.y_feedback[13]``
   * - hold, fast
     - +0.539
     - ``g_branch[3].g_section[3].u_section.y_feedback[13]``
     - ``g_branch[3].g_section[3].u_section.y[13]``

The worst loop path, as ``classes.txt`` gives it::

    path 1 slack 1.030 setup (clk to clk): g_branch[4].g_section[2].u_section.y_feedback[5]$_DFF_PP0_/Q -> g_branch[4].g_section[2].u_section.y[0]$_DFF_PP0_/D
      launch clock 1.554, clock to output 0.479
      data 5.062 in 28 cells (cells 5.041, wires 0.021), capture clock 1.407, check 0.354, required 8.125
      largest: rebuffer2632 (sg13g2_buf_1) 0.273, _50097_ (sg13g2_a21o_2) 0.257, _49613_ (sg13g2_xnor2_1) 0.229

The loop is limited by its logic depth: 28 cells of Booth selection,
compression, the 25-bit add and saturation, with wires adding only 0.02 ns.
The launch clock is 0.147 ns later than the capture clock, and 0.130 ns of
that comes back as common-path pessimism. Each bit of ``y_feedback`` drives
its Booth rows through one more buffer (``rebuffer2632``, 0.27 ns after a
clock to output of 0.48 ns). Since r02 showed every adder and saturation
structure reaching the same limit, the next step for a faster clock would be
two copies of ``y_feedback`` that each drive half of the rows, as was done for
the select lines.

Section first stage
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - setup, slow
     - +0.799
     - ``g_branch[5].g_section[1].u_section.y[1]``
     - ``g_branch[5].g_section[2].u_section.first_stored[23]``
   * - setup, slow
     - +0.828
     - ``g_branch[1].g_section[2].u_section.select_first[2]``
     - ``g_branch[1].g_section[2].u_section.first_stored[23]``
   * - setup, slow
     - +0.854
     - ``u_commutator.previous[73]``
     - ``g_branch[1].g_section[1].u_section.first_stored[23]``
   * - hold, fast
     - +0.248
     - ``g_branch[5].g_section[1].u_section.select_first[0]``
     - ``g_branch[5].g_section[1].u_section.first_stored[1]``
   * - hold, fast
     - +0.257
     - ``g_branch[5].g_section[1].u_section.x_previous[13]``
     - ``g_branch[5].g_section[1].u_section.first_stored[23]``
   * - hold, fast
     - +0.263
     - ``g_branch[5].g_section[1].u_section.select_first[0]``
     - ``g_branch[5].g_section[1].u_section.first_stored[0]``

The first stage has 0.23 ns less slack than the loop, so it would fail first
at a faster clock. The worst path runs 31 cells (5.12 ns) into the top bit
of the sum. Its start, the output ``y`` of the section before, needs 0.51 ns
to its output and two buffers (0.40 ns) to reach the Booth rows, and the
selected digits need fanout buffers as well. The next step would be a second
copy of ``y`` for the following section and two copies of the first-stage
digits, as the second stage already has.

Transform
---------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - setup, slow
     - +0.665
     - ``u_dft8.odd_difference[8]``
     - ``u_dft8.bin_i[1]``
   * - setup, slow
     - +0.675
     - ``u_dft8.odd_difference[8]``
     - ``u_dft8.bin_i[3]``
   * - setup, slow
     - +0.680
     - ``u_dft8.odd_difference[8]``
     - ``u_dft8.bin_i[4]``
   * - hold, fast
     - +0.153
     - ``u_dft8.even_real[14]``
     - ``u_dft8.bin_i[30]``
   * - hold, fast
     - +0.167
     - ``u_dft8.even_real[7]``
     - ``u_dft8.bin_i[23]``
   * - hold, fast
     - +0.168
     - ``u_dft8.even_real[6]``
     - ``u_dft8.bin_i[22]``

The second stage limits the transform: the product with r = 181, the sum and
the rounding take 32 cells (5.49 ns). The first stage, into the sums and
differences, has +1.224 ns, and the hold paths are the direct wires of the
even bins. To go faster, the products r (d1 - d3) and r (d1 + d3) would
move into the first stage, which keeps two stages and the latency.

SRAM read
---------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - setup, slow
     - +0.484
     - ``u_snapshot.g_half[0].u_sram.u_macro/A_DOUT[34]``
     - ``u_snapshot.read_stage[34]``
   * - setup, slow
     - +0.850
     - ``u_snapshot.g_half[1].u_sram.u_macro/A_DOUT[13]``
     - ``u_snapshot.read_stage[61]``
   * - setup, slow
     - +0.886
     - ``u_snapshot.g_half[1].u_sram.u_macro/A_DOUT[15]``
     - ``u_snapshot.read_stage[63]``
   * - hold, fast
     - +1.742
     - ``g_subband[0].u_frame_buffer.g_bank[0].u_sram.u_macro/A_DOUT[21]``
     - ``g_subband[0].u_frame_buffer.read_data[21]``
   * - hold, fast
     - +1.743
     - ``g_subband[0].u_frame_buffer.g_bank[0].u_sram.u_macro/A_DOUT[27]``
     - ``g_subband[0].u_frame_buffer.read_data[27]``
   * - hold, fast
     - +1.743
     - ``g_subband[0].u_frame_buffer.g_bank[0].u_sram.u_macro/A_DOUT[20]``
     - ``g_subband[0].u_frame_buffer.read_data[20]``

This is the block's worst setup path and the sign-off's setup figure. The
256x48 snapshot SRAM needs 5.553 ns from its clock to ``A_DOUT``, a
capacitance buffer on the output net adds 0.398 ns, and the slow edge costs
0.452 ns of setup at the register. The frame-buffer reads (256x32, 5.42 ns)
have +1.207 ns with no buffer. The next step would be to place
``read_stage`` at the SRAM pins, so that the buffer goes. The snapshot is
read out behind the read handshake, so one more register there would change
no port timing. The frame-buffer reads would then set the limit at about
5.9 ns, because their output timing is specified to the cycle.

SRAM address and control
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - setup, slow
     - +4.245
     - ``u_snapshot.sram_enable``
     - ``u_snapshot.g_half[3].u_sram.u_macro/A_REN``
   * - setup, slow
     - +4.264
     - ``u_snapshot.sram_enable``
     - ``u_snapshot.g_half[2].u_sram.u_macro/A_REN``
   * - setup, slow
     - +4.689
     - ``u_snapshot.sram_write``
     - ``u_snapshot.g_half[3].u_sram.u_macro/A_WEN``
   * - hold, fast
     - +0.068
     - ``u_snapshot.sram_address[6]``
     - ``u_snapshot.g_half[1].u_sram.u_macro/A_ADDR[6]``
   * - hold, fast
     - +0.079
     - ``u_snapshot.sram_address[1]``
     - ``u_snapshot.g_half[0].u_sram.u_macro/A_ADDR[1]``
   * - hold, fast
     - +0.085
     - ``u_snapshot.sram_address[1]``
     - ``u_snapshot.g_half[1].u_sram.u_macro/A_ADDR[1]``

Hold limits this class. The SRAM asks for 0.27 to 0.30 ns of hold at the
fast corner, which the repair meets with pairs of inverters. Setup keeps over
4 ns at any clock that the datapath can reach, so a faster clock changes
nothing here. A larger hold margin on the SRAM inputs in the flow would widen
the +0.068 ns.

SRAM write data
---------------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - setup, slow
     - +5.110
     - ``g_subband[1].u_frame_buffer.write_data[21]``
     - ``g_subband[1].u_frame_buffer.g_bank[1].u_sram.u_macro/A_DIN[21]``
   * - setup, slow
     - +5.194
     - ``u_snapshot.subband_stage[94]``
     - ``u_snapshot.g_half[3].u_sram.u_macro/A_DIN[46]``
   * - setup, slow
     - +5.233
     - ``g_subband[2].u_frame_buffer.write_data[17]``
     - ``g_subband[2].u_frame_buffer.g_bank[1].u_sram.u_macro/A_DIN[17]``
   * - hold, fast
     - +0.048
     - ``g_subband[0].u_frame_buffer.write_data[9]``
     - ``g_subband[0].u_frame_buffer.g_bank[1].u_sram.u_macro/A_DIN[9]``
   * - hold, fast
     - +0.049
     - ``g_subband[0].u_frame_buffer.write_data[13]``
     - ``g_subband[0].u_frame_buffer.g_bank[1].u_sram.u_macro/A_DIN[13]``
   * - hold, fast
     - +0.049
     - ``g_subband[0].u_frame_buffer.write_data[9]``
     - ``g_subband[0].u_frame_buffer.g_bank[0].u_sram.u_macro/A_DIN[9]``

Hold limits the write data too, and this class shares the block's worst hold
with the ADC inputs. Its worst setup path carries two delay cells of the hold
repair (1.37 ns together) and still has 5.1 ns. As for the address, only a
larger hold margin in the flow would help, and a faster clock would not
touch it.

ADC inputs
----------

All 97 ports are on the west edge. The shift rows are bounded by
``set_max_delay`` 7.0 ns without clock latency.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - func setup, slow
     - +2.911
     - ``adc_valid``
     - ``u_adc_capture.valid_pin``
   * - func setup, slow
     - +2.916
     - ``adc_data[17]``
     - ``u_adc_capture.data_pin[17]``
   * - func setup, slow
     - +2.923
     - ``adc_data[19]``
     - ``u_adc_capture.data_pin[19]``
   * - func hold, fast
     - +0.048
     - ``adc_data[23]``
     - ``u_adc_capture.data_pin[23]``
   * - func hold, fast
     - +0.050
     - ``adc_data[0]``
     - ``u_adc_capture.data_pin[0]``
   * - func hold, fast
     - +0.050
     - ``adc_data[24]``
     - ``u_adc_capture.data_pin[24]``
   * - shift bound, slow
     - +6.343
     - ``adc_valid``
     - ``u_adc_capture.valid_pin``

The budget limits the setup. The input arrives 4.764 ns after the edge (the
specification's 3.2 ns on top of the mean clock arrival of 1.564 ns) and
passes one input cell into a register at the pin. Its slack therefore falls
one for one with the period, and these registers would bind only below about
4.2 ns. The hold slack is what the capture clock arrives after the mean
(0.649 against 0.591 ns at the fast corner) less the register's hold. A leaf
that clocks the port registers at or before the mean would widen it.

Frame sync input
----------------

The port is on the north edge.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - func setup, slow
     - +2.177
     - ``frame_sync``
     - ``u_frame_timing.sync_pin``
   * - func hold, fast
     - +0.089
     - ``frame_sync``
     - ``u_frame_timing.sync_pin``
   * - shift bound, slow
     - +6.305
     - ``frame_sync``
     - ``u_frame_timing.sync_pin``

Like the ADC inputs it is limited by its budget (3.9 ns) and one input
buffer, and it would bind below about 5.0 ns, before the ADC inputs.

Sub-band outputs
----------------

All 102 ports are on the east edge.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - func setup, slow
     - +3.200
     - ``g_subband[2].u_frame_buffer.out_i[14]``
     - ``sb2_i[14]``
   * - func setup, slow
     - +3.234
     - ``g_subband[0].u_frame_buffer.out_i[4]``
     - ``sb0_i[4]``
   * - func setup, slow
     - +3.239
     - ``g_subband[0].u_frame_buffer.out_i[6]``
     - ``sb0_i[6]``
   * - func hold, fast
     - +0.156
     - ``g_subband[0].u_frame_buffer.out_q[8]``
     - ``sb0_q[8]``
   * - func hold, fast
     - +0.158
     - ``g_subband[1].u_frame_buffer.out_q[9]``
     - ``sb1_q[9]``
   * - func hold, fast
     - +0.160
     - ``g_subband[0].u_frame_buffer.out_i[15]``
     - ``sb0_i[15]``
   * - shift bound, slow
     - +6.146
     - ``g_subband[0].u_frame_buffer.out_i[4]``
     - ``sb0_i[4]``

Each output leaves a register through one buffer (0.540 ns from the clock
and 0.272 ns of buffer on the worst one), so the 2.9 ns budget limits it and
it would bind below about 3.9 ns.

AHB inputs
----------

All 54 ports are on the south edge.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - func setup, slow
     - +4.899
     - ``haddr[2]``
     - ``u_ahb_regs.hrdata[5]``
   * - func setup, slow
     - +4.939
     - ``haddr[10]``
     - ``u_ahb_regs.hrdata[0]``
   * - func setup, slow
     - +4.949
     - ``haddr[10]``
     - ``u_ahb_regs.hrdata[4]``
   * - func hold, fast
     - +0.137
     - ``hwdata[6]``
     - ``u_ahb_regs.coef_shadow[16]``
   * - func hold, fast
     - +0.137
     - ``haddr[3]``
     - ``u_ahb_regs.read_address[1]``
   * - func hold, fast
     - +0.139
     - ``haddr[4]``
     - ``u_ahb_regs.read_address[2]``
   * - shift bound, slow
     - +2.178
     - ``haddr[2]``
     - ``u_ahb_regs.hrdata[5]``

The read multiplexer, decoded from the address in the address phase, takes
4.48 ns in 16 cells after the 10 ns budget. In the shift mode the same path
is held to the 7 ns bound, and it is the sign-off's shift setup figure. A
faster fabric clock would first need the register decode split from the data
multiplexer.

AHB outputs
-----------

All 34 ports are on the south edge.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - func setup, slow
     - +7.986
     - ``u_ahb_regs.parked_first``
     - ``hreadyout``
   * - func setup, slow
     - +8.455
     - ``u_ahb_regs.hrdata[6]``
     - ``hrdata[6]``
   * - func setup, slow
     - +8.540
     - ``u_ahb_regs.hrdata[5]``
     - ``hrdata[5]``
   * - func hold, fast
     - +0.204
     - ``u_ahb_regs.hrdata[21]``
     - ``hrdata[21]``
   * - func hold, fast
     - +0.205
     - ``u_ahb_regs.hrdata[23]``
     - ``hrdata[23]``
   * - func hold, fast
     - +0.208
     - ``u_ahb_regs.hrdata[16]``
     - ``hrdata[16]``
   * - shift bound, slow
     - +5.186
     - ``u_ahb_regs.parked_first``
     - ``hreadyout``

``hreadyout`` passes five cells (1.43 ns). Nothing here is close at
50 MHz.

Clock crossings
---------------

The crossings are held to ``set_max_delay`` 7.0 ns without clock latency in
both directions and have no hold check. 991 endpoints are in the main domain
and 46 in the fabric domain, and both modes give the same figures.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - bound, slow
     - +4.402
     - ``u_ahb_regs.coef_shadow[63]``
     - ``g_branch[3].g_section[1].u_section.select_second[21]``
   * - bound, slow
     - +4.402
     - ``u_ahb_regs.coef_shadow[63]``
     - ``g_branch[3].g_section[1].u_section.select_second[6]``
   * - bound, slow
     - +4.439
     - ``u_ahb_regs.coef_shadow[182]``
     - ``g_branch[7].g_section[1].u_section.select_second[3]``
   * - bound, slow (main to fabric)
     - +5.059
     - ``read_result[18]``
     - ``u_ahb_regs.hrdata[18]``

The longest crossing is the shadow coefficient, which passes the digit
encoding on its way into the active bank (1.69 ns in 5 cells). A faster main clock would need
the bound lowered below its period, and the crossings allow a bound of about
2.6 ns.

Reset inputs
------------

``rst_n`` is on the west edge and ``fab_rst_n`` on the south edge. Both are
bounded by ``set_max_delay`` 7.0 ns without clock latency.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - func bound, slow
     - +6.079
     - ``rst_n``
     - ``u_main_reset.first_stage`` (recovery)
   * - func bound, slow
     - +6.082
     - ``rst_n``
     - ``u_main_reset.second_stage`` (recovery)
   * - func bound, slow
     - +6.425
     - ``rst_n``
     - ``_32009_/A1``
   * - shift bound, slow
     - +2.887
     - ``rst_n``
     - ``u_snapshot.adc_stage[73]`` (recovery)
   * - shift bound, slow
     - +2.887
     - ``rst_n``
     - ``u_snapshot.read_stage[74]`` (recovery)
   * - shift bound, slow
     - +2.888
     - ``rst_n``
     - ``u_snapshot.adc_stage[74]`` (recovery)

In the functional mode the ports reach only the synchronizers. The third
endpoint is the bypass input of the reset multiplexer, where the case
analysis on ``test_mode`` ends the path. In the shift mode the bypass carries
``rst_n`` through the whole reset tree to 4,283 reset pins (3.77 ns).

Reset recovery and removal
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - recovery, slow
     - +2.889
     - ``u_main_reset.second_stage``
     - ``g_branch[3].g_section[1].u_section.select_first[8]``
   * - recovery, slow
     - +2.889
     - ``u_main_reset.second_stage``
     - ``g_branch[3].g_section[1].u_section.select_first[9]``
   * - recovery, slow
     - +2.889
     - ``u_main_reset.second_stage``
     - ``g_branch[3].g_section[1].u_section.select_first[14]``
   * - removal, fast
     - +0.255
     - ``u_fabric_reset.second_stage``
     - ``u_ahb_regs.hrdata[25]``
   * - removal, fast
     - +0.278
     - ``u_fabric_reset.second_stage``
     - ``u_ahb_regs.hrdata[29]``
   * - removal, fast
     - +0.278
     - ``u_fabric_reset.second_stage``
     - ``u_ahb_regs.hrdata[24]``

The main reset tree takes 3.26 ns in 16 cells to 4,234 pins, and it would
bind below about 4.3 ns. A registered copy of the synchronized reset for
each region of the floorplan would shorten it, but it would add a cycle to
the release that the integration notes state. These checks exist only in the
functional mode.

Clock gate enables
------------------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - func setup, slow
     - +3.003
     - ``u_main_reset.second_stage``
     - ``g_branch[1].g_section[2].u_section.u_gate_second.u_cell/GATE``
   * - func setup, slow
     - +3.013
     - ``u_main_reset.second_stage``
     - ``g_branch[2].g_section[2].u_section.u_gate_second.u_cell/GATE``
   * - func setup, slow
     - +3.013
     - ``u_main_reset.second_stage``
     - ``g_branch[1].g_section[3].u_section.u_gate_first.u_cell/GATE``
   * - hold, fast (both modes)
     - +0.439
     - ``u_coef_ctrl.line[4]``
     - ``g_branch[5].g_section[3].u_section.u_gate_first.u_cell/GATE``
   * - hold, fast (both modes)
     - +0.475
     - ``u_coef_ctrl.line[5]``
     - ``g_branch[1].g_section[3].u_section.u_gate_second.u_cell/GATE``
   * - hold, fast (both modes)
     - +0.476
     - ``u_coef_ctrl.line[5]``
     - ``g_branch[3].g_section[3].u_section.u_gate_second.u_cell/GATE``
   * - shift bound, slow
     - +3.453
     - ``rst_n``
     - ``g_branch[1].g_section[2].u_section.u_gate_second.u_cell/GATE``

The enables are limited by the reset term that opens the gates during reset
(2.76 ns in 14 cells), and by the gate's clock, which arrives at 0.93 ns,
0.63 ns before the flops behind it. At a clock faster than about 4.1 ns, the
reset term would have to come from a register of its own.

Scan shift
----------

The class holds the flop-to-flop shift paths, that is 4,493 flops less the
eight chain heads, and exists only in the shift mode.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - setup, slow
     - +38.014
     - ``g_branch[5].g_section[1].u_section.y[1]``
     - ``g_branch[7].g_section[2].u_section.x_previous[13]``
   * - setup, slow
     - +38.069
     - ``u_commutator.previous[83]``
     - ``u_snapshot.read_stage[58]``
   * - setup, slow
     - +38.131
     - ``g_subband[2].u_frame_buffer.write_data[30]``
     - ``g_subband[2].u_frame_buffer.sram_enable``
   * - hold, fast
     - +0.125
     - ``g_branch[7].g_section[3].u_section.first_stored[5]``
     - ``g_branch[7].g_section[3].u_section.select_second[1]``
   * - hold, fast
     - +0.128
     - ``g_branch[6].g_section[2].u_section.first_stored[0]``
     - ``g_branch[6].g_section[2].u_section.select_second[6]``
   * - hold, fast
     - +0.129
     - ``g_branch[7].g_section[2].u_section.first_stored[15]``
     - ``g_branch[7].g_section[2].u_section.select_first[6]``

Neighbouring flops are linked by a bare wire, and the capture clock arrives
0.085 ns after the launch clock, so hold sets the margin here. Shift speed is
not a concern at 25 MHz.

Scan ports
----------

All 16 ports are on the south edge. In the functional mode they are bounded
by ``set_max_delay`` 7.0 ns.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - func bound, slow
     - +5.154
     - ``g_branch[6].g_section[1].u_section.x_previous[12]``
     - ``scan_out[6]``
   * - shift setup, slow
     - +27.981
     - ``g_branch[6].g_section[1].u_section.x_previous[12]``
     - ``scan_out[6]``
   * - shift setup, slow
     - +28.177
     - ``g_branch[5].g_section[2].u_section.select_second[4]``
     - ``scan_out[3]``
   * - shift setup, slow
     - +28.365
     - ``read_result[23]``
     - ``scan_out[0]``
   * - shift hold, fast
     - +0.064
     - ``scan_in[7]``
     - ``u_ahb_regs.coef_shadow[12]``
   * - shift hold, fast
     - +0.066
     - ``scan_in[4]``
     - ``g_branch[5].g_section[2].u_section.select_second[8]``
   * - shift hold, fast
     - +0.083
     - ``scan_in[0]``
     - ``g_branch[1].g_section[2].u_section.x_previous[6]``

The 10 ns budgets at 40 ns leave large setup slack. Hold from ``scan_in`` is
the tester's zero minimum delay against the first flop of a chain.

Clocks
------

``scripts/clock_report.tcl`` now also sums up each clock, over all its
register and SRAM clock pins and over flops and SRAMs apart. The insertion is
the late arrival at a pin, with the 5% derate, and the skew is the spread of
those arrivals. The SRAMs are all on ``clk``. The shift mode gives the same
figures to the picosecond, because its case analysis changes no clock path.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - pins
     - insertion (ns)
     - mean (ns)
     - skew (ns)
     - flops only (ns)
     - SRAMs only (ns)
     - earliest early arrival (ns)
   * - ``clk``
     - slow
     - 4,187
     - 1.473 to 1.627
     - 1.564
     - 0.154
     - 1.499 to 1.627
     - 1.473 to 1.548
     - 1.333
   * - ``clk``
     - fast
     - 4,187
     - 0.621 to 0.672
     - 0.653
     - 0.051
     - 0.625 to 0.672
     - 0.621 to 0.642
     - 0.562
   * - ``fab_clk``
     - slow
     - 316
     - 0.820 to 0.839
     - 0.830
     - 0.019
     - 0.820 to 0.839
     - none
     - 0.742
   * - ``fab_clk``
     - fast
     - 316
     - 0.349 to 0.363
     - 0.356
     - 0.014
     - 0.349 to 0.363
     - none
     - 0.316

On the router's parasitics, which the integration notes quote, ``clk``
arrives at 1.392 to 1.544 ns at the slow corner and 0.600 to 0.659 ns at
the fast one. The sign-off's files scale the capacitance by 1.12 and 0.88
and set their own via resistances. Their arrivals are later at both corners,
by about 0.08 ns at slow and 0.02 ns at fast. Since the fast file has less
capacitance than the router's, the via resistances are the likely cause, but
that was not examined.

Bad inputs
----------

``make paths-cases`` runs the class script on two bad inputs and passes only
if both fail with the expected message::

    paths cases: missing_spef
    paths: cannot read the parasitics build/paths/cases/none.spef
    paths cases: missing_spef failed as it must
    paths cases: wrong_mode
    paths: class reset max FAILED: no path matches selection 1 of 1
    paths cases: wrong_mode failed as it must

The second case reads the shift constraints as the functional mode, so the
clocked reset paths that the functional mode must have are missing.

Not covered
-----------

Hold at the slow corner and setup at the fast corner are not reported by
class. The sign-off's slack check covers them, and its worst slow-corner
hold is +0.212 ns on ``adc_data[24]``. The typical corner is not reported.
Each class lists three paths with distinct endpoints, so the loop's three
come from one section. The clock report's arrivals were compared between the
two timers on two pins only. The antenna-diode rebuild of the base layout
has not been timed yet, and ``make paths`` will be rerun on it.
