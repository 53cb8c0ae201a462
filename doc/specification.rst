Eland-TC specification
======================

Eland-TC is the tensor-core slice of one streaming multiprocessor. It
multiplies block-scaled FP8 and FP4 matrices, dense or with 2:4 structured
sparsity on A, and accumulates in FP32. It runs at 1.0 GHz in ASAP7 at the slow
corner (SS, 0.63 V, 100 C) and is built as two levels: the top ``eland_tc``
and the sub-core partition ``eland_subcore``, placed four times as
``u_subcore0`` to ``u_subcore3`` from west to east. Ports, registers, commands
and layouts are in the interface document (Eland-TC interface).

Dataflow
--------

A GEMM is output-stationary. The output tile lives in the accumulators, 64 x 64
FP32 values at most. Sub-core ``s`` holds rows ``16s`` to ``16s+15``. Inside a
sub-core a 2 x 2 array of dot-product units (DPUs) works on a 2 x 2 block of C
each cycle. DPU ``(r, c)``, numbered ``d = 2r + c``, owns the values whose local
row is ``r`` mod 2 and whose column is ``c`` mod 2: 8 x 32 = 256 values, held two
to a word in its own 128 x 64 accumulator SRAM. Value ``(rp, cp)`` of a unit
(local row pair ``rp``, column pair ``cp``) is word ``16*rp + cp div 2``, low
half for even ``cp``.

The loop order is K chunk outermost, then row pair, then column pair. Each
issue cycle the staging engine broadcasts one B chunk (two columns) to all
four sub-cores, and each sub-core multiplies it with the row pair that it holds
in its A buffer. A row pair changes once per column sweep, so A travels on one
shared lane of the issue bus with a load strobe for each sub-core, and each
sub-core holds two row pairs (double buffering). With ``DOT_LENGTH`` = 8 the
array does 4 x 4 x 8 = 128 FP8 products a cycle, and a dense 64 x 64 x 256 FP8
GEMM needs 64 x 64 x 256 / 128 = 8,192 issue cycles.

``DOT_LENGTH`` must divide 32, so that a chunk never straddles a 32-element
scale block or a 2:4 group. Of the range 4 to 8 that leaves 4 and 8, and
elaboration fails on any other value. The value is set once, in
``eland_pkg::DOT_LENGTH_BUILD``. Both levels take it from there, since a
hardened partition takes no parameter from the top, and ``eland_tc`` fails
to elaborate if its own ``DOT_LENGTH`` differs.

This build uses 4, the value whose size comes nearest the cell estimate. The
first synthesis gave a partition of 58,900 cells at 8 and 41,900 at 4 against
an estimate of 24,000, and the top 29,600 cells of its own against 15,000, so
the block is about 196,000 cells at 4 against 111,000. The dense 64 x 64 x 256
FP8 GEMM then takes 16,384 issue cycles. The 9,200-cycle limit applies to the
measured count scaled to a length of 8.

Numerics
--------

Element formats follow the OCP Microscaling Formats (MX) Specification v1.0,
section 5. Each element is decoded to a sign, an integer significand and a
power of two:

.. list-table::
   :header-rows: 1

   * - Format
     - Bias
     - Value for exponent field ``E`` and mantissa ``M``
     - Special values
   * - E4M3
     - 7
     - ``(E ? 8+M : M) * 2^(max(E,1) - 10)``
     - ``S.1111.111`` is NaN. No infinity.
   * - E5M2
     - 15
     - ``(E ? 4+M : M) * 2^(max(E,1) - 17)``
     - ``E = 31``: infinity if ``M = 0``, else NaN
   * - E2M1
     - 1
     - ``(E ? 2+M : M) * 2^(max(E,1) - 2)``
     - None
   * - E8M0 scale
     - 127
     - ``2^(X - 127)``
     - ``X = 255`` is NaN

A dot-product unit computes, for one chunk,
``d = round(S * 2^(XA + XB - 254))`` where ``S`` is the exact sum of the
chunk's products and ``XA`` and ``XB`` are the row's and the column's scale.
The sum is exact. Products are formed without rounding and added in a
fixed-point sum wide enough for every case (a 69-bit two's-complement value
with its least significant bit at ``2^-32`` holds the sum of 16 products of
any two formats). Rounding happens once, to FP32:

