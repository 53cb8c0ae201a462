Eland-TC top-level physical design
==================================

The top level ``eland_tc`` is a long, narrow block between the load-store unit
to the north and the register file and scheduler to the south. From west to
east it holds the staging region with its eight banks, the four sub-core
partitions in a row, and a thin east end with the register port. Two strips
run along the partitions: the issue trunk to the north and the result chain
to the south. The partitions are hardened macros, and the top routes signals
on M1 to M7 only. M8 and M9 carry power.

This note derives the outline, describes the power grid and its early IR
analysis, and then follows the back end from placement to the routed layout
and the views that the top hands on. The floorplan numbers come from the
partition's abstract, so a new abstract moves the floorplan without edits.

Floorplan
---------

Strips
~~~~~~

M7 is vertical in ASAP7, so no top signal can run east-west over a partition.
Every east-west bus therefore runs on M4 and M6 in a strip beside the
partitions, and each strip is sized so that its bits use at most 55% of the
tracks that the power straps leave free.

An M4 track is 0.048 um and an M6 track 0.064 um. The top's M6 straps are
0.288 um wide with a VDD/VSS pair every 5.4 um, and each strap with its spacing
covers six M6 tracks. One micron of strip height thus holds 20.83 M4 tracks
and 13.40 free M6 tracks, 34.24 in all.

.. list-table::
   :header-rows: 1

   * - Strip
     - Bits at the widest point
     - Height at 55%
     - Height taken
   * - North
     - 578: issue trunk 499 shared and 4 load strobes, core-side register bus 75
     - 30.70 um
     - 30.78 um (114 rows)
   * - South
     - 343: result chain 257, status 4, scan 64 for the partitions and 16 for the top, scan enable and reset 2
     - 18.22 um
     - 18.36 um (68 rows)

The register bus counts request, write, address (8), write data (32), read
data (32) and acknowledge. The south count takes the whole result chain and
every scan chain at one cross-section, which bounds the widest point.

The strips were first sized at 70%. The top's own logic stands in them as
well, the result FIFO under ``u_subcore0`` above all, and once scan, the
clock tree and hold repair had added their cells and pins, global routing
overflowed on 17,700 edges at 70%, most of them in the south strip under
``u_subcore0``.

Outline
~~~~~~~

A staging bank (fakeram_256x128) is 16.72 x 84 um with all its pins on the
left edge. Banks stand in facing pairs along the north edge, the west bank of
each pair mirrored, so that both pin edges face a shared 12 um channel. A pair
is 45.44 um wide. With a 2 um west margin, 2.5 um between pairs and 2.5 um
before the first partition channel, the staging region is 193.76 um wide. The
banks set its width, and the logic below them has about 190 x 60 um.

The partition is 136.08 x 114.48 um. The partitions are placed at a pitch of
141.120 um (a 5.040 um channel, on the 0.048 um M5 grid so that their edge
pins land on tracks), and the east end is 15.018 um. The channels carry no
bus, because the trunk and the result chain have their strips. Each
partition keeps its issue pins on its north edge, facing the trunk, and its
result, status, clock, reset and scan pins on its south edge, facing the
result chain.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 773.226 x 163.620 um (aspect 4.73)
   * - Core
     - 1.08 um inside the die, 598 rows
   * - ``u_subcore0`` to ``u_subcore3``
     - x = 198.768, 339.888, 481.008, 622.128 um, y = 18.360 um, R0
   * - Banks 0 to 7
     - pairs at x = 2.016, 49.920, 97.872, 145.824 um (west bank MY) with the east bank 28.704 um further, y = 78.528 um
   * - Macro halo
     - 2 um, where rows are cut

The banks are found by master and ordered by the bank index in their instance
path, and the partitions by the index in ``u_subcore<s>``.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``fill_*``
     - north, over the banks
     - M5
   * - ``cmd_*``, ``res_*``
     - south, under the staging region
     - M5
   * - ``clk``, ``rst_n``
     - south, at the centre
     - M5
   * - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - east
     - M4
   * - ``scan_*``
     - south, between the staging region and the centre
     - M5

