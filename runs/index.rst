Runs
====

One row per flow run that decided something. Slacks are at SS with 5% OCV
and 30 ps setup uncertainty, ideal clocks before the clock tree. Figures that
rest on the typical-only SRAM views (fakeram_256x128, fakeregfile_128x64) are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - 1
     - eland_subcore, DOT_LENGTH 8
     - placement
     - -287
     - -32,848
     - 2.8
     - not run
     - not run
     - 57,960 cells, 6,990 um2
     - `First synthesis and DOT_LENGTH`_
   * - 2
     - eland_subcore, DOT_LENGTH 8
     - placement
     - +1.8
     - 0
     - 2.8
     - not run
     - not run
     - 57,960 cells, 6,990 um2, 51% of a 199.8 x 114.5 um die
     - `First synthesis and DOT_LENGTH`_
   * - 3
     - eland_tc, provisional partition abstract
     - power grid, early IR
     - not run
     - not run
     - not run
     - not run
     - not run
     - 748.9 x 150.9 um die
     - `Early static IR of the top grid`_

First synthesis and DOT_LENGTH
------------------------------

The first synthesis of the partition at ``DOT_LENGTH`` = 8 gave 58,890 cells
(yosys, ABC mapped for delay, no adder cells). The same RTL at 4 gave 41,921.
The top, with the partitions as black boxes, gave 29,575 cells of its own at
8. With four partitions the block is about 265,000 cells at 8 and 196,000 at
4, against the estimate of 111,000, so the build uses 4. Most of the size is
in the four dot-product units (6,700 cells each at 8), whose exact 68-bit
sums are wider than the estimate assumed. Nothing was padded or cut.

Run 1 placed an early version of the partition at 8 and missed by 287 ps, on
the dot-product unit's alignment and carry-save stage::

    Startpoint: g_unit[1].u_dpu/s1_fp4_shift[0]$_DFF_P_
    Endpoint: g_unit[1].u_dpu/s2_sum[54]$_DFF_P_

The unit was then split into more stages (the final RTL has six: select,
decode and multiply; window shift and carry-save tree; 68-bit add; magnitude
and leading zeros; normalize and round decision; increment), which moved the
accumulator write to 11 cycles after issue. Run 2 placed an intermediate
version of that RTL with 1.8 ps to spare. The final partition RTL has not been
placed at ``DOT_LENGTH`` 8.

Early static IR of the top grid
-------------------------------

Run 3 loaded the top's grid with 260 mW: 43.7 mW per partition, of which
22.8 mW sits in the accumulator block at its real place, 6 mW per bank and
37.3 mW of top logic over the tap cells. The bumps feed the M9 straps under
each 16 um pad. The limit is the top's 2.0% share at 1.0 times the workload's
power.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Of 0.63 V
     - At 1.25 times
   * - VDD
     - 8.58 mV
     - 1.36%
     - 1.70%
   * - VSS
     - 10.60 mV
     - 1.68%
     - 2.10%

The first attempt read 81 mV, because the solver feeds a whole instance's
current into one grid node and each bank was one instance. Cutting each bank
into 21 pieces on its own M4 rails, as the partitions already were, gave the
figures above. The warm spots in the map are the accumulator blocks, warmest
where the nearest bump is of the other rail. Static drop is linear in the
load, so at 1.25 times the top's 2.10% leaves 0.90% of the 3% for a
partition's own drop.

.. image:: top_ir_early.png
