Milkfish-TLA specification
==========================

Milkfish-TLA lets the display controller, the ISP and the CPUs read and write tiled surfaces as if they were linear. A client sees each surface through a 64 MiB linear window on a 512-bit AXI4 slave (the linear port), while the surface itself stays in memory as 4 KiB tiles. The aperture keeps up to 16 tiles resident in four bank partitions, fills a missing tile over a 256-bit AXI4 master (the memory port) and writes dirty blocks back. On resident tiles it returns one 64 B beat per cycle at a fixed latency of 10 cycles, and on a miss stream it fills one tile per 128 cycles. The chip carries two apertures on one register ring, one for the display and one for the camera.

The design is built in ASAP7 for a 1.0 GHz core clock as one top level, ``milkfish_tla``, holding four instances of one hardened partition, ``milkfish_bank``. Everything seen at the ports and registers is given in the Milkfish-TLA interface, and this document describes how the design delivers it.

Address mapping
---------------

Tile layout
~~~~~~~~~~~

A tile is 128 B wide and 32 rows tall. Inside a tile we write x for the byte in the row (0 to 127) and y for the row (0 to 31). Memory holds the tile as 64 blocks of 64 B, each block 32 B wide and two rows tall, in the bit-interleaved order of the Milkfish-TLA interface, section Memory port::

    tile offset = {y[4:2], x[6], y[1], x[5], y[0], x[4:0]}

Offset bits 11 to 5 number the 32 B memory beats, so one memory beat is one row of one block and a fill arrives in that order. Offset bits 11 to 6 number the blocks, and the directory keeps one dirty bit per block.

The linear side is decoded as in the Milkfish-TLA interface, section Address decode. Because the pitch is a power of two of at least 128 B, x and y are a mask and a shift of the offset, no division is needed, and a 64 B beat never straddles two rows.

Bank swizzle
~~~~~~~~~~~~

A linear beat covers 64 B of one row, and x[6] tells which half of the tile row it is. Its two 32 B halves go to two different banks. Inside a bank the word is chosen by the slot and the row.

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
   * - Bank
     - ``{x[6] ^ y[1], x[5]}``
   * - Sub-bank
     - ``y[0]``
   * - Word in the bank (9 bits)
     - ``{slot[3:0], y[4:0]}``
   * - Macro address (8 bits)
     - ``{slot[3:0], y[4:1]}``
   * - Lane, 64 bits wide, one macro in each sub-bank
     - ``x[4:3]``

Banks 0 and 2 hold every low half (x[5] = 0) and banks 1 and 3 every high half, so an aligned beat never meets itself in a bank. The two halves of a tile row use the pair {0, 1} or the pair {2, 3}, and the pair used by one half changes every second row with y[1]. A burst that walks along a row alternates x[6], so each bank sees one word every second cycle. Consecutive rows alternate sub-banks. Banks 0 and 1 are the north banks and 2 and 3 the south banks, so the row-extraction crossbar only chooses, for each half of the beat, between the north and the south bank of that half.

A fill walks the tile in memory order. Beats 2k and 2k+1 are the two rows of one block, so they go to the same bank and to different sub-banks, and the fill then moves on (beats 0 and 1 to bank 0, 2 and 3 to bank 1, 4 and 5 to bank 2, 6 and 7 to bank 3, 8 and 9 to bank 2, and so on). Each bank takes a quarter of the stream, 32 words or 1 KiB of every tile. With 16 slots that is 512 words or 16 KiB per bank, held in eight 256x64 macros.

Worked example
~~~~~~~~~~~~~~

Take a 1920 x 1080 surface at 4 bytes per pixel. A row is 7,680 B, so the linear pitch is the next power of two, 8 KiB (``pitch_log2`` 13). The surface is 7,680 / 128 = 60 tiles wide and 1080 / 32 rounded up, 34 tiles, tall. Rows 1080 to 1087 are padding in the last tile row. With the tiles packed (``row_pitch_tiles`` 60) the surface takes 2,040 tiles, just under 8 MiB. We place it at memory address 0x00_8000_0000 as descriptor 3, so ``base_tile`` is 0x80000 and ``limit_tile`` is 0x80000 + 2,040 = 0x807F8.

Now follow byte 4,072 of row 523 (the first byte of pixel 1018).

.. list-table::
   :header-rows: 1

   * - Step
     - Computation
     - Result
   * - Linear address
     - 3 x 2^26 + 523 x 8,192 + 4,072
     - 0x0C41_6FE8
   * - Descriptor and offset
     - ``addr[30:26]``, ``addr[25:0]``
     - 3, 0x41_6FE8
   * - Row and byte
     - offset >> 13, offset mod 8,192
     - y = 523, x = 4,072
   * - Tile column and row
     - x >> 7, y >> 5
     - tx = 31 (below 60), ty = 16 (below 34)
   * - Position inside the tile
     - x mod 128, y mod 32
     - x = 104 (0b110_1000), y = 11 (0b0_1011)
   * - Tile address
     - 0x80000 + 16 x 60 + 31
     - 0x803DF (below 0x807F8)
   * - Tile offset
     - {010, 1, 1, 1, 1, 01000}
     - 0x5E8, memory beat 47, block 23
   * - Memory address
     - 0x803DF x 4,096 + 0x5E8
     - 0x00_803D_F5E8
   * - Bank
     - {1 ^ 1, 1}
     - 1 (north)
   * - Sub-bank, lane, byte in the lane
     - y[0], x[4:3], x[2:0]
     - 1, 1, 0
   * - Word in the bank (tile in slot 5)
     - {5, 11}
     - 171 (0x0AB)
   * - Macro address
     - {5, y[4:1]}
     - 85 (0x55) in the lane 1 macro of sub-bank 1

