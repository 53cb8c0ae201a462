Eland-TC top-level physical design
==================================

The top level ``eland_tc`` is built around the partition's views. Its
abstract sets the floorplan, so a new abstract moves the floorplan without
edits, and its Liberty views time the partitions' pins at every stage. The
top's own cells are placed in the staging region and in the two strips,
taken through scan, the clock trees and routing, and finished into a GDS
with the partitions' layouts merged in (30,113 cells at synthesis and
43,004 routed in run 13). The plan that the flow builds, with the outline,
the clock trees and the grid, is in the specification (Eland-TC
specification, Floorplan, Clocks and modes, Power grid), and what a chip
needs from the result is in the integration document (Eland-TC
integration). Figures name the run that made them (Runs).

Floorplan and pins
------------------

The floorplan script finds the banks by master and orders them by the bank
index in their instance path, and the partitions by the index in
``u_subcore<s>``, so it follows the netlist rather than fixed instance
names. It places the pins in bus order on routing tracks and cuts the rows in
a 2 um halo around every macro.

The scan pins have moved twice. They were on the east edge at first (runs 5
and 6). Nearly all of the top's 9,000 flops lie in the staging region and
under the first partition, so a chain of the top's own then started and
ended 300 um or more from its pins, and the scan outputs missed the half
period that the functional mode then gave them. Runs 11 and 13 had the pins on the south
edge between the staging region and the centre, where the first and last
flop of every chain lay within a few microns of their pins. The functional
constraints now leave the scan ports untimed for setup, since nothing is
shifted in that mode, so their distance from the chains costs nothing there.
The pins are therefore back on the east edge beside the register port
(run 20 and later), and the long way to them is on the port nets, which
have half the 10 ns period in shift.

Power grid
----------

The grid follows the plan (Eland-TC specification, Power grid). The vias
between M6 and M7 use a cut pitch of 0.078 um, because the default arrays
leave the cuts 34 nm apart where the rules want 45 nm. Those between M8 and
M9 use 0.114 um, because the default arrays fail the layout's wire check on
wide straps. M7 over a partition meets each of its M6 strap pins at every
crossing, and M5 straps every 2.7 um over each bank land on its M4 rails.

After the grid, ``flow/eland_tc/bumps.py`` writes the bump sites and, for
the sign-off's IR check, feed points every 2 um along the M9 straps under
each pad. The committed ``signoff/eland_tc.power.toml`` must hold the same
points, which the ``power-sources`` step of ``make signoff`` checks.

Early static IR
---------------

Run 3 was made on the provisional 130 x 112 um abstract, before the
partition's own views existed, and has not been repeated on the real
outline.

The top's share of the IR budget is 2.0% at 1.0 times the peak workload's
power (Eland-TC specification, Power grid), so the limit for the early run is
2.0% of 0.63 V (12.6 mV).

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

When the scan pins sat on the east edge in run 5, ``u_subcore0`` lay about
540 um to the west. Its scan outputs took about 450 ps of buffered wire to
reach the pins, against the 470 ps that the functional mode's half-period
budget leaves after the partition's own clock-to-output, and missed by up to
168 ps. The outputs of ``u_subcore1`` missed by up to 4 ps, and the inputs
of ``u_subcore0`` met by only 11 ps.

Every partition chain is therefore registered once on its way in and once on
its way out (``subcore_scan_in`` and ``scan_out_stage`` in ``eland_tc``). The
pin side of each leg now holds only the wire to that register, and the long
side has a full cycle. A tester sees every partition chain two bits longer
than the partition's own chain. The 64 registers pass the chain's data in
shift mode as they are, so they must be left out of the top's own chains when
those are stitched. The registers stay with the pins back on the east edge,
and the functional constraints now time only hold on the scan ports.

Engine paths
~~~~~~~~~~~~

In run 5 the worst register paths all ran through the staging engine's bank
arbitration. The banks of the B slot were decoded from its pointer, the A and
scale fetchers picked slots around them, the scale fetcher then compared its
bank with the A fetcher's pick, and only then were the bank addresses and chip
enables formed. The A slot and scale word pointers, which advance when a row
pair or block is complete, hung off the end of the same chain. The RTL now
works from state that is decoded ahead:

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

   * - RTL (run)
     - Setup WNS
     - Setup TNS
     - Worst setup path
     - Hold WNS
   * - First placement (5)
     - -167.8 ps
     - -1,065.9 ps
     - ``u_subcore0`` scan output to ``scan_out[3]``
     - -14.3 ps
   * - First placement, register paths
     - -2.8 ps (-25.3 ps in an earlier run)
     -
     - bank chip enable of bank 7 (bank address in the earlier run)
     -
   * - Scan registers and engine changes (6)
     - +60.7 ps
     - 0
     - ``cmd_valid`` to the ``cmd_ready`` register
     - -14.3 ps
   * - Same, register paths
     - +66.8 ps
     -
     - a bank address register
     -

