Directory and memory port model
===============================

The tile directory decides which slot holds which tile, when a dirty block
goes back to memory and when a tile may be read from memory again. We check
those rules with a message-level Murphi model (``model/directory.m``) before
the directory RTL. ``model/run_directory_model.sh`` builds it with rumur, runs
both configurations and fails on any error or when rumur is missing.

Model
-----

The model is the smallest system in which requests collide: 2 slots, 3 tiles
of 2 blocks, a read context and a write context with one pin each, 2 fill
engines, 2 writeback contexts and at most 2 write bursts outstanding. Every
copy of a block (memory, slot, fill word, write burst) carries one bit that
says whether it holds the newest write, and a write clears that bit in every
other copy. This stands for data without the states that real values would
add. Fill engines and writeback contexts are symmetric, and so are the slots,
because maintenance may visit the slots in any order.

Each rule is one message, and a message that arrives in a state that does not
expect it stops the check.

================================  =============================================
Message                           Accepted when
================================  =============================================
lookup (hit)                      tile matches a slot that is filling or
                                  resident, not held by maintenance, and not
                                  being cleaned for the write context
lookup (miss)                     tile matches no slot, an invalid or clean
                                  unpinned slot and a fill engine are free
dirty mark                        slot resident, not being cleaned, write pin
unpin                             the context holds a pin on the slot
R beat (OKAY or SLVERR)           fill engine active and the bank has a credit
fill credit                       a fill word is in flight to that bank
AW, W                             writeback context active, a burst is free
B (OKAY or SLVERR)                oldest burst of its ID, after its data landed
                                  unless the response is SLVERR
maintenance command               clean, invalidate or clean and invalidate,
                                  of all tiles or of one of two descriptors
quiesce, release                  any time, no maintenance in progress
================================  =============================================

The two descriptors share one buffer: descriptor 0 has base 0, row pitch 2,
width 1 and height 2 (tiles 0 and 2), descriptor 1 has base 1, row pitch 1,
width 1 and height 2 (tiles 1 and 2).

Properties
----------

* Ownership: one slot per tile, and a pinned slot is filling or resident, so
  it is never evicted or invalidated.
* Data: a read through a resident slot gets the newest write; memory holds the
  newest write of every block that has no dirty copy, no pending dirty mark and
  no write burst in flight; a slot whose fill failed never becomes resident; a
  clean that reports success has written back every block that was dirty when
  it started.
* Order: two writebacks of one tile are never in flight together, and a fill
  reads memory only after the last B of that tile's writeback (finding R4 of
  the plan review).
* Quiesce: once quiesced, no fill or write burst starts.
* Membership: at start the model checks, for every descriptor with base,
  pitch, width and height below 4, that the divider test (quotient below the
  height and remainder below the width) picks exactly the tiles that walking
  the surface produces.
* Deadlock: from every state a state is reachable in which both contexts,
  maintenance and the memory port are idle. The read context may stop taking R
  beats for good while it holds its pin (finding R2), and the write context must
  still finish.

Results
-------

The port configuration has the full size above without maintenance. The
maintenance configuration keeps maintenance, writeback errors and background
cleaning but has one fill engine, one block per tile and only the write
context, and no quiesce, read stall or fill error.

==============  ============  ============  ========  ========
Configuration   States        Rules fired   Time      Result
==============  ============  ============  ========  ========
port            3,300,471     14,615,242    224 s     pass
maint           1,818,127     7,775,466     80 s      pass
==============  ============  ============  ========  ========

Both runs use 2 threads. The first model, one configuration with real data
bits and ordered slots, had not finished after 10 minutes. The maintenance
configuration with the read context had not finished after 3 minutes (8.4
million states), so it runs with the write context alone, one fill engine and
one block per tile.

Findings and decisions
----------------------

