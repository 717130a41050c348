Lautaret-ZLS interface
======================

Lautaret-ZLS tests shaded quads against a tile store of packed D24S8 in primitive order. The rasterizer allocates
quads into a 128-entry reorder buffer, the shader returns their exports in any order, and the head of the buffer
retires one quad per cycle into one of four partitions, chosen by quad parity. Each partition converts the quad's
depths, runs the depth-bounds, stencil and depth tests, and writes the result back to its share of the tile store.
Every pixel whose stored word changes is reported to hidden-surface removal (HSR). The tile memory engine (TME)
clears, restores, resolves and discards tiles over the tile port, and the command processor programs eight draw
contexts over APB.

This document gives what is seen at the ports and registers of both levels, ``zls_top`` and ``zls_part``. The
Lautaret-ZLS plan gives the structure behind it.

Conventions
-----------

Every valid/ready link transfers a word on a rising edge of its clock where both ``valid`` and ``ready`` are high.
A sender never lowers ``valid`` or changes the data of a word until it is taken, and ``valid`` never depends on
``ready`` in the same cycle. Every ``ready`` and every output of ``zls_top`` comes straight from a register.

Cycle numbers below count ``clk`` cycles. "Cycle c" is the cycle that ends with rising edge c.

A tile is 32 x 32 pixels, or 16 x 16 quads. A quad position is ``quad = {qy[3:0], qx[3:0]}``. Pixel ``p`` of a quad
(0 to 3) lies at ``x = 2*qx + p[0]`` and ``y = 2*qy + p[1]``. Four tiles are in flight, one in each tile slot
(0 to 3).

A stored pixel is a 32-bit D24S8 word with the depth in bits [31:8] and the stencil in bits [7:0]. The depth is a
24-bit unsigned normalized value.

Ports of zls_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low
   * - ``alloc_valid``, ``alloc_ready``
     - in, out
     - 1, 1
     - clk
     - allocation link
   * - ``alloc_tile``
     - in
     - 2
     - clk
     - tile slot of the quad
   * - ``alloc_quad``
     - in
     - 8
     - clk
     - quad position ``{qy, qx}``
   * - ``alloc_index``
     - out
     - 7
     - clk
     - entry that an allocation taken in this cycle receives
   * - ``exp_valid``, ``exp_ready``
     - in, out
     - 1, 1
     - clk
     - export link
   * - ``exp_data``
     - in
     - 192
     - clk
     - export payload
   * - ``inv_valid``
     - out
     - 1
     - clk
     - invalidation, one per cycle at most, always taken
   * - ``inv_tile``, ``inv_quad``, ``inv_mask``
     - out
     - 2, 8, 4
     - clk
     - slot, quad position and written pixels
   * - ``tile_in_valid``, ``tile_in_ready``
     - in, out
     - 1, 1
     - clk
     - tile commands and restore data from the TME
   * - ``tile_in_data``
     - in
     - 128
     - clk
     - command or data beat
   * - ``tile_out_valid``, ``tile_out_ready``
     - out, in
     - 1, 1
     - clk
     - completions and resolve data to the TME
   * - ``tile_out_data``
     - out
     - 128
     - clk
     - completion or data beat
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - APB reset, active low
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 12, 1, 1, 1, 32
     - pclk
     - APB request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB response
   * - ``test_mode``
     - in
     - 1
     - 
     - 1 in scan test: reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - 
     - 1 while scan chains shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - 
     - scan chains; chains 0 to 15 on ``clk``, 16 and 17 on ``pclk``

``test_mode`` and ``scan_en`` are 0 in functional operation.

Allocation
----------

The rasterizer allocates quads in primitive order. ``alloc_index`` shows the entry at the tail of the reorder
buffer, which an allocation taken in this cycle receives, and the shader later returns the export with that index.
Entries are handed out in ring order 0, 1, ... 127, 0, and a core reset returns the tail to entry 0.
``alloc_ready`` is low while all 128 entries are allocated and not yet retired, and during reset.

Any slot may be named, whatever its state. A quad waits at the head of the buffer while its slot does not let it
pass (see Retire order and Tile port).