The beat that holds this byte covers x = 4,032 to 4,095. Its low half lies in bank {1 ^ 1, 0} = 0 and its high half in bank 1. The beat before it (x[6] = 0) uses banks 2 and 3, and two rows further down (y[1] = 0) the pairs swap.

The same surface shows why the width and height checks are needed. The window row is 8,192 B but the surface row is 7,680 B, so byte 7,680 of row 523 gives tx = 60. Without the check, tile 16 x 60 + 60 would be the first tile of tile row 17, and the access would land in row 555. With the check it gets SLVERR and allocates nothing. Row 1,088 gives ty = 34 and is refused in the same way, while rows 1080 to 1087 are inside the surface.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Linear port
     - ``mf_front``
     - AXI4 slave for every INCR burst (1 to 256 beats, narrow or full width, inside one 4 KiB page), AR and AW acceptance, W buffer, R return buffer
   * - Tile-address generator
     - ``mf_front``
     - Reads the descriptor once per burst, walks its beats, computes tile address, bank and word, makes the checks
   * - Read and write contexts
     - ``mf_front``
     - Look up and pin the tiles of a burst ahead of its beats, issue beats to the banks, drop pins
   * - Row-extraction crossbar
     - ``mf_front``
     - Picks the north or south bank for each half of a beat, and routes bank read data to the R buffer or to the writeback path
   * - Tile directory
     - ``mf_memside``
     - 16 fully associative slots with tag, state, 64 dirty bits, pins and recency order
   * - Fill and writeback engines
     - ``mf_memside``
     - AXI4 master, 4 fills and up to 32 writeback bursts outstanding
   * - Maintenance
     - ``mf_memside``
     - Clean, invalidate and clean-and-invalidate of all tiles or of one descriptor's tiles, and the memory side of quiesce
   * - Memory port slices
     - ``mf_memport``
     - A register slice on each channel of the memory port, beside its pins on the south edge
   * - Register ring node and register block
     - ``mf_ring_regs``
     - Ring packets on ``ring_clk``, the crossing into ``core_clk``, the registers, the descriptor store and the descriptor valid bits
   * - Assembly bank
     - ``milkfish_bank``
     - Two sub-banks of four 256x64 macros, write-merge buffer, read-modify-write, hazard table, fill ordering

A descriptor is 138 bits held in three 32x46 1R1W macros, one word in each, as laid out in the Milkfish-TLA interface, section Descriptors. The valid bits are 32 flops of their own, so that a core reset can clear them, and ``mf_ring_regs`` returns the valid flop in place of word 0 bit 44 in the cycle after the read. The front and the register block share the descriptor read port. The front wins a cycle in which both ask, and a register read that has lost once takes the port in the next cycle, in which the address generator pops no burst that still has to read its descriptor. A register read therefore waits at most one cycle, and a stream of bursts loses one cycle to it.

Each burst reads its descriptor in the cycle after its AR or AW handshake, or as soon after it as the port is free. A burst that leaves its two-entry address queue in that cycle takes the fields straight from the macros, which is the hit pipeline below. A burst that waits in the queue, for a context's burst queue or behind an older entry, keeps the fields in its entry and leaves with them later, so a descriptor write after its handshake never reaches it. The read can come a cycle or two late when AR and AW are accepted together or the register block holds the port. A descriptor write therefore stays in the register block's execute state while an entry accepted before it is unread, and from the second cycle of that wait the front accepts no AR or AW. The queues hold four entries and the port reads one a cycle, so the write waits at most four cycles and never on the linear port. A register read of a descriptor and a maintenance operation by descriptor each read the port once, and an operation on all tiles reads no descriptor.

Each aperture is one node on the register ring and answers only requests whose node field equals its ``ring_node_id``. Without a node number the first aperture on the ring would consume every request, and the second could never be reached. Chip integration ties the two apertures to different numbers.

Hit pipeline
------------

The hit latency counts ``core_clk`` edges from the AR handshake to the first R handshake with ``s_axi_rready`` held high. It is exactly 10 cycles for every bank and for both halves of the beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that samples
     - Level
   * - 0
     - AR accepted into the burst register
     - top
   * - 1
     - Descriptor macros sample their read address
     - top
   * - 2
     - Offset split into x, y, tx and ty
     - top
   * - 3
     - Tile index multiply and base add, width and height checks
     - top
   * - 4
     - Directory compare and slot select, registered as the lookup answer with the pin and the slot state
     - top
   * - 5
     - Bank request (``rd_valid``), issued from the answer when the slot is resident
     - top
   * - 6
     - Bank input register
     - partition
   * - 7
     - Macro samples the address
     - partition
   * - 8
     - Bank output register, forwarded bytes merged
     - partition
   * - 9
     - North or south select into the R return buffer, R valid
     - top
   * - 10
     - First beat accepted
     - port

All partition ports are registered inside the partition, and the top registers both ends of the crossing, so the stage count cannot depend on where a bank sits. The far banks pay their wire delay inside the cycles from edge 5 to edge 6 and from edge 8 to edge 9, which carry no logic besides the north or south select. The round trip from the top's request register to the farthest bank and back spans edges 5 to 9, and flat timing must show it closed for bank 2 and bank 3.

The requirement allows 10 cycles, and the plan's spare cycle went to the directory. The 28-bit compare against 16 tags takes about 500 ps at SS on its own, and with the grant, the victim's state and the walk's issue decision behind it the single cycle failed by over 400 ps at placement. The registered answer also carries the slot state of the same edge. When a miss takes a resident victim, the slot reads as filling in the answer cycle, so the first beat waits for the fill and never reaches the victim's words.

