Eland-TC integration
====================

Eland-TC goes into the streaming multiprocessor as one hard block,
``eland_tc``, between the load-store unit to the north and the register file
and scheduler to the south. It is long and narrow. The staging banks stand at
the west end, the four sub-core partitions in a row after them, and the
register port and scan pins at the east end. The chip connects it through 848
signal pins on three edges, feeds it from bumps that land on its own M9
straps, and drives two clocks, two resets and a scan enable.

The ports and their protocols are in the interface document (Eland-TC
interface), and the reasoning behind the outline, the clock trees and the
grid is in the specification (Eland-TC specification, Floorplan, Clocks and
modes, Power grid). Figures name the run that made them, as the runs table
numbers them (Runs). Figures that rest on the typical-only SRAM views
(fakeram_256x128, fakeregfile_128x64) are estimates.

Outline
-------

The flow derives the outline from the partition's abstract and the strips'
bit counts, and runs 20 and later are built on it. The derivation, the
placement of every macro and the earlier outlines of runs 11 to 17 are in
the specification (Eland-TC specification, Floorplan).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 787.050 x 163.890 um (128,990 um2), core 1.08 um inside, rows of 0.27 um
   * - Partitions ``u_subcore0`` to ``u_subcore3``
     - 139.536 x 114.48 um each, in a row from x = 198.768 um, 18.630 um above
       the south edge
   * - Staging banks 0 to 7 (fakeram_256x128)
     - in facing pairs along the north edge of the staging region, the
       first pair at x = 2.016 um
   * - Signal routing
     - M2 to M7 at the top, M2 to M6 inside a partition, M1 for cell pins and
       rails
   * - Power
     - M8 and M9 over the whole die, M7 straps over the partitions too

The block takes every metal layer of the kit, M1 to M9, over its whole
area, so no chip wiring can cross it. The abstract (``eland_tc.lef``)
blocks every layer that the block occupies.

Pins
----

Every signal pin is 0.024 um wide and 0.192 um deep, centred on a routing
track. The floorplan places each group in bus order, evenly over its span.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge, layer
     - Span along the edge
   * - Fill
     - ``fill_*``
     - 287
     - north, M5
     - x = 2.364 to 190.908 um, over the banks (0.66 um apart)
   * - Command and result
     - ``cmd_*``, ``res_*``
     - 130 and 267
     - south, M5
     - x = 2.268 to 191.004 um, under the staging region (0.48 um apart)
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - south, M5
     - x = 393.036 and 394.044 um, the centre of the die
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 85
     - east, M4
     - y = 2.508 to 85.260 um (0.99 um apart)
   * - Register port
     - ``reg_*`` with ``reg_clk`` and ``reg_rst_n``
     - 77
     - east, M4
     - y = 86.220 to 161.148 um (0.99 um apart)

On the east edge ``scan_en`` is the southernmost pin, and each chain's
``scan_in`` and ``scan_out`` stand together above it in chain order
(``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on). The register
port follows in name and bus order, from ``reg_ack`` to ``reg_write``.
Runs 11 to 17 had the scan pins on the south edge between the staging
region and the centre (Eland-TC top-level physical design, Floorplan and
pins).

The command and result pins share one span in name and bus order, the
command port to the west. The fill port thus faces the load-store unit over
the west end of the north edge, and the command and result ports face the
register file and scheduler under the same stretch of the south edge.

Power
-----

The block has one supply, VDD and VSS, at 0.63 V at the slow corner and
0.7 V at the typical one. It expects bumps at a 50 um pitch over its whole
area, in columns and rows centred on the die, in a VDD/VSS checkerboard with
VDD at the south-west bump. Each 16 um pad lands on every M9 strap of its
rail that lies under it. The flow writes the bump sites and their feed points
with the power grid (``bumps/bumps.csv`` and ``bumps/power_sources.toml`` in
the top's build folder).

.. list-table::
   :header-rows: 1

   * - Die
     - Bumps
     - Columns at x
     - Rows at y
   * - 787.050 x 163.890 um (runs 20 to 24)
     - 16 x 3, 24 VDD and 24 VSS
     - 18.525 um and every 50 um to 768.525 um
     - 31.945, 81.945, 131.945 um
   * - 773.226 um (runs 11 and 13)
     - 15 x 3, 23 VDD and 22 VSS
     - 36.613 um and every 50 um to 736.613 um
     - 31.81, 81.81, 131.81 um

M9 (vertical) and M8 (horizontal) carry power alone, as 2 um straps with a
VDD/VSS pair every 6 um. The straps below them, down to the partitions' M6
supply pins and the banks' M4 rails, are given in the specification (Power
grid). The IR figures below hold only for this feed, so a chip that cannot
put bumps at these sites must give the block a grid that feeds its M9 straps
as densely.

