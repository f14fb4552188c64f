r39 to r44: power recovery of release 1.3
=========================================

Release 1.2 burned 58.734 mW in revision A's workload (r37) and 66.448 mW in
the grade's (r38), against limits of 52.8 and 59.8 mW for release 1.3. The
split by unit (``scripts/power_units.py``, the integration notes) put
7.3 mW in the snapshot unit, which never captures in the workload, and
1.2 mW in the AHB slave, whose registers hold on 99.7% of their edges. The
RTL of commit 37914ec gates those registers and the read path of a disabled
sub-band with 16 new clock gates (``doc/power_plan.rst``). Each attempt
below was taken through routing to GDS, and its power is the sign-off's
``power`` check alone (``signoff run ... --only power``) on that layout.
Setup and hold are the flow's own reports at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - change
     - power (mW)
     - energy (nJ)
     - clock network (mW)
     - setup (ns)
     - hold (ns)
   * - r37
     - A
     - release 1.2
     - 58.734
     - 1,300.8
     - 9.170
     - +0.739 (sign-off)
     - +0.051 (sign-off)
   * - r39
     - A
     - 16 clock gates, flow of 1.2
     - 50.973
     - 1,128.9
     - 8.040
     - +0.52
     - +0.07
   * - r40
     - A
     - and leaves of up to 8 sinks (6 before)
     - 50.874
     - 1,126.7
     - 7.852
     - +0.74
     - +0.08
   * - r41
     - A
     - and power recovery down to 0.05 ns of setup slack
     - 50.612
     - 1,120.9
     - 7.854
     - +0.20
     - +0.09
   * - r42
     - A
     - and power recovery down to 0.3 ns instead
     - 50.701
     - 1,122.9
     - 7.833
     - +0.41
     - +0.07
   * - r38
     - grade
     - release 1.2
     - 66.448
     - 1,306.6
     - 10.776
     - +0.247 (sign-off)
     - +0.054 (sign-off)
   * - r43
     - grade
     - 16 clock gates, flow of 1.2
     - 57.744
     - 1,135.4
     - 9.430
     - +0.30
     - +0.08
   * - r44
     - grade
     - and the flow of r42
     - 57.279
     - 1,126.2
     - 8.852
     - +0.33
     - +0.06

The gates did nearly all of the work. In r39 the snapshot unit fell from
7.338 to 0.763 mW with its clock share, the AHB slave from 1.193 to
0.281 mW, and each frame buffer by about 0.27 mW. What is left in the
snapshot unit is mostly the internal power of the staging flops' data
inputs, which follow the ADC word and the write data with the clock
stopped. The gates sit five to seven levels below the root, each driving
one buffer above its own subtree of 11 to 100 buffers, so every buffer
below a gate stops with it.

Leaves of eight sinks removed 88 of 1,501 clock cells in revision A but
only 0.1 mW. Most leaves still drive three to five sinks, because the tree
builder aims at a slew of 84 ps at the registers and the leaves cannot
take more load at that slew. Power recovery with the flow's own setup
margin (r41) saved another 0.26 mW but spent 0.54 ns of setup slack. With a
margin of 0.3 ns (r42) it kept 0.41 ns and saved 0.17 mW, and that is the
setting kept, since 0.1 mW is not worth half of the remaining slack. In
the grade the same flow saved 0.47 mW, all of it in the clock tree
(0.58 mW less), since few of the grade's paths have more than 0.3 ns of
slack to give.

The settings of r42 and r44 are those of commit 0fe4d8a. The runs r40 to
r42 and r44 were made with the same values in a settings file of their own,
before they were committed.

``scripts/power_units.py``, which makes the split by unit, was seen to
stop on two bad inputs: the power table of release 1.2 against the netlist
of r42 (``instance _31999_ (sg13g2_nor2_1) of the power table is not in
build/pnr/dmx_top.final.v``), and r42's activity file with the clock pin of
one snapshot flop removed (``the activity file gives no rate for
u_snapshot.read_stage[0]$_DFF_PP0_.CLK``). Both exited with 1.