The scan pins were on the east edge at first. Nearly all of the top's 9,000
flops lie in the staging region and under the first partition, so a chain
of the top's own then started and ended 300 um or more from its pins, and the
scan outputs missed the half period that the functional mode gives them.
Beside the staging region the first and last flop of every chain lie within
a few microns of their pins, and the partition chains still have a full
cycle on their long leg (Scan chains of the partitions).

Power grid
----------

Bumps stand at a 50 um pitch over the whole block, 15 columns by 3 rows,
centred on the die, in a VDD/VSS checkerboard (23 VDD, 22 VSS). The nearest
bumps of one rail are 71 um apart. Each 16 um pad lands on every M9 strap of
its rail that lies under it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of each rail
     - Notes
   * - M9 (vertical)
     - bump mesh
     - 2.0 um
     - 6.0 um
     - VSS 3 um from VDD, over the whole die
   * - M8 (horizontal)
     - bump mesh
     - 2.0 um
     - 6.0 um
     - as M9
   * - M7 (vertical)
     - partitions and top
     - 0.544 um
     - 5.4 um
     - over the partitions too, down to their M6 pins
   * - M6 (horizontal)
     - top cells
     - 0.288 um
     - 5.4 um
     - cut at the partitions
   * - M5 (vertical)
     - top cells, banks
     - 0.12 um
     - 5.4 um, 2.7 um over banks
     - the bank straps land on the banks' M4 rails
   * - M1, M2
     - cell rails
     - 0.018 um
     - 0.54 um
     - follow the rows

M8 and M9 allow at most 2 um of width, and straps of 1 um or more need 1 um of
spacing, so a 2 um pair every 6 um is the densest mesh these layers take. With
0.4 ohm a square that is 1.2 ohm a square for each rail and direction. The vias
between M6 and M7 use a cut pitch of 0.078 um, because the default arrays
leave the cuts 34 nm apart where the rules want 45 nm. Those between M8 and M9
use 0.114 um, because the default arrays fail the layout's wire check on wide
straps. M7 over a partition meets each of its M6 strap pins at every crossing.

Early static IR
---------------

The run below was made on the provisional 130 x 112 um abstract, before the
partition's own views existed, and has not been repeated on the real
outline.

The budget is 3% of the supply on each rail at 1.25 times the peak workload's
power, which is 2.4% at 1.0 times. The top takes 2.0% of that, from the bumps
to the partitions' pins and the top's cells, and a partition takes 0.4%.
The limit for the early run is thus 2.0% of 0.63 V (12.6 mV) at 1.0 times.

The run uses the floorplan and the grid with no placed cells. M8 and M9 get
8.4e-3 and 8.9e-3 per micron for the solver, because the platform gives them
no resistance.

Current map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Load
     - Power at 1.0x
     - Where it is drawn
   * - Each partition
     - 43.7 mW (3 W/mm2 over 130 x 112 um)
     - 480 tiles on its M6 strap pins
   * - of which the accumulator SRAMs
     - 22.8 mW, 4 x (3 + 2.7) mW
     - the 16.72 x 67.2 um block at the partition's centre (about 20 W/mm2)
   * - Each staging bank
     - 6 mW
     - 21 tiles on its own M4 rails
   * - Top logic
     - 37.3 mW, the rest of 260 mW
     - evenly over the top's 2,176 tap cells

A partition-level run takes its M6 pins as ideal supplies, and a top-level run
with the partition's abstract spreads the partition's current over every pin,
so neither sees the accumulator block in the top grid. In this run each
partition is replaced by tiles on its strap pins, and each tile draws the
power that lies under it.

The solver feeds an instance's whole current into the grid at one node. A bank
drawn as one instance therefore reads 81 mV of drop at its own node, which is
the via under that node and not the grid. Cut into 21 tiles on its rails, the
same bank reads 5 to 7 mV, so every bank is tiled in the run. The first run,
with whole banks, is the check's failing case below.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop at 1.0x
     - % of 0.63 V (SS)
     - % of 0.70 V (TT)
     - % of 0.63 V at 1.25x
     - Where
   * - VDD
     - 8.58 mV
     - 1.36
     - 1.23
     - 1.70
     - accumulator block of ``u_subcore2``, between VDD bumps
   * - VSS
     - 10.60 mV
     - 1.68
     - 1.51
     - 2.10
     - top rows under the bank pairs