- The exact value is rounded to a 24-bit significand, round to nearest, ties
  to even, with an unbounded exponent.
- A rounded magnitude of ``2^128`` or more becomes infinity with the sum's sign.
- A rounded magnitude below ``2^-126`` becomes zero with the sum's sign (flush
  to zero, so FP32 subnormals are never produced).
- An exact zero sum gives +0.

Special values take precedence, in this order: if any element that enters a
product is NaN, either scale is NaN, or an infinity is multiplied by zero, ``d`` is NaN.
Otherwise, if the products hold infinities of both signs, ``d`` is NaN, and if
they hold infinities of one sign, ``d`` is that infinity. Every NaN produced is
the canonical quiet NaN ``0x7FC00000``.

The accumulator update is ``acc = d`` on the first chunk of a GEMM that does not
accumulate, and ``acc = acc + d`` otherwise, as an FP32 addition with round to
nearest, ties to even, the same flush to zero (a result below ``2^-126`` in
magnitude becomes zero with the sign of the exact result), overflow to
infinity, and canonical NaN. An exact zero result of ``x + y`` with ``x = -y``
is +0, and ``-0 + -0 = -0``. Accumulator values that the block produced are
never subnormal, so inputs are not flushed.

In sparse mode a row of A carries two kept values out of each group of four K
positions, each with a 2-bit index. B elements that no index selects take no
part, even when they are NaN. The unit multiplies each kept value with
the B element at the index's position in that group and adds the products, as
in dense mode. Two kept values may carry the same index.

FP4 needs both operands in E2M1. E4M3 and E5M2 may be mixed between A and B.

Accumulator loop
----------------

Each update reads a 64-bit word from the accumulator SRAM, adds the new FP32
value into one half, and writes the word back with a write mask on that half.
The loop from the read to the write that a later read can see takes 6 cycles
at most. The SRAM's result is undefined when a word is read in the cycle that
it is written, and the simulation model returns X in that case.

The staging engine therefore keeps two rules, across command boundaries too:

- A value is updated at most once in every 6 cycles.
- A word is never read in the cycle that an earlier update writes it.

Both hold when every pass (one K chunk over all ``R x C`` positions) takes at
least 7 cycles. A value then comes back after 7 cycles or more, and its
partner in the same word (column pair ``cp xor 1``) is read one cycle before
or after the value itself, so no read meets a write. The engine pads a pass
shorter than 7 cycles with idle cycles, and between two GEMMs whose tiles
differ, it waits until the accumulator loop is empty. The order of a STORE
after a GEMM is given with the commands (Eland-TC interface, Commands).

Preemption and resume
---------------------

A preemption saves the accumulators of every sub-core into the sub-core's own
256 x 128 spill SRAM. A drain reads two accumulator words a cycle into one
spill row, so the 256 rows take 256 cycles, and the reload takes the same. The
engine stops at the next issue slot, waits for the accumulator loop to empty
(``ACC_WRITE_LATENCY`` + 1 cycles after the last issue decision, 12 in this
build), and starts all four drains in one cycle. The interface
document gives the register side and every special case.

Floorplan
---------

The block is long and narrow, between the load-store unit to the north and
the register file and scheduler to the south. From west to east it holds the
staging region with its eight banks, the four partitions in a row, and a thin
east end with the register port and the scan pins. Two strips run along the
partitions, the issue trunk to the north and the result chain to the south.
The partitions are hardened macros that route on M2 to M6. The top routes its
signals on M2 to M7 and keeps M1 for cell pins and rails, and M8 and M9
carry power alone. The outline and pins as a chip sees them are in the
integration document (Eland-TC integration, Outline and Pins).

Partition
~~~~~~~~~

The partition is sized for 54% routed utilization with its SRAMs. Run 14's
routed partition holds 8,333 um2 of cells, taps and SRAMs, so the core takes
8,333 / 0.54 = 15,430 um2. Its height holds the 84 um spill SRAM with about
14 um of rows above and below it, 112.32 um, and the width follows from the
area, 137.376 um. Core sizes are multiples of 0.108 um in x (the site and
the M1 and M3 track) and of 0.54 um in y (a pair of rows). With a margin of
1.08 um the partition is 139.536 x 114.48 um (15,974 um2). Run 14 was built
on a core 133.92 um wide, which its cells filled to 55.4%. The wider core
reads 54.0% on the same cells, and run 15, the first partition built on it,
read 54.16% (Runs, Partition at 54%).