**A stalled reader on a failed fill blocked the writer.** The read context
missed, the fill returned SLVERR, and the reader stopped on RREADY while it
still pinned the failed slot. The write context then looked up the same tile,
matched the failed slot and waited for it to become invalid, which needs the
reader's unpin. We changed the rule: a slot whose fill failed stops matching
lookups at once, so a new lookup misses and fills another slot, and the failed
slot becomes invalid when its last pin drops. Every access that pinned the slot
before the failure still gets SLVERR.

**Invalidate discards dirty data.** The data property failed after an
invalidate of a dirty tile, as it must. The specification states that a later
read sees memory, and the model now treats memory as the newest copy after an
invalidate.

**A dirty mark must arrive before the unpin.** Between the bank write and its
dirty mark the slot holds the only newest copy while its dirty bit is still
clear. The pin keeps eviction and cleaning away for that window, so the mark
may be late but never later than the unpin.

**Membership needs a width no larger than the row pitch.** With base 0, pitch
1, width 2 and height 1, walking the surface gives tiles 0 and 1 while the
divider gives only tile 0. A row pitch of 0 makes the divider match nothing.
The specification therefore requires ``row_pitch_tiles`` of at least
``width_tiles``, and the check above covers every such descriptor.

**Background cleaning must stop when the aperture is quiet.** The memory side
has no quiesce input. If it cleaned dirty slots at any time, a write burst could
start after the aperture reported quiesced. We clean ahead only while a fill is
in flight, and the quiesce assertion holds.

**A failed writeback keeps the data.** After a B with SLVERR the slot returns to
resident with its dirty bits, the command that started it reports failed, and
the slot is not cleaned in the background again. It can still be chosen as an
eviction victim when no clean victim exists, which retries the writeback, and a
clean retries it too.

**Cleaning waits for writers only.** A clean writes back while readers keep
their pins and while new reads hit, but the write context waits. Invalidate and
clean and invalidate wait for every pin. An invalidate of a tile that a stalled
reader pins therefore waits for that reader, and so does a write to that tile
(the deadlock property allows this one case).

**Maintenance holds the slot that it looks at.** A held slot takes no new pins,
and a held invalid slot is not allocated, so the tile that maintenance examined
is the tile that it acts on.

Left out
--------

* A tile of 2 blocks never has two runs of dirty blocks, so each writeback
  context has one burst at a time and order within one ID is not exercised.
* One fill credit per bank and one pin per context; pin counters and the
  per-context limit of 6 are not modelled.
* Same-cycle effects, for example two contexts missing in one cycle; the RTL
  allocates at most one slot per cycle.
* The maintenance configuration has no read context, so a clean that runs
  beside read pins, and an invalidate that waits for them, are not checked by
  the model. It also has no quiesce, read stall or fill error, and the port
  configuration has no maintenance.

Testbench cases
---------------

Each case is described at the ports of the top level.

1. Stalled reader on a failed fill: a read of tile T misses, memory answers the
   fill with SLVERR, and ``s_axi_rready`` stays low. A write to T must then see
   a new AR for T and complete with OKAY, while the read completes with SLVERR
   once ``s_axi_rready`` rises.
2. Invalidate: write T, clean nothing, invalidate T by descriptor, read T. The
   read returns the memory contents from before the write, and no AW for T
   appears.
3. Refill after writeback: make T dirty, evict it by misses, and read T at once
   while memory delays B by 64 cycles. The AR for T follows the last B of its
   writeback, and the read returns the written data.
4. Quiesce: leave dirty tiles resident, quiesce and wait for the done bit. No AW
   or AR appears until quiesce is released.
5. Writeback error: make T dirty, let memory answer its B with SLVERR, clean the
   descriptor. The done bit reports failure and the error register holds T. A
   second clean without the error writes the data to memory.
6. Shared buffer: two descriptors over one buffer, one of them a sub-rectangle
   of the other. A clean of the smaller descriptor writes back only its tiles,
   including tiles that were written through the other descriptor.
