Eland-TC interface
==================

Eland-TC is seen from outside through four ports on the core clock ``clk``
(fill, command, result and scan) and one register port on ``reg_clk``. A
scheduler stages operands into the staging memory through the fill port,
queues commands on the command port and takes the results of STOREs from the
result port, and software reaches the registers through the register port.
Wherever two requests meet on one address or resource, the outcome is fixed
(Requests that meet on one resource). The sub-core partition ``eland_subcore``
has ports of its own, given at the end, because the top and the partition are
built separately and meet only at those pins.

All data buses are little-endian. Element ``k`` of a packed vector sits at the
lowest bits, so an FP8 element ``k`` is ``[8k+7:8k]`` and an FP4 element ``k``
is ``[4k+3:4k]``. Every valid/ready port transfers a beat in a cycle in which
both ``valid`` and ``ready`` are high at the rising edge of ``clk``. A source
must hold ``valid`` and its data until the beat is taken.

The dot-product length ``DOT_LENGTH`` (written ``L`` below) is 4 in this build,
and ``ID`` reports it. It can be 8. It is set once, by
``eland_pkg::DOT_LENGTH_BUILD``, because the partitions are hardened at that
value, and ``eland_tc`` does not elaborate with another. Every size that
depends on it is given as a formula.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Synchronized inside, so it takes hold on the
       second ``clk`` edge after the pin falls and ends on the second after it
       rises.
   * - ``fill_valid``
     - in
     - 1
     - Fill beat valid
   * - ``fill_ready``
     - out
     - 1
     - Fill beat taken
   * - ``fill_data``
     - in
     - 256
     - Two 128-bit staging words. ``[127:0]`` goes to word ``2*fill_addr``,
       ``[255:128]`` to word ``2*fill_addr+1``.
   * - ``fill_addr``
     - in
     - 10
     - Beat address (pair of staging words)
   * - ``fill_last``
     - in
     - 1
     - Last beat of a transfer
   * - ``fill_wait_valid``
     - in
     - 1
     - First beat only: the transfer waits on a semaphore
   * - ``fill_wait_semaphore``
     - in
     - 4
     - First beat only: semaphore number
   * - ``fill_wait_count``
     - in
     - 8
     - First beat only: count to wait for and subtract
   * - ``fill_signal_valid``
     - in
     - 1
     - Last beat only: signal a semaphore once the beat is written
   * - ``fill_signal_semaphore``
     - in
     - 4
     - Last beat only: semaphore number
   * - ``cmd_valid``
     - in
     - 1
     - Command valid
   * - ``cmd_ready``
     - out
     - 1
     - Command taken
   * - ``cmd_data``
     - in
     - 128
     - Command word (see Commands)
   * - ``res_valid``
     - out
     - 1
     - Result beat valid
   * - ``res_ready``
     - in
     - 1
     - Result beat taken
   * - ``res_data``
     - out
     - 256
     - Eight FP32 partial sums (see Result layout)
   * - ``res_tag``
     - out
     - 8
     - Tag of the STORE that produced the beat
   * - ``res_last``
     - out
     - 1
     - Last beat of that STORE
   * - ``reg_clk``
     - in
     - 1
     - Register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register-domain reset, active low. Synchronized inside, so it takes
       hold on the second ``reg_clk`` edge after the pin falls and ends on the
       second after it rises.
   * - ``reg_req``
     - in
     - 1
     - Four-phase request
   * - ``reg_ack``
     - out
     - 1
     - Four-phase acknowledge
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional operation.
   * - ``scan_in``
     - in
     - 42
     - Scan chain inputs. Chain ``8s+c`` is chain ``c`` of ``u_subcore<s>``
       with one top register before and one after it, chains 32 to 41 are
       the top's own.
   * - ``scan_out``
     - out
     - 42
     - Scan chain outputs, numbered as ``scan_in``

Fill port
---------

A fill transfer is a run of beats that ends with ``fill_last``. The first beat
of a transfer is the first beat after reset or after a beat with ``fill_last``.
Beats may write any addresses, in any order.