.. list-table::
   :header-rows: 1

   * - Figure at the workload's power
     - Limit
     - Measured
     - Run
   * - Power, whole block
     -
     - 288.6 mW, of which 51.1 mW in each partition
     - runs 31 and 29
   * - Partition drop, VDD and VSS
     - 0.4%
     - 0.34%, 0.22%
     - run 29
   * - Top drop from the bumps, VDD and VSS
     - 2.0%
     - 1.21%, 1.33% (8.49 mV and 9.29 mV)
     - run 31
   * - Both levels by location at 1.25 times the power
     - 3%
     - VDD 2.47%, VSS 2.24% (17.3 mV on an accumulator SRAM)
     - runs 31 and 29

The drop is quoted against the 0.7 V that the sign-off's IR check uses. These
are estimates, because the SRAMs' power rests on typical-only views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Drives
   * - ``clk``
     - 1.0 GHz
     - 100 MHz, from the tester's shift clock
     - every top flop, the staging banks and the four partitions
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz, the same waveform as ``clk``
     - the register port's side of the handshake (62 flops, run 13)

In the functional mode the two clocks need no relation. Every crossing
between them is a two-flop synchronizer or data held by the four-phase
handshake (Eland-TC interface, Register port). In shift the tester must
drive both pins from one clock with the same edges, because the last of the
top's scan chains runs through the ``reg_clk`` flops and the shift
constraints time the two clocks as one.

Each clock pin drives the block's own trees (Eland-TC specification, Clocks
and modes). After routing in run 13 the top's ``clk`` flops saw the clock
513 ps after the pin on average at SS, and the ``reg_clk`` flops 541 ps. In
run 24 the ``clk`` flops' mean was 614.3 ps once extracted (Runs, Top with
feed chains), and in run 31 607.2 ps. The hand-off timing models carry that latency in their arcs,
so the chip times the block from its clock pins and adds no latency of its
own for it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Synchronizer
     - Resets
   * - ``rst_n``
     - ``clk``
     - ``u_core_reset_sync``, two flops
     - every ``clk`` flop of the top, and the partitions one cycle later
       through one more flop
   * - ``reg_rst_n``
     - ``reg_clk``
     - ``u_reg_reset_sync``, two flops
     - the register port's ``reg_clk`` side

Both pins are active low and may change at any time. Each goes into its
synchronizer alone, and every flop takes the synchronized reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset.
The clock of the domain must therefore run while its reset is asserted. The
constraints bound each pin to one period of its clock (1 ns for ``rst_n``,
10 ns for ``reg_rst_n``, 10 ns for both in shift) and time no hold on it.
What the block does during and after each reset is in the interface
document (Eland-TC interface, Resets).

Port budgets
------------

Each budget is the part of the period that the chip may use outside the
block. An input delay of 400 ps means that the chip's flop and wire deliver
the bit 400 ps after the clock edge, and the block has the rest of the
period. An output delay of 450 ps means that the block presents the bit
within 550 ps of the edge and the chip has 450 ps to capture it. Minimum
delays are 0 ps everywhere, so hold is checked for a chip flop that launches
and captures at the same edge.

Every delay counts from the clock edge at the one register whose clock
arrives nearest the mean arrival of all the block's registers on that clock
(``at_mean_arrival`` in the constraints, which gives ``set_input_delay`` and
``set_output_delay`` that register as ``-reference_pin`` once the tree is
built). The budgets are thus independent of the block's insertion delay, and
the chip's clock must reach its own flops as the block's tree reaches its
mean register. In both modes a BUFx4_ASAP7_75t_R drives every input and
every output sees 10 fF, with 30 ps of setup and 10 ps of hold uncertainty
and 5% of on-chip variation (10% on the SRAM arcs).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode (max, ps)
     - Shift mode (max, ps)
   * - ``fill_*`` inputs
     - ``clk``
     - input 400
     - input 5,000
   * - ``fill_ready``
     - ``clk``
     - output 450
     - output 5,000
   * - ``cmd_valid``, ``cmd_data``
     - ``clk``
     - input 500
     - input 5,000
   * - ``cmd_ready``
     - ``clk``
     - output 450
     - output 5,000
   * - ``res_ready``
     - ``clk``
     - input 500
     - input 5,000
   * - ``res_valid``, ``res_data``, ``res_tag``, ``res_last``
     - ``clk``
     - output 450
     - output 5,000
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 5,000
     - input 5,000
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 5,000
     - output 5,000
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 500 each way, hold only
     - 5,000 each way
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
   * - ``rst_n``, ``reg_rst_n``
     - none
     - at most 1,000 and 10,000 from the pin, no hold
     - at most 10,000 from the pin, no hold