In run 6 the scan pins had 116 ps (output) and 173 ps (input) to spare, and
the register legs to and from the partitions about 450 ps. The hold misses are
the ``fill_data`` pins into the fill buffer, which have a minimum input delay
of 0 ps, and are left to hold repair after the clock tree.

Synthesis gave 30,102 cells (9,023 flops) and placement 34,044 in run 6, taps
aside. The changes added 745 cells to synthesis, 121 of them flops, and the 64
scan registers are most of those.

Scan chains of the top
----------------------

After placement every flop of the top is swapped for the SDFH of the same
drive and Vt, keeping its name, place and connections. SDFH has only QN, so
each stage of a chain inverts. The 64 registers of the partition chains
shift through their D pins and stay out of the top's chains. They are found
by their D net, which comes from ``scan_in[0]`` to ``scan_in[31]`` or from a
partition's ``scan_out`` pin.

The other flops (8,959 in run 13) form ten chains from ``scan_in[32]`` to
``scan_out[32]`` and so on up to 41. The flops are sorted from west to east
and cut into ten bands, and each band is walked in serpentine strips of 2.16
um, west half northward and east half southward, with the flops behind one
clock gate kept together. Each chain begins and ends on the flops of its own
band that are nearest its pins, and the long way to the pins is on the port
nets, which are false for setup in the functional mode and have half the shift
period in shift. A first flop at the pins would put that wire on a scan input
path instead, which the flow times at the core period with the enable free.

Synthesis renames the flops, so synchronizers are found by their structure:
a first stage takes data from the other clock or from a reset pin, and all
its output goes to one flop of its own clock. The second stage always
follows the first in a chain, so no chain ends on a first stage. The rule
also keeps three captures of handshake data next to their single load,
which does no harm. The 62 flops on ``reg_clk`` go into the middle of the
last chain, behind a DLLx1 lockup latch on the launching flop's clock at
each change of clock, so that every scan port stays on ``clk``.

The scan enable reaches the flops through 16 trunk and 256 leaf buffers (run
11) placed at the centres of clusters found by recursive bisection, as in the
partition. The chain list, ``scan_chains.tsv`` in the build folder, gives each
chain by its port index with the flop order from ``scan_in`` and the parity at
each SI. ``make check-scan-top`` traces the routed chains against the list,
tests the synchronizer rule on made-up chains, and must reject the placed
database, which has no chains.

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

   * - Chains (run 13)
     - Flops
     - Lockup latches
     - Synchronizer pairs
   * - 32 to 40
     - 896 each (chain 41: 895)
     - 2, both in chain 41
     - 4, and 3 handshake captures

Clock trees
-----------

In run 11 the tree builder, left to itself, made a tree of 790 ps at SS
with 441 ps of skew. It put the partitions and the banks on a macro tree
that it balanced against the flops with long chains of delay buffers, and
its register tree, centred on the staging region where nearly all flops
are, reached the few ungated flops east of it 150 to 200 ps late. The flow
therefore builds the main tree, the east trees, the partitions' spine and
the bank pairs' feeds as separate parts and joins them in a script of its
own (Eland-TC specification, Clocks and modes). The east trees and the pairs' registers
are built in the same tree build as the main tree, each under a temporary
clock on its root buffer, and their roots are fed once every tree stands.

A partition's view gives the insertion delay from its pin to its flops as
its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, whose mean was
237.6 ps at SS, so its pin must see the clock that much ahead of the top's
flops. The delay buffers of every feed are set from the measured error at
SS, four times over.