A transfer can wait on a semaphore. Its first beat carries
``fill_wait_valid``, the semaphore and a count. The block holds ``fill_ready``
low until the semaphore is at least the count, and subtracts the count once,
when the wait is granted. That is one cycle before the first beat is taken,
because ``fill_ready`` is registered. A transfer can also signal a
semaphore. Its last beat carries ``fill_signal_valid`` and the semaphore, which
is incremented by one once that beat has been written into the staging banks,
never earlier. The wait and signal fields are ignored on other beats.

``fill_ready`` is a registered output. It is low while the core domain is in
reset, while the fill buffer is full, and while a first beat's wait is not
met. After a first beat with a wait is presented, ``fill_ready`` can rise one
cycle later at the earliest, because the wait is checked on the presented
beat.

A GEMM read has priority over a fill write to the same bank in the same cycle.
The beat then stays in the fill buffer, and ``fill_ready`` falls once the
buffer is full. Beats are written into the banks in the order that they were
taken.

Commands
--------

A command is one 128-bit word on ``cmd_data``. The queue holds eight.
``cmd_ready`` is a registered output. It is low while the core domain is in
reset and while the queue is full, except that it stays high while commands
are being discarded after a preemption (see Preemption).

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - opcode
     - 0 SYNC, 1 GEMM, 2 STORE. Other values are malformed.
   * - ``[11:4]``
     - tag
     - Returned on ``res_tag`` by a STORE
   * - ``[12]``
     - wait0 enable
     -
   * - ``[16:13]``
     - wait0 semaphore
     -
   * - ``[24:17]``
     - wait0 count
     -
   * - ``[25]``
     - wait1 enable
     -
   * - ``[29:26]``
     - wait1 semaphore
     -
   * - ``[37:30]``
     - wait1 count
     -
   * - ``[38]``
     - signal0 enable
     -
   * - ``[42:39]``
     - signal0 semaphore
     -
   * - ``[43]``
     - signal1 enable
     -
   * - ``[47:44]``
     - signal1 semaphore
     -
   * - ``[58:48]``
     - A base
     - GEMM: staging word address of the A region
   * - ``[69:59]``
     - B base
     - GEMM: staging word address of the B region
   * - ``[80:70]``
     - scale base
     - GEMM: staging word address of the B scale region
   * - ``[83:81]``
     - rows
     - GEMM: row pairs per sub-core minus one (``R`` = 1 to 8, ``M`` = 8R)
   * - ``[88:84]``
     - columns
     - GEMM: column pairs minus one (``C`` = 1 to 32, ``N`` = 2C)
   * - ``[95:89]``
     - chunks
     - GEMM: K chunks minus one (``KC`` = 1 to 128)
   * - ``[97:96]``
     - A format
     - 0 E4M3, 1 E5M2, 2 E2M1. 3 is malformed.
   * - ``[99:98]``
     - B format
     - As A format
   * - ``[100]``
     - sparse
     - A is 2:4 compressed
   * - ``[101]``
     - accumulate
     - 0: the first chunk replaces the accumulators, 1: all chunks add
   * - ``[127:102]``
     - reserved
     - Must be zero

SYNC and STORE ignore bits ``[101:48]``. Bits ``[127:102]`` must be zero
for every opcode. A command is malformed if its opcode is reserved, if a
GEMM's format is reserved, if one GEMM operand is E2M1 and the other is not,
if both waits are enabled on the same semaphore, or if a reserved bit is set.
A malformed command is dropped when it reaches the head of the queue, without
waiting or signalling, and sets ``ERROR.BAD_COMMAND``. A command that is
flushed or discarded is not checked and never sets it.

Commands are issued strictly in queue order. A command at the head is issued
once each enabled wait is met (semaphore at least its count), and both counts
are subtracted in the cycle that it is issued. Each enabled signal adds one
to its semaphore when the command completes, so two signals on one semaphore
add two. A GEMM completes when its last accumulator write has been made, a
STORE when its last beat has been taken on ``res_*``, and a SYNC when every
earlier command has completed. A SYNC is issued only after every earlier
command has completed.

GEMM and STORE commands use the accumulators and run one at a time. A GEMM may
issue while the previous GEMM's last updates are still in the accumulator
loop. The engine then keeps the spacing rule of the accumulator loop
(Eland-TC specification, Accumulator loop) across the boundary. A STORE
starts only after the last accumulator write of the command before it.