.. list-table::
   :header-rows: 1

   * - Run
     - VDD worst
     - Verdict
   * - Banks as single instances
     - 81.0 mV (12.86%)
     - fail
   * - Banks tiled on their rails
     - 8.58 mV (1.36%)
     - pass

The map shows one warm spot on each partition, on the accumulator block, that
is warmer on the rail whose nearest bump is farther away (``u_subcore1`` and
``u_subcore2`` on VDD, ``u_subcore0`` and ``u_subcore3`` on VSS). Elsewhere
the partitions stay at 2 to 5 mV. The grid was left as drawn, because every
rail meets the limit with 0.3% to spare. Note that VSS at 1.25 times reads
2.10%, so the top's share holds at the workload's own power only. The worst
VSS points are tap cells in the first row under the bank pairs, where the bank
straps meet the row rails. They should be checked again once cells are
placed.

The run's inputs and limits are fixed in the flow, so it repeats with
``make ir-early-top``. Signoff's ir check reads the same bump feed points from
the generated [power] sources fragment, but it takes the typical corner's
supply and power unless told otherwise.

Placement
---------

The top's own cells are placed by timing-driven global placement at a target
density of 0.55, with one site of padding on each side of every cell, and then
legalized. Global placement leaves a few cells up to about 60 um from a free
site, which is beyond the legalizer's default search, so the search is widened
to 200 um across and 100 um up or down. Timing is read at SS with the
platform's wire RC estimated from the placement and with ideal clocks.
Synthesis keeps the RTL's signal names, so that many nets in the timing
reports can be traced to the RTL.

Every port that switches gets a BUFx4 before placement. The clocks and the
scan enable are left out, and the scan stage buffers the enable itself.

Scan chains of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the scan pins sat on the east edge, ``u_subcore0`` lay about 540 um to
the west. Its scan outputs took about 450 ps of buffered wire to reach the
pins, against the 470 ps that the functional mode's half-period budget leaves
after the partition's own clock-to-output, and missed by up to 168 ps. The
outputs of ``u_subcore1`` missed by up to 4 ps, and the inputs of
``u_subcore0`` met by only 11 ps.

Every partition chain is therefore registered once on its way in and once on
its way out (``subcore_scan_in`` and ``scan_out_stage`` in ``eland_tc``). The
pin side of each leg now holds only the wire to that register, and the long
side has a full cycle. A tester sees every partition chain two bits longer
than the partition's own chain. The 64 registers pass the chain's data in shift
mode as they are, so they must be left out of the top's own chains when those
are stitched. We kept the ports timed in the functional mode, because the
limits allow at most half the period there and an untimed output needs a
written exception that the registers make unnecessary.

Engine paths
~~~~~~~~~~~~

The worst register paths all ran through the staging engine's bank
arbitration. The banks of the B
slot were decoded from its pointer, the A and scale fetchers picked slots
around them, the scale fetcher then compared its bank with the A fetcher's
pick, and only then were the bank addresses and chip enables formed. The A
slot and scale word pointers, which advance when a row pair or block is
complete, hung off the end of the same chain. The RTL now works from state
that is decoded ahead:

- The B slot's banks are held one-hot in ``b_mask``, loaded from the pointer's
  next value.
- An A slot moves by eight words, so its two banks never change within a
  command and are decoded once at the start. Each scale word's bank is held
  one-hot, together with whether it shares a bank with each A slot. The scale
  fetcher gives way by looking up its pick against the A pick, and both picks
  are one-hot.
- A row pair or scale block is complete when its last missing slot is fetched,
  which is known without the pick.
- The accumulator loop's history check is made a cycle early for each
  position the loop can move to, and the one that is taken is registered, so
  the issue decision starts from a flop.
- The semaphores add a fill's count to each command wait's count beside the
  value lookup instead of after it.