The banks have had three feeds. Hung on a leaf's parent net, a bank came
100 ps late behind the wire from that net's driver, and its data pins took
hold buffers that then broke setup. At the flops' own arrival the banks took
about 1,500 hold buffers, because their data pins need 50 ps of hold at
every corner. Runs 11 and 13 therefore fed each bank through a buffer of its
own from the nearest main-tree net that ran well ahead of the flops, and
clocked it 50 ps before them. In run 13 those feeds ended in buffers driving
40 fF and 25 fF of wire, which does not speed up at FF as the cells do, so
there bank 0 was clocked 69 ps after the flop that launched its address and
missed hold by 34.3 ps. Each pair now has one feed buffer in its channel,
with both banks on it and the pair's request registers (chip enable, write
enable, address) on a small tree below a root of their own, so the banks
are one root and one leaf ahead of them. The write-data registers stay on
the main tree behind their gates. In a first trial they shared the pair's
root, the tree builder balanced the request registers against them, and
the pair came 70 to 90 ps after the flops' mean, too late for hold from the
fill buffer.

Run 13 had one east tree for both strips. Its branch buffers over the
partitions were legalized into the south strip, and leaves 60 to 90 um from
their flops gave up to 107 ps of clock slew at TT against 60 ps. Each strip
now has a tree of its own, rooted at the centre of its flops.

The tree builder moves each clock gate to the centre of its flops. In run
17 that put the gates of the issue register's and the trunk's B halves in
the north strip over ``u_subcore0``, fed from a main-tree leaf that was
legalized into the south strip, and after routing their flops came about
160 ps before the A halves'. The builder's buffers are now legalized first,
and then every clock gate but the banks' write-data gates is fed like a
bank pair, through a buffer beside it from the nearest main-tree net in the
same strip that comes early enough. The delay buffers of all feeds are set
over four rounds, the new buffers are legalized, the mean is taken again
and four more rounds follow, because legalizing moved the flops' mean by
about 20 ps in trials. A feed that is still late with no delay buffer left
moves one level up the tree (run 19).

Run 20 was balanced on placement estimates and then routed. Global routing
made every group of flops 15 to 54 ps later, the most where a feed was one
long wire. The relay that fed the north strip's east tree drove 135 ps into
its wire, which went round the partitions where placement had drawn it
straight, and the trunk's launch flop came 90 ps after the mean. Every feed
is now a chain of BUFx24, one every 60 um, whose legs follow the strips and
channels: the upright leg runs at the western end, in the staging region,
so that no leg crosses a partition. The rounds build a feed's delay buffers
and chain again from its tap whenever its count or tap changes. A probe on
the tree stage's database of a trial then read most groups 17 to 22 ps
later on global-route estimates, the partitions' pins 4 to 19 ps and the
issue register's B half 59 ps.

The trunk's hop into ``u_subcore3`` is the longest on the die, about
520 um. Run 20 missed it by 129 ps at SS, of which 91 ps was the late
launch clock. The trunk's flops (its two gates and the north strip's east
tree) are balanced 60 ps ahead of the mean. Their inputs come from the
issue register one short hop away, with 388 ps of setup slack at SS in a
trial.

A clock gate's own clock comes one subtree ahead of its flops, about 150 ps,
while a port's budget counts from the flops' mean arrival, so the command
queue's gates, whose enables come from ``cmd_valid``, missed setup by about
25 ps. Such a gate gets its clock later through delay buffers, as far as the
paths from its flops allow.

The 62 flops on ``reg_clk`` lie in the north strip, the south strip and
beside ``u_subcore0``. One tree from the pin hung the south strip's flops on
a north strip leaf 128 um away down a partition channel, with 288 ps of
clock slew at TT in run 20. Each of the three places now has its own tree,
fed from the pin by a chain that runs along the die's east end and a strip,
and balanced to the main tree's mean with the other feeds (11 ps of skew at
SS in a trial, against 58 ps).

After the tree the constraints are read again with ``clock_tree_built``
set, so that the port budgets count from the mean arrival. The flop at the
mean is picked when the constraints are read, so every stage reads them
once its wires are estimated. The global-route stage read them before its
parasitics in run 20's first attempt, took a bank write-data flop that came
127 ps after the mean on the routed estimates as the reference, and
chased a setup miss that was not there. Setup is
repaired, then hold with the HB delay cells freed and a 10 ps margin,
because flat timing reads a partition's hold 4 to 6 ps worse than its view
does, then slew and load, then hold once more.

A second session then reads the shift constraints alone, with every clock
gate's enable made don't-care so that OpenSTA passes the clock through the
gates, and repairs hold there with a 5 ps margin (a 20 ps margin took 8,049
buffers on scan hops in a trial). In shift the tester pulses ``clk`` and
``reg_clk`` with one waveform, so the path from ``core_rdata`` into
``reg_rdata`` has a hold check, which the functional constraints leave out
as a crossing. The tree stage's repair never saw it, and run 13 missed it
by 56 ps at FF. The two sessions are kept apart because OpenSTA keeps every
constraint read in a session.

