r05: port buffers and the scan enable tree
==========================================

This run repeats r04 with the two fixes of its record: a ``sg13g2_buf_4`` on
every switching port, and the design repair with the cases on ``scan_en``
and ``test_mode`` lifted after setup repair at the clock tree and again on
the global routes. The same sign-off groups as in r04 were run, with
``sdc``, ``constrained`` and ``exceptions`` added.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - setup slack, sign-off (ns)
     - +0.829
     - +0.845
   * - hold slack, sign-off (ns)
     - +0.045
     - +0.026
   * - slew violations, sign-off
     - 34 pins (1.751 ns worst)
     - none (0.914 ns worst, ``SCE`` of ``u_snapshot.read_stage[77]``)
   * - ports without a buffer
     - 165
     - none
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cell area (um2, without fill)
     - 669,150
     - 668,660
   * - signal wire (um)
     - 1,934,400
     - 1,894,000

Every item of placement, macros, grid, routing, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions
passed. Each group still reads FAIL only because its row in
``signoff/pending`` has nothing left under it. The port registers lay at
most 0.068 ns from the mean arrival of ``clk`` (limit 0.5 ns) and 0.009 ns
from that of ``fab_clk``.

The flow's endpoint check, now run at every reading of the constraints,
stopped a repeat of this run at the clock tree stage. Once the tree is
built, the timer lists the 14 unread inputs (``haddr[1:0]``, ``hsize``,
``htrans[0]``, ``hwdata[31:24]``) as unconstrained endpoints.
The check now passes inputs that drive nothing, and the repeat gave the same
DEF byte for byte.

Hold at the fast corner
-----------------------

Hold is met, but by less than in r04::

    hold/func/fast_1p32V_m40C | 0.025904 ns (at least 0), g_subband[2].u_frame_buffer.write_data[23]$_DFF_PP0_/Q
        to g_subband[2].u_frame_buffer.g_bank[0].u_sram.u_macro/A_DIN[23]

The SRAM inputs got their 0.1 ns hold margin at the clock tree stage, on
placement estimates. The hold repair on the global routes then kept only the
general margin of 0.05 ns, and sign-off's minimum RC takes a little more. In
r06 the SRAM margin is applied again on the global routes.

Not run: power, IR drop, DRC, LVS and the function and logic checks of
sign-off.