A GEMM computes, for every row ``i < M`` and column ``j < N`` of the tile,
``C[i][j] = (accumulate ? C[i][j] : 0) + sum over chunks of dot(A row i, B column j)``,
rounded as the specification gives (Eland-TC specification, Numerics). A
STORE sends the whole 64 x 64 accumulator array as 512 beats, whatever tile
the GEMMs used.

Tile rows and sub-cores
~~~~~~~~~~~~~~~~~~~~~~~

Sub-core ``s`` holds accumulator rows ``16s`` to ``16s+15``. A GEMM with ``R``
row pairs per sub-core computes local rows 0 to ``2R-1`` of every sub-core, so
tile row ``i`` is accumulator row ``16*(i div 2R) + (i mod 2R)``. Tile column
``j`` is accumulator column ``j``. Rows and columns outside the tile are not
changed.

Staging layout
--------------

The staging memory is 2,048 words of 128 bits in eight banks. Word ``w`` lies in
bank ``w mod 8`` at row ``w div 8``. All address sums wrap modulo 2,048.

The elements that one chunk covers per row or column are ``KE = L`` for dense
FP8, ``2L`` for sparse FP8 and for dense FP4, and ``4L`` for sparse FP4. Chunk
``kc`` covers K positions ``kc*KE`` to ``kc*KE+KE-1``, and lies in scale block
``kb = (kc*KE) div 32``.

A region
   One two-word slot for each chunk ``kc``, row pair ``rp`` and sub-core
   ``s``, at ``A base + 2*((kc*R + rp)*4 + s)``.

   Word 0: ``[63:0]`` row ``2rp`` of sub-core ``s``, ``[127:64]`` row
   ``2rp+1``. Dense: the chunk's ``L`` FP8 or ``2L`` FP4 elements in K order.
   Sparse: the ``L`` FP8 or ``2L`` FP4 kept values in K order, two for each
   group of four K positions.

   Word 1: ``[31:0]`` the 2-bit indices of row ``2rp``, ``[63:32]`` those of
   row ``2rp+1`` (index ``j`` at ``[2j+1:2j]``, zero when dense), ``[71:64]``
   the E8M0 scale of row ``2rp`` for block ``kb``, ``[79:72]`` that of row
   ``2rp+1``, ``[127:80]`` zero.

B region
   One slot for each chunk ``kc`` and column pair ``cp``, at
   ``B base + WB*(kc*C + cp)``, where ``WB`` is 1 dense and 2 sparse.

   Dense: ``[63:0]`` column ``2cp``, ``[127:64]`` column ``2cp+1``, each the
   chunk's ``L`` FP8 or ``2L`` FP4 elements in K order. Sparse: word 0 is
   column ``2cp`` and word 1 column ``2cp+1``, each ``2L`` FP8 or ``4L`` FP4
   elements. With ``L`` = 4 the elements fill the low 32 bits of each half of
   a dense word and of A word 0, and the rest is zero. A sparse B word holds
   its column in ``[16L-1:0]``.

Scale region
   For each block ``kb`` and group ``g`` of eight column pairs, one word at
   ``scale base + kb*ceil(C/8) + g``. Bits ``[16j+7:16j]`` hold the E8M0 scale
   of column ``2cp`` and ``[16j+15:16j+8]`` that of column ``2cp+1``, where
   ``cp = 8g + j``.

In sparse mode, kept value ``v`` of a row lies in group ``v div 2`` and its index
``x`` selects K position ``4*(v div 2) + x`` of that group. Two kept values of one
group may carry the same index.

The engine reads one B slot every issue cycle and fetches A slots and scale
words ahead of need, in cycles whose B read uses other banks. Because a slot's
words are consecutive, one cycle's B words never share a bank. An issue cycle
in which an A slot or scale word has not arrived in time is a stall, counted
in ``STALLS``. Small tiles stall by nature. The A lane loads one sub-core a
cycle, so a tile with ``C < 4`` cannot keep the array busy.

Result layout
-------------