Export
------

.. list-table::
   :header-rows: 1

   * - bits of ``exp_data``
     - field
   * - [31:0], [63:32], [95:64], [127:96]
     - FP32 depth of pixels 0 to 3
   * - [135:128], [143:136], [151:144], [159:152]
     - stencil reference of pixels 0 to 3
   * - [163:160]
     - coverage, bit p for pixel p
   * - [164]
     - face: 0 front, 1 back
   * - [167:165]
     - draw context
   * - [174:168]
     - entry index
   * - [191:175]
     - reserved, ignored

``exp_ready`` is high whenever the core is out of reset. An export is accepted for any index. If the entry is
allocated and not yet returned, the payload is stored and the entry becomes returned. Otherwise the export is
dropped and STATUS.EXPORT_ERROR is set. An export for an entry that is allocated in the same cycle is dropped,
because the entry is not yet allocated when the export is checked.

Retire order
------------

The head retires quads in allocation order, at most one per cycle. The entry at the head retires when all of these
hold:

* it has returned,
* its tile slot lets it pass (active, or draining with the quad ahead of the slot's mark),
* the partition that its quad position selects has a free queue entry.

A quad with position ``{qy, qx}`` goes to partition ``{qy[0], qx[0]}``. Quads to different partitions can retire
on consecutive cycles. A partition takes one operation every second cycle, so quads that all go to one partition
retire at half rate.

When a quad retires, it takes the active state of its draw context (see Draw contexts) with the front or back
stencil state chosen by its face bit.

Depth and stencil test
----------------------

Each covered pixel of a retired quad is tested against the stored word at its position in its tile slot. Pixels
whose coverage bit is 0 are left alone.

The FP32 depth ``z`` is converted to a 24-bit value ``u`` as follows.

.. list-table::
   :header-rows: 1

   * - input
     - ``u``
   * - NaN, negative (including -0.0), zero or denormal
     - 0
   * - 1.0 or more, +infinity
     - 0xFFFFFF
   * - otherwise
     - ``floor(z * 2^24)``

The conversion truncates. It is exact in fixed point because ``z * 2^24`` is a shift of the mantissa.

With ``D`` and ``S`` the stored depth and stencil, each covered pixel is processed in this order:

1. Depth bounds. If BOUNDS_TEST is set and ``D < BOUNDS_MIN`` or ``D > BOUNDS_MAX``, the pixel is discarded and
   nothing is written.
2. Stencil test. If STENCIL_TEST is set, it passes when ``(ref & COMPARE_MASK) FUNC (S & COMPARE_MASK)`` holds,
   with ``ref`` the pixel's stencil reference. Otherwise it passes.
3. Depth test. If DEPTH_TEST is set, it passes when ``u DEPTH_FUNC D`` holds. Otherwise it passes.
4. Stencil update. The operation is FAIL_OP if the stencil test failed, ZFAIL_OP if the stencil test passed and
   the depth test failed, and ZPASS_OP otherwise. If STENCIL_TEST is set, the new stencil is
   ``(S & ~WRITE_MASK) | (op(S) & WRITE_MASK)``. Otherwise the stencil is kept.
5. Depth update. The new depth is ``u`` when both tests passed and DEPTH_TEST and DEPTH_WRITE are both set.
   Otherwise the depth is kept.

.. list-table::
   :header-rows: 1

   * - code
     - compare function
     - stencil operation
   * - 0
     - never
     - keep
   * - 1
     - less
     - zero
   * - 2
     - equal
     - replace with ``ref``
   * - 3
     - less or equal
     - increment and clamp at 255
   * - 4
     - greater
     - decrement and clamp at 0
   * - 5
     - not equal
     - invert
   * - 6
     - greater or equal
     - increment and wrap
   * - 7
     - always
     - decrement and wrap

A pixel is written when its new word differs from its stored word. The whole quad is written back to the store in
one write, and the written pixels form the invalidation mask.

Invalidation
------------

For every retired quad that writes at least one pixel, ``inv_valid`` is high for one cycle with the quad's slot,
position and mask of written pixels. HSR takes every invalidation, so there is no ready. Quads that write nothing,
and tile operations, give no invalidation. At an idle block, an export taken at edge c for the entry at the head
gives its invalidation in cycle c+11 for partitions 1 and 2 and c+15 for partitions 0 and 3.

Invalidations of quads at the same position in the same slot come in retire order. Invalidations of other quads
come in any order. Invalidations are not ordered against ``tile_out``, so the invalidations of a slot's last quads can follow its completion beat.

Tile port
---------

The TME drives ``tile_in`` with command beats, each followed by the data beats that it needs, and takes
completions and resolve data on ``tile_out``.

.. list-table::
   :header-rows: 1

   * - bits of a command beat
     - field
   * - [2:0]
     - command: 1 clear, 2 restore, 3 resolve, 4 discard; other codes are dropped and set STATUS.TILE_ERROR
   * - [5:4]
     - tile slot
   * - [63:32]
     - clear word (D24S8), for clear only
   * - other bits
     - reserved, ignored

A restore is followed by exactly 256 data beats, one for each quad in the order ``quad = 0, 1, ... 255``. A data
beat holds the D24S8 words of pixels 0 to 3 in bits [31:0], [63:32], [95:64] and [127:96].

Each tile slot is in one of five states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves on
   * - empty
     - holds no tile; quads of the slot wait at the head
     - clear or restore accepted: loading
   * - loading
     - clear or restore writes are being sent to the partitions; quads wait
     - last write sent to the partitions: active
   * - active
     - quads of the slot retire
     - resolve or discard accepted: draining
   * - draining
     - quads allocated before the mark retire; later quads wait
     - every quad of the slot allocated before the mark has retired, and the slot's turn comes: resolving or
       discarding
   * - resolving, discarding
     - resolve data or the discard completion goes out on ``tile_out``
     - last beat taken: empty

A resolve or discard records the tail of the reorder buffer as the slot's mark. Quads of that slot allocated before
the mark belong to the tile being resolved and retire normally while the slot drains. Quads allocated after it
belong to the next tile in the slot and wait at the head until the slot is active again. An allocation taken in the
same cycle as the resolve or discard is before the mark.

The TME may send a clear or restore only to an empty slot. It sees that a slot is empty from the last data beat of
its resolve or the completion beat of its discard on ``tile_out``. A clear or restore for a slot that is not empty
is dropped, with any restore data beats, and sets STATUS.TILE_ERROR, so a wrong command never stalls the port. This
includes a clear or restore taken at the edge that takes the last resolve beat or the discard completion of its
slot.
Likewise a resolve or discard for a slot that is not active is dropped and sets STATUS.TILE_ERROR.

Resolves and discards complete on ``tile_out`` in the order in which they were accepted, one at a time. A
completion starts once its slot has drained and the previous completion has ended. With its slot drained and no
completion open, a resolve or discard taken at edge c has its completion beat on ``tile_out`` in cycle c+4.

.. list-table::
   :header-rows: 1

   * - ``tile_out`` beat
     - contents
   * - completion
     - [2:0] the command (3 resolve, 4 discard), [5:4] the slot, other bits zero
   * - resolve data
     - 256 beats after the resolve's completion beat, in partition order (below), pixels as in restore

Resolve data beat ``k`` (0 to 255) comes from partition ``p = k[7:6]`` and holds the quad with
``qy = {k[5:3], p[1]}`` and ``qx = {k[2:0], p[0]}``. Partition 0 sends all 64 of its quads, then partition 1, and so
on. The slot is empty once beat 255 is taken. After a discard it is empty once the completion beat is taken. The
stored words of a discarded tile are lost.

A clear writes its word to all 256 quads of the slot. The quads that wait for a slot in the loading state see the
whole clear or restore, because tile writes and quads reach a partition in one order.

``tile_in_ready`` is low while the tile port cannot send the next write to its partition for lack of a free queue
entry (a clear needs one in each of the four partitions), and during reset. A tile write or clear goes to its
partition ahead of a quad that retires in the same cycle, so a quad delays it only by taking the partition's last
free queue entry a cycle earlier. Commands take effect in the order in which they arrive. After the last write of a
clear or restore has been taken, ``tile_in_ready`` stays low until every write of it has been sent to the partitions
and the slot is active, so a resolve or discard that follows at once finds the slot active. After a dropped clear,
or the last data beat of a dropped restore, it is low for one cycle. Otherwise a resolve or discard is taken at
once.

The TME must take ``tile_out`` beats without waiting for progress on ``tile_in``. A partition that sends resolve
data holds its queue until the data has left, so a TME that held ``tile_out_ready`` low until a restore had gone
through would never see either finish. The TME must also load a slot that quads have been allocated to without waiting for other completions. The TME is reset together with the core, and the first beat on ``tile_in``
after ``rst_n`` is a command beat.

Draw contexts
-------------

Eight draw contexts hold the state that quads are tested with. Each has an APB copy, which software writes, and an
active copy in the core, which quads use. A commit of context n copies the APB copy to the active copy at the
right point in primitive order.

The command processor commits a draw's state as follows:

1. Wait until STATUS.MARK_PENDING[n] and STATUS.COPY_PENDING[n] are both 0.
2. Write the five registers of context n.
3. Write n to COMMIT.
4. Wait until STATUS.MARK_PENDING[n] is 0, then allocate the draw's quads. While the core is out of reset,
   MARK_PENDING[n] falls within ten ``pclk`` cycles of the COMMIT.

Every quad of the previous draw must be allocated before COMMIT is written, because an empty reorder buffer lets
the copy be made as soon as the mark is recorded.

A commit records the tail of the reorder buffer as its mark when it reaches the core clock domain. Quads allocated
before the mark, or in the same cycle, keep the old state. Once the head reaches the mark, the active copy is
loaded from the APB copy, and every later quad uses the new state. If the reorder buffer is empty when the mark is
recorded, the copy is made in the next cycle.

Between the commit and the copy, the APB copy must stay stable, so a write to context n completes with ``pslverr``
and no effect while MARK_PENDING[n] or COPY_PENDING[n] is set. COPY_PENDING lives in the core domain and is read
through a synchronizer, so the lock survives an APB reset.

Registers
---------

``paddr`` is a byte address, and every register is a 32-bit word at an address that is a multiple of 4. ``pready``
is 1 whenever the APB logic is out of reset, so every transfer then has no wait state. Around an APB reset it is
low for the edges that Resets gives, and a transfer started then waits. Reserved bits read 0 and are ignored on write. An access to an
address not in the table completes with ``pslverr``, and a read of it returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
   * - 0x000 + 0x20 * n + 0x00
     - CTX_DEPTH of context n (n = 0 to 7)
     - read/write
   * - 0x000 + 0x20 * n + 0x04
     - CTX_BOUNDS_MIN
     - read/write
   * - 0x000 + 0x20 * n + 0x08
     - CTX_BOUNDS_MAX
     - read/write
   * - 0x000 + 0x20 * n + 0x0C
     - CTX_STENCIL_FRONT
     - read/write
   * - 0x000 + 0x20 * n + 0x10
     - CTX_STENCIL_BACK
     - read/write
   * - 0x100
     - COMMIT
     - write; reads 0
   * - 0x104
     - STATUS
     - read only; writes are ignored without error

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
   * - CTX_DEPTH
     - [2:0]
     - DEPTH_FUNC
   * - 
     - [3]
     - DEPTH_TEST
   * - 
     - [4]
     - DEPTH_WRITE
   * - 
     - [5]
     - BOUNDS_TEST
   * - 
     - [6]
     - STENCIL_TEST
   * - CTX_BOUNDS_MIN, CTX_BOUNDS_MAX
     - [23:0]
     - bound on the stored depth, inclusive
   * - CTX_STENCIL_FRONT, CTX_STENCIL_BACK
     - [2:0]
     - FUNC
   * - 
     - [5:3]
     - FAIL_OP
   * - 
     - [8:6]
     - ZFAIL_OP
   * - 
     - [11:9]
     - ZPASS_OP
   * - 
     - [23:16]
     - COMPARE_MASK
   * - 
     - [31:24]
     - WRITE_MASK
   * - COMMIT
     - [2:0]
     - context to commit; a commit of a context whose MARK_PENDING or COPY_PENDING is set completes with
       ``pslverr`` and no effect
   * - STATUS
     - [7:0]
     - MARK_PENDING, bit n: a commit of context n is posted and its mark is not yet recorded. The bit still
       reads 1 for one ``pclk`` cycle after COPY_PENDING[n] rises.
   * - 
     - [15:8]
     - COPY_PENDING, bit n: the mark is recorded and the copy is not yet made
   * - 
     - [16]
     - EXPORT_ERROR: an export was dropped
   * - 
     - [17]
     - TILE_ERROR: a tile command was dropped
   * - 
     - [18]
     - CORE_RESET: the core is in reset

The context registers have no reset, so software must write every register of a context before its first commit.
The active copies are cleared by the core reset, which disables every test and write. The error bits are sticky
and are cleared only by the core reset. STATUS fields that come from the core domain reach APB through two-flop
synchronizers. A read whose setup phase ends three ``pclk`` cycles plus four ``clk`` cycles or more after a core
event (an export or tile command taken, the fall of ``rst_n``, or edge 5 after its release) shows it.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized in its own domain, and the logic
behind it has synchronous resets, so each clock must run during its reset. A port never takes a transfer while the
logic behind it is in reset: ``alloc_ready``, ``exp_ready`` and ``tile_in_ready`` are low, and ``inv_valid`` and
``tile_out_valid`` are low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - reorder buffer, slot states (all empty), dispatch, partitions' queues and pipelines, invalidation and
       tile port, active contexts, the core side of the commit handshake, COPY_PENDING and the error bits
     - APB registers and APB transfers, MARK_PENDING; tile store contents, which are unreachable until each slot
       is cleared or restored again
   * - ``presetn`` alone
     - 8 ``pclk`` cycles
     - APB interface, the APB side of the commit handshake, MARK_PENDING
     - context registers, everything in the core domain
   * - both
     - the longer of the two
     - everything above
     - context registers

The minimum length of ``rst_n`` covers its two-flop synchronizer, the registered copies that carry it to the four
partitions, and the pipelines that it clears. The minimum length of ``presetn`` covers its synchronizer and one
full return of the commit handshake, so the core side sees the request fall before the APB side can raise another.

What one reset does to the other domain:

* During ``rst_n`` alone, APB transfers complete normally. A commit made then stays in MARK_PENDING and is marked,
  with an empty reorder buffer, as soon as the core leaves reset, so its copy is made at once. This holds for every
  COMMIT that completes from the fifth ``clk`` cycle of the reset on; one that completes in the first four cycles,
  before the reset has reached the logic, may be lost.
* During ``presetn`` alone, the core goes on. A commit already marked stays in COPY_PENDING, and writes to its
  context are still refused after the reset. A commit posted but not yet marked when ``presetn`` falls is either
  marked as usual or lost. Software commits again, and a COMMIT refused with ``pslverr`` shows that the first one
  is still waiting for its copy. Either way a quad always uses one whole state, old or new, never a mixture.

A reset is released through its synchronizer, so the ready outputs rise a fixed number of edges after the pin,
and both bounds below are exact. Edges are counted in the reset's own clock from edge 1, the first rising edge of
that clock after the pin rises. A pin that rises within the recovery time of an edge may be seen at that edge or
only at the next, so edge 1 can be one edge later. The value of an output at edge n is the one that edge n samples.

.. list-table::
   :header-rows: 1

   * - reset
     - outputs
     - low at edges
     - high from edge
   * - ``rst_n``
     - ``alloc_ready``, ``exp_ready``, ``tile_in_ready``
     - 1 to 4
     - 5
   * - ``presetn``
     - ``pready``
     - 1 to 3
     - 4

A reset leaves the reorder buffer empty and the tile port idle, so all three core ready outputs are high at edge 5,
and ``pready`` then stays high until the next APB reset.

The first transfer after a reset may be offered in the first cycle after the reset has ended, and it waits until
the edge above. For example, an allocation and a tile command offered from ``clk`` cycle 1 on are taken at edge 5.
An APB read whose setup phase ends at ``pclk`` edge 1 sees ``pready`` low at edges 2 and 3 and completes at edge 4,
after two wait states, with the register's value.

On the way into reset, transfers offered in the first four ``clk`` cycles after ``rst_n`` falls, before the reset
has reached the logic, may be taken and are then lost with everything else. ``pready`` is low from the third
rising ``pclk`` edge after ``presetn`` falls, so an APB transfer that completes at one of the first two edges may
be lost, and a COMMIT among them may leave no MARK_PENDING.

The core reset clears the active contexts and any commit that it catches between its mark and its copy. After a
core reset, software commits again every context that it will use. Software learns of a core reset from the system
that drives ``rst_n``, since CORE_RESET, a level, can be missed between two reads.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two quads at the same position and slot, close together in one partition
     - the younger one is tested against the older one's result, whatever their distance in cycles
   * - a quad and a tile write (clear or restore) for one slot
     - cannot meet: quads of a slot wait until its writes have been sent, and a partition keeps their order
   * - a resolve right behind a quad at its first word
     - the resolve reads the quad's result
   * - allocation and resolve or discard for one slot in the same cycle
     - the allocation is before the mark and belongs to the old tile
   * - commit against quads already in the reorder buffer
     - quads allocated before the mark, or in the same cycle, keep the old state
   * - export to an entry that is not allocated, or already returned
     - dropped, STATUS.EXPORT_ERROR set
   * - export and retire of one entry in the same cycle
     - cannot meet: an entry retires only after its export has been stored
   * - export to the entry being allocated in the same cycle
     - dropped, STATUS.EXPORT_ERROR set
   * - clear or restore to a slot that is not empty
     - dropped with its data, STATUS.TILE_ERROR set
   * - clear or restore taken at the edge that takes the last resolve beat or the discard completion of its slot
     - dropped with its data and STATUS.TILE_ERROR set, while one taken a cycle later is accepted
   * - APB write to a context with a commit pending
     - ``pslverr``, no effect
   * - invalidations of two partitions in the same cycle
     - order free; both are sent, one per cycle

Ports of zls_part
-----------------

A partition is one hardened block, placed four times. Its upstream edge faces the center of the die and its
downstream edge faces the end. The dispatch chain carries operations from upstream to downstream, and the return
chain carries credits, invalidations and resolve data back. Every port is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - 
     - core clock and a registered copy of the synchronized core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - 
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - 
     - scan chains
   * - ``part_id``
     - in
     - 2
     - 
     - which partition this copy is, tied at the top
   * - ``dispatch_in_valid``, ``dispatch_in_data``
     - in
     - 1, 261
     - upstream
     - operation from the top or the upstream partition
   * - ``dispatch_out_valid``, ``dispatch_out_data``
     - out
     - 1, 261
     - downstream
     - the same operation, two cycles later, for partitions further on
   * - ``return_in_credit``
     - in
     - 4
     - downstream
     - credits from partitions further on
   * - ``return_in_inv_valid``, ``return_in_inv_ready``, ``return_in_inv_data``
     - in, out, in
     - 1, 1, 14
     - downstream
     - invalidations from partitions further on
   * - ``return_in_res_valid``, ``return_in_res_ready``, ``return_in_res_data``, ``return_in_res_last``
     - in, out, in, in
     - 1, 1, 128, 1
     - downstream
     - resolve data from partitions further on
   * - ``return_out_credit``
     - out
     - 4
     - upstream
     - credits toward the top
   * - ``return_out_inv_valid``, ``return_out_inv_ready``, ``return_out_inv_data``
     - out, in, out
     - 1, 1, 14
     - upstream
     - invalidations toward the top
   * - ``return_out_res_valid``, ``return_out_res_ready``, ``return_out_res_data``, ``return_out_res_last``
     - out, in, out, out
     - 1, 1, 128, 1
     - upstream
     - resolve data toward the top

The dispatch chain has no flow control. Every operation that ``dispatch_in_valid`` presents is registered and
either kept, when its partition field equals ``part_id``, or passed on through a second register at the downstream edge, so that it is at ``dispatch_out`` two cycles after it was at ``dispatch_in``. The top
sends an operation to partition p only while it holds a credit for p. It starts with ``QUEUE_DEPTH`` credits for
each partition, spends one for each operation, and gets one back for each pulse on bit p of the credit lane. A
partition returns a credit when an operation leaves its queue. The credit lane is ORed with the partition's own
pulse and registered at each hop, so no pulse is ever lost. Invalidation and resolve lanes are valid/ready links at
every hop. A partition passes on words from downstream before its own when both are waiting.

The partition's ``rst_n`` is synchronous and comes already synchronized from the top, so the partition adds no
release delay of its own. It leaves reset at edge 1, the first rising ``clk`` edge at which ``rst_n`` is high, and
an operation presented at ``dispatch_in`` in cycle 1 is taken like any other. A reset empties both return buffers,
so ``return_in_inv_ready`` and ``return_in_res_ready`` are low at edge 1 and high from edge 2.

.. list-table::
   :header-rows: 1

   * - bits of ``dispatch_*_data``
     - field
   * - [1:0]
     - kind: 0 quad, 1 tile write, 2 clear, 3 resolve
   * - [3:2]
     - partition
   * - [5:4]
     - tile slot
   * - [13:6]
     - quad position ``{qy, qx}`` (quad, tile write)
   * - [17:14]
     - coverage (quad)
   * - [145:18]
     - quad: FP32 depths of pixels 0 to 3 at bits 32p to 32p+31 of the field; tile write: the four D24S8 words;
       clear: the clear word in the low 32 bits
   * - [177:146]
     - stencil references of pixels 0 to 3, 8 bits each
   * - [180:178]
     - DEPTH_FUNC
   * - [181], [182], [183], [184]
     - DEPTH_TEST, DEPTH_WRITE, BOUNDS_TEST, STENCIL_TEST
   * - [208:185], [232:209]
     - BOUNDS_MIN, BOUNDS_MAX
   * - [235:233]
     - stencil FUNC of the quad's face
   * - [238:236], [241:239], [244:242]
     - FAIL_OP, ZFAIL_OP, ZPASS_OP
   * - [252:245], [260:253]
     - COMPARE_MASK, WRITE_MASK

Fields that a kind does not use are don't-care. The invalidation lane carries ``{mask[3:0], quad[7:0], slot[1:0]}``
in bits [13:0].

A quad operation is tested and written as above. A tile write writes its four words at its quad position and reads
nothing. A clear writes the clear word to all 64 quads of the slot that the partition holds, and a resolve reads
them and sends them on the resolve lane with ``last`` on the 64th beat, both in address order (below). A clear or
resolve holds the partition's queue until its last word is written or sent. A resolve stalled by its lane holds the
queue behind it.

The partition holds the quads with ``{qy[0], qx[0]} = part_id``. Its store word address is
``{slot[1:0], qy[3:1], qx[3:1]}``, and a clear or resolve visits addresses ``{slot, a[5:0]}`` for ``a = 0 .. 63``.

Latency. An operation presented at ``dispatch_in`` in cycle c is registered at the end of cycle c. With its queue
empty it issues (reads the store) at the end of cycle c+1, unless another operation issued at the end of cycle c or
of cycle c-2, whose write then takes the store. Its write lands three cycles after its issue, so an operation that
issues at once is written at the end of cycle c+4, and its invalidation, if any, is at ``return_out_inv`` in cycle
c+5 while that lane is free. The figure ``store_latency_cycles`` is the largest value of (cycle of the
invalidation at ``return_out_inv``) minus (cycle at ``dispatch_in``) over operations that arrive at an idle
partition in even and in odd cycles, and over operations that follow another by exactly two cycles, the sustained
rate of one partition. The bound is 5.
