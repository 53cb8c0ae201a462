Runs
====

Each row of the table is a flow run that decided something. Slacks are at SS
with 5% OCV and 30 ps setup uncertainty, ideal clocks before the clock tree.
Figures that rest on the typical-only SRAM views (fakeram_256x128,
fakeregfile_128x64) are estimates.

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
   * - 4
     - eland_subcore, DOT_LENGTH 4
     - placement
     - -2.4
     - -2.4
     - 2.8
     - not run
     - not run
     - 41,225 cells, 5,023 um2, 43.6% of a 155.5 x 112.3 um core
     - `Partition at DOT_LENGTH 4`_
   * - 5
     - eland_tc, real netlist, provisional partition abstract
     - placement
     - -167.8
     - -1,065.9
     - -14.3
     - not run
     - not run
     - 33,358 cells, 5,114 um2
     - `Top placement`_
   * - 6
     - eland_tc, engine and scan paths restructured
     - placement, global route
     - +60.7 (+47.3 with global-route parasitics)
     - 0
     - -14.3
     - 0
     - not run
     - 34,044 cells
     - `Top placement`_
   * - 7
     - eland_subcore, DOT_LENGTH 4
     - routed, GDS, views, sign-off run
     - -15.7 (SS, extracted)
     - -53.7
     - -6.0 (FF)
     - 0
     - 0
     - 46,622 cells, 48.5% with SRAMs
     - `Partition routed and signed off in part`_
   * - 8
     - eland_subcore, issue control copies, 133.92 um core
     - routed, GDS, views, sign-off run
     - -1.6 (SS, extracted)
     - -1.6
     - -15.7 (FF)
     - 0
     - 0
     - 44,033 cells, 55.5% with SRAMs
     - `Partition at 54% with control copies`_
   * - 9
     - eland_subcore, clock tree with 25 um buffer spacing
     - routed (stopped there)
     - +1.0 (SS, global route)
     - 0
     - -2.7 (FF, global route)
     - 0
     - 0
     - 43,714 cells after the tree
     - `Partition at 54% with control copies`_
   * - 10
     - eland_subcore, a tie cell per constant pin, new tree
     - routed, ECO, GDS, views, sign-off run
     - +18.7 (SS, extracted)
     - 0
     - -0.7 (FF)
     - 0
     - 0
     - 44,300 cells, 55.4% with SRAMs
     - `Partition with its own tie cells`_
   * - 11
     - eland_tc on the partition views of run 10
     - routed, GDS, sign-off run without DRC
     - -65.7 (SS, extracted)
     - -385.8
     - -36.3 (FF)
     - 0
     - 0
     - 40,987 cells before fill, 773.2 x 163.6 um die
     - `Top through global route`_
   * - 12
     - eland_subcore, clock tree buffers padded, from a clean checkout
     - routed, ECO, GDS, views, sign-off run
     - +13.5 (SS, extracted)
     - 0
     - -5.0 (FF)
     - 0
     - 0
     - 44,273 cells, 55.4% with SRAMs
     - `Partition grid at the SRAM halo`_
   * - 13
     - eland_tc on run 12's views, from a clean checkout
     - routed, GDS, views, whole sign-off run
     - -153.4 (SS, extracted)
     - -4,381.7
     - -34.3 (FF)
     - 0
     - 0
     - 43,004 cells before fill, 773.2 x 163.6 um die
     - `Top rebuilt from a clean checkout`_
   * - 14
     - eland_subcore, core straps to the SRAM halo's edge
     - routed, ECO, GDS, views, sign-off run (PASS)
     - +20.2 (SS, extracted)
     - 0
     - +0.07 (FF)
     - 0
     - 0
     - 44,302 cells, 55.4% with SRAMs
     - `Partition grid at the SRAM halo`_
   * - 15
     - eland_subcore, core 137.376 um wide
     - routed, ECO, GDS, views, sign-off run
     - +6.4 (SS, extracted)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 44,526 cells, 54.16% with SRAMs
     - `Partition at 54%`_
   * - 16
     - eland_tc on run 14's views, bank input registers
     - placement, tree, global route (trials)
     - -53.9 (SS, global route)
     - -194.5
     - -7.2 (FF, global route)
     - 0
     - not run
     - 2,665 hold cells after the tree, none on a bank pin
     - `Bank input registers and the top's clocks`_
   * - 17
     - eland_tc with bank input registers, on run 15's views before its
       final ECO
     - routed, finished (flow's extracted timing), no sign-off run
     - -169.4 (SS, extracted)
     - -7,983.1
     - -138.8 (FF, extracted)
     - 0
     - 0 (router)
     - 46,926 cells after global route, 787.05 x 163.62 um die
     - `Top with bank input registers`_
   * - 19
     - eland_tc tree stage on run 17's scan database (trials)
     - clock tree and its repair
     - -1.6 (SS, tree)
     - -1.6
     - +4.2 (FF, tree)
     - not run
     - not run
     - flop skew 103.6 ps at SS against 157.8 in run 17
     - `Top clock gates fed from the tree`_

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

The unit was then split into more stages, which moved the accumulator write to
11 cycles after issue. The final RTL has six: select, decode and multiply,
then window shift and carry-save tree, the 68-bit add, magnitude and leading
zeros, normalize and round decision, and the increment. Run 2 placed an
intermediate version of that RTL with 1.8 ps to spare. The final partition RTL
has not been placed at ``DOT_LENGTH`` 8.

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

Partition at DOT_LENGTH 4
-------------------------

The partition was sized from its synthesis at ``DOT_LENGTH`` 4 for 54% routed
utilization: (1.35 x 5,114 um2 of cells + 2,528 um2 of SRAM) / 0.54 = 17,467
um2, a core of 155.52 x 112.32 um. Run 4 placed it with one endpoint 2.4 ps
short, at the end of the first dot-product stage::

    Startpoint: u_issue/a_select$_DFF_P_
    Endpoint: g_unit[3].u_dpu/s1_main_term[33]$_DFF_P_
    u_a_buffer/place3217/Y (BUFx10_ASAP7_75t_L)  fanout 31  148.46

About 170 ps of the path is the buffer tree of the A buffer's select, which
drives every bit of the row pair into all four units. Scan and the clock tree
will eat the remaining margin, so the select is the first candidate for
replication if the routed partition misses there.

.. image:: subcore_place.png

Top placement
-------------

Run 5 was the first placement of the real top netlist. It missed by 168 ps,
on the scan ports, and the register paths alone by 25 ps in the staging
engine's bank arbitration::

    scan_out[3] (output)                        470.00  635.93  -165.93 (VIOLATED)
    u_engine.address_next[11]  _48224_/D        941.70  967.00   -25.30 (VIOLATED)

The partitions' scan chains reached the east edge through 540 um of wire
inside the 500 ps half-period that the functional mode allows. Each partition
chain now passes one top register on the way in and one on the way out. The
engine's bank arbitration was rebuilt from one-hot state decoded a cycle
earlier (Eland-TC top-level physical design, Engine paths). Run 6 meets with
60.7 ps to spare. Hold misses by 14.3 ps on the ``fill_data`` inputs, whose
minimum input delay is zero, and is left to hold repair after the clock tree.
The top was placed against a provisional partition abstract of 130 x 112 um.
The real partition is 157.68 x 114.48 um, so the top's outline grows by about
110 um once the partition's views replace the abstract.

.. list-table::
   :header-rows: 1

   * - Path group (run 6)
     - Worst slack
   * - ``clk``, register to register
     - +66.8 ps
   * - ``clk``, all
     - +60.7 ps (``cmd_valid`` to the ``cmd_ready`` register)
   * - Scan outputs, scan inputs
     - +116 ps, +173 ps
   * - ``reg_clk``
     - over 4,200 ps
   * - Crossing and reset bounds
     - over 6,400 ps

.. image:: top_place.png

Partition routed and signed off in part
---------------------------------------

Run 7 took the placed partition of run 4 through scan, the clock tree,
routing and finishing, then ran the sign-off on it. Scan swapped the 4,604
flops and stitched eight chains of 575 and 576 flops. The tree (BUFx24, clock
wires estimated on M5) has 47.3 ps of skew at SS and 40.7 ps at FF, with
latencies of 235 to 282 ps at SS. The SRAM clock pins hang on the register tree
through buffers of their own. Hold repair used 4,752 BUFx2 cells, which is
most of the growth from 41,225 to 46,622 cells. The committed ``cts.tcl`` now
repairs hold with HB delay cells, which needed 314 cells in a trial through
the clock tree, but that version has not been routed. Detailed routing took
94 minutes on four threads, and its markers fell from 7,994 to 0 in five
passes.

The scan shift simulation passed on the routed database (``SCAN PASS: 8
chains shifted``). The sign-off run passed lock, size, design, structure,
grid, parasitics, corners, placement, equivalence, LVS, crossings,
exceptions, constrained, clocks, bench, macros, power, routing and coverage.
It failed these, all now in ``signoff/pending``::

    fail setup/func/SS: -0.015705 ns, u_issue/a_format[1] to g_unit[1].u_dpu/s1_main_term[24]; 8 of 9962 endpoints
    fail hold/func/FF: -0.005986 ns, mac_address[32] to g_unit[1].u_dpu/s1_main_term[26]/SI; 42 of 9962 endpoints
    fail slew/func/SS: 764 pins over; worst g_unit[0].u_dpu/u_final_tree/_266_/B 1.253 ns (at most 0.32)
    fail drop/VDD: 0.70586 % (at most 0.4), 4.94 mV at g_unit[2].u_accumulator/u_ram/u_sram (74.596, 40.704)
    fail drop/VSS: 0.91786 % (at most 0.4), 6.42 mV at sram_clock_buffer_7 (90.288, 55.62)

The workload's power in the partition is 51.4 mW, SRAM adders included. The
drop map below (VDD above VSS, 1 um bins, blue to red over 0 to 6.42 mV) shows
where it goes: the accumulator SRAMs' supply points and the SRAM clock buffers
on the block's east side, which sit under the same few M5 straps. The rest of
the partition stays under about 2 mV. The fix is denser M5 straps over and
beside the accumulator block and the clock buffers spread along it. The sdc
check also bound the functional scan ports to the 600 ps budget, because the
first matching port entry binds. The scan entry now comes first, and the early
run passes it. DRC and the rtl check passed. The partition's own mutant draw
caught 25 of 30 against 26: a lost reset of ``result_valid``, which the top
never reads, and two infinity paths of unit 2 that no case reaches through an
accumulate of infinity survived. The record check failed for want of a
``runs/signoff.csv``, since the run was not made with ``--record``. Gate-level
runs failed at cycle 1, because the bench took a result beat before the first
reset had acted. The bench now waits for it, and gate-level simulation has not
been run again.

.. list-table::
   :header-rows: 1

   * - Sign-off check (run 7)
     - Result
   * - lock, size, design, structure, grid, parasitics, corners, placement,
       equiv, lvs, crossings, exceptions, constrained, clocks, bench, macros,
       power, routing, coverage, rtl, drc
     - pass
   * - ir, slack, electrical, sdc, gatesim, mutants, record
     - fail (``signoff/pending``)
   * - antenna, frozen, rebuilt, levels, goals, faults
     - not applicable

.. image:: subcore_ir_run7.png

Partition at 54% with control copies
------------------------------------

Run 8 rebuilt the partition from synthesis with three changes drawn from run
7. Each dot-product unit now has its own copy of the format and sparse flops
and each row of the A buffer its own select, since run 7 missed setup on the
fanout of the single copies. The core is 133.92 um wide instead of 155.52,
because the cells grew 7% from synthesis to routing without hold buffers and
the HB delay cells need far fewer of those. The M5 straps are every 2.7 um
over the logic and every 1.35 um over the SRAMs. Placed WNS went from -2.4 ps
to +10.7 ps, and detailed routing took 26 minutes on eight threads (15.5 GB)
with 0 markers.

Hold repair at global route stopped after one buffer::

    final |  0 |  1 |  0 | +0.1% | -11.932 | -178.501 | u_issue/g_unit_control[0].u_copy/q[0]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every endpoint left was an issue flop behind an input pin. Their clock came
through one level-2 buffer that drove 18 leaves over 60 um of the north-west
quadrant, about 200 um of wire whose delay does not shrink at the fast corner
as cell delay does. The issue flops were clocked near the mean at SS and 70
ps after it at FF, so their input paths could not take the delay that hold
at FF needed without failing setup at SS (-32 ps once forced). The ECO stage
on the routed database found the same wall and then crashed in detailed
routing (``checkConnectivity break, net issue_a_data[38]``, signal 11), so
run 8 was finished from the routed database without it.

.. list-table::
   :header-rows: 1

   * - Sign-off (run 8)
     - Run 7
     - Run 8
   * - Setup, SS
     - -15.7 ps
     - -1.6 ps (one input path)
   * - Hold, FF
     - -6.0 ps
     - -15.7 ps (28 issue flops)
   * - Slew over 0.32 ns
     - 764 pins
     - 749 pins, worst 1.49 ns
   * - Drop VDD, VSS (limit 0.4%)
     - 0.71%, 0.92%
     - 0.26%, 0.52%
   * - Utilization with SRAMs
     - 48.5%
     - 55.5%
   * - Gate-level runs, mutants
     - fail, 25 of 30
     - pass, pass

The slew misses all sit on eight tie nets: synthesis gave each dot-product
unit one tie-low cell, which drives 236 zero inputs of the carry-save tree
across the hierarchy boundary, and repair leaves tie nets alone. The VSS drop
that remains is at the SRAM clock buffers, BUFx24 cells that legalization put
in the row stubs against the accumulator SRAMs' pin edge (below, VDD above
VSS, 0 to 3.64 mV).