A STORE sends 512 beats, beat ``b = 128*s + a`` for sub-core ``s`` and
accumulator word ``a``, in that order. Word ``a = 16*rp + w`` holds column
pairs ``cp = 2w`` and ``2w+1`` of local row pair ``rp``. In each beat, bits
``[64d+63:64d]`` come from dot-product unit ``d = 2r + c`` and hold, as two
FP32 values, ``[31:0]`` accumulator row ``16s + 2rp + r``, column
``2*(2w) + c``, and ``[63:32]`` the same row, column ``2*(2w+1) + c``.

``res_tag`` is the STORE's tag on every beat, and ``res_last`` is high on beat
511 only. A STORE that a preemption interrupts sends the beats it had read
before the preemption, and the rest after the resume. Beats of other STOREs can
come between the two parts, so a consumer must sort beats by tag.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises
``reg_req``. The block raises ``reg_ack`` when the access is done, with read
data on ``reg_rdata``. The requester then drops ``reg_req``, and the block
drops ``reg_ack``. Address, data and direction must stay stable from the rise
of ``reg_req`` to the fall of ``reg_ack``. Each access crosses to the core
domain through two-flop synchronizers, so it takes about three ``reg_clk``
cycles plus three ``clk`` cycles each way. ``reg_clk`` may stop while no
access is in flight, and must run while ``reg_rst_n`` is low.

All registers live in the core domain. While the core domain is in reset,
a request is not acknowledged. It is served once the core leaves reset. A
request that the core acknowledged before a core reset keeps its acknowledge
and read data through the reset and is not served again. A write that a core
reset meets is lost with the rest of the core's state, so software should not
rely on a write during a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - ``0x454C01`` in ``[31:8]``, ``DOT_LENGTH`` in ``[7:0]``
   * - 0x01
     - ``CONTROL``
     - WO
     - Writing 1 requests: ``[0]`` PREEMPT, ``[1]`` RESUME, ``[2]`` NEW_CONTEXT.
       Reads as 0. A RESUME written together with a PREEMPT is refused, and a
       NEW_CONTEXT written with a PREEMPT that is taken does nothing.
   * - 0x02
     - ``STATUS``
     - RO
     - ``[0]`` queue empty, ``[1]`` busy (an accumulator command or a drain or
       reload runs), ``[2]`` SAVED (a context is saved), ``[3]`` draining,
       ``[4]`` reloading, ``[5]`` discarding commands, ``[11:8]`` commands
       waiting in the queue, not counting the one that runs
   * - 0x03
     - ``ERROR``
     - RW1C
     - ``[0]`` PREEMPT_REFUSED, ``[1]`` RESUME_REFUSED, ``[2]`` BAD_COMMAND,
       ``[3]`` NAN_SCALE (a GEMM issued a chunk with a NaN row or column
       scale), ``[4]`` SEMAPHORE_OVERFLOW. Writing 1 clears a bit, unless its
       cause sets it again in the same cycle.
   * - 0x04
     - ``FLUSHED``
     - RO
     - ``[7:0]`` commands flushed or discarded since the last PREEMPT that was
       taken, saturating at 255
   * - 0x05
     - ``SAVED_COMMAND``
     - RO
     - ``[7:0]`` tag and ``[11:8]`` opcode of the interrupted command, ``[12]``
       one was interrupted (0 when the preemption found none running).
       ``[11:0]`` hold a value only while ``[12]`` is set.
   * - 0x06
     - ``STALLS``
     - RW
     - Issue cycles lost to operands not fetched in time, saturating at
       ``2^32-1``. Any write clears it.
   * - 0x07
     - ``PREEMPT_CYCLES``
     - RO
     - ``[15:0]`` cycles of the last drain, ``[31:16]`` cycles of the last
       reload, counted from the cycle the request is seen in the core domain
   * - 0x10 to 0x1F
     - ``SEMAPHORE0`` to ``15``
     - RW
     - ``[7:0]`` the semaphore's count

Other addresses read as 0 and ignore writes. Every writable field lies in
``[7:0]``, so bits ``[31:8]`` of ``reg_wdata`` are never read.

Semaphores
----------

There are 16 semaphores of eight bits, all zero after a core reset. A signal
adds one and saturates at 255, setting ``ERROR.SEMAPHORE_OVERFLOW`` if it
would pass it. A wait subtracts its count when it is granted.