None of these changes moves a cycle at the ports. The bench reports the same
cycle counts as before (17,373 for the FP8 GEMM at a dot-product length of 4,
277 for the drain and 267 for the reload).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - RTL
     - Setup WNS
     - Setup TNS
     - Worst setup path
     - Hold WNS
   * - First placement
     - -167.8 ps
     - -1,065.9 ps
     - ``u_subcore0`` scan output to ``scan_out[3]``
     - -14.3 ps
   * - First placement, register paths
     - -2.8 ps (-25.3 ps in an earlier run)
     -
     - bank chip enable of bank 7 (bank address in the earlier run)
     -
   * - Scan registers and engine changes
     - +60.7 ps
     - 0
     - ``cmd_valid`` to the ``cmd_ready`` register
     - -14.3 ps
   * - Same, register paths
     - +66.8 ps
     -
     - a bank address register
     -

The scan pins now have 116 ps (output) and 173 ps (input) to spare, and the
register legs to and from the partitions about 450 ps. The hold misses are the
``fill_data`` pins into the fill buffer, which have a minimum input delay of
0 ps, and are left to hold repair after the clock tree.

Synthesis gives 30,102 cells (9,023 flops) and placement 34,044, taps aside.
The changes added 745 cells to synthesis, 121 of them flops, and the 64 scan
registers are most of those.

Scan chains of the top
----------------------

After placement every flop of the top is swapped for the SDFH of the same
drive and Vt, keeping its name, place and connections. SDFH has only QN, so
each stage of a chain inverts. The 64 registers of the partition chains
shift through their D pins and stay out of the top's chains. They are found
by their D net, which comes from ``scan_in[0]`` to ``scan_in[31]`` or from a
partition's ``scan_out`` pin.

The other 8,959 flops form ten chains from ``scan_in[32]`` to
``scan_out[32]`` and so on up to 41. The flops are sorted from west to east
and cut into ten bands, and each band is walked in serpentine strips of
2.16 um, west half northward and east half southward, with the flops behind
one clock gate kept together. The scan ports are timed at half the core
period in the functional mode, and the SI checks of SDFH stay timed there,
so every chain begins and ends on the flop nearest to its pins. The long
way out to the band is then a register path with the whole period.

Synthesis renames the flops, so synchronizers are found by their structure:
a first stage takes data from the other clock or from a reset pin, and all
its output goes to one flop of its own clock. The second stage always
follows the first in a chain, so no chain ends on a first stage. The rule
also keeps three captures of handshake data next to their single load,
which does no harm. The 62 flops on ``reg_clk`` go into the middle of the
last chain, behind a DLLx1 lockup latch on the launching flop's clock at
each change of clock, so that every scan port stays on ``clk``.

The scan enable reaches the flops through 16 trunk and 256 leaf buffers
placed at the centres of clusters found by recursive bisection, as in the
partition. The chain list, ``scan_chains.tsv`` in the build folder, gives
each chain by its port index with the flop order from ``scan_in`` and the
parity at each SI. ``make check-scan-top`` traces the routed chains against
the list, tests the synchronizer rule on made-up chains, and must reject
the placed database, which has no chains.

``make scan-shift-top`` shifts a random stream through every chain at the
top's pins, with the partitions simulated from their own netlist, and checks
that each ``scan_out`` returns it after the chain's length, inverted when the
length is odd. A partition chain is two flops longer here than in the
partition. Both clocks are pulsed on the same edge, as the shift constraints
give them, because the last chain holds the flops on ``reg_clk``. It runs in
Verilator, whose two-state model cannot show an unknown at a scan output, and
``tests/scan_shift_rejects.sh`` shows it failing on a short chain length, a
cut chain and a missing partition netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Synchronizer pairs
   * - 32 to 40
     - 896 each (chain 41: 895)
     - 2, both in chain 41
     - 4, and 3 handshake captures

Clock trees
-----------

The tree builder, left to itself, made a tree of 790 ps at SS with 441 ps
of skew. It put the partitions and the banks on a macro tree that it
balanced against the flops with long chains of delay buffers, and its
register tree, centred on the staging region where nearly all flops are,
reached the few ungated flops east of it 150 to 200 ps late. The flow
therefore builds three parts and joins them by hand:

- The main tree, for every flop west of ``u_subcore0`` and every clock gate,
  is built by the tool from ``clk`` with BUFx24 only, as in the partition.
  Two buffers stand ahead of it at the pin.
- The ungated flops from ``u_subcore0`` eastward get a tree of their own,
  built in the same run under a temporary clock on its root buffer. Its
  root is then fed from the clock pin through delay buffers that bring its
  mean arrival to the main tree's.
- A spine of BUFx24 runs along the south strip from the clock pin, one
  buffer every 100 um. Each partition's clock pin is fed from the nearest
  spine buffer through delay buffers and a buffer beside the pin, so that
  its arrival plus the insertion delay of its view (the mean of its
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, 237.6 ps at SS)
  equals the top's mean.
- Each bank is fed the same way from the nearest main-tree net that runs
  well ahead of the flops, and is clocked 50 ps before them, because its
  data pins need 50 ps of hold at every corner. Hung on a leaf's parent net
  instead, a bank came 100 ps late behind the wire from that net's driver,
  and its data pins took hold buffers that then broke setup. At the flops'
  own arrival the banks took about 1,500 hold buffers.

The delay buffers are set from the measured error at SS, four times over.
``reg_clk`` has its own tree from its pin. A clock gate's own clock comes
one subtree ahead of its flops, about 150 ps, while a port's budget counts
from the flops' mean arrival, so the command queue's gates, whose enables
come from ``cmd_valid``, missed setup by about 25 ps. A gate whose enable
misses setup gets its clock later through delay buffers, as far as the
paths from its flops allow.

After the tree the constraints are read again with ``clock_tree_built``
set, so that the port budgets count from the mean arrival. Setup is
repaired, then hold with the HB delay cells freed and a 10 ps margin,
because flat timing reads a partition's hold 4 to 6 ps worse than its view
does, then slew and load, then hold once more.

Routing and finishing
---------------------

Signals are routed on M2 to M7. M1 holds the cell pins and rails only, and
M8 and M9 carry power. Global routing stops on any overflow and writes its
congestion report. The strips carry every east-west bus, so M4 to M7 are
derated by only 5% and M2 and M3 by 20%. Slew, setup (with a 10 ps margin) and
hold are repaired again on the global-route parasitics before detailed
routing. ASAP7 carries no antenna rules, so the antenna check reports
nothing.

Finishing places plain fill in every Vt, writes ``final.odb`` and
``final.def`` before extraction, extracts with the kit's one rule set into
``parasitics/eland_tc.spef``, and times both modes at SS and FF with the
SPEF read for each corner. The GDS merges the cells' layouts and the
partition's ``final.gds`` into the DEF. The klayout technology file is
written with its LEF paths counted from the build folder, since the stream
otherwise loses its vias with only a warning. The staging banks have no
layout and stay empty.

Hand-off views
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - File in the build folder
     - Written from
   * - Abstract
     - ``eland_tc.lef``
     - ``write_abstract_lef`` on ``final.odb``
   * - Timing, one session a corner
     - ``eland_tc_ss.lib``, ``eland_tc_tt.lib``, ``eland_tc_ff.lib``
     - ``write_timing_model``, the functional constraints without ``set_driving_cell``, the extracted SPEF
   * - Netlist
     - ``eland_tc.v``
     - ``final.odb`` without fill and taps
   * - Parasitics
     - ``parasitics/eland_tc.spef``
     - the finishing stage
   * - Constraints
     - ``eland_tc.sdc``
     - the functional constraints as read on the layout, written by ``write_sdc``

The targets are ``scan-top``, ``cts-top``, ``global-route-top``,
``route-top``, ``finish-top``, ``gds-top``, ``views-top`` and
``backend-top``, which builds the GDS and the views. The top reads the
partition's views from its build folder by default, so ``make`` builds the
partition first. ``make interim-views-top`` with ``SUBCORE_ABSTRACT``
pointing at a folder of its own writes stand-ins from a partition database
(``INTERIM_SOURCE``), with Liberty from its clock-tree database when
``INTERIM_TIMING=1``.