Later beats of a burst on resident tiles follow one per cycle. The contexts look up a burst's tiles ahead of its beats, so a burst along a row, which changes tile every second beat, never waits for a lookup. A context can send a lookup in every cycle, because the run that waits for its answer sits in a register of its own while the next run asks. A denied lookup asks again two cycles later, and the runs behind it wait, so runs keep their order. A stream of single-beat bursts therefore also keeps one beat per cycle.

A read context reserves R return buffer entries for the first two beats of a run before it looks the run up. Later beats of a long run take entries one at a time, and a new run may reserve only when the pool holds its reservation as well as the entries still owed to the runs in front. The loop from the issue of a beat to the return of its entry is 6 cycles, so the R buffer has 8 entries: 6 for the loop and 2 for the next run's reservation, which lets a column walk of 64 beats run into the next burst without a gap.

Tile directory
--------------

The directory holds 16 slots. Each slot has a 28-bit tag (the tile address, bits 39 to 12 of the memory address), a state, 64 dirty bits, a pin count per context and a place in the recency order. Tiles are tagged by address and not by descriptor, so two descriptors that alias one surface share its tiles.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - A lookup of this tile
   * - invalid
     - The slot holds nothing
     - cannot match
   * - filling
     - A fill is in flight
     - pins the slot, and the beats wait until it is resident
   * - resident
     - All words of the tile are in the macros
     - pins the slot, and the beats issue. While the slot is being cleaned, only reads are let in.
   * - writing back
     - An eviction, or a clean and invalidate, is writing the dirty blocks to memory, until the last B
     - waits, and misses when the state ends

Lookups and pins
~~~~~~~~~~~~~~~~

The front has two contexts, one for reads and one for writes. Each presents one tile address a cycle, and the directory compares it with all 16 tags, selects the slot, pins or allocates it and registers the answer, which the context sees in the next cycle. A granted lookup pins the slot once for that context. Beats issue only while the slot reads resident, which a freshly allocated slot does not until its fill is in. The context drops the pin after the last beat that used it has been issued to the banks. A write context reports the dirty blocks of those beats no later than the unpin, because until the report the slot holds the only newest copy of the block with its dirty bit still clear, and only the pin keeps eviction and cleaning away. A 64 B beat along a row covers one half of each of two blocks (x[5] is a block bit), so the report carries two blocks a cycle that differ only in x[5], and the unpin goes in the same cycle as the last report of its run.

Each context holds at most 6 pins, counting a lookup that is still waiting for its answer. A context sends its next lookup only in the cycle in which the answer to the previous one arrives granted, and a denied lookup asks again before any later one, so runs are pinned in order and never twice. A read context pins a tile only when it has reserved R buffer space for the first beats of the run, and later beats of a long run take an entry as they issue. A read stalled on ``s_axi_rready`` can keep its pins, but never more than 6, so at most 12 of the 16 slots are pinned and the write context always finds slots that reads cannot hold. When both contexts want the last free slot, they are served in turn. The directory allocates at most one slot per cycle.

Allocation and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup that misses allocates a slot, pins it and starts the fill. It takes an invalid slot if there is one, and otherwise the least recently used slot that is resident, clean, unpinned and not being cleaned. A lookup or an allocation makes a slot the most recently used. When the only candidates are dirty, the least recently used of them is evicted. It goes to the writing-back state, becomes invalid at its last B, and the retried lookup can then take it. One eviction runs at a time. When every slot is pinned, filling or writing back, the lookup waits. Misses are write-allocate, so a write miss fills the tile first.

While a fill is in flight, the directory also cleans dirty slots ahead of need, the least recently used unpinned one first, so that later misses find clean victims. It starts no such clean while no fill is in flight, so an aperture that reports quiesced stays quiet on the memory port.

A lookup of a tile in the writing-back state waits until the last B and then misses, so the refill reads memory only after the writeback has landed. AXI does not order a read after a write, and an earlier end of the state could let the refill read stale data.

Fills and writebacks
--------------------

Fills
~~~~~

A fill reads the whole tile as one 128-beat burst from the tile's base address, with one of four ARIDs, one for each fill engine. Each R beat is one bank word, sent on that bank's fill port when the engine holds a fill credit for the bank. Every bank starts with ``FILL_DEPTH`` (4) fill credits, and the fill queue takes no beat while the bank of its next beat has none. The R slice then holds two more beats before ``m_axi_rready`` falls.

A bank returns a fill credit only after the word has been written into its macro, and the slot becomes resident only when all 128 credits of its fill have returned. Reads never look at fill words that still wait in a bank, so a tile marked resident while a fill word waited behind an earlier write to its word would return stale bytes. A bank writes its fill words in the order they arrive, so the engine can match each returning credit to the fill that spent it.

Writebacks
~~~~~~~~~~

A writeback writes only the dirty blocks. Each run of consecutive dirty blocks becomes one burst of up to 128 beats from the run's first block (``awlen`` twice the run length less one). The engine reads the words through the banks' read ports in cycles where the front does not read that bank, and the crossbar sends them to the writeback path.

There are two kinds. A clean leaves the slot resident and marks it as being cleaned. Reads keep their pins and new reads still hit, but the write context waits until the last B. An eviction, or a clean and invalidate, puts the slot in the writing-back state, which admits no access, and the slot becomes invalid at the last B. In both kinds the dirty bits are cleared at the last B when every burst succeeded, which is safe because no write can reach the slot in between.

Four writeback contexts each serve one slot on an AWID of their own. Up to 32 bursts are outstanding in all, and one context may use every one of them. B responses are counted per ID, and because the B responses of one ID return in order, a context has had the last B of its slot when it has issued every burst and its count falls to zero.