Several requests can meet on one semaphore in one cycle. The outcome is fixed:

1. A register write to a semaphore sets its value. No wait on it is granted in
   that cycle.
2. Otherwise the command at the head is checked first, and a fill's first beat
   is checked against the value left after the command's subtraction. If both
   cannot be met, the command is served and the fill waits.
3. Signals of the cycle (a completing command's, a fill's last beat) are added
   after the writes and subtractions of that cycle. A wait is never granted on
   the strength of a signal in the same cycle.

Preemption
----------

A preemption is requested by writing ``CONTROL.PREEMPT``. When the core domain
sees it, the engine stops at the next issue slot and records the running GEMM
or STORE with its loop position in the saved-context register. In the cycle
that the core domain sees the PREEMPT, the queue entries behind the
interrupted command are flushed and counted in ``FLUSHED``, and discarding
starts. The engine lets the accumulator loop empty, and each sub-core then
drains its 1,024 partial sums into its own spill memory. ``STATUS.SAVED`` is
set when the drain ends. Result beats already read from the accumulators
still leave on ``res_*``.

From the flush until the scheduler writes ``CONTROL.NEW_CONTEXT``, every
command on ``cmd_*`` is taken and discarded, and counted in ``FLUSHED``
(``STATUS.DISCARDING`` is high). This keeps a command that was stalled at the
port, or sent while the request crossed from ``reg_clk``, from running in the
new context. The scheduler writes ``NEW_CONTEXT`` once the old context's
commands have all been taken, and sends the new context's commands after it.
A ``NEW_CONTEXT`` while not discarding does nothing.

A resume is requested by writing ``CONTROL.RESUME``. It is taken only when a
context is saved, the queue is empty and no accumulator command runs. The
accumulators are reloaded from the spill memories, and the recorded command
then continues from its position, reading the operands that the scheduler has
staged again at the same addresses. ``STATUS.SAVED`` clears when the reload
ends. The recorded command's signals come when it completes.

Refusals and special cases:

- A PREEMPT while a drain runs, or while ``SAVED`` is set, is refused
  (``ERROR.PREEMPT_REFUSED``). A reload is the exception. A PREEMPT during a
  reload stops the reload at once, leaves the saved context in place, flushes
  the queue and starts discarding. The spill memories are not written, so a
  later RESUME reloads the same context.
- A RESUME with no context saved, with commands queued, while an accumulator
  command runs, or while a drain or reload runs, is refused
  (``ERROR.RESUME_REFUSED``).
- A PREEMPT with no accumulator command running still drains and saves the
  accumulators, with ``SAVED_COMMAND[12]`` clear. A RESUME then only reloads.
- A fill transfer that waits at the port keeps it through a preemption. If it
  waits for a signal of the interrupted command, the scheduler frees the port
  by writing that semaphore.
- A core reset clears ``SAVED``. The spill contents are then lost to the
  interface.

Drain and reload each take at most 300 cycles, counted from the cycle that the
request is seen in the core domain, and are recorded in ``PREEMPT_CYCLES``.

Resets
------

``rst_n`` resets the core domain: the queue, semaphores, engine, fill unit,
result FIFO, saved-context flag, error bits and counters. A core reset clears
``PREEMPT_CYCLES`` and ``SAVED_COMMAND[12]``. Staging banks and accumulators
keep their contents. While it is in reset, ``fill_ready``, ``cmd_ready`` and
``res_valid`` are low, and register requests wait. The register domain keeps
running.

A core reset ends the fill transfer under way, and the next beat is taken as a
first beat. The source must send a cut transfer again from its first beat.
While the ports take no transfer, it may drop ``fill_valid`` or change its
beat. The words that a cut transfer writes are undefined until it is sent
again. A first beat still held on the port waits for its semaphore again.

``reg_rst_n`` resets the register domain alone. A request in flight is
abandoned and ``reg_ack`` is low. A write whose request had already reached the
core domain may or may not have taken effect, so software must read back
after such a reset. The core domain keeps running, and a request that starts
in the first cycle after the reset ends is served normally.