Back-end results
~~~~~~~~~~~~~~~~

The run below used the partition's views of its own routed run, read from
its build folder, and the floorplan with strips at 55%. Slacks are in ps,
at SS and FF, with the functional constraints and the scan enable free, on
placement estimates up to the clock tree and on global-route parasitics
after it. Cells are the top's own, taps and fill aside.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (WNS, TNS)
     - Hold SS
     - Setup FF
     - Hold FF (WNS, TNS)
     - Run time, peak memory
   * - Placement (ideal clocks, SS only)
     - 35,788
     - +42.6, 0
     - +12.5
     -
     -
     - 171 s, 1.0 GB
   * - Scan
     - 36,184
     - +29.8, 0
     - +5.9
     - +213.8
     - -8.6, -50.5
     - 84 s, 1.5 GB
   * - Clock trees and repair
     - 40,201
     - -4.4, -9.8
     - +16.7
     - +160.1
     - -15.1, -42.7
     - 407 s, 1.8 GB
   * - Global route and repair
     - 40,987
     - -44.5, -326.4
     - +1.1
     - +156.7
     - -46.7, -1,318.3
     - 1,426 s, 3.3 GB

Global routing ends with no overflow after 16 extra iterations of the
router (6 minutes, with 4 minutes of pin access before it). Before repair it
read -129.0 ps at SS and -31.2 ps of hold at FF. Repair brought setup to
-0.3 ps, but the legalization and incremental routing after it gave back
44 ps. The worst paths run from a select flop of the issue stage, which
fans out to 64 loads, through two HB4 delay cells that hold repair put on
the B operand's mux, into the issue register::

    _50052_/CLK   599.4 (ungated register tree)
    hold19371/Y   HB4xp67  105.4
    hold19372/Y   HB4xp67  109.9
    _56003_/CLK  1491.6 (behind the gate of u_issue.u_issue_b, 108 ps earlier)
    slack         -44.5

The capturing flop sits behind a clock gate whose subtree the tool clocks
about 100 ps ahead of the ungated flops at SS, so the same skew that costs
setup here asked for the hold cells at FF.

The clock trees reach the top's flops at 530 ps on average at SS, with
161 ps between the earliest and the latest flop, and the partitions' pins
at 316 to 332 ps, so that their flops sit within 30 ps of the top's mean
once their 240.5 ps of insertion delay is added. ``reg_clk`` reaches its 62
flops within 21 ps.

The first run of the clock stage measured the clock gates' enables before
setup repair, read misses of 110 to 170 ps and delayed the command queue's
gates by five to seven buffers. Their flops then came 150 ps late, hold
repair filled the data paths into them, and setup at global route read
-68.4 ps. Measured after setup repair, the gates move by two or three
buffers and the clock stage ends at -4.4 ps.

Open points
-----------

- The top is routed, finished and through a whole sign-off run (run 13).
  It misses setup by 153.4 ps at SS on the fill unit's write data into the
  banks.
  The write-slot select fans out to every bank's write-data mux through
  three levels of buffers, and hold repair adds delay cells for the banks'
  50 ps of hold on the same paths. A register stage beside each bank pair is
  the RTL change these paths call for.
- Bank 0's address pins miss hold by 34.3 ps at FF. The bank clock feeds end
  in buffers driving long wires, which set the bank 50 ps ahead at SS but
  69 ps behind the launching flops at FF.
- The top's flops spread over 172 ps at SS after routing (105 ps after the
  tree), and port registers stand up to 55.5 ps from the mean against 50.
- The shift hold from ``core_rdata`` (``clk``) into ``reg_rdata``
  (``reg_clk``) misses by up to 56 ps at FF, since the two trees meet only in
  their means.
- The early IR run and the current map still use the provisional 130 x 112
  um partition.
- Synthesis of the full RTL gives 30,102 standard cells (9,023 flops), just
  over the 30,000 planned in the limits, which the size check allows to grow
  by half. Most of the flops are data buffers: the result FIFO, the fill
  buffer, the command queue, the scale buffer and the trunk.