Routing and finishing
---------------------

Signals are routed on M2 to M7. M1 holds the cell pins and rails only, and M8
and M9 carry power. Global routing stops on any overflow and writes its
congestion report. The strips carry every east-west bus, so M4 to M7 are
derated by only 5% and M2 and M3 by 20%. Slew, setup (with a 10 ps margin) and
hold are repaired again on the global-route parasitics before detailed
routing, and then slew and load once more with a 20% margin, because in run 13
a delay cell drove a long bank wire at 0.44 ns against 0.32 ns. ASAP7 carries
no antenna rules, so the antenna check reports nothing.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 24 showed that each stage after the tree moves the clock groups apart
again: on its extracted wires ``u_subcore2`` and ``u_subcore3`` were
clocked 37 to 45 ps ahead of the top's flops, the ``reg_clk`` trees 22 ps
early to 65 ps late, the command queue's gates 28 to 54 ps late, and 51
leaf nets drove their flops at 55 to 121 ps of slew at SS, nearly all of it
from the wire, on the east trees' leaves whose drivers had been legalized
30 to 60 um away and on the result unit's leaves, which run 60 to 160 um
along a strip. ``flow/eland_tc/eco.tcl`` mends these on the routed
database, from parasitics that a session of its own extracts first:

- a leaf whose driver lies more than 15 um from the centre of its flops
  gets the driver back there; a leaf longer than 50 um with more than 50 ps
  of slew gets a BUFx24 for each half of its flops, and every other leaf of
  the same gate (16 leaves at most) one BUFx24 at its centre, so that the
  gate's flops stay balanced one stage deeper. Halves are split again
  until each spans 50 um at most, all on the leaf's net, since one split
  left six flops across 134 um in run 30 and the far one read 133.4 ps of
  slew at TT;
- each feed's delay buffers are then set again against the flops' mean
  arrival, from the extracted arrivals plus the change that placement
  estimates give for the leaf edits. A feed tapped at a clock pin keeps one
  delay buffer, and the trunk's feeds keep theirs (its B gate's enable from
  the core reset is the worst setup path);
- a leaf whose port registers are expected more than 40 ps after the mean
  of all port registers takes its input from higher in its own branch, at
  the first tree buffer that comes at least the lateness less 30 ps
  earlier. The port registers are the flops that a path from an input or
  to an output starts or ends at (2,218 on ``clk``). In runs 27 and 30 the
  fill entry ``g_entry[0]``'s leaves 10 to 12 came up to 64.6 ps after the
  mean at SS, because their parent's wire across 75 um extracted 35 ps
  slower than the same wire in the other three entries, at the route
  stage and after the ECO alike;
- a flop that launches into a clock gate's enable with negative slack
  takes its clock from higher in its own branch, at the first tree buffer
  that comes the missing slack plus 30 ps earlier. A gate takes its clock
  above the subtree it gates, 200 to 300 ps before the flops, so its enable
  has that much less of the cycle. The one such flop in run 24 is the core
  reset synchronizer's output stage, which sits beside ``rst_n`` at the
  south-east corner and drives the enable of the trunk's B gate 270 um
  away (-92.8 ps at SS after the leaf edits; sizing reached only -78.0 ps
  in run 25). Its other endpoints gain the setup slack that they lose in
  hold, and hold repair takes the rest, including its scan hop, since the
  scan input keeps its hold check with ``scan_en`` held at 0 and shift
  uses the same clock uncertainty;