The ports take no transfer from the fourth ``clk`` edge after ``rst_n`` falls
to the third edge after it rises. A command taken before then is lost with the
rest. ``reg_ack`` can still rise on the second ``reg_clk`` edge after
``reg_rst_n`` falls, and is low from the third. Each reset must stay low for
at least three cycles of its domain's clock, and that clock must run.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Fill write and GEMM read on one bank in one cycle
     - The read goes first, and the fill beat waits in the fill buffer.
   * - Fill write to a word that a running GEMM still reads
     - Not prevented by the block. The load path orders them with a fill wait
       on a semaphore that the GEMM signals.
   * - Fill wait and command wait on one semaphore in one cycle
     - The command is served first (see Semaphores).
   * - Register write and command or fill update of one semaphore
     - The write sets the value, waits are held a cycle, signals add to the
       written value (see Semaphores).
   * - PREEMPT and a STORE
     - The STORE is interrupted like a GEMM. Beats already read leave first,
       and the rest follow the resume with the same tag.
   * - PREEMPT and RESUME or reload
     - See Preemption. A PREEMPT during a reload keeps the saved context.
   * - PREEMPT and a command stalled at ``cmd_*``
     - The command is taken and discarded until ``NEW_CONTEXT``.
   * - Core reset and a saved context
     - The saved context is lost and ``SAVED`` is clear.
   * - Two fills to one staging word
     - Written in the order taken, so the later beat wins.

Partition ports
---------------

``eland_subcore`` is placed four times. It has no handshake, because the top
sends at most one operation a cycle and the partition's latencies are fixed.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high, from the top's core reset synchronizer
   * - ``issue_op``
     - in
     - 3
     - 0 idle, 1 MAC, 2 READ, 3 DRAIN, 4 RELOAD, 5 ABORT (stop a reload)
   * - ``issue_row``
     - in
     - 3
     - MAC: local row pair ``rp``. READ: ``a[6:4]``.
   * - ``issue_column``
     - in
     - 5
     - MAC: column pair ``cp``. READ: ``{a[3:0], 0}``.
   * - ``issue_clear``
     - in
     - 1
     - MAC: write the product, do not add
   * - ``issue_a_format``
     - in
     - 2
     - MAC: A format
   * - ``issue_b_format``
     - in
     - 2
     - MAC: B format
   * - ``issue_sparse``
     - in
     - 1
     - MAC: A is compressed
   * - ``issue_a_select``
     - in
     - 1
     - MAC: A buffer to use
   * - ``issue_b_data``
     - in
     - 256
     - MAC: ``[127:0]`` column ``2cp``, ``[255:128]`` column ``2cp+1``.
       Dense chunks use the low 64 bits of each half.
   * - ``issue_b_scale``
     - in
     - 16
     - MAC: ``[7:0]`` column ``2cp``, ``[15:8]`` column ``2cp+1``
   * - ``issue_a_load``
     - in
     - 1
     - Load the A buffer ``issue_a_buffer``. Independent of ``issue_op``.
   * - ``issue_a_buffer``
     - in
     - 1
     - Buffer written by the load
   * - ``issue_a_data``
     - in
     - 128
     - Word 0 of an A slot
   * - ``issue_a_index``
     - in
     - 64
     - Word 1 ``[63:0]`` of an A slot
   * - ``issue_a_scale``
     - in
     - 16
     - Word 1 ``[79:64]`` of an A slot
   * - ``result_valid``
     - out
     - 1
     - READ data valid
   * - ``result_data``
     - out
     - 256
     - Accumulator word ``a`` of all four units, ``[64d+63:64d]`` from unit ``d``
   * - ``status_busy``
     - out
     - 1
     - A drain or reload runs
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

The partition's latencies are set in ``eland_pkg``. A MAC issued at the
partition pins in cycle ``t`` has its accumulator write made by cycle
``t + ACC_WRITE_LATENCY`` (11 cycles), and a READ issued in cycle ``t`` shows
its data on ``result_*`` in cycle ``t + READ_LATENCY`` (3 cycles). A load and
a MAC in the same cycle must name different buffers. DRAIN and RELOAD raise
``status_busy`` within two cycles and drop it when done. ABORT stops a
reload at once.
