r02: section loop structure
===========================

The recursion y[k] = sat14((P[k] - a y[k-1]) >> 9) closes in one clock and
is the critical loop of the block. Two sections were chained in a small
wrapper and synthesized at the slow corner (7.142 ns, 0.2 ns uncertainty,
5% derates) with the plain flip-flops, once at the nominal clock and twice
with extra setup margin given to synthesis (0.73 ns for routing and scan
setup, and 1.1 ns). The table gives the loop's worst slack after each
attempt and, after the slash, the worst slack into the first-stage register.

.. list-table::
   :header-rows: 1

   * - attempt
     - structure
     - loop, nominal
     - loop / stage 1, +0.73
     - loop / stage 1, +1.1
     - cells
   * - 0
     - plain multiply, add and saturate
     - -0.49
     - 0.38 / 0.20
     - 0.70 / 0.61
     - 2,873
   * - 1
     - stored Booth digits, folded constants, 3:2 and 4:2 compressors
     - -0.48
     - 0.29 / 0.52
     - 0.84 / 0.88
     - 3,012
   * - 2
     - 1 with a loop copy of y
     - -0.42
     - 0.47 / 0.43
     - 0.74 / 0.61
     - 3,047
   * - 3
     - 2 with three select lines per digit
     - -0.43
     - 0.50 / 0.23
     - 0.80 / 0.70
     - 2,815
   * - 3b
     - 3 without the loop copy
     - -0.55
     - 0.36 / 0.46
     - 0.77 / 0.70
     - 2,791
   * - 4
     - 2 with the synthesis tool's own adder tree
     - -0.28
     - 0.48 / 0.52
     - 0.69 / 0.78
     - 2,962
   * - 5
     - 3 with the saturation decided beside the adder
     - -0.26
     - 0.45 / 0.23
     - 0.98 / 0.61
     - 2,812
   * - 6 (kept)
     - 3 with the first-stage digits stored too
     - -0.34
     - 0.46 / 0.39
     - 0.82 / 0.86
     - 2,775

Every structure reached about the same limit, and the plain form placed as
fast as the Booth form. Attempt 6 was kept because it is the smallest of the
fast ones, its select lines drive at most eight loads, and the loop reads its
own copy of y so that the link to the next section stays off the recursion.
The wrapper was then placed and routed globally:

.. list-table::
   :header-rows: 1

   * - netlist
     - loop slack
     - stage 1 slack
   * - attempt 6, synthesized at +1.1
     - +1.24
     - +1.16
   * - attempt 6, synthesized at the nominal clock
     - +0.34
     - +0.24
   * - attempt 0, synthesized at +1.1
     - +1.21
     - +1.22

Not covered here: scan flops (their D setup is 0.13 ns longer), the keep-out
links between sections, hold, and extracted parasitics. r03 has the loop in
the full placed design with scan flops.