The four accumulator SRAMs (fakeregfile_128x64, 8.36 x 33.6 um) stand at the
centre of the core in two columns of two, back to back. The west column keeps
its pins on its west edge and the east column is mirrored, so each column
faces the dot-product units that it serves. Unit ``d = 2r + c`` goes to
column ``c``, row ``r`` counted from the north. The spill SRAM
(fakeram_256x128, 16.72 x 84 um) stands on the west edge of the core,
mirrored so that its pins face east towards the accumulators. Every SRAM
origin lies on a grid of 0.108 um in x and 2.16 um in y, so that its M4 pins
land on tracks, and rows are cut in a halo of 2.16 um around it.

The issue pins are on the north edge, facing the trunk, and the result,
status, clock, reset and scan pins on the south edge, facing the result
chain. All are on M5, spread evenly between the core's corners. B column 0
and the results of units 0 and 2 take the west half of their edge, B column
1 and units 1 and 3 the east half, next to the accumulator columns that use
them, and A and the controls sit between.

Top level
~~~~~~~~~

M7 is vertical in ASAP7, so no top signal can run east-west over a
partition. Every east-west bus therefore runs on M4 and M6 in a strip beside
the partitions, and each strip is sized so that its bits use at most 55% of
the tracks that the power straps leave free.

An M4 track is 0.048 um and an M6 track 0.064 um. The top's M6 straps are
0.288 um wide with a VDD/VSS pair every 5.4 um, and each strap with its
spacing covers six M6 tracks. One micron of strip height thus holds 20.83 M4
tracks and 13.40 free M6 tracks, 34.24 in all.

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
     - 347: result chain 257, status 4, scan 64 for the partitions and 20 for the top, scan enable and reset 2
     - 18.43 um
     - 18.63 um (69 rows)

The register bus counts request, write, address (8), write data (32), read
data (32) and acknowledge. The south count takes the whole result chain and
every scan chain at one cross-section, which bounds the widest point.

The strips were first sized at 70%. The top's own logic stands in them as
well, above all the result FIFO under ``u_subcore0``, and once scan, the
clock tree and hold repair had added their cells and pins, global routing
overflowed on 17,700 edges at 70%, most of them in the south strip under
``u_subcore0``. At 55% it ends without overflow (runs 11 and 13).

A staging bank (fakeram_256x128) is 16.72 x 84 um with all its pins on its
left edge. The banks stand in facing pairs along the north edge, the west
bank of each pair mirrored, so that both pin edges face a shared 12 um
channel. A pair is 45.44 um wide. With a 2 um west margin, 2.5 um between
pairs and 2.5 um before the first partition channel, the staging region is
193.76 um wide. The banks set its width, and the logic below them has about
190 x 60 um.

Each bank's input registers (chip enable, write enable, address and write
data) belong to the bank's wrapper, ``stage_bank``, and are placed in the
pair's pin channel between the two banks' halos. The engine and the fill
buffer send the request for the next cycle, so the long wires across the
staging region end at these registers and the bank pins see only short
paths. The registers replace the engine's bank request registers and the
fill unit's write-slot register, so a request reaches its bank in the same
cycle as before, and nothing changes at the ports. The write data register
loads only with a write, behind a clock gate of its own. The clocks of the
pair are described under Clocks and modes.

The first partition stands 5 um east of the staging region, on the
0.048 um M5 grid so that its edge pins land on tracks, at x = 198.768 um.
The partitions follow at a pitch of 144.576 um (the partition's 139.536 um
and a 5 um channel, rounded up to the grid, which leaves 5.04 um), and the
east end is 15 um. The channels carry no bus, because the trunk and the
result chain have their strips. The die is therefore 787.050 um wide and
18.63 + 114.48 + 30.78 = 163.89 um high (aspect 4.80, 128,990 um2, against
the 130,000 um2 planned). ``flow/eland_tc/floorplan_plan.py`` prints this
derivation from the partition's abstract, so a new abstract moves the
floorplan without edits.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 787.050 x 163.890 um, core 1.08 um inside the die, 599 rows
   * - ``u_subcore0`` to ``u_subcore3``
     - x = 198.768, 343.344, 487.920, 632.496 um, y = 18.630 um, R0
   * - Banks 0 to 7
     - pairs at x = 2.016, 49.920, 97.872, 145.824 um (west bank MY) with
       the east bank 28.704 um further, y = 78.768 um
   * - Macro halo
     - 2 um, where rows are cut

