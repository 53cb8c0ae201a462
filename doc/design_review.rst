Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan alone and working concrete cases through it. A second review later added
four cases (R1 to R4). The one change of the architecture after RTL freeze,
the staging banks' own input registers, was reviewed in the same way from the
specification and the change alone (C1 to C3). Each row gives the failing
case, its severity, the fix and the test or run that covers it. A row is
closed only once that test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - The 64x64x256 FP8 operands with scales (33,792 bytes) exceed the 32 KB
       staging memory, so they are staged in K ranges. The next range's fill
       reaches half 0 while GEMM 0 still reads it.
     - high
     - A fill transfer waits on a semaphore named on its first beat, and
       subtracts the count once, when the wait is granted.
     - Bench run ``gemm_fp8`` (double-buffered K ranges, fills sent early)
     - closed
   * - O2
     - B stored K-major puts both words of a column-pair chunk in one bank, so
       every issue takes two cycles and the GEMM about 16,950 cycles.
     - high
     - Operands are staged in issue order (Eland-TC interface, Staging
       layout). One cycle's B words never share a bank. Late operands stall
       and are counted in ``STALLS``.
     - Bench run ``gemm_fp8`` (cycle figure), ``backpressure`` (stall counter
       with small tiles)
     - closed
   * - O3
     - A dot-product length of 5, 6 or 7 lets a chunk straddle a scale block
       or a 2:4 group.
     - high
     - ``DOT_LENGTH`` is 4 or 8. Elaboration fails on any other value.
     - Elaboration of ``eland_subcore`` with ``DOT_LENGTH`` = 6 fails
       (``tests/elaboration``), and the bench runs at the built value
     - closed
   * - O4
     - An 8 x 2 tile padded within one command is followed back to back by a
       second command that reads a value before its last write lands. A STORE
       right after a GEMM competes for the accumulator read port.
     - medium
     - The spacing is counted across command boundaries, and a STORE starts
       after the last accumulator write.
     - Bench run ``backpressure`` (small tiles over several commands, STORE
       straight after); RTL assertions on the spacing in the partition
     - closed
   * - L1
     - A preemption that saves only the accumulators lets queued commands of
       the old context run in the new one.
     - high
     - The queue is flushed behind the interrupted command and the number is
       reported. Semaphores are readable and writable. A resume needs an empty
       queue.
     - Bench run ``preempt`` (flush count and exact final results)
     - closed
   * - L2
     - Small tiles split over back-to-back commands lose partial sums (O4 seen
       from the error side).
     - high
     - As O4
     - As O4
     - closed
   * - L3
     - A preempted STORE interleaves with another STORE on an untagged port.
     - high
     - ``res_*`` carries the STORE's tag and ``res_last``. The interface
       states that a preempted STORE can be split.
     - Bench run ``preempt`` (preemption during a back-pressured STORE,
       compared per tag)
     - closed
   * - L4
     - A preempt during a reload, a second preempt, or a resume with nothing
       saved destroys the saved context.
     - high
     - A saved-context flag, cleared by core reset. A preempt during a reload
       stops it and keeps the context. The other two are refused and flagged.
     - Bench run ``preempt`` (all three cases)
     - closed
   * - L5
     - Flip-flops behind a closed clock gate miss the synchronous reset.
     - medium
     - The clock-gate wrapper ORs the reset into the enable.
     - Four-state Icarus simulation after reset; bench run ``core_reset``
       (reset in mid-traffic)
     - closed
   * - B1
     - One M8 and M9 strap per bump row and column drops about 33 mV (4.8%).
     - high
     - Each rail's M8 and M9 straps every 5 to 10 um, sources over the whole
       pad, 2.0% at the top and 0.4% in a partition at 1.0 times power.
     - Early static IR on the top grid; sign-off ``ir`` at both levels
     - closed (partition VDD 0.22%, VSS 0.19% against 0.4%, run 14; top
       from the bumps VDD 1.17%, VSS 1.73% against 2.0%, run 13; 2.40% at
       1.25 times power for both levels together, an estimate on the
       SRAMs' typical-only views)
   * - B2
     - A folded trunk needs twice the tracks over the western partitions.
     - high
     - The repeater sits at the west end and the trunk runs east unfolded. The
       north strip was planned at 70% track use and is built at 55%
       (30.78 um).
     - Placed and routed trunk timing at SS; the top's global-route overflow
     - closed (no overflow with the strips at 55%, runs 11 and 13. The
       trunk met setup at SS in the top's sign-off and in flat timing once
       the partition's views carried an input slew limit, run 13, so the
       mid-trunk repeater is not needed. Runs 20 and 24 miss setup on the
       trunk's hop into ``u_subcore3`` through clock skew, see Eland-TC
       integration, Known limits)
   * - B3
     - Four accumulator SRAMs in one column (134.4 um) are taller than the
       partition.
     - high
     - Two columns of two, back to back, pin edges facing the DPU columns.
     - Floorplan check in CI (orientation, pin sides, legality)
     - closed
   * - B4
     - Sizing at 54% from synthesis ends at 61 to 69% after scan, repair and
       hold buffers.
     - medium
     - 54% is the routed utilization. The first sizing allowed 1.35 times
       the synthesized cell area and gave 48.5% (run 7); the routed cells
       came to 1.07 times without hold buffers, and run 14 read 55.4% on a
       133.92 um core. The core is now sized from run 14's routed cells and
       SRAMs (8,333 um2), 137.376 x 112.32 um.
     - Utilization check on the routed partition (``make targets-subcore``),
       which holds it to 54% to the nearest point
     - closed (54.16%, run 15)
   * - B5
     - A 12 um south strip has no room beyond the result chain.
     - medium
     - The south strip was planned at 70% track use and is built at 55%
       (18.36 um in runs 11 to 17, 18.63 um since run 20 for the top's 20
       scan bits).
     - The top's global-route overflow map
     - closed (no overflow with the strips at 55% of their free tracks,
       run 11)
   * - R1
     - In a pass of six positions (six cycles), a value's partner in the same
       SRAM word is written in the cycle that the value is read again. The project's
       own SRAM model returned old data, so no test saw it.
     - high
     - Every pass takes at least 7 cycles, so no read meets a write of the
       same word. The accumulator SRAM model returns X for such a read.
     - SRAM model X on read-during-write; RTL assertion; bench runs
       ``backpressure`` (small tiles) and ``workload``
     - closed
   * - R2
     - A command stalled at ``cmd_*`` during a preemption is taken after the
       flush and runs in the new context.
     - high
     - From the flush until ``CONTROL.NEW_CONTEXT``, every command is taken,
       discarded and counted in ``FLUSHED``.
     - Bench run ``preempt`` (stale command during discard)
     - closed
   * - R3
     - The partition-level IR run treats its pins as ideal and the top-level
       run spreads a partition's current evenly, so the accumulator hot spot
       (about 20 W/mm2) is seen by neither.
     - high
     - The top grid is loaded with each partition's current by location in
       the project's own static IR run, before the floorplan freeze and at
       sign-off.
     - Early static IR with the partition current map; the combined IR
       of both levels by location (``make combined-ir``)
     - closed on top run 20 with partition run 18, the pair that ``make
       signoff`` built and checked together. VDD reads 17.31 mV (2.47%) and
       VSS 15.71 mV (2.24%) at 1.25 x against 3%, the worst points on
       accumulator SRAMs, an estimate on the SRAMs' typical-only views.
       Run 21's grid and power are run 18's, and top run 24 with partition
       run 23 gives the same figures
   * - R4
     - It was not stated whether a fill's wait consumes the count, so a fill
       could overwrite operands that a GEMM reads, or the port could hang.
     - medium
     - A fill subtracts its count once, when the wait on its first beat is
       granted, as a command does at issue.
     - Bench run ``gemm_fp8`` (three refills of one half)
     - closed
   * - C1
     - The bank wrapper's comment said the request is registered on the
       macro's clock branch and that the write data loads only with a
       write. The 128 data flops run on their own gated clock, which also
       opens in reset and in scan shift.
     - low
     - The comment now says that the floorplan places the flops beside the
       macro and that the gate also opens in reset and shift.
     - Review only
     - closed
   * - C2
     - The staging engine's header comment was left unevenly wrapped.
     - low
     - Refilled.
     - Review only
     - closed
   * - C3
     - The write-data registers add 1,024 flops and 8 clock gates that the
       function does not need, since the old and new write paths both take
       one cycle from the fill buffer.
     - low
     - Kept. They are there for timing: run 13 missed setup by 153.4 ps on
       the fill buffer's select into the banks' write-data pins, with hold
       cells for the banks' 50 ps on the same long wires. The registers end
       those wires at flops in the banks' pin channels. Top chains grow to
       997 to 999 flops, under the 1,000 limit.
     - Top setup at SS in the sign-off; the bank write data is equal to
       the old design's in all 21,350 writes of a bench run with both
       RTL versions, and every bench run's bank access log is identical
     - open until the top's sign-off on the change
