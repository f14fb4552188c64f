r08: routed repair stage
========================

This run adds the routed repair stage of r07 (``9_eco``) and the slew
check on the global routes of new buffers, and repairs hold on the
extracted wires, SRAM inputs to 0.1 ns. It is the layout that
``build/pnr/dmx_top.final.def`` and ``dmx_top.final.gds`` now hold. The
flow from the synthesized netlist to the GDS took 3.6 minutes
(``make pnr-gds``).

Stages
------

Slack is in ns from the flow's reports, as in r06.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - hold fast
     - hold shift, fast
     - other figures
     - time (s)
   * - ``7_cts``, after repair
     - +0.78
     - +0.05
     - +0.07
     - 1,185 clock buffers, 461 hold buffers, 104 SRAM delay cells,
       section loop +1.10
     - 83
   * - ``8_groute``, after repair
     - +0.76
     - +0.05
     - +0.07
     - overflow 0 (3 gcell edges over the held-back capacity, all with
       free tracks), 138 hold buffers, 14 SRAM delay cells, slew 0,
       antennas 0
     - 29
   * - ``9_droute``
     - 
     - 
     - 
     - router violations 0, antennas 0
     - 17
   * - ``9_eco``, routed and extracted
     - +0.87
     - +0.05
     - +0.05
     - 2 slew violations
     - 
   * - ``9_eco``, after the repair
     - +0.87
     - +0.04
     - +0.07
     - slew 0, 2 hold buffers, 15 SRAM delay cells
     - 36
   * - ``10_finish``, extracted
     - +0.87
     - +0.05
     - +0.07
     - router violations 0, antennas 0, slew, load and fanout 0, section
       loop +1.08, first-stage sum +0.96
     - 18
   * - sign-off
     - +0.860
     - +0.039
     - +0.060
     - 
     - 

The routed repair found the same kind of fault as r07 (two pins of one
net over 1 ns at the slow corner on extracted wires), sized four cells and
added one buffer, and the detailed router closed the changed nets without a
violation.

Sign-off
--------

Every item of placement, macros, grid, routing, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions
passed::

    setup/func/slow_1p08V_125C | 0.86026 ns (at least 0), u_dft8.odd_difference[6]$_DFF_PP0_/Q to u_dft8.bin_i[32]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C | 0.038722 ns (at least 0), adc_data[93] to u_adc_capture.data_pin[93]$_DFF_PP0_/D
    hold/shift/fast_1p32V_m40C | 0.059735 ns (at least 0), g_subband[1].u_frame_buffer.write_data[17]$_DFF_PP0_/Q
        to g_subband[1].u_frame_buffer.g_bank[0].u_sram.u_macro/A_DIN[17]
    slew/func/slow_1p08V_125C | 0 pins over; worst _37812_/B 0.8621 ns (at most 1)
    port_skew/func/slow_1p08V_125C/clk | 0.06072 ns (at most 0.5), 0 of 200 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (without fill), cell area
     - 43,389 placed, 668,772 um2
   * - utilization, cells and SRAMs over the core
     - 59.4 %
   * - signal wire, vias
     - 1,891,432 um, 303,879
   * - ``clk`` mean latency, slow and fast
     - 1.338 ns, 0.565 ns
   * - ``fab_clk`` mean latency, slow and fast
     - 0.776 ns, 0.336 ns
   * - clock skew, port register skew
     - 0.132 ns, 0.061 ns
   * - clock slew at the registers, typical
     - 56.5 ps

The flow's own clock report gives the registers of ``clk`` 1.213 to
1.345 ns at the slow corner (spread 0.132 ns) and 0.523 to 0.581 ns at the
fast one, and those of ``fab_clk`` 0.743 to 0.761 ns and 0.320 to
0.326 ns. The 15 clock leaves of the revision B flops drive at most five
sinks each.

DRC and LVS ran on ``build/pnr/dmx_top.final.gds`` with the scratch
configuration of r06 (the project's names no GDS)::

    PASS  lvs          11 of 11 items passed, 856 s
    PASS  drc          3 of 3 items passed, 907 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked

Open
----

The hold slack at the fast corner (+0.039 ns) is on the ADC input path,
whose minimum input delay is 0, through the new port buffer. It is met, and
the flow's hold margin of 0.05 ns on nominal RC was reduced by sign-off's
minimum RC.

The equivalence of the routed netlist with the RTL stays undecided, as in
r07. Gate-level simulation, power, IR drop, the kit's extra DRC rules,
density, the stricter antenna deck of the closing notes, and the function
and logic checks of sign-off were not run.