Memory port slices
~~~~~~~~~~~~~~~~~~

Each of the five channels of the memory port passes a register slice (``mf_axi_slice``, all five in ``mf_memport``), which is placed in the strip along the south edge beside the port's pins. A slice is a two-entry skid buffer. Its valid, its payload and the ready that it returns all come from flops. The ready from the far side only selects the output register's load and sets the valid flops, and the second entry takes the transfer that arrives in the cycle in which the output stalls. A slice passes one transfer per cycle for as long as the far side is ready, and no path runs through it from one side to the other without a flop. Its valid and ready flops are cleared by the core reset, so the port stays quiet during a reset and in the cycle after it, as the interface requires.

We added the slices after the RTL freeze because of the sign-off of run top_route_4. Every register of the fill and writeback engines sat in the band, 250 to 290 um from the pins, and the 550 ps budget leaves 420 ps inside the die, of which the crossing alone took about 100 ps of wire. Setup missed by 117.0 ps from ``m_axi_rdata`` to the fill queue and by 106.4 ps to ``m_axi_wdata``, whose register enable had ``m_axi_wready`` eight cells deep. With the slices, an input pin reaches only the slice's own flops and the select of their load, an output pin is driven from a flop through its port buffer in the strip, and the crossing to the band runs from flop to flop in a whole cycle.

Each slice costs one cycle in its direction. An AR or an AW reaches memory one cycle later, and so does every W beat. R beats and B responses reach the engines one cycle later. A fill or a writeback therefore ends two cycles later than it would without the slices. Nothing else changes for the engines, which count beats and B responses as before. An engine reports idle only after the last beat or B of its transfers has passed its slice, so the aperture never reports quiesced while a slice holds a transfer.

Rates
~~~~~

The memory port moves one 32 B beat per cycle, so a tile of 128 beats takes 128 cycles on the R channel, which sets the fill rate. We assume a memory that answers a read burst within 64 cycles of its AR and then sends its 128 beats on consecutive cycles, and returns the B of a write burst within 64 cycles of its last W beat. A fill then completes within about 64 + 128 = 192 cycles, so two fills in flight already keep the R channel busy and four leave room for bank back-pressure. The two cycles of the slices fall inside that room, and the slices carry a beat a cycle, so the rate holds with them. A memory that interleaves the beats of the four fills beat by beat is slower. The four fills then end together, and the next four wait out the latency with the R channel idle, so a tile takes about 135 cycles with alternately dirty victims and about 140 with fully dirty ones.

Dirty victims go back on the W channel, which runs beside the R channel, and the cleaning ahead of need takes them off the path of the miss. A fully dirty victim is one 128-beat burst and takes 128 cycles of W. A victim with every second block dirty is 32 bursts of 2 beats, 64 beats of W. With 32 bursts outstanding all of them leave before the first B returns, and the last B arrives about 64 + 64 = 128 cycles after the first AW. With only 4 bursts outstanding the same victim would take 8 round trips of about 66 cycles, over 500 cycles, and the fill rate would fall to a quarter. The workload run measures the fill rate with fully dirty victims, and the evict run measures it with alternate blocks dirty. Both must hold 128 cycles per tile.

Memory errors
~~~~~~~~~~~~~

A fill beat with an SLVERR or DECERR response fails the fill. The engine still takes every beat of the burst, and the slot never becomes resident. The engine reports the failing beat to the directory as the beat enters its queue, and the slot stops matching lookups at once, so a new access to the tile misses and fills another slot (the Milkfish-TLA interface, section Memory port, gives the first cycle). Every access that pinned the failed slot before that completes with SLVERR (read beats with undefined data, write beats dropped, B with SLVERR). The slot becomes invalid when its last pin has dropped and every fill word already sent to a bank has returned its credit. The ``fill_error`` status bit is set and ``FILL_ERROR_TILE`` records the tile. A failed slot must stop matching because a reader stalled on ``s_axi_rready`` may keep its pin for a long time, and a writer of the same tile would otherwise wait behind it.

A writeback burst with an error response sets ``wb_error``, records the tile in ``WB_ERROR_TILE`` and makes the maintenance operation that started it report ``maint_failed``. The slot keeps its data and returns to resident with its dirty bits still set, after an eviction too, and it is not cleaned ahead of need again. A later clean, or an eviction when no clean victim exists, tries the writeback again. The last B still ends the writeback, so an error never stalls the directory.

Bank partition
--------------

A partition is one assembly bank of two sub-banks, each of four 256x64 single-port macros, one per lane. Its ports are below, and all of them are registered inside the partition.

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs
     - Outputs
     - Rule
   * - Read
     - ``rd_valid``, ``rd_addr[8:0]``
     - ``rd_data[255:0]``, ``rd_data_valid``
     - Data leaves exactly 3 cycles after ``rd_valid`` was high at the pins. A read is never refused.
   * - Write
     - ``wr_valid``, ``wr_addr[8:0]``, ``wr_data[255:0]``, ``wr_strb[31:0]``
     - ``wr_credit``
     - The top sends a write only with a credit. It starts with ``WMB_DEPTH`` credits. ``wr_credit`` pulses once for each entry freed and once for each write merged into an open entry, at most once per cycle, the first of them in the cycle after the entry is freed or the write merged. A write with no strobe set is never sent.
   * - Fill
     - ``fill_valid``, ``fill_addr[8:0]``, ``fill_data[255:0]``
     - ``fill_credit``
     - ``FILL_DEPTH`` credits. ``fill_credit`` pulses once for each fill word written into a macro.
   * - Control
     - ``core_clk``, ``rst_n``
     - ``bank_hold``
     - ``rst_n`` is already synchronized. ``bank_hold`` is a one-cycle pulse.
   * - Test
     - ``scan_en``, ``scan_in[1:0]``
     - ``scan_out[1:0]``
     - Chains are stitched after placement, so the RTL ties ``scan_out`` low.

