Eland-TC top-level physical design
==================================

The top level ``eland_tc`` is a long, narrow block between the load-store unit
to the north and the register file and scheduler to the south. From west to
east it holds the staging region with its eight banks, the four sub-core
partitions in a row, and a thin east end with the register port. Two strips
run along the partitions: the issue trunk to the north and the result chain
to the south. The partitions are hardened macros, and the top routes signals
on M1 to M7 only. M8 and M9 carry power.

This note derives the outline, describes the power grid and records the early
IR analysis of that grid. The floorplan numbers come from the partition's
abstract, so a new abstract moves the floorplan without edits.

Floorplan
---------

Strips
~~~~~~

M7 is vertical in ASAP7, so no top signal can run east-west over a partition.
Every east-west bus therefore runs on M4 and M6 in a strip beside the
partitions, and each strip is sized so that its bits use at most 70% of the
tracks that the power straps leave free.

An M4 track is 0.048 um and an M6 track 0.064 um. The top's M6 straps are
0.288 um wide with a VDD/VSS pair every 5.4 um, and each strap with its spacing
covers six M6 tracks. One micron of strip height thus holds 20.83 M4 tracks
and 13.40 free M6 tracks, 34.24 in all.

.. list-table::
   :header-rows: 1

   * - Strip
     - Bits at the widest point
     - Height at 70%
     - Height taken
   * - North
     - 578: issue trunk 499 shared and 4 load strobes, core-side register bus 75
     - 24.12 um
     - 24.30 um (90 rows)
   * - South
     - 343: result chain 257, status 4, scan 64 for the partitions and 16 for the top, scan enable and reset 2
     - 14.31 um
     - 14.58 um (54 rows)

The register bus counts request, write, address (8), write data (32), read
data (32) and acknowledge. The south strip is widest over ``u_subcore3``,
where the result chain leaves westward and every scan chain still passes.

Outline
~~~~~~~

A staging bank (fakeram_256x128) is 16.72 x 84 um with all its pins on the
left edge. Banks stand in facing pairs along the north edge, the west bank of
each pair mirrored, so that both pin edges face a shared 12 um channel. A pair
is 45.44 um wide. With a 2 um west margin, 2.5 um between pairs and 2.5 um
before the first partition channel, the staging region is 193.76 um wide. The
banks set its width, and the logic below them has about 190 x 60 um.

The partitions are placed at a pitch of 135.024 um (a 5.024 um channel, on
the 0.048 um M5 grid so that their edge pins land on tracks), and the east end
is 15.03 um. The channels carry no bus, because the trunk and the result chain
have their strips.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 748.872 x 150.880 um (aspect 4.96)
   * - Core
     - 1.08 um inside the die, 550 rows
   * - ``u_subcore0`` to ``u_subcore3``
     - x = 198.768, 333.792, 468.816, 603.840 um, y = 14.580 um, R0
   * - Banks 0 to 7
     - pairs at x = 2.016, 49.920, 97.872, 145.824 um (west bank MY) with the east bank 28.704 um further, y = 65.760 um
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
     - east, upper half
     - M4
   * - ``scan_*``
     - east, lower half
     - M4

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

Scan chains of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan pins sit on the east edge, and ``u_subcore0`` lies about 540 um to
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

Open points
-----------

- The abstract is provisional (130 x 112 um, M6 strap pins every 5.4 um for
  each rail). The partition's own grid pairs its straps 0.096 um apart, and
  its present core is 197.64 x 112.32 um. With that outline the top grows to
  about 1,030 um wide, and the bank-limited staging region no longer sets the
  aspect.
- Synthesis of the full RTL gives 30,102 standard cells (9,023 flops), twice
  the 15,000 first estimated and just over the 30,000 planned in the limits,
  which the size check allows to grow by half. Most of the flops are
  data buffers: the result FIFO, the fill buffer, the command queue, the scale
  buffer and the trunk. The staging region still has room for them.
- Timing at placement is met with ideal clocks only. The clock tree, hold
  repair and routing are still to come, and the partitions' real views will
  replace the provisional abstract's pin timing.
