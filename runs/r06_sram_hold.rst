r06: SRAM hold margin on the global routes
==========================================

This run adds the SRAM hold padding of the clock tree stage to the global
route stage as well, after its hold repair, so that every SRAM input enters
detailed routing with 0.1 ns of hold slack on the routes. Everything else is
as in r05. The whole flow from the synthesized netlist to the GDS took
3 minutes (``make pnr-gds``), on four threads and on eight for detailed
routing and the finish stage. Two runs of the flow from the same inputs gave
the same final DEF byte for byte.

Stages
------

Slack is in ns, from the flow's own reports: placement estimates at the
clock tree, global routes at the global route, and extraction with the
platform's nominal rules at the finish. TNS was 0 at every stage after
repair.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - hold fast
     - hold shift, fast
     - section loop
     - other figures
     - time (s)
   * - ``7_cts``, before repair
     - +0.52
     - -0.30
     - -0.30
     - 
     - 1,185 clock buffers, 289 port buffers, 878 SRAM diodes
     - 
   * - ``7_cts``, after repair
     - +0.78
     - +0.05
     - +0.07
     - +1.10
     - 460 hold buffers, 104 SRAM delay cells
     - 83
   * - ``8_groute``, before repair
     - +0.84
     - -0.05
     - -0.05
     - 
     - overflow 0 (19 gcell edges over the held-back capacity, all with
       free tracks)
     - 
   * - ``8_groute``, after repair
     - +0.76
     - +0.05
     - +0.07
     - +0.94 (placement estimate)
     - 131 hold buffers, 11 SRAM delay cells, antennas 0
     - 28
   * - ``9_droute``
     - 
     - 
     - 
     - 
     - router violations 0, antennas 0
     - 13
   * - ``10_finish``, extracted
     - +0.87
     - +0.06
     - +0.06
     - +1.03
     - router violations 0, antennas 0, slew, load and fanout 0
     - 17
   * - sign-off, maximum and minimum RC
     - +0.855
     - +0.040
     - +0.060
     - 
     - 
     - 

The section loop's worst path at the finish is
``g_branch[2].g_section[2].u_section.y[4]`` (6.87 ns against 7.90 ns), and
the worst first-stage sum has +0.97 ns (``make pnr-loop
PNR_LOOP_STAGE=10_finish``).

The global route's tightest area is (100.8, 244.8) to (129.6, 273.6) um,
over the upper SRAM of the snapshot pair of the sub-band samples, where only
Metal5 and TopMetal1 are free, at 104 % of what the detailed router can
fill. After the repair the route left three gcell
edges over the held-back capacity, all with free tracks, and the detailed
router finished without a violation.

Area and clocks
---------------

Cells take 668,842 um2 (sign-off's count, without fill), and cells and
SRAMs 59.4 % of the core. Latencies are from ``10_finish_clock.rpt`` on
nominal RC.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - latency at registers (ns)
     - spread (ns)
     - port registers from the mean (ns)
   * - ``clk``
     - slow
     - 1.216 to 1.354
     - 0.138
     - -0.049 to +0.067
   * - ``clk``
     - fast
     - 0.521 to 0.580
     - 0.059
     - -0.024 to +0.020
   * - ``fab_clk``
     - slow
     - 0.742 to 0.760
     - 0.018
     - -0.007 to +0.010
   * - ``fab_clk``
     - fast
     - 0.320 to 0.327
     - 0.007
     - -0.003 to +0.003

Sign-off read a mean latency of 1.340 ns for ``clk`` and 0.772 ns for
``fab_clk`` at the slow corner, a skew of 0.133 ns, port registers at most
0.066 ns from the mean (limit 0.5 ns) and a clock slew of 55.7 ps at the
typical corner (limit 150 ps). The SRAM clock pins arrive 0.053 to 0.094 ns
before the mean of the registers within 100 um of their pins at the slow
corner, and 0.025 to 0.042 ns before at the fast one. That eases hold into
the SRAMs and costs the write side a little of its setup slack, which is
over 5 ns.

The 15 clock leaves that drive the flops of ``u_coef_ctrl``, the commit
request synchronizer, the status synchronizers of ``u_ahb_regs`` and
``u_ahb_regs.commit_request`` have at most five sinks, so each keeps at
least three free slots under the fanout limit of 8. Run with a limit of four
sinks, the same check failed on this layout, as it should.

Hold
----

The worst hold at the fast corner moved from an SRAM input (+0.026 ns in
r05) to the ADC capture register::

    hold/func/fast_1p32V_m40C | 0.040339 ns (at least 0), adc_data[93] to u_adc_capture.data_pin[93]$_DFF_PP0_/D
    hold/shift/fast_1p32V_m40C | 0.060194 ns (at least 0), g_subband[0].u_frame_buffer.write_data[9]$_DFF_PP0_/Q
        to g_subband[0].u_frame_buffer.g_bank[0].u_sram.u_macro/A_DIN[9]

Every item of placement, macros, grid, routing, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions
passed.

DRC and LVS
-----------

``signoff/dmx_top.toml`` names no GDS, so DRC and LVS were run with a
scratch configuration outside the project that includes it and adds
``gds = "build/pnr/dmx_top.final.gds"`` and ``[decks] extra_rules = false``::

    PASS  lvs          11 of 11 items passed, 715 s
    PASS  drc          3 of 3 items passed, 775 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked

The SRAMs are the kit's black boxes in both. The extra rules, density and
the stricter antenna deck of the closing notes were not run.

Not run: power, IR drop, and the function and logic checks of sign-off.