Earlier runs were built on other outlines, and their figures belong to
those. Runs 8 to 14 used the 133.92 um partition core. The top's runs 11
and 13 used a partition of 136.08 x 114.48 um at a pitch of 141.120 um and
a die of 773.226 x 163.620 um (aspect 4.73), and run 17 a die of
787.050 x 163.620 um. Up to run 17 the south strip was sized for 16 top
scan bits, 0.27 um lower than the 20 bits that the top has had since run
13 need. Runs 20 and later are built on the outline above.

Clocks and modes
----------------

``clk`` is the core clock, 1.0 GHz, and ``reg_clk`` the register clock,
100 MHz and asynchronous to it. ``clk`` enters at the centre of the south
edge and ``reg_clk`` on the east edge.

Core clock
~~~~~~~~~~

The top's ``clk`` is built in parts that the flow makes separately and then
joins, because the tree builder alone balances the macros apart from the
flops and centres its tree on the staging region (Eland-TC top-level
physical design, Clock trees).

- The main tree serves every clock gate and every ungated flop west of
  ``u_subcore0`` except the banks' request registers. The tree builder makes
  it from ``clk`` with BUFx24 only, a buffer every 25 um and clusters of at
  most 30 um, as in the partition. Two buffers, about 50 ps, stand ahead of
  it at the pin, so that the spine below reaches ``u_subcore3`` at the east
  end its insertion delay ahead of the top's flops.
- The partitions hang on a spine of BUFx24 that runs west and east from the
  clock pin along the south strip, one buffer every 100 um. Each partition's
  clock pin is fed from the nearest spine buffer through delay buffers and a
  buffer beside the pin, so that its arrival plus the insertion delay of its
  view (the mean of its ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs) equals the mean arrival at the top's flops.
- Each bank pair has a feed buffer in its pin channel, beside the banks'
  clock pins. It is fed from the nearest main-tree net whose clock comes at
  least 120 ps ahead of the flops' mean at SS, so that delay buffers can
  bring the pair's request registers (chip enable, write enable, address) to
  the flops' mean. Both banks hang on the feed buffer directly, and the
  request registers on a small tree below a root of their own in the
  channel, so the short paths from those registers into the banks see a
  local clock at every corner, with the banks one root and one leaf ahead.
  The write-data registers stay on the main tree behind their clock gates.
  A bank's data pins need 50 ps of hold.
- The ungated flops from ``u_subcore0`` eastward get trees of their own, one
  for each strip they lie in (north, south and the east end), each with its
  root at the centre of its flops. Each root is fed from the clock pin,
  for the north strip up the partition channel nearest the pin.
- Every clock gate but the banks' write-data gates is fed like a bank pair,
  from the nearest main-tree net in its strip that comes early enough.

Every feed is a chain of BUFx24, one every 60 um along the strips and
channels, so that no wire of a feed is long enough for its estimate to
matter. Delay buffers at each feed's tap bring the mean arrival of its
sinks to the main tree's, set from the measured error at SS over eight
rounds. The trunk's flops are brought 60 ps ahead of the mean, for the
520 um hop from the trunk into ``u_subcore3``.

Inside the partition the tree builder makes one tree from ``clk``, with
BUFx24 only, a buffer every 25 um and clusters of at most 30 um. Where it
puts the ungated flops behind a chain of delay buffers to meet the gated
ones, the flow bypasses buffers at the head of the chain while the ungated
flops stay more than 15 ps late. Each SRAM clock pin gets a BUFx12f of its
own, 3 um out from the macro's halo, fed from the same net as the nearest
leaf buffer of the ungated tree, so that the pin sits at the depth of the
flops around it.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``eland_clock_gate``, which wraps the PDK cell
ICGx1_ASAP7_75t_R and ORs the synchronized reset into its enable, so every
gated flip-flop sees the reset. Its scan enable is ``scan_en``, so it passes
the clock in shift. A gate whose enable still misses setup after repair gets
its clock later through delay buffers, as far as the paths that its flops
launch allow (Eland-TC top-level physical design, Clock trees).