Reads always win their sub-bank, so their latency is fixed. A read returns the newest bytes of its word, including bytes that are still in the write-merge buffer, which the output register merges over the macro data. Reads are not forwarded from the fill queue, because the top issues no access to a tile until every fill word of it is in the macros.

The write-merge buffer has ``WMB_DEPTH`` entries, each a 32-byte word with a byte mask. A write to a word that has an open entry merges into it, unless that entry is written to the macro in the same cycle. A full word is written as it stands. A partial word is completed by read-modify-write, because the macros have no write mask. The entry reads the word in a free cycle of its sub-bank, merges its bytes over it and writes the result in a later free cycle. During that time it stays in the buffer marked closed, and a new write to the word takes a new entry, which waits until the closed one has been written. A word therefore has at most one open and one closed entry, and the closed one is older. The hazard table holds the addresses, age order and same-word bits of the entries, no data, and keeps accesses to one word in arrival order.

Fill words wait in a queue of ``FILL_DEPTH`` entries and are written in arrival order. The fill at the head of the queue waits while any write-merge entry holds its word. Waiting only for partial words is not enough, because a full word still waiting for a free sub-bank cycle, or two partial writes merged into a full word, would land after the fill and overwrite it. On each sub-bank the oldest entry drains first, and drains and fills take turns.

When accesses to one word meet in one cycle at the pins, a read is ordered before a write, so it returns the word without that write, and a write is ordered before a fill, so the word ends as the fill data.

When a fill or a drain has lost 4 cycles in a row to reads, the bank pulses ``bank_hold`` once, and not again until that sub-bank grants a drain or a fill. Within 3 cycles of seeing the pulse the top leaves one cycle without a read to that bank. The top blocks reads in the cycle that the pulse arrives, so the gap reaches the bank's pins in the next cycle and its input register one cycle later. A waiting drain or fill therefore gets its cycle after 4 lost cycles and 2 of reaction, and the pulses of one bank are at least 7 cycles apart. Each pulse costs a read stream one beat, and a concurrent fill still completes within 160 cycles. A partial write needs two such gaps, one for its read and one for its write, and reaches the macro within 28 cycles of entering the buffer. That loss is contention and lies outside the hit latency and rate targets.

Write-merge depth
~~~~~~~~~~~~~~~~~

The write credit loop has six registers: the top's ``bank_wr_valid``, the partition's input register, the entry's valid bit, the drain candidate register, ``wr_credit`` in the partition, and the top's credit count. The partition puts a freed entry's credit on ``wr_credit`` in the next cycle, and only a second credit freed in the same cycle waits in the ``owed`` count. The top counts ``wr_credit`` straight from the partition's pin, with no register of its own. An entry used in one cycle can therefore take a new word 6 cycles later at the earliest, and one that holds a partial word for its read and merge 8 cycles later. A bank receives at most one word per cycle, so six entries carry a stream of full words to one bank at that rate. ``WMB_DEPTH`` is therefore 6, the most that the requirement allows, and a stream of full-word writes on resident tiles never waits for a credit while no read takes its sub-banks. A partial word also needs two cycles of its sub-bank, so a stream with partial words keeps that rate only under the condition that the Milkfish-TLA interface gives (section Hit latency and throughput).

Maintenance and quiesce
-----------------------

A MAINT write starts one operation, as defined in the Milkfish-TLA interface, section Maintenance. The engine visits the 16 slots in order, one at a time. For an operation on all tiles every slot that is not invalid is selected. For an operation on one descriptor the slot is tested by address. With ``off = tag - base_tile`` modulo 2^28, a serial divider gives ``q = off / row_pitch_tiles`` and ``r = off mod row_pitch_tiles`` one quotient bit every two cycles, and the slot is selected when ``q < height_tiles`` and ``r < width_tiles``. A test takes about 60 cycles, about 1,000 cycles for all 16 slots, which is small beside the writebacks that follow. The divider picks exactly the tiles that accesses through the descriptor can reach only when ``row_pitch_tiles`` is at least ``width_tiles``, so software must set up descriptors that way. With a smaller pitch the tile rows overlap, and a tile at the end of one row is missed (base 0, pitch 1, width 2 and height 1 reach tiles 0 and 1, and the divider selects tile 0 only). A pitch of zero selects no tile.

While the engine looks at a selected slot it holds it, so the slot takes no new pin and, if invalid, is not allocated, and the tile that was tested is the tile that is acted on. The slot is acted on once it is neither filling nor writing back nor being cleaned. A clean waits only for the write context's pin, and readers keep theirs. It writes the dirty blocks back and leaves the slot resident and clean. An invalidate and a clean and invalidate wait for every pin. An invalidate drops the slot at once, dirty data included, so later reads see memory. A clean and invalidate writes back and then drops it. A waiting invalidate can therefore wait for a reader stalled on ``s_axi_rready``. ``maint_done`` is set when the last selected slot has been acted on and every writeback of the operation has had its last B, with ``maint_failed`` if any of them got an error response. In the running example a clean of descriptor 3 selects a slot tagged 0x803DF, because off = 991 gives q = 16 and r = 31.

Quiesce stops the front from accepting AR and AW. The front reports idle when no accepted burst is in progress, the memory side reports idle when no memory transfer is outstanding or queued, and ``quiesced`` reads 1 when both hold while ``quiesce`` is set. Quiesce does not clean, so software that needs a surface in memory cleans it first.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Reaches
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - Top logic, descriptor macros, all four partitions
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring node and the ring side of the crossing