- setup is repaired by sizing and Vt swaps, with 20 ps more uncertainty at
  the partitions' clock pins during that repair alone, because the hops
  into the partitions lost the most to the new wires (run 30 kept -2.8 ps
  on the trunk's hop into ``u_subcore3`` after the Vt swaps). Hold is
  repaired with delay cells, then once more with the functional waiver
  between ``clk`` and ``reg_clk`` lifted, which in shift is a real check;
  endpoints that repair leaves get a delay cell of their own while their
  setup slack allows, and so do paths from input ports under 8 ps of hold,
  since their budget counts from the mean arrival at the registers and
  flat timing, whose mean includes the partitions' flops, read
  ``cmd_data[74]`` 2.9 ps worse than this level's sign-off;
- the new and changed cells are legalized with every other cell locked, the
  wires of every signal net are destroyed, and the detailed router routes
  the whole die from the guides, with the global route updated for the
  changed nets.

A detailed route of this database takes about as long as the first one
however few nets changed, since each of its first passes visits the whole
die, so all edits go into one session and one route. Buffering moves in
setup repair stopped there on GRT-0703 or crashed after RSZ-0075, which is
why setup repair is sizing alone.

The first two trials kept the wires of the nets that they did not change.
Run 25, which rerouted only the touched nets, stopped after 90 minutes of
detailed routing with DRT-1231 (a pin without an access point) on the scan
input of a result-unit flop beside a new leaf buffer. Run 26 rerouted every
net on a cell within 2 um of a changed one as well and stopped the same
way, on the scan input of a fill-unit flop below a split leaf. Routing every
net from the guides computes each access point afresh, as the route stage
does, at about the same cost as those trials. The trials' figures are in
Runs (runs 25 to 27).

Run 27 routed clean from the guides, but the new wires were not the ones
that repair had estimated: setup went from +1.2 ps estimated to -92.9 ps
once extracted, on the result unit's collector, and hold to -1.3 ps at FF
on one scan hop. A last stage (``flow/eland_tc/eco_swap.tcl``, ``make
eco-swap-top``) therefore changes only the Vt of cells on the routed
database. ASAP7's Vt flavours of a cell share the footprint and the pin
shapes and differ in their implant alone, so every wire stays. From each
setup endpoint under 2 ps at SS, the stage walks back along the input with
the least slack and gives every cell on the way a faster Vt while its output
keeps 10 ps of hold, the launching flop last, in rounds until no endpoint
gains. Then the cells behind each hold endpoint under 5 ps take a slower Vt
while they keep 40 ps of setup. Both walks see the partition pin margins.
The stage checks that no cell changed in anything but its Vt and that every
signal net keeps its wires.

Every swap is the stage's own, and the global router is started in
incremental mode but never ended. Both the end of an incremental run and
``repair_timing`` inside one drop the wires of the nets on a changed cell so
that a detailed route can take them again. In a probe on the partition's
routed database, 20 swapped cells left 40 nets without wires at the end of
the incremental run. That was the cause of run 28's false hold misses,
where the finishing session extracted the nets of 523 swapped cells as
unrouted and read the fill port 35 ps faster than the swap session had. In
run 30, ``repair_timing`` with Vt swaps alone dropped the wires of 851 nets,
which the wire check caught.

Last fixes on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's edits are timed on placement estimates for the clock and the
nets that it changes, and the route that follows moves the result by more
than the repair margins: run 36 read hold at -4.3 ps (SS) and -8.1 ps (FF)
on the result unit's word registers into its output register, where the ECO
had split the leaves of both clock gates, and at the bank into the A issue
register. ``flow/eland_tc/eco_fix.tcl`` (``make eco-fix-top``) therefore
makes the last, small edits on the swapped database from its own
extraction, with the partition pin margins of the specification (Timing
budgets between levels) applied:

- every input whose slew passes 85% of its limit (320 ps at the cells,
  100 ps at the partitions' inputs) is mended at its driver. A net that
  must cross a partition in x, where the top has no rows and no metal up
  to M6, runs round it through the north or south strip: in run 37
  ``net20034`` dropped on M5 from the channel beside ``u_subcore2`` to the
  south strip, ran 144 um there on M6 and climbed back, about 250 um from
  repeater to repeater, and read 356 ps at SS, where the largest buffer
  would have given 312 ps. Such a net gets a repeater of its driver's kind
  midway, 3 um outside the partition in the nearer strip (seven in run
  38). Any other net's driver takes the smallest larger size of its kind
  that brings the slew under the bar, or the best one (63 resized, 20
  left between 85% and 99% in run 38). A non-default rule of twice the
  width on M7, tried in run 37, reached none of these nets, since M7 runs
  north to south, and its 0.064 um is an even multiple of M7's minimum
  width, which the deck forbids;
- port registers whose clock comes more than 38 ps before the mean of all
  port registers at SS get one BUFx24 of their own on their leaf, while
  they keep 40 ps of setup slack from their outputs. In run 37 the buffer
  went ahead of the leaf's driver instead, and where that driver was
  ``clkbuf_1_0_0`` of fill entry ``g_entry[1]``, which feeds further
  buffers, 45 port registers came up to 60.6 ps after the mean;
- every endpoint under 10 ps of hold at SS or FF gets a delay cell at RVT,
  the smallest that covers the miss at FF among those whose delay at SS its
  setup slack can take, in up to three rounds. Each corner is timed with
  its own partition pin margins, and the stage's timing reports, which
  show both corners at once, with the larger (SS) one;
- the new cells are legalized with every other cell locked, and the
  detailed router takes every signal net from the guides, as after the
  ECO. A first trial kept the wires of the unchanged nets and stopped at
  the end of the router's first pass with DRT-1231 on the scan enable of a
  result-unit flop, as the ECO's trials did. The stage stops if a net is
  left without a wire.

The Vt-swap stage then runs once more on this stage's extraction
(``make eco-fix-swap-top``), for the setup and hold that the new wires
moved. Its 2 ps setup target proved less than the spread between its
session, the sign-off and flat timing: run 38 read +2.1 ps there, -0.2 ps
at sign-off and -1.8 ps flat on the path from ``cmd_data[68]`` into the
command queue. ``flow/eland_tc/eco_touch.tcl`` (``make eco-touch-top``)
therefore walks back from every setup endpoint under 6 ps at SS on the
same database and extraction, giving each cell on the way a faster Vt
while its output keeps 10 ps of hold at each corner's own partition
margins, and checks that only Vt changed and every wire stays. Finishing
reads its database.

A route from the guides moves every wire, so it can break what it was
meant to keep: run 38's took ``net23159`` from the south strip up the
channel between ``u_subcore0`` and ``u_subcore1`` on M3 and along the north
strip on M2, 197 um on the two thinnest layers, and ``wire20114/A`` read
383 ps at SS. ``flow/eland_tc/eco_last.tcl``, which is not in the build,
makes last touches on the swapped database with the other wires kept: one
repeater at the middle of each routed wire still over 95% of its slew
limit (the wire's segments read from the database), where that point lies
outside the partitions and SRAMs, and the Vt swaps of ``eco_touch.tcl``.
Its edits met the slew on its estimate, but the detailed route with kept wires stopped both times with
DRT-1231 on flops it had not touched: at the end of the first pass on the
scan enable of ``u_result.g_word[9].u_word.q[131]``, the pin of the
last-fix stage's first trial, and, with that flop's nets routed anew, in
the second pass on the scan pins of two others. Its edits belong in the
last-fix stage ahead of its route from the guides.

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

The views are written from ``final.odb`` and the extracted SPEF, one
session a corner, because with several corners loaded every model takes
the slow corner's clock-to-output, which hides hold misses at the next
level. The timing models are written from the functional constraints
without ``set_driving_cell``, since ``write_timing_model`` would count the
clock driver into every arc. The files and their use are listed in the
integration document (Eland-TC integration, Hand-off files).

The targets are ``scan-top``, ``cts-top``, ``global-route-top``,
``route-top``, ``eco-top``, ``eco-swap-top``, ``eco-fix-top``,
``eco-fix-swap-top``, ``eco-touch-top``, ``finish-top``, ``gds-top``,
``views-top`` and ``backend-top``, which builds the GDS and the views. The top reads the
partition's views from its build folder by default, so ``make`` builds the
partition first. ``make interim-views-top`` with ``SUBCORE_ABSTRACT``
pointing at a folder of its own writes stand-ins from a partition database
(``INTERIM_SOURCE``), with Liberty from its clock-tree database when
``INTERIM_TIMING=1``.

Back-end results
~~~~~~~~~~~~~~~~

Run 11 used the partition's views of its own routed run, read from its build
folder, and the floorplan with strips at 55%. Slacks are in ps, at SS and FF,
with the functional constraints and the scan enable free, on placement
estimates up to the clock tree and on global-route parasitics after it. Cells
are the top's own, taps and fill aside.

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

The misses of the top's latest sign-off run, and the changes made for them
that are not yet built, are listed in the integration document
(Eland-TC integration, Known limits). Two points belong to this level
alone.

- The early IR run and the current map still use the provisional 130 x 112
  um partition (run 3).
- Synthesis of the full RTL gave 30,102 standard cells (9,023 flops) in run
  6, just over the 30,000 planned in the limits, which the size check allows
  to grow by half. Most of the flops are data buffers: the result FIFO, the
  fill buffer, the command queue, the scale buffer and the trunk.