Nothing is shifted in the functional mode, so no transfer crosses a scan
port there and setup is not timed on one. Their hold is timed, because the
partitions' chain registers and the last flop of each top chain stay
connected to their pins. In the functional mode, paths from ``reg_clk`` to
``clk`` are bounded to 1 ns and paths from ``clk`` to ``reg_clk`` to 7 ns,
both without clock latency, and hold is not timed between them. The request
fields are taken by the core as early as 2 ns after the ``reg_clk`` edge that
launches them, so the 1 ns bound leaves the other nanosecond for the skew
between the two clock trees, which integration must keep below that at the
register port. The read data and the acknowledge have at least two
``reg_clk`` periods. In shift the two clocks are timed as one, hold included.

The partition's own budgets, which the top meets at the partitions' pins,
are 600 ps on the issue and reset inputs and on the result and status
outputs, and half the period on the scan ports, with a BUFx4_ASAP7_75t_L
driver and 4 fF loads. Their minimum input delays are 60 ps on the issue
operands and their controls, 40 ps on the reset and 0 ps on ``issue_op``,
``issue_a_load`` and the scan ports, in both modes, and the top must pad
its short paths into ``u_subcore0`` to meet them (Eland-TC specification,
Timing budgets between levels). The partition's timing views take their
arcs at 100 ps of input slew, and every signal input carries that as its
``max_transition``. They carry no on-chip variation derate in their checks,
their input checks hold only for that edge, though a sharper one needs
more hold, and they give one clock-to-output arc per output, the latest. A
tool that times the top on them must add what ``eland_subcore_*_margins.tsv``
beside the views gives at the partition pins (hold at an input up to
58.5 ps at SS and 41.9 ps at FF for edges down to 7 ps, setup up to
28.3 ps at SS, an early derate of 0.889 on the output arcs), as the top's
own ECO stages do.

Scan
----