Both clocks enter on the west edge and are asynchronous to each other. A ring access crosses into the core by a four-phase request and acknowledge. The request passes three ``mf_sync`` stages into ``core_clk`` and the acknowledge two into ``ring_clk``, because a stage at 1 GHz gives far less resolution time than one at 100 MHz. Address and data are registered before the request rises and held until the acknowledge falls, so the data paths of the crossing only need to arrive within one ``core_clk`` period. The constraints give them that as a datapath-only maximum delay and not as a false path.

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each passes a two-stage ``mf_reset_sync`` in its own domain, and ``core_rst_n`` passes a third into ``ring_clk`` so that the ring node knows when the core is in reset. Every flop outside the reset synchronizers has a synchronous reset on ``rst_n``, because the ASAP7 scan flops have no asynchronous one.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Core domain and partitions
     - Ring domain
   * - Core reset
     - Directory, descriptor valid bits, control and status registers and every buffer cleared. Every AXI valid and ready is low until the cycle after the synchronized reset ends. Outstanding transfers on both AXI ports are abandoned. Descriptor macro contents are kept.
     - Keeps forwarding packets. A request waiting for the core, or arriving during the core reset, gets an error response.
   * - Ring reset
     - Keeps serving both AXI ports. A request that has already crossed completes without a response.
     - The held packet and any packet arriving during reset are dropped, and ``ring_out_valid`` is low during reset. The node starts a new crossing only after the core's acknowledge has fallen.

A reset cannot finish an AXI transfer, so software quiesces the aperture before a core reset, or the connected AXI ports are reset with it.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. Clock gates are ASAP7 ICG cells behind ``mf_clock_gate``, with the test enable on ``scan_en``. The shift constraints hold ``scan_en`` at 1 on the scan flops rather than on the port, so that the registers behind the clock gates are timed in shift as well. Each partition has two scan chains. The top has nine. Chain c from 0 to 7 runs through one eighth of the top's core flops and then through chain c mod 2 of partition c / 2 (rounded down), and chain 8 holds the ring domain, so that no chain crosses between the two clocks.

Floorplan
---------

Partition
~~~~~~~~~

In its own orientation a partition has its pins on the north edge and its eight macros in two groups of four, one at each south corner, with the lane logic between the groups and in a band along the north edge. The outline follows from the area. At 52% utilization, counting macros and cells against the core, the core takes (8 x 702.2 + 2,654) / 0.52 = 15,906 um2 for the 2,654 um2 of cells that synthesis gives, and the die with its margins about 16,050 um2.

A macro is 16.72 x 42 um and has all its pins on M4 along one long side, and its obstruction covers M1 to M4. Over a macro only M5 is free, which runs north to south, so a net can cross a macro only north to south, and every east-west run must go around it. A group is two columns of two macros. In the west group every macro is mirrored (MY) so its pins face east, and in the east group none is, so its pins face west. The inner column's pins face the logic directly. The outer column's pins face a channel of about 7.2 um between the two columns, and those nets leave the channel at its ends and turn towards the logic below the lower macro (a 4 um lift off the south edge), through the 10 um gap between the two rows and above the upper macro. No rows are placed over a group, so these runs have M2 and M4 to themselves. Lane 1 and lane 2 take the lower rows, lanes 0 and 3 the upper rows, and sub-bank 1 of each lane is the inner macro.

The band along the north edge is what makes the partition routable on M1 to M5. The 841 pins and the port registers behind them need east-west tracks that the narrow space between the groups does not have. In trial global routes with the same cells (``runs/bank_outline.rst``) the overflow fell from 24,126 with each lane's two macros facing one shared channel, to 5,538 with all pins facing the logic, and then to 499 with a 34 um band. The core is therefore 4 + 2 x 42 + 10 + 34 = 132 um tall, and the width that gives 52% is 120.5 um. The die is 120.58 x 133.11 um, an aspect of 1.10.

Each lane's data pins (``rd_data``, ``wr_data``, ``fill_data`` and ``wr_strb`` of the lane, 200 pins) take a quarter of a 100 um span about the middle of the north edge, lanes in order from the west. The 41 control, clock and test pins sit at the east end. Pins use M3, which is about 29% of its tracks in the data span. The plan put them on M3 and M5, but the east partitions are mirrored at the top, and no placement of a mirrored partition keeps pins on both layers on the top's tracks. Signals and supplies stay on M1 to M5.

Top
~~~

The top's own logic has a band along the north edge, and the four partitions form a two-by-two array below it with plain 10 um channels between them, within the 12 um limit. Below the array a strip along the south edge holds the memory port's register slices beside the port's pins. The outline is two partitions and a channel wide, and the strip, two partitions, a channel and the band tall, with margins of under 1 um. The band holds the top's cells at 35% beside the descriptor macros and the keep-out, which leaves room for the repeaters, hold cells and clock buffers that repair adds, and is never lower than the keep-out plus 2 um. With the partition of 120.58 x 133.11 um, the 9,000 um2 of the top's synthesized cells and a strip of 10.8 um, the top is 252.0 x 395.3 um with a band 107.2 um tall (run top_route_7).

.. list-table::
   :header-rows: 1

   * - Instance
     - Bank
     - Place
     - Orientation
     - Pin edge faces
   * - ``u_bank0``
     - 0
     - north-west, against the band
     - R0
     - north, the band
   * - ``u_bank1``
     - 1
     - north-east, against the band
     - MY
     - north, the band
   * - ``u_bank2``
     - 2
     - south-west
     - R0
     - north, the row channel
   * - ``u_bank3``
     - 3
     - south-east
     - MY
     - north, the row channel