Run 9 took run 8's scan database through a new clock tree. Five trials of the
tree builder's settings, each judged at global route, gave these skews over
the 4,620 flops and these spans of the 774 port flops at FF:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Skew SS, FF
     - Port flops at FF
   * - run 8 (builder's defaults)
     - 64 ps, 64 ps
     - 70 ps after the mean
   * - buffers every 40 um (with or without level balancing)
     - 71 ps, 68 ps
     - 159 to 223 ps, mean 180
   * - buffers every 25 um, clusters within 30 um
     - 43 ps, 43 ps
     - 174 to 209 ps, mean 182
   * - buffers every 20 um, clusters within 20 um
     - 69 ps, 50 ps
     - 169 to 212 ps, mean 182
   * - 25 um, 30 um and clusters of 20 sinks
     - 48 ps, 50 ps
     - 174 to 217 ps, mean 183

The third row went into the flow. Run 9 met hold at global route but for one
endpoint (-2.7 ps at FF) with setup at +1.0 ps, and routed with 0 markers.
It was not finished, because run 10 also gives every constant pin its own
tie cell and moves the SRAM clock buffers, now BUFx12f, 3 um out from the
halo.

.. image:: subcore_ir_run8.png

Partition with its own tie cells
--------------------------------

Run 10 rebuilt the partition from synthesis with a tie cell for every
constant pin (595 more cells), the clock tree of run 9, and the SRAM clock
buffers as BUFx12f cells 3 um out from the halo. Placed WNS was +25.1 ps.
Global route had no overflow, and repair there left setup at -6.3 ps and
hold at +0.2 ps. Detailed routing ended with 0 markers. Extracted, setup was
+20.3 ps and hold -0.5 ps at FF on one endpoint, so the ECO stage put in 23
HB cells and routed the block again from the updated guides (0 markers, 30
minutes on eight threads). The new route moved that endpoint to -0.7 ps::

    fail hold/func/FF: -0.000706 ns (at least 0), issue_b_format[1] to u_issue/g_unit_control[0].u_copy/q[2]$_DFF_P_/D; 1 of 9994 endpoints miss

The path is the input pin to unit 0's copy of the issue controls, which the
placer pulls towards unit 0, so its setup at SS leaves little room for delay
cells. The first sign-off run (with ``--record``) passed 24 checks, including
electrical (no slew miss left), clocks, gate-level runs, mutants, DRC and LVS,
and failed two on stale rows of the pending list. Run again after the list
was brought up to date, it ends in ``SIGNOFF OPEN``: 25 checks pass, and IR
and slack are open.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 8
     - Run 10
   * - Setup SS, hold FF
     - -1.6 ps, -15.7 ps
     - +18.7 ps, -0.7 ps
   * - Slew over 0.32 ns
     - 749 pins
     - none
   * - Drop VDD, VSS (limit 0.4%)
     - 0.26%, 0.52%
     - 0.26%, 0.61%
   * - Power (workload)
     - 51.5 mW
     - 51.1 mW
   * - Skew SS, FF (flow's report)
     - 76 ps, 77 ps
     - 59 ps, 51 ps

The drop at the SRAM clock buffers is gone, and the worst VSS drop moved to
the row just below the accumulator SRAMs (4.26 mV at ``delaybuf_10_clk``),
where five BUFx24 clock buffers stand within 8 um of each other. The rails in
that row reach the M5 straps over the block's halo with 12 via stacks in the
block's 17 um width, against 24 in the same width beside it. Spreading those
buffers, or connecting the SRAM grid's straps to the rails, is the next fix.
The map below runs from 0 to 4.26 mV, VDD above VSS.

.. image:: subcore_ir_run10.png

Top through global route
------------------------

Run 11 took the top from synthesis through scan, the clock trees and global
routing on the views of the routed partition: run 8's through placement and
run 10's from the clock trees on, both of the same outline and pins. The first floorplan sized the north and south
strips at 70% of their free tracks and overflowed on 17,700 edges at global
route. At 55% the die is 773.2 x 163.6 um and global routing ends with no
overflow after 16 extra iterations.

.. list-table::
   :header-rows: 1

   * - Stage (run 11)
     - Cells
     - Setup SS (WNS, TNS)
     - Hold FF (WNS, TNS)
   * - Placement, ideal clocks
     - 35,788
     - +42.6, 0
     - (SS +12.5)
   * - Scan
     - 36,184
     - +29.8, 0
     - -8.6, -50.5
   * - Clock trees and repair
     - 40,201
     - -4.4, -9.8
     - -15.1, -42.7
   * - Global route and repair
     - 40,987
     - -44.5, -326.4
     - -46.7, -1,318.3

The tool alone built a tree of 790 ps insertion and 441 ps skew from the pin
at the centre of the south edge. The flow now pads the east tree, the
partitions' pins and the banks to the flops' mean arrival, which gives 530
ps on average and 161 ps of skew at SS. The skew left is between the clock
gates' subtrees and the ungated register tree, up to 140 ps in the fill
unit, and it is what the global-route slack pays for: hold repair put delay
cells on paths into flops behind gates that the tree clocks 100 ps early,
and the same paths then missed setup::

    _50052_/CLK   599.4 (ungated register tree)
    hold19371/Y   HB4xp67  105.4
    hold19372/Y   HB4xp67  109.9
    _56003_/CLK  1491.6 (behind the gate of u_issue.u_issue_b, 108 ps earlier)
    slack         -44.5

The top's eight scan chains hold 1,119 to 1,120 flops, above the 1,000 of
the plan, because 8,959 flops share the eight scan port pairs left for the
top.

The detailed route was started on this database, outside the 20 ps within
which it should start, to complete the picture of both levels. It took 96
minutes on eight threads with a peak of 29.7 GB, and its markers fell from
21,376 after the first pass to 0. Filled and extracted, the flow's own
figures were setup -65.7 ps at SS and hold -36.1 ps at FF, with 178 ps of
skew over the top's flops at SS.

The sign-off run left out DRC for time and ran without ``--record``. It
passed lock, size, design, bench, coverage, mutants, equivalence, RTL,
placement, LVS, grid, macros, parasitics, corners, constraints, exceptions
and SDC. It failed these, now in ``signoff/pending``::

    fail setup/func/SS: -0.065735 ns, _56666_/QN to u_subcore3/issue_column[4]; 21 of 21224 endpoints miss
    fail hold/func/FF: -0.036288 ns, res_ready to _56808_/D; 82 of 21220 endpoints miss
    fail hold/shift/SS: -0.185 ns, _47885_/QN to _56854_/D; 18 of 21214 endpoints miss
    fail slew/func/SS: 97 pins over; worst place13157/A 0.4216 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.06521 ns (at most 0.05); 110 of 2295 port registers over
    fail slew/func/TT: 224.43 ps (at most 60), _50044_/CLK; 64 of 9025 pins over
    error synth/build: the synth netlist lacks the RTL's ports fill_data, fill_addr, ...
    fail unread_input: 24 unread inputs not listed under [[allow]]: reg_wdata[10], ...
    fail unlisted/func: 53 crossings with no [[crossing]] entry

Synthesis had split the top's ports into single bits, so the gate-level runs,
and with them power and IR, could not start, and the top's IR with the
partitions' own power is therefore still unmeasured. Synthesis now keeps bus
ports, and the top has not been rebuilt since. The unread inputs are bits 31
to 8 of ``reg_wdata``, which no register uses. The interface now says so and
the configuration allows them. The crossings need register names that survive
the top's flat synthesis before they can be listed.

Flat timing of the whole block (``scripts/flat_timing.sh`` on run 11's
netlist and SPEF and run 10's) read much worse setup than the top's own
sign-off::

    flat func slow FAIL: setup -286.1 ps (TNS -18053.0 ps, 291 of 60677 endpoints), hold -27.6 ps
    flat func fast FAIL: setup 58.6 ps, hold -29.1 ps (TNS -491.6 ps, 94 of 60677 endpoints)
    flat shift slow FAIL: setup 4121.6 ps, hold -185.0 ps (TNS -1507.8 ps, 18 of 60677 endpoints)

Its worst paths run from the trunk's last register into the issue flops of
``u_subcore3`` (-286.1 ps into ``u_issue/b_data[236]``), where the top's own
sign-off, through the partition's Liberty view, reads -65.7 ps. That gap
is not yet explained. The plan's fallback for the trunk, a second repeater
at mid-trunk in the fifth cycle of the bank-to-operand budget, is the RTL
change that these paths call for.

.. image:: top_route.png

Partition views and the trunk's slew
------------------------------------

Flat timing of run 11 read setup -286.1 ps into ``u_subcore3``'s issue
flops, where the top's own sign-off read -65.7 ps through the partition's
Liberty view. The worst flat path showed why::

    place12491/Y (BUFx16f)            103.4 fF   slew   23.8   755.9
    u_subcore3/hold4351/A                        slew 1160.9  1142.8
    u_subcore3/hold4351/Y (HB4xp67)                     448.2  1591.0
    u_subcore3/u_issue/b_data[236]/D                            1737.2   slack -286.1

One BUFx16f drove the whole unbuffered trunk net to all four partitions
(99 fF), and the slew at ``u_subcore3``'s pin was 1.16 ns. The partition's
view held its setup and hold figures as single values, taken by
``write_timing_model`` at 0 ps of input slew, because the views' constraints
leave out ``set_driving_cell``, and its input pins had no ``max_transition``.
So the top's repair never saw the slew and its sign-off priced the pin as if
the edge were ideal, while inside the partition the input's hold cell took
448 ps at that slew.

The views are now written at 100 ps of input slew on every signal input,
and every such pin carries ``max_transition : 100``. The top's placement
repair then buffers the trunk (6,229 buffers in 1,471 nets, against 4,457
in 1,430 nets in run 11), and the slew at the pins shows in its sign-off.

Partition grid at the SRAM halo
-------------------------------

Run 12 is the partition built from an empty folder by ``make -j2 signoff``
at commit de4f307. Its one change from run 10 was the third attempt at the
VSS drop: 2 um of placement padding on every clock tree buffer, since run
10's worst drop sat under five BUFx24s packed within 8 um. It made things
worse::

    run 10   drop/VSS 0.61%  4.26 mV at delaybuf_10_clk (67.338, 21.6)
    run 12   drop/VSS 0.65%  4.57 mV at delaybuf_10_clk (67.068, 21.6)
             slew/func/TT 73.05 ps (at most 60), u_readout/result_data[221]/CLK; 8 of 4620 pins
             hold/func/FF -4.97 ps, rst to u_issue/a_load/D; 2 endpoints

The buffers had moved apart and the drop had not, so the cause was the
place and not the load. The map puts it on one line along the lower edge of
the accumulator SRAM block, and the VDD map shows a fainter one along the
upper edge. Every point of run 12's VSS map off that line is under
1.55 mV (0.22%). The vias on the VSS rails between x = 50 and 86 um show
why::

    y = 21.06   vias at x = 52.7 55.4 58.1 60.8 63.5 66.2 68.9 71.6 74.3 77.0 ...
    y = 21.60   vias at x = 52.7 55.4 77.5 79.7 ...
    (SRAM block from x = 59.62 to 76.40, from y = 23.76; halo 2.16 um)

The core grid's M5 straps stop at the SRAM grid's halo, and y = 21.6 um is
exactly the halo's lower edge. That rail feeds the first row of cells below
the halo, and it ran 22 um without a via up to M5. The VDD rail on the
upper edge (y = 93.15 um) had the same gap. The SRAM grid's halo is now half
the placement halo above and below the macros, so the core straps reach
both rails. On run 12's floorplan the y = 21.6 rail gets a via every 2.7 um
(40 vias between x = 50 and 86 um, against 16), and so does the rail at
y = 93.15. The padding is taken out.

Run 14 is the partition as the flow now builds it, from synthesis in a
build folder of its own (``make gds-subcore views-subcore`` at d43cce2,
eight threads). Placement and the tree are run 10's to the picosecond,
since neither the padding nor the grid's halo moves a cell there. Its whole
sign-off run passes::

    ir      drop/VDD 0.22%, drop/VSS 0.19% (1.53 mV and 1.35 mV; at most 0.4%)
    slack   setup +20.2 ps at SS, hold +0.07 ps at FF
    clocks  pass, skew 60 ps, port registers within 26 ps of the mean

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12 (padding)
     - Run 14 (halo)
   * - VSS drop
     - 0.61%
     - 0.65%
     - 0.19%
   * - VDD drop
     - 0.26%
     - 0.24%
     - 0.22%
   * - Setup at SS
     - +18.7 ps
     - +13.5 ps
     - +20.2 ps
   * - Hold at FF
     - -0.7 ps
     - -5.0 ps
     - +0.07 ps
   * - Clock-pin slew at TT
     - pass
     - 73 ps on 8 pins
     - pass

.. image:: subcore_ir_run14.png

The partition's drop at the workload's power (run 14), VDD above and VSS
below.

Top rebuilt from a clean checkout
---------------------------------

Runs 12 and 13 are one ``make -j2 signoff`` in a fresh checkout with an
empty build folder: the partition's stages at commit 5bf176a, and then, with
no partition input changed, the top's stages and every sign-off step at
de4f307. Besides the partition's new views (see `Partition views and the
trunk's slew`_), the top had these changes from run 11:

- two more pairs of scan ports, so its 8,959 flops form ten chains of 896
  (895 in chain 41), against eight of 1,120
- registers named after the wires they drive (``yosys rename -wire`` before
  mapping), so the crossings can be listed
- tree buffers every 25 um and clusters of at most 30 um, as in the
  partition, which took the flops' skew after the tree at SS from 161 ps to
  105 ps in a trial
- delay buffers at the ``reg_clk`` pin that bring its flops to the core
  tree's arrival (541 ps against the flops' mean of 513 ps after routing)
- slew repaired 20% under the limit at global route, and hold repair there
  keeping 20 ps of setup

Global route had no overflow. Detailed routing took 80 minutes on ten
threads (peak 31.1 GB) and ended with 0 markers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Setup at SS, top's sign-off
     - -65.7 ps, trunk into ``u_subcore3``
     - -153.4 ps, fill unit into banks 1 and 3
   * - Setup at SS, flat
     - -286.1 ps, trunk into ``u_subcore3``
     - -153.4 ps, the same path as the top's
   * - Hold at FF
     - -36.3 ps, ``res_ready`` and fill inputs
     - -34.3 ps, bank 0's address pins
   * - Hold in shift at SS
     - -185 ps, ``reg_clk`` into the east tree
     - -37.3 ps, ``core_rdata`` into ``reg_rdata``
   * - Slew misses at SS
     - 97 pins, worst 0.42 ns
     - 27 pins, worst 0.44 ns (0.24 ns against 0.1 at a partition pin)
   * - Port registers off the mean at SS
     - 65 ps (110 of 2,295)
     - 55.5 ps (114 of 2,301)
   * - Clock-pin slew at TT
     - 224 ps on 64 pins
     - 106.8 ps on 75 pins
   * - Crossings without an entry
     - 53
     - 0
   * - Top chains over 1,000 flops
     - 8
     - 0
   * - Gate-level runs, power, IR
     - could not start
     - power and IR measured; gate-level runs failed (below)

Flat timing now agrees with the top's own sign-off to 0.1 ps, so the
partition's views no longer hide the trunk. The trunk meets timing with its
single repeater, and the plan's mid-trunk repeater is not needed.

The setup misses are all on one structure. ``u_fill_unit.write_slot``
selects which bank pair takes a fill beat, and drives the select of the
bank write-data muxes through three levels of buffers (72 loads on the
last). Hold repair had put two delay cells on the same path, the second of
them driving 18.8 fF of wire to the bank pin::

    u_fill_unit.write_slot[0]/CLK                     550.0
    place20187/Y    BUFx10    72 loads                949.5
    hold24169/Y     HB4xp67                          1117.8
    _35976_/Y       OA21x2    25.1 fF, slew 170 ps   1198.4
    hold24170/Y     HB4xp67   18.8 fF, slew 439 ps   1555.3
    g_bank[1].u_bank.u_ram/wd_in[102]                1569.4   slack -153.4

The banks need 50 ps of hold on their data pins, which is why hold repair
had put delay cells on these paths. Registering the write data once more
beside each bank pair, an RTL change, is the fix that these paths call for.
The hold misses at FF are bank 0's address pins from ``u_engine.bank_addr``.
The bank's clock was set 50 ps ahead of the flops at SS, but its feed ends
in two buffers driving 40 fF and 25 fF of wire, which does not speed up at
FF as the cells do, so there the bank is clocked 69 ps after the launching
flop and the 50 ps of hold is not met::

    u_engine.bank_addr[6]/CLK          317.1
    g_bank[0].u_bank.u_ram/addr_in[6]  394.9
    g_bank[0].u_bank.u_ram/clk         386.3   hold 50.0   slack -34.3

In shift the tester pulses both clocks together, and the read data crosses
from ``core_rdata`` on ``clk`` into ``reg_rdata`` on ``reg_clk``. The
``reg_clk`` tree now arrives with the core tree's mean, but ``core_rdata``
sits early in the core tree, so these paths still miss hold by up to
56 ps at FF.

Power and IR were measured at the top for the first time. The workload's
power is 51.1 mW per partition (each partition counts with its own run's
figure) plus the top's own share. The drop from the bumps at 1.0 times
that power is VDD 1.17% and VSS 1.73% of 0.7 V (12.1 mV at the bank clock
buffers along the north edge), within the top's 2.0% share. At 1.25 times
it would be 1.46% and 2.16%.

.. image:: top_ir.png

The top's drop from the bumps at the workload's power (run 13), VDD above
and VSS below. The partitions are drawn blank, since their own drop is
judged in their own run. The worst points are the bank clock buffers in the
pin channels between the staging banks, at the north edge.

The top's DRC failed on one rule that stock blocks never break::

    fail rule/M4.W.3: 2042 of 'M4 vertical width may not be an even integer
      multiple of its minimum width' at (693.76, 83.06) in eland_tc ...

Every marker sits inside a partition, on an M4 pad of 0.072 x 0.096 um that
the partition's SRAM grid puts under each M4 to M5 via on an SRAM's supply pin
(for example (693.476, 82.632), which lies on an M4 supply pin of u_subcore3's
accumulator SRAM 1, 6.912 um above its edge). In the partition's own DRC the
SRAM's LEF pin is drawn and the pad merges into it. The top's DRC draws
nothing for an SRAM inside a hardened partition, neither layout nor pins, so
the pads stand alone. This is a limit of the sign-off command at a hierarchy
with black-box SRAMs, listed as such in ``signoff/pending``, and the
partition's own DRC covers these shapes. It samples 36 of run 14's 168
windows, and a second draw (``--only drc --seed 7``) passed as well.

The gate-level runs failed every test at 1 ns on the accumulator's pipeline
check::

    [1000] %Error: eland_accumulator.sv:101: Assertion failed in
      eland_tc_tb.dut.u_u_subcore0.g_unit[1].u_accumulator

The runs start every flop at random, and the check looked only at ``rst``,
which is random too until the first reset reaches the partition. The
accumulator's and the spill sequencer's checks now wait for a reset to have
been seen. With that RTL, the gate-level check alone on run 13's netlists
passes all 22 items.

The scan shift passed through all 42 chains at the top's pins (579 to 896
stages), the four-state simulation passed, and the targets script passed on
the placed top (SLVT 0.0% of 37,526 cells and channels of 5.04 um, while the
routed top has 1.3% SLVT by its area report).

.. image:: top_route.png

The routed top (run 13), drawn by ``flow/eland_subcore/image.py`` from its
DEF: staging banks at the west end, the four partitions, and the trunk and
result wiring in the north and south strips.

Partition at 54%
----------------

The specification asks for 54% utilization with SRAMs, and run 14 stood at
55.4%. Run 14's routed partition holds 8,333 um2 of cells and SRAMs, so the
core was widened from 133.92 to 137.376 um at the same 112.32 um height
(15,430 um2; die 139.536 x 114.48 um, 15,974 um2 against the 16,200 um2 of
the outline at RTL freeze). The utilization check now holds the figure to
54% to the nearest point and fails run 14 (55.41%). Run 15 is the partition
built by ``make views-subcore`` in the build folder that ``make signoff``
uses, at eight threads.

The routed database read 54.15%, and the ECO then decided the figure. It
first aimed hold at 15 ps instead of run 14's 8 ps, for the 4 to 6 ps that
flat timing reads worse at the top::

    eco (15 ps)   RSZ-0046 Found 2613 endpoints with hold violations.
                  utilization 55.83%, setup -6.0 ps at SS, hold +12.5 ps at FF

Most of those endpoints were scan hops between 8 and 15 ps of slack. Back at
8 ps the ECO put in 9 delay cells, but its new route took setup at SS from
+10.7 ps to -4.4 ps, on the input ``issue_a_format`` into the control
copies. Finishing times one mode at a time and reads that input's budget
13 ps tighter than the ECO's two-corner session, through the mean clock
arrival that budgets count from.

Three ways of mending it after the route failed, each seen in the
database or the sign-off:

- A Vt swap outside an incremental global route crashed the router's
  database callback (signal 11 in addDirtyNet).
- Inside one, 40 swaps left 99 nets without wires, because the callback
  drops the wires of a swapped cell's nets. The sign-off's LVS found them
  open. A database written after extraction also lost the router's
  patches (two wires missing from the GDS).
- Routing those 99 nets again stopped with DRT-1231.

The Vt swaps now run in the one ECO, with a 25 ps margin, before its hold
repair and its route of every net (19 swaps and 9 delay cells). A second
fault showed on the way: with the DEF as a rule of its own, make kept an
older GDS after finishing ran again, so the DEF and SPEF are now grouped
targets of finishing's recipe.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15, hold ECO at 15 ps
     - Run 15
   * - Utilization with SRAMs
     - 55.41%
     - 55.83%
     - 54.16%
   * - Cells
     - 44,302
     - 47,046
     - 44,526
   * - Setup at SS (flow, extracted)
     - +20.2 ps
     - -6.0 ps
     - +6.4 ps
   * - Hold at FF (flow, extracted)
     - -0.3 ps
     - +12.5 ps
     - +7.9 ps

The scan shift passes on all 8 chains (577 and 578 flops), and SLVT is 0.9%
of the cells. The sign-off run (``--record``, at 04c276f) passes 27 checks
and fails one::

    PASS  slack        setup +6.8 ps at SS, hold +7.9 ps at FF, both modes
    PASS  ir           VDD 2.41 mV (0.34%), VSS 1.58 mV (0.23%); at most 0.4%
    PASS  lvs, drc, goals (die 15,974 um2 against 16,200)
    FAIL  clocks       fail slew/func/TT: 62.776 ps (at most 60),
                       u_readout/result_data[7]$_DFF_P_/CLK; 7 of 4620 pins over
    SIGNOFF FAIL eland_subcore (not signed off): 27 passed; failed: clocks

The tree was built again on the wider core, and one leaf of the readout's
result registers on the south edge came out 2.8 ps over at TT. Run 14
passed this check on the narrower core. The miss is in
``signoff/pending``; the tree's settings were not changed in this run.
The timing excerpt is ``runs/timing_eland_subcore_run15.txt``.

.. image:: subcore_ir.png

The partition's drop at the workload's power (run 15), VDD above and VSS
below. The worst VDD point is on the east edge of the accumulator SRAM
block.

Bank input registers and the top's clocks
-----------------------------------------

Run 13's top missed setup by 153.4 ps on the fill unit's write data into
the banks and hold by 34.3 ps at FF on a bank's address, and its clock-pin
slew and shift hold were over. The RTL now registers each bank's request
and write data in its wrapper (the design review's C1 to C3). Run 16 tried
the flow changes on run 14's partition views in a folder of its own,
through global routing, before the top was built for real.

Placement. The bank registers were first put in a region in each pair's
pin channel. As a region set ahead of it, global placement diverged
(GPL-0307), and set after it, legalization had not ended after 13
minutes. Global placement puts most of them in the channel by itself (226
to 257 of 277 a pair), and the rest are now moved there before
legalization.

Bank clocks. With the pair's request and write-data registers on one root,
the tree builder balanced the two against each other and the pair came 70
to 90 ps after the flops' mean. With only the request registers on it, they
came within 16 ps. After global routing no hold cell drove a bank pin,
against 165 in run 13.

Shift hold. A 20 ps margin under the shift constraints took 8,049 hold
buffers on scan hops; 5 ps took 160.

Global routing had no overflow, and after repair setup read -53.9 ps at SS
on the fill buffer's select into the write-data flops::

    u_fill_unit.read_pointer[0] -> g_bank[5].u_bank.u_wdata.q[31]/D
       hold23595/Y (HB4xp67)  112.9 ps
       hold23596/Y (HB4xp67)  263.3 ps, slew 249 ps
       -53.93 slack (VIOLATED)

The tree builder had put a chain of delay buffers ahead of each bank's
write-data gate, so at FF the write-data flops came 80 ps after the fill
buffer's flops and hold repair put delay cells on the select's output. The
chains are now taken out after the tree, and each pair's root stands three
delay buffers behind the feed buffer, so the banks keep their lead on the
write data. Right after the tree this read setup +4.2 ps at SS and hold
+1.7 ps at FF, against -0.5 and -5.1 ps before. It was not taken further in
run 16; run 17 is the top built with it.

Top with bank input registers
-----------------------------

Run 17 is the top built by ``make backend-top`` in the build folder that
``make signoff`` uses, at twelve threads, with the bank input registers,
the pair feeds, the east trees by strip, the shift-mode hold session and
the bank gates' chains taken out. Its partition views are run 15's from
before the ECO that was finally kept; the two sets of views differ, so run
17 is not the top that a clean ``make signoff`` would build.

After the tree the bank pairs' request registers sat within 3 ps of the
flops' mean (626.5 to 633.4 ps against 631.3 ps at SS), the east trees
within 4 ps, and no hold cell drove a bank pin::

    slow setup wns -3.1    fast hold wns 1.6           (functional, after the tree)
    slow hold wns 16.6     fast hold wns 3.7           (shift, after its repair)
    hold_cells 2917  to_bank 0  to_flop 1638  to_other 1279

Global routing had no overflow. After its repair, the worst paths were new
ones::

    slow setup -62.3 ps   u_trunk.u_b.q[208] -> u_subcore3/issue_b_data[208]
    slow setup -56.5 ps   u_issue.sparse -> u_issue.u_issue_b.q[132]
    fast hold -128.8 ps   u_issue.g_scale[0].u_scale.q[95] -> u_issue.u_issue_b.q[271]
        219.6 ps  u_issue.u_issue_b.u_gate.u_cell/GCLK (ICGx1)  at FF
    hold_cells 4191  to_bank 0  to_flop 2014  to_other 2177

The issue register's clock gate, an ICGx1, takes 220 ps at FF from its
leaf buffer, so its 272 flops come late, and both the setup into them and
the hold from the scale registers beside them fail. The gate stands in the
north strip over ``u_subcore0`` (x = 251.4, y = 135.0 um), east of the
staging region, but as a clock gate it was left on the main tree, and that
leaf, ``clkbuf_leaf_3_clk``, sits in the south strip (x = 244.4,
y = 15.9 um). It also feeds the trunk's gate beside it. This is the fault
that run 13's east tree had: a buffer meant for a spot over a partition is
legalized into a strip. After the tree the same paths met, on placement
estimates of that 120 um wire. Putting the clock gates east of the staging
region into the east trees of their strips is the fix this calls for. One
trial of it through the tree stage on run 16's database ran clean but read
setup -57.3 ps at SS on the fill inputs (against +4.2 ps before), with the
flops' mean arrival 34 ps later, which one moved gate does not explain, so
the change was not kept.

Detailed routing took 76 minutes at twelve threads and ended with no
router DRC marker. Finishing's extracted timing puts the issue register
and the trunk at the top of the list, and the fill path into the banks
no longer appears among the worst paths::

    func  slow setup -169.4 ps  u_issue.sparse -> u_issue.u_issue_b.q[132]
    func  slow setup -115.0 ps  u_trunk.u_a.q[0] -> u_subcore3
    func  slow hold   -62.3 ps  u_issue.g_scale[2].u_scale.q[95] -> u_issue.u_issue_b.q[271]
    func  fast hold  -138.8 ps  (TNS -1,952.7 ps)
    shift slow hold    -3.2 ps  scan_in[18] -> subcore_scan_in[18]
    shift fast hold   -10.2 ps  u_subcore2 -> scan_out_stage[19]

Against run 13's sign-off (setup -153.4 ps, hold -34.3 ps at FF, shift
hold -56.3 ps), the shift hold is mended and the banks are no longer in
the list, while the issue register's late gate and the trunk into
``u_subcore3`` are worse. Run 17 had no sign-off run and no flat timing.

Top clock gates fed from the tree
---------------------------------

Run 19 is a set of trials of the top's tree stage alone, each on run 17's
scan database with run 15's final partition views, at four threads in a
folder of their own. Run 17's issue register and trunk B halves had missed
setup by 169.4 ps and hold by 138.8 ps at FF after routing. The trials
showed why: the tree builder moves each clock gate to the centre of its
flops, which put those two gates in the north strip over ``u_subcore0``,
and the leaf that fed them was legalized into the south strip. Their flops
came 50 ps before the A halves' right after the tree, and the 120 um wire
into an ICGx1 made it 160 ps after routing.

Each trial changed one thing and was judged on the flop arrivals by clock
gate and the slack after the tree's repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup SS
     - Hold SS
     - Hold FF
     - Found
   * - run 17
     - as built
     - -3.1
     - +16.9
     - +1.6
     - flop skew 157.8 ps, issue B flops 49 ps before issue A
   * - 1
     - gates more than 25 ps off the mean fed from the main tree
     - -2.9
     - +11.0
     - +1.9
     - none flagged for issue B; the mean fell 36 ps once the builder's
       buffers were legalized
   * - 3
     - tree legalized before the feeds
     - +0.4
     - -2.2
     - -11.4
     - issue B fed from a leaf in the south strip
   * - 4
     - taps only in the gate's own strip
     - -20.1
     - -2.9
     - -14.0
     - the mean fell 24 ps more when the feeds were legalized
   * - 5
     - feeds balanced again after their legalization
     - -22.8
     - +0.9
     - -10.0
     - bank feeds 25 to 44 ps late with no delay buffer left
   * - 6
     - earlier taps for bank pairs and gates
     - -8.9
     - -10.7
     - -17.9
     - unfed command queue gates drifted late, port hold missed
   * - 8
     - every gate fed, a late feed moves up the tree
     - -1.6
     - +8.8
     - +4.2
     - flop skew 103.6 ps

Trial 2 tapped the east trees, whose delay the balancing rounds still
change, and was stopped; trial 7 was replaced by trial 8 before it ended.
Trial 8 is what ``flow/eland_tc/cts.tcl`` now does (56a1c06). Every clock
gate but the banks' write-data gates has a buffer beside it, fed from the
main tree in its own strip, and the balancing rounds run again once the
new buffers are legalized. Its worst remaining hold paths at FF are the
command queue's and fill unit's input ports, whose gated flops spread over
the staging region.