The block has 42 scan chains, shifted with ``scan_en`` at 1 and both clocks
pulsed together at up to 100 MHz, as the shift mode gives them (Eland-TC
specification, Modes). Every flop is an SDFH, which has only an inverted
output, so every stage of a stitched chain inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Length
     - Run
   * - 0 to 31, chain ``c`` of ``u_subcore<s>`` as chain ``8s+c``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 577 or 578 flops in the partition (4,620 in eight chains), and 579 or
       580 stages at the top's pins
     - runs 23 and 20
   * - 32 to 41, the top's own flops, with the ``reg_clk`` flops and 2 lockup
       latches in the middle of chain 41
     - ``scan_in[41:32]``, ``scan_out[41:32]``
     - 997 to 999 flops (9,981 in ten chains, run 24's stitching report),
       at most 1,000 stages at the top's pins
     - RTL, run 20

Each partition stitches its eight chains itself
(``flow/eland_subcore/scan.py``), from its own ``scan_in[c]`` to
``scan_out[c]`` on its south edge. It cuts its flops into eight bands from
west to east and walks each band in serpentine strips, north and back,
so that every chain starts and ends near those pins. The top
joins them to its pins through two plain registers of its own, one on the way
in (``subcore_scan_in``) and one on the way out (``scan_out_stage``), which
shift through their data inputs and stay out of the top's chains. A
partition chain is therefore two stages longer at the pins than in the
partition. The top's scan stage (``flow/eland_tc/scan.py``) cuts its own
flops into ten bands from west to east and walks each band in serpentine
strips. Each chain begins and ends on the flops of its band nearest its
pins, so the long way to the east edge is on the port nets. A DLLx1 lockup
latch stands at each change of clock in chain 41, so every scan port stays
on ``clk``.

Each level's build folder holds ``scan_chains.tsv``, which gives every chain
by port index with its flop order from ``scan_in`` and the parity at each
scan input. ``make scan-shift-top`` shifts a random stream through all 42
chains at the top's pins, and runs 13, 20 and 24 passed it. Only shift has
been simulated, and no test pattern with a capture cycle has been run at
either level.

The scan stage allows at most 1,000 flops a chain. The top's own chains
held 8,959 flops in run 13 (896 a chain, 895 in chain 41). The staging
banks' input registers (Eland-TC specification, Floorplan) add 1,024
write-data flops and take over the engine's 80 bank request flops, and the
fill unit loses its 2 write-slot flops, which gives the 9,981 above.

SRAMs
-----

The block holds two SRAM macros of the ASAP7 kit: eight fakeram_256x128
staging banks at the top, and in each partition four fakeregfile_128x64
accumulators and one fakeram_256x128 spill memory. The kit gives each macro a
LEF and one Liberty view at the typical corner, and no layout.

Our simulation models (``rtl/sram``) follow the Liberty pins and are never
synthesized. The register-file model returns X for a read of the word that
the same edge writes, which the accumulator loop never does (Eland-TC
specification, Accumulator loop). The chip must replace both macros with
real memories whose pins and timing match these views.

These figures rest on the typical-only views and are estimates:

- Every slack to or from an SRAM pin at SS and FF, at both levels. The
  constraints derate the typical arcs by 10% each way there, in place of
  the 5% of on-chip variation, and the banks' 50 ps of hold is the typical
  view's figure.
- The workload's power and the IR drop of both levels, since the SRAMs'
  power rests on the typical views and on the planned figures that the
  sign-off adds to them (Eland-TC specification, Power grid).

Both levels' GDS leave the SRAM cells empty, and DRC and LVS see the SRAMs
as black boxes. The chip's own DRC and LVS of the merged layout are the
first to see the memories' shapes.

Hand-off files
--------------

``make handoff`` builds whatever is missing of both levels, the partition
first, and collects the views below into ``build/handoff/eland_tc/`` and
``build/handoff/eland_subcore/``. A rebuild from an empty build folder takes
several hours. In run 13 the top's detailed routing alone took 80 minutes on
ten threads with a peak of 31.1 GB, and in run 24 it took 104 minutes on
fourteen threads.

To hand off levels that are already built, name their build folders with
``HANDOFF_SUBCORE`` and ``HANDOFF_TOP``. They are then taken as they stand
and no flow rule runs in them. The target writes ``build/handoff/listing.txt``
with the source folders and every file's size, and notes there any
partition view that differs from the one the top was built on, because the
two levels then do not fit together.

.. list-table::
   :header-rows: 1

   * - View
     - ``eland_tc``
     - ``eland_subcore``
     - Written from
   * - Layout
     - ``eland_tc.gds``
     - ``eland_subcore.gds``
     - The level's ``final.gds``, the final DEF streamed with the kit's cell
       layouts. The top merges the partition's layout. SRAM cells stay
       empty.
   * - Abstract
     - ``eland_tc.lef``
     - ``eland_subcore.lef``
     - ``write_abstract_lef`` on ``final.odb``
   * - Timing at SS, TT and FF
     - ``eland_tc_ss.lib``, ``eland_tc_tt.lib``, ``eland_tc_ff.lib``
     - ``eland_subcore_ss.lib``, ``eland_subcore_tt.lib``,
       ``eland_subcore_ff.lib``
     - ``write_timing_model``, one OpenROAD run for each corner, with the
       functional constraints and the extracted SPEF
   * - What the timing views leave out
     - none
     - ``eland_subcore_ss_margins.tsv``, ``eland_subcore_tt_margins.tsv``,
       ``eland_subcore_ff_margins.tsv``
     - ``flow/eland_subcore/view_margins.tcl``, one OpenROAD run for each
       corner, with and without the derate
   * - Gate netlist
     - ``eland_tc.v``
     - ``eland_subcore.v``
     - ``final.odb`` without fill and tap cells
   * - Parasitics
     - ``eland_tc.spef``
     - ``eland_subcore.spef``
     - extraction with the kit's one rule set, in the finishing stage, read
       at every corner
   * - Constraints
     - ``eland_tc.func.sdc``, ``eland_tc.shift.sdc``
     - ``eland_subcore.func.sdc``, ``eland_subcore.shift.sdc``
     - each mode's file in ``constraints/``, read on the level's routed
       layout and SPEF at SS and written again by ``write_sdc``

The constraint files in ``constraints/`` source the sign-off's own
``sdc.tcl`` for ``at_mean_arrival``, which exists only where the sign-off is
installed. The SDC written on the layout (``write_sdc``) holds the chosen
reference pins instead, so it reads in any SDC tool. The flat view of the
block is the top's netlist and SPEF with the partition's netlist and SPEF
read once for each copy, as ``make flat-timing`` reads them.

Known limits
------------

The partition as built in run 35 is signed off (``SIGNOFF PASS``). The top
as built in run 39 on its views is not. Its sign-off meets setup and hold
in both modes, clock-pin slew and port-register skew, flat timing passes,
and it misses slew on the case below. ``signoff/pending`` lists each miss,
and each row below names the run that made its figure.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 32

   * - Limit
     - Figure
     - Run
     - Cause and state
   * - Slew
     - 0.383 ns against 0.32 ns on one pin (``wire20114/A``)
     - 39
     - Open. The last route took the net along M3 and M2 round
       ``u_subcore0``, 197 um on the thinnest layers
   * - Top DRC (``tool:`` row)
     - 2,161 M4.W.3 markers, each on an M4 via pad on an SRAM supply pin
       inside a partition. The top's DRC draws neither the layout nor the
       LEF pins of an SRAM inside a hardened partition, so the pads stand
       alone there. The partition's own DRC, which draws those pins, passes.
     - 39
     - None, because this is a limit of the sign-off command. Every top
       run since run 13 shows it, with signoff 1.6d too
   * - SRAM views
     - Typical only, with no layout
     - all
     - None