Banks 0 and 2 hold the low half of every beat and sit on the west, banks 1 and 3 the high half on the east. Bank 2 has the orientation of bank 0 and bank 3 that of bank 1, so each lane's pins in the south row line up with the same lane in the north row. Each lane's north or south select, R buffer slice, W buffer slice and port registers sit in the band directly above its column, with the linear port's data pins above them. No data bus crosses the die except the fill bus, the writeback path and the memory port. The mirrored east banks put all four groups of control pins near the centre line, where the address generator and directory sit. The descriptor macros, the ring node and the ring clock's reset synchronizers sit at the west end of the band. The core reset's synchronizer sits at the foot of the band above the column channel, between the linear port's valids and readies at the north edge and the memory port's at the south edge, which its output gates. The three descriptor macros stand 21.6 um apart, about one bump pitch and exactly two M7 strap pitches, because sign-off draws 5.9 mW from each and, 4 um apart, they set the top's worst drop.

Banks 2 and 3 are the far banks. Their pins face the row channel, where their signals climb to M6 and M7 and run north over banks 0 and 1, about 143 um (a partition height and the channel), to the band. A partition's 841 signals take about 56% of the 1,500 M7 tracks over the partition above, before the power straps. The row channel also holds power, the clock trunk and repeaters, and is the densest place on the die, so it is judged at the first global route of the top.

The 30 x 30 um keep-out at the north-east corner lies inside the band and clears bank 1 by about 6 um, so the array stays symmetric and no partition moves for it. It is a placement blockage, a routing blockage on M1 to M5 and a pin exclusion, so no cell, macro, pin or signal route below M6 enters it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layers
     - Count
   * - Linear port ``s_axi_``
     - North, M5 and M7, west of the keep-out
     - 1,218, about 12% of the tracks on 284 um
   * - Memory port ``m_axi_``
     - South, M7, below banks 2 and 3
     - 624, about 13% of the M7 tracks
   * - ``core_clk``, ``core_rst_n``, register ring, ``ring_node_id``, test
     - West
     - 45

The memory port's pins end at its register slices in the south strip, so the 420 ps that its budget leaves inside the die hold only a short wire and the slices' load selects. From the slices to the band the port's signals cross all four partitions on M7, about 280 um, from flop to flop in a whole cycle.

Power grid and IR drop
----------------------

A partition has M1 and M2 rails under its cells and M5 straps, which cross the macros' M4 supply pins and are the partition's supply pins. The top has M1 and M2 rails in the band, M5 straps, M6 and M7 straps that land on the partitions' M5 straps, and an M8 and M9 mesh fed at the bump sites, which are named to sign-off as the supply sources.

The limit is 3% static IR drop per rail, and the drops of the two levels add because a partition's supply pins sit at the end of the top's grid. We give 1.0% to the partition, measured from its M5 straps, and 2.0% to the top, from the bumps to those straps and to the band's cells. The partition's current travels a short way over thin layers, while the top carries the current of all four partitions and its own across the die. At full activity each 256x64 macro takes 1.5 mW and each 32x46 macro 0.4 mW, so a partition's macros draw 12 mW and all 35 macros 49.2 mW. Cell power comes from the activity of the workload run and is left to the run records.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (max)
   * - Linear port ``s_axi_``
     - ``core_clk``
     - 400 ps
   * - Memory port ``m_axi_``
     - ``core_clk``
     - 550 ps
   * - Register ring ``ring_``
     - ``ring_clk``
     - 5 ns
   * - Partition ports
     - ``core_clk``
     - 550 ps, min 0, from the mean clock arrival at the partition's registers

The core clock is 1.0 ns at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps. The macros have a typical view only, so they get a 10% derate.

One set of partition budgets holds in all four placements because it is derived from the far banks. Their crossing is about 120 um on M6 and M7. With the PDK's layer RC that is about 1.4 kohm and 21 fF, about 15 ps of wire and about 60 ps for the buffer that drives it at SS. Into a partition, the top's register adds about 70 ps of clock to output, so the outside path is about 145 ps against its 550 ps, and the partition has 970 - 550 = 420 ps for about 50 ps from pin to register. Out of a partition, the output register and its pin take about 100 ps against 420 ps, and the outside path of wire, north or south select and R buffer write is about 200 ps against 550 ps. Both sides keep more than 300 ps, and the near banks have less wire, so no placement needs a budget of its own. Flat timing with extracted parasitics checks the real paths across both levels.

Flat timing of run ``top_route_12`` (final database made by its timing ECO, partition of bank_route_7, func mode at SS) measured the budgets as follows. "Outside" runs from the mean clock arrival at the partition's registers to the first pin inside (inputs), or from the last pin inside to the capture (outputs); "inside" is the partition's part.

.. list-table::
   :header-rows: 1

   * - Instance
     - Worst input: port, slack, outside, inside
     - Worst output: port, slack, outside, inside
   * - ``u_bank0``
     - ``wr_data[255]``, +16.4 ps, 723.7 ps, 229.9 ps
     - ``rd_data[89]``, +162.2 ps, 496.0 ps, 311.8 ps
   * - ``u_bank1``
     - ``fill_data[1]``, -36.1 ps, 792.2 ps, 213.9 ps
     - ``scan_out[0]``, +163.7 ps, 521.7 ps, 284.6 ps
   * - ``u_bank2``
     - ``fill_data[184]``, -47.6 ps, 851.0 ps, 166.5 ps
     - ``rd_data[140]``, +23.4 ps, 703.5 ps, 243.2 ps
   * - ``u_bank3``
     - ``fill_data[2]``, -85.6 ps, 787.0 ps, 268.6 ps
     - ``scan_out[0]``, +16.5 ps, 709.9 ps, 243.5 ps

