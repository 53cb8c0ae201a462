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
elaboration fails on any other value.

This build uses 4, the value whose size comes nearest the cell estimate. The
first synthesis gave a partition of 58,900 cells at 8 and 41,900 at 4 against
an estimate of 24,000, and the top 29,600 cells of its own against 15,000, so
the block is about 196,000 cells at 4 against 111,000. The dense 64 x 64 x 256
FP8 GEMM then takes 16,384 issue cycles, and its figure scaled to a length of
8 is what the 9,200-cycle limit applies to.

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

A dot-product unit computes, for one chunk, ``d = round(S * 2^(XA + XB - 254))``
where ``S`` is the exact sum of the chunk's products and ``XA`` and ``XB`` are
the row's and the column's scale. The sum is exact: products are formed without
rounding and added in a fixed-point sum wide enough for every case (a 69-bit
two's-complement value with its least significant bit at ``2^-32`` holds the
sum of 16 products of any two formats). Rounding happens once, to FP32:

- The exact value is rounded to a 24-bit significand, round to nearest, ties
  to even, with an unbounded exponent.
- A rounded magnitude of ``2^128`` or more becomes infinity with the sum's sign.
- A rounded magnitude below ``2^-126`` becomes zero with the sum's sign (flush
  to zero; FP32 subnormals are never produced).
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
least 7 cycles: a value then comes back after 7 cycles or more, and its
partner in the same word (column pair ``cp xor 1``) is read one cycle before
or after the value itself, so no read meets a write. The engine pads a pass
shorter than 7 cycles with idle cycles, and between two GEMMs whose tiles
differ, it waits until the accumulator loop is empty. A STORE starts only
after the last accumulator write of the command before it.

Preemption and resume
---------------------

A preemption saves the accumulators of every sub-core into the sub-core's own
256 x 128 spill SRAM. A drain reads two accumulator words a cycle into one
spill row, so the 256 rows take 256 cycles, and the reload takes the same. The
engine stops at the next issue slot, waits for the accumulator loop to empty
(``ACC_WRITE_LATENCY`` + 1 cycles after the last issue decision, 12 in this
build), and starts all four drains in one cycle. The interface
document gives the register side and every special case.

Resets and clocks
-----------------

``clk`` is the core clock and ``reg_clk`` the register clock, asynchronous to
it. Each reset pin goes only into a two-flop synchronizer in its own domain.
Every flip-flop uses the synchronized reset synchronously, because ASAP7 has no
scan flip-flop with an asynchronous reset. Clock gates OR the synchronized
reset into their enable, so every gated flip-flop sees the reset.

In scan shift mode (``scan_en`` = 1) both clocks run at 100 MHz, every clock
gate passes the clock, and every SRAM chip enable is held off.