Register clock and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` has one tree for each place its flops lie in (north strip, south
strip, beside ``u_subcore0``), each fed from the pin by a chain along the
die's east end and a strip. Delay buffers at the pin bring its flops to the
main tree's mean arrival, because in shift both clocks are pulsed together
and ``reg_clk`` flops then exchange data with ``clk`` flops.

Each reset pin goes only into a two-flop synchronizer in its own domain,
and every flip-flop uses the synchronized reset synchronously. The
partitions take the core reset one flop after the top's own logic. The
synchronizers and the reason for synchronous reset are given with the
resets (Eland-TC integration, Resets).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - Timed
   * - Functional (``func``)
     - 1.0 GHz
     - 100 MHz, asynchronous
     - 0
     - every register path, the port budgets, crossings bounded to 1 ns into ``clk`` and 7 ns into ``reg_clk``
   * - Scan shift (``shift``)
     - 100 MHz
     - 100 MHz, the same waveform
     - 1
     - the chains, with every port at half the period

In shift every clock gate passes the clock, every SRAM chip enable is held
off, and paths between the two clocks are timed as synchronous, hold
included. Each level has one constraint file for each mode in
``constraints/``, and both modes are timed at SS and FF. The port
budgets of both modes are in the integration document (Eland-TC
integration, Port budgets), and the scan chains in its Scan section.

Power grid
----------

Bumps stand at a 50 um pitch over the whole block in a VDD/VSS
checkerboard, so the nearest bumps of one rail are 71 um apart. Each 16 um
pad lands on every M9 strap of its rail that lies under it. The bump sites
of each die are listed in the integration document (Eland-TC integration,
Power).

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

M8 and M9 allow at most 2 um of width, and straps of 1 um or more need 1 um
of spacing, so a 2 um pair every 6 um is the densest mesh these layers take.
With 0.4 ohm a square that is 1.2 ohm a square for each rail and direction.

The partition's own grid has M1 and M2 rails, M5 straps of 0.12 um every
2.7 um and M6 straps of 0.288 um every 5.4 um. The M6 straps run to the
partition's edge and are its supply pins, which the top's M7 meets at every
crossing. Over the SRAMs an M5 grid of 0.216 um straps every 1.35 um lands
on their M4 supply rails. The core's M5 straps stop at that grid's halo,
which is half the placement halo above and below the SRAMs, so that the
rails at the halo's edge reach a strap every 2.7 um (Runs, Partition grid at
the SRAM halo).

Static IR drop must stay within 3% of the supply on each rail at 1.25 times
the peak workload's power. Static drop is linear in the load, so that is
2.4% at 1.0 times. The top takes 2.0% of it, from the bumps to the
partitions' pins and the top's cells, and a partition takes 0.4%, from its
pins to its cells and SRAMs. Each level's sign-off checks its own share at
1.0 times, at TT against 0.7 V. The two levels together are checked by
location at 1.25 times, with each partition copy loaded where its cells
and SRAMs stand, because neither level's own run sees the accumulator hot
spot in the top grid (Design review, R3).

The SRAMs are planned at 6 mW for each fakeram_256x128 (staging bank or
spill memory) and 3 mW for each fakeregfile_128x64 at 1 GHz, and the
sign-off adds these figures to the power of the SRAMs' own views. The
measured drops are in the integration document (Eland-TC integration,
Power), and all of them are estimates, because the SRAMs' power rests on
typical-only views.

Timing budgets between levels
-----------------------------

The partition is timed alone, so its constraints must say when the top
delivers and takes its data. Every budget counts from the clock edge at the
partition's register nearest its mean clock arrival (the reference register
of ``at_mean_arrival``). For setup the issue and reset inputs get 600 ps and
the result and status outputs 600 ps, which the top checks on the trunk and
the result chain.

For hold, the partition's minimum input delay is how much later than the
reference edge the top's data reaches the pin at least. We measure it on
the top, in one session for each corner, as the early arrival at each
partition pin less the early clock arrival at that copy's reference register
(the copy's clock pin plus the partition's own early insertion delay to the
register, 254.8 ps at SS and 159.5 ps at FF). ``scripts/partition_budgets.py``
gives the least figure per port group and copy. On the top of run 32, built
through its clock tree on the partition of release 1.0, it reads:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Least over ``u_subcore0``
     - Least over ``u_subcore1`` to ``u_subcore3``
     - Budget
   * - ``issue_b_data``, ``issue_b_scale``
     - -16.4 ps (SS)
     - +74.0 ps (FF)
     - 60 ps
   * - ``issue_a_data``, ``issue_a_index``, ``issue_a_scale``
     - +12.3 ps (SS)
     - +99.0 ps (FF)
     - 60 ps
   * - other operand controls
     - +16.1 ps (FF)
     - +98.9 ps (FF)
     - 60 ps
   * - ``issue_op``, ``issue_a_load``
     - +13.1 ps (FF)
     - +5.6 ps (SS)
     - 0 ps
   * - ``rst``
     - +52.8 ps (FF)
     - +127.2 ps (FF)
     - 40 ps

The trunk's flops are clocked 60 ps ahead of the mean to give the hop into
``u_subcore3`` its setup time, so the trunk reaches ``u_subcore0``, which sits
next to it, before the partition's reference edge. The partition's input
registers are clocked 53 ps (FF) to 63 ps (SS) after that edge, and with a
budget of 0 ps its hold repair put two HB4xp67 on nearly every issue bit,
1,005 delay cells on input paths in each copy, about 110 ps at SS each, also
on the paths that cross the whole trunk. We therefore take the budget from the three far
copies, with at least 14 ps of margin at FF for the change from placement
estimates to routed wires, and cap it at 60 ps, which is about what the
input registers need. The top must pad what this leaves in ``u_subcore0``.
With the budget the partition's least own hold slack on an input is 6.2 ps
at FF (``issue_column[4]``).
``issue_op`` and ``issue_a_load`` come from registers beside each copy and
keep 0 ps, as does every scan port. The shift mode uses the same budgets,
since its clock tree is the same.

For the outputs the same session gives the top's hold slack from each
partition output pin if the output changed right at the reference edge.
``result_data`` reads -38.7 ps at FF in ``u_subcore0`` to ``u_subcore2`` and
``status_busy`` at least +76.6 ps. The partition's minimum output delay
stays 0 ps, which promises only the 10 ps hold uncertainty after the edge,
while its outputs change at least 33.9 ps after it at FF. The top's hold
repair pads the result paths where they need it.

The top's repair sees the partition through its timing views, and the views
leave three things out. ``write_timing_model`` ignores
``set_timing_derate``, so a check arc at an input is the partition's own
need without the 5% on its clock and data paths. It gives each output a
single clock-to-output arc, the latest, which the top then derates early
for hold. And each input check is a single figure taken at the views'
100 ps input edge (Port budgets in the integration document), which
bounds setup, since the pins allow no slower edge, but not hold: a sharper
edge reaches the first register sooner. The top drives the partition
inputs with edges down to 7.3 ps at FF (routed top of run 37).
``flow/eland_subcore/view_margins.tcl`` times every port of the routed
partition from its clock pin as the views do and as the top can drive it
(setup with the derate at 100 ps, hold with the derate at 7 ps), one corner
a session, and writes the worst difference next to the views. On run 35
(one figure for every port, the worst port named):

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold check at an input
     - Setup check at an input
     - Early derate for the output arcs
   * - SS
     - +58.5 ps (``issue_a_load``)
     - +28.3 ps (``issue_a_load``)
     - 0.889 (``result_data[232]``)
   * - TT
     - +49.9 ps (``issue_a_load``)
     - +20.9 ps
     - 0.895 (``result_data[213]``)
   * - FF
     - +41.9 ps (``issue_a_scale[12]``)
     - +16.7 ps
     - 0.897 (``result_data[213]``)

Of the hold figure at FF, 13.6 ps at most is the derate and the rest the
sharper edge. The top's ECO sessions after the route add these to the clock
uncertainty at every partition clock pin (``flow/eland_tc/partition_margins.tcl``):
for hold the corner's own figure where a session times one corner (68.5 ps
at SS, 51.9 ps at FF with the constraints' 10 ps), and the largest where it
times both; for setup the largest (58.3 ps). They also put the least early
derate on the partitions' arcs, so that every pin of every copy is repaired
to what flat timing will read. The top's own sign-off reads the views as
written and so sees more slack at the partition pins than there is.

Neither level's sign-off sees both sides of a budget. Flat timing
(``make flat-timing``) times the two levels together at both corners and in
both modes and checks every pair.