The inside parts stay within 420 ps in all four placements, but every input's outside part runs over its 550 ps, in the near banks too, and the far banks' outputs do. The derivation above assumed about 145 ps outside; the routed top takes 720 to 850 ps. On run ``top_route_9`` the nets into the partitions reached their pins over M2 and M3 along the channels, with up to 510 ps of slew at the pin; from run ``top_route_12`` the far partitions' signals cross the near ones on M7 between a buffer pair, and the outside part of the fill data is still 787 to 851 ps: the fill queue's two select registers drive every fill data mux of the four partitions through a tree of about nine buffers, and each mux's output crosses the band and the die to its partition through six or more repeaters. So the budgets do not hold in the routed top; the fix belongs to the fill path's structure or to the budget of the fill inputs, not to one instance's budget. The read round trip from the top's bank request register to ``u_bank3`` and back takes 1,239.4 ps on its request and return legs together at SS, with 452.7 ps of slack on the request leg and 87.9 ps on the return (top_route_9: 1,302.8 ps). At FF the round trip's legs keep 23.7 ps or more of hold; the worst hold of the run, -20.6 ps, is inside the top, on the registers whose clock the run's ECO changed (``runs/top_route_12.rst``).

Threshold voltages
------------------

Synthesis maps to the LVT library, and timing repair may use SLVT where a path needs it. SLVT is limited to 35% of the cells, counted at each level and for the whole design, because of its leakage. LVT is unrestricted.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Limit
   * - Cells per partition (``WMB_DEPTH`` 6)
     - 25,500 after synthesis (21,000 planned at depth 4)
     - 42,000
   * - Cells of the top's own
     - 54,000 (first estimate 18,000)
     - 108,000
   * - Cells in all
     - about 138,000 (first estimate 102,000)
     -
   * - 256x64 macros
     - 8 per partition, 32 in all
     -
   * - 32x46 macros
     - 3 at the top
     -

The first estimate of the top's own logic was 18,000 cells. Trial synthesis (run top_place_4) counted 53,996 logic cells with 15,505 flops, and the planned size is corrected to 54,000 from that count, neither padded nor cut. Most of the flops hold 512-bit and 256-bit data. The R buffer keeps 8 beats of 521 bits (4,168 flops), the W buffer 5 beats of data and strobes (2,880), and the writeback W buffer 7 memory words (1,792). The port registers of the linear port and the memory port, the fill queue and the bank data registers add about 4,000, and the directory's 16 slots with tags, dirty and valid bits per block and their pins about 1,600. Each flop brings two to three cells of multiplexing, enables and scan, which gives the 54,000. The limit of 108,000 is twice that size. The register slices of the memory port, added after the RTL freeze, hold 1,201 flops, and synthesis then counts 60,243 cells of the top's own against 54,807 without them. The band is sized from the placed area rather than the count (a height of 36 um along the north edge, with the keep-out and the descriptor macros), and the measured figures are in the run records.

The main margins are these. The hit latency is 10 cycles, exactly the requirement, because the spare cycle went to the directory compare. The fill rate is one tile per 128 cycles against a memory port that can carry no more. Each channel between macros uses about 56% of its track ends. The pins use 11% to 13% of their tracks on every edge. The partition port budgets keep more than 300 ps on each side.

Protocol models
---------------

The two protocols that the design must get right are checked with Murphi models before their RTL, at the smallest size at which requests collide. The Directory and memory port model covers slots, pins, fills, writebacks, maintenance, quiesce and the memory port at message level, and checks ownership, data, order, membership and deadlock. The Bank pipeline model covers one partition cycle by cycle with its write-merge buffer, read-modify-write, hazard table, fill queue, forwarding, credits and ``bank_hold``, and checks read data, order, credits and starvation. Each document gives the sizes, what the cut leaves out, the run times and the cases that the testbench takes from its counterexamples.

These rules in the sections above were settled by the models:

- a fill waits for every earlier write to its word, not only for partial ones,
- a partial write under a saturating read stream reaches the macro within 28 cycles,
- a slot whose fill failed stops matching lookups at the failing beat,
- a failed writeback keeps its dirty data,
- a clean lets readers in and holds writers back,
- maintenance holds the slot that it tests,
- ``row_pitch_tiles`` must be at least ``width_tiles``,
- cleaning ahead of need runs only while a fill is in flight.

Measured figures
----------------

The workload run of the testbench prints these lines, which the top's limits hold as goals. The copy run prints ``write_stream_single_beats_per_cycle`` and the rates of its other write streams as well, which it checks against the write credit rule of the Milkfish-TLA interface (section Hit latency and throughput).

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Goal
   * - ``FIGURE hit_beats N``
     - R beats accepted in the sustained hit window
     - hit_beats / hit_cycles at least 1.0
   * - ``FIGURE hit_cycles N``
     - Cycles in that window, from its first beat to its last
     -
   * - ``FIGURE hit_latency_min_cycles N``
     - Least hit latency over uncontended reads to each bank and half
     - equal to the greatest
   * - ``FIGURE hit_latency_max_cycles N``
     - Greatest such latency
     - at most 10, and 10 by design
   * - ``FIGURE fill_cycles_per_tile N``
     - Steady-state cycles between tile fill completions on a miss stream whose victims are fully dirty
     - at most 128
   * - ``FIGURE write_stream_rows_beats_per_cycle R``
     - W beats per cycle over back-to-back 16-beat full-strobe writes of whole rows
     - 1.000
