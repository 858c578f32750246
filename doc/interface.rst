Milkfish-TLA interface
======================

Milkfish-TLA presents tiled surfaces in memory as linear windows. A client reads and writes a window through the linear port, and the aperture keeps up to 16 tiles of 4 KiB resident, fills missing tiles over the memory port and writes dirty data back. Software sets up the surfaces and runs maintenance through the register ring. This document gives what is seen at the ports and registers, fully enough to verify the design from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz in function, 100 MHz in scan shift. Clocks both AXI ports and the bank partitions.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous. Synchronized inside by two ``core_clk`` stages.
   * - ``ring_clk``
     - in
     - Register ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous. Synchronized inside by two ``ring_clk`` stages.

Each domain can be reset alone.

A core reset clears the tile directory, the descriptor valid bits, the control and status registers and every buffer. While the synchronized core reset is asserted, and in the cycle in which it ends, every ``valid`` and ``ready`` output of both AXI ports is low. The first transfer can be accepted in the cycle after that. A reset cannot finish an AXI transfer, so transfers outstanding on either AXI port when the core reset asserts are abandoned and never answered. Software must quiesce the aperture before a core reset, or reset the connected AXI ports with it. During a core reset the ring node keeps forwarding packets. A request to this node arrives with its last byte and then waits for the core until the core's answer has crossed back to the node. It is answered with an error response, and never with an OKAY carrying cleared data, when ``core_rst_n`` falls while it waits, or when its last byte arrives while ``core_rst_n`` is low or at the first or second rising ``ring_clk`` edge after ``core_rst_n`` rises. The node sees the core reset through two ``ring_clk`` synchronizer stages of its own, so a last byte at the third edge may get either response, and from the fourth edge on the request is served. A read then returns the values as the reset left them. Descriptor fields other than the valid bits keep their values across a core reset, but they are unusable until software sets the valid bit again.

A ring reset drops the packet that the ring node holds, and ``ring_out_valid`` is low while the synchronized ring reset is asserted. A request that has already crossed into the core completes there, but its response is not sent. The core keeps serving both AXI ports through a ring reset.

Linear port
-----------

The linear port is an AXI4 slave with 512-bit data on the ``s_axi_`` prefix. It has the channels AW (``awid[5:0]``, ``awaddr[31:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``), W (``wdata[511:0]``, ``wstrb[63:0]``, ``wlast``), B (``bid[5:0]``, ``bresp[1:0]``), AR (``arid``, ``araddr``, ``arlen``, ``arsize``, ``arburst`` as on AW) and R (``rid``, ``rdata[511:0]``, ``rresp[1:0]``, ``rlast``), each with ``valid`` and ``ready``. Signals of AXI4 that are not listed are not present, and the port behaves as if ``lock``, ``cache``, ``prot`` and ``qos`` were zero.

Address decode
~~~~~~~~~~~~~~

An address selects descriptor ``d = addr[30:26]``, so each surface has a fixed 64 MiB window, and the offset ``o = addr[25:0]`` inside it. With the descriptor's ``pitch_log2`` of p, the surface row is ``y = o >> p`` and the byte in the row is ``x = o mod 2^p``. The tile column is ``tx = x >> 7`` and the tile row is ``ty = y >> 5``, and the tile address (bits 39 to 12 of the memory address) is ``base_tile + ty * row_pitch_tiles + tx``, modulo 2^28.

A beat is served only when all of the following hold. Otherwise it gets the response of the first row that fails, and never allocates a tile.

.. list-table::
   :header-rows: 1

   * - Condition
     - Response otherwise
   * - ``addr[31]`` is 0
     - DECERR
   * - The descriptor is valid
     - DECERR
   * - ``pitch_log2`` is from 7 to 26
     - SLVERR
   * - ``read_enable`` for a read, ``write_enable`` for a write
     - SLVERR
   * - ``tx < width_tiles`` and ``ty < height_tiles``
     - SLVERR
   * - The tile address is below ``limit_tile``
     - SLVERR
   * - The burst type is INCR
     - SLVERR

The checks are made for each beat, so one burst can get OKAY on some beats and SLVERR on others. A write's B response carries the worst response of its beats (DECERR over SLVERR over OKAY). A write beat that fails a check writes nothing.

Bursts
~~~~~~

Every AXI4 INCR burst is served: 1 to 256 beats, any ``size`` up to 64 bytes, aligned or not, that does not cross a 4 KiB boundary. FIXED and WRAP bursts move no data and are answered with SLVERR on every beat, or DECERR where an earlier row of the table in Address decode fails. Strobes are honoured per byte. Read data of a narrow beat is returned in its byte lanes of ``rdata``, and the other lanes hold undefined values. While ``rvalid`` is low, ``rid``, ``rdata``, ``rresp`` and ``rlast`` keep the values of the last R beat. After a core reset ``rresp`` and ``rlast`` are 0, and ``rid`` and ``rdata`` are undefined until the first beat.

All read bursts complete in the order in which they were accepted, and so do all write bursts. Bursts with the same ID therefore complete in order, as AXI requires. The port accepts a write burst's W beats only after its AW handshake.

A B response means that the write is visible to every access that is accepted through the linear port afterwards. It does not mean that the data is in memory. A surface is made visible in memory by a clean of its descriptor (see Maintenance).

Hit latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hit latency counts ``core_clk`` rising edges from the edge of the AR handshake to the edge of the first R handshake, with ``s_axi_rready`` held high. For a read whose first tile is resident and that meets no earlier burst, no maintenance, no bank hold and no fill in its banks, the latency is exactly 10 cycles, for every bank and both halves of the beat. Beats of a burst on resident tiles then follow one per cycle, and a stream of such bursts keeps one 64 B beat per cycle. A stream loses one cycle to each register access that reads a descriptor (a read of a descriptor register, or a MAINT write that starts an operation by descriptor). A write burst on resident tiles accepts one W beat per cycle with any strobes. A stream of full-strobe write bursts with no reads beside it keeps one W beat per cycle whatever banks it reaches, because each bank has six write-merge entries and an entry comes back 6 cycles after a full word used it. A partial word takes two cycles of its single-port sub-bank, a read and, two cycles later, the write, and its entry comes back 8 cycles after use. A stream of writes with partial words therefore keeps one W beat per cycle while no bank receives more than six words in eight cycles, no sub-bank more than three macro accesses in four cycles (a partial word counts two), and no word is written again within three cycles of its last write. Beyond that the W channel can wait for a credit.

When a tile is missing, its beats wait for the fill, and beats of other resident tiles in later bursts still wait behind them, since bursts complete in order.

Memory port
-----------

The memory port is an AXI4 master with 256-bit data on the ``m_axi_`` prefix, 2-bit IDs and 40-bit addresses.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
     - Fixed values without a port
   * - AR
     - ``arid[1:0]``, ``araddr[39:0]``, ``arvalid``, ``arready``
     - length 128 beats, size 32 bytes, INCR
   * - R
     - ``rid[1:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
     -
   * - AW
     - ``awid[1:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awvalid``, ``awready``
     - size 32 bytes, INCR
   * - W
     - ``wdata[255:0]``, ``wlast``, ``wvalid``, ``wready``
     - every strobe set
   * - B
     - ``bid[1:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
     -

A tile is stored in memory in bit-interleaved order. Inside the tile, the byte at ``(x, y)`` (``x`` from 0 to 127, ``y`` from 0 to 31) is at offset ``{y[4:2], x[6], y[1], x[5], y[0], x[4:0]}``. A fill reads the whole tile as one burst of 128 beats from the tile's base address, with ``araddr[11:0]`` zero. At most 4 fills are outstanding, one for each ARID. Read data may return interleaved across IDs.

A miss takes a free slot when there is one. Otherwise it replaces the least recently used tile among the clean tiles that no access is using, where a lookup by an access counts as a use. Only when no such clean tile exists is a dirty tile written back to free its slot. While a fill is in flight, the least recently used dirty tile that no access is using may be written back ahead of need, and stays resident and clean.

A writeback writes only the dirty 64 B blocks of a tile. Block ``b`` covers offsets ``64b`` to ``64b+63`` and is two beats. Each run of consecutive dirty blocks is one burst of up to 128 beats (``awlen`` is twice the run length less one). At most 32 write bursts are outstanding, on at most 4 AWIDs, and B responses of one ID return in order.

A fill beat with an SLVERR or DECERR response fails the fill. Every access that was already waiting for that tile then completes with SLVERR (read beats with undefined data, write beats dropped), the tile is never resident, the ``fill_error`` status bit is set and ``FILL_ERROR_TILE`` records the tile. An access to the tile whose AR or AW handshake comes in the cycle before the R handshake of the failing beat, or later, misses and starts a new fill. An earlier one may complete with SLVERR. A writeback burst with an error response sets ``wb_error`` and records the tile in ``WB_ERROR_TILE``, and a clean that included it reports failed. The tile stays resident with its dirty blocks, so no data is lost, and the next clean or eviction of the tile writes them back again.

Register ring
-------------

The register ring is a byte-wide ring on ``ring_clk``. Each aperture on the ring is one node, with a node number that chip integration ties on ``ring_node_id[3:0]``, so that the display and camera apertures answer at different numbers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_node_id[3:0]``
     - in
     - Static node number, tied at integration
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - Bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - Bytes to the next node

A packet is seven bytes on seven consecutive cycles with ``valid`` high. Packets may follow each other with no gap.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - ``{type[1:0], node[3:0], 2'b00}``, type 1 write, 2 read, node the target
     - ``{2'b11, node[3:0], status[1:0]}``, node the responder, status 0 OKAY or 2 error
   * - 1, 2
     - register byte address, bits 15 to 8 and then 7 to 0
     - the request's address
   * - 3 to 6
     - write data, bits 31 to 24 first (any value for a read)
     - read data, or the written data for a write, bits 31 to 24 first (zero for an error)

A node consumes a request whose node field equals its ``ring_node_id`` and forwards every other packet unchanged, one ``ring_clk`` cycle later. It answers each consumed request with one response packet. The ring controller keeps one request outstanding at a time on the whole ring, and sends the next request only after the response has come back to it. A packet that arrives while the node is sending its own response is held and forwarded after it.

An error response is given for an address that is not in the register map, a write to a read-only register, a MAINT write while maintenance is busy, and a request that meets a core reset as given in Clocks and resets.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. Bits that a table does not name read as zero and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4D465401
   * - 0x0004
     - CONTROL
     - RW
     - [0] quiesce
   * - 0x0008
     - MAINT
     - RW
     - [1:0] op (1 clean, 2 invalidate, 3 clean and invalidate), [8] by_descriptor, [20:16] descriptor. A write with a nonzero op starts the operation.
   * - 0x000C
     - STATUS
     - RO, W1C on [9:8]
     - [0] maint_busy, [1] maint_done, [2] maint_failed, [3] quiesced, [8] wb_error, [9] fill_error
   * - 0x0010
     - WB_ERROR_TILE
     - RO
     - [27:0] tile address of the first writeback error since ``wb_error`` was cleared
   * - 0x0014
     - FILL_ERROR_TILE
     - RO
     - [27:0] tile address of the first fill error since ``fill_error`` was cleared
   * - 0x1000 + 0x20 d
     - DESC_BASE
     - RW
     - [27:0] base_tile, bits 39 to 12 of the surface's first tile
   * - 0x1004 + 0x20 d
     - DESC_LIMIT
     - RW
     - [27:0] limit_tile, the first tile address above the surface's memory
   * - 0x1008 + 0x20 d
     - DESC_ROW_PITCH
     - RW
     - [27:0] row_pitch_tiles, tiles from one tile row to the next in memory
   * - 0x100C + 0x20 d
     - DESC_SIZE
     - RW
     - [15:0] width_tiles, [31:16] height_tiles
   * - 0x1010 + 0x20 d
     - DESC_CONFIG
     - RW
     - [4:0] pitch_log2, [8] valid, [9] read_enable, [10] write_enable

``d`` is the descriptor from 0 to 31. ``maint_done`` is set when an operation ends and cleared by the next MAINT write. ``maint_failed`` is set with it when a writeback of that operation got an error response. ``quiesced`` is set when ``quiesce`` is 1, no accepted burst remains on the linear port, no transfer is outstanding on the memory port and no maintenance operation is in progress.

Descriptors
~~~~~~~~~~~

A descriptor is kept in three 46-bit words of the descriptor memories, in the layout below. The valid bits are held in registers of their own, so that a core reset can clear them.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [27:0], [43:28], [44], [45]
     - base_tile, width_tiles, (valid, held in a register), read_enable
   * - 1
     - [27:0], [43:28], [44], [45]
     - row_pitch_tiles, height_tiles, write_enable, reserved
   * - 2
     - [27:0], [32:28], [45:33]
     - limit_tile, pitch_log2, reserved

A burst reads its descriptor once, when it is accepted. A descriptor write whose ring response has been sent is seen by every burst accepted afterwards. A burst accepted while a descriptor write is in progress sees each register field either before or after the write. Tiles that are already resident are found by their memory address, so changing a descriptor leaves them in place. Software cleans or invalidates a surface's tiles before it moves the surface.

Maintenance
-----------

A MAINT write starts one operation on all resident tiles, or on the tiles of one descriptor. A tile belongs to descriptor d when ``off = tile - base_tile`` (modulo 2^28) gives ``off / row_pitch_tiles < height_tiles`` and ``off mod row_pitch_tiles < width_tiles``. This is by address, so two descriptors that alias one surface share its tiles, and a descriptor that covers part of a larger buffer does not reach the tiles outside its columns. The test matches the surface only when ``row_pitch_tiles`` is at least ``width_tiles``, which software must keep for every descriptor. A row pitch of zero selects no tile. An operation by descriptor reads the descriptor once, before the MAINT response, so a later write to the descriptor does not change the tiles that it selects.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect on each selected tile
   * - clean
     - Dirty blocks are written back and the tile stays resident and clean.
   * - invalidate
     - The tile is dropped, dirty or not. Its dirty data is lost.
   * - clean and invalidate
     - Dirty blocks are written back and the tile is dropped.

A clean waits for writes that are using a selected tile, and lets reads of it continue. An invalidate, or a clean and invalidate, waits for every access that is using the tile. Every operation waits for writebacks and fills of the tile that are in progress. When ``maint_done`` is set, every write whose B response was sent before the MAINT write is in memory (for a clean), or no longer resident (for an invalidate). Accesses continue during maintenance, and a tile that they bring in after the operation has passed its slot is not affected.

Quiesce stops the acceptance of new bursts on AR and AW. Accepted bursts complete on both ports, including their W beats. ``quiesced`` then reads 1. Clearing ``quiesce`` lets bursts in again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes to the same byte
     - The later burst's data remains, since write bursts complete in acceptance order.
   * - A read and a write to the same byte, both outstanding
     - The order is free. Each byte of the read returns the value either before or after the write. A read accepted after the write's B response returns the written value.
   * - AR and AW accepted in the same cycle
     - As the previous row. The two channels are independent.
   * - Two reads of the same byte
     - A read answered OKAY never returns an older value than a read accepted before it, except across an invalidate or a core reset, which drop data.
   * - Several beats of one burst on the same tile
     - One lookup serves them, and they issue in order.
   * - Accesses to a tile that is being filled
     - They wait until the whole tile is in the banks, then proceed in order.
   * - A miss to a tile whose writeback has not had its last B
     - It waits for that B before the fill is requested.
   * - A fill word and an earlier write to the same bank word
     - The fill lands after the write, whether the write was partial or full. Writes and reads never meet a fill still in a bank, because beats issue to a tile only once every word of its fill is in the macros.
   * - A fill that meets a stream of reads on one sub-bank
     - The bank asks for a gap in reads (``bank_hold``), and the fill completes. While the fill lasts, the read stream loses at most one beat in seven for each bank that serves its beats and has a fill or write word waiting for that sub-bank.
   * - Two lookups for the last free slot
     - The read context and the write context are served in turn. A context holds at most 6 slots, so neither can take all 16.
   * - A read stalled by ``s_axi_rready`` low
     - The read context holds at most 6 slots, counting a lookup still waiting for its answer, and pins a new tile only when R buffer space for the first beats of its run is reserved. Writes keep their own slots and complete.
   * - A ring write to a descriptor in use by a burst
     - The burst keeps the fields it read when it was accepted.
   * - Maintenance and accesses to the same tile
     - A clean waits until no write uses the tile, an invalidate until no access uses it, then each acts. After an invalidate, later accesses miss and refill.
   * - A fill that fails while a second access to the tile arrives
     - Accesses that were waiting get SLVERR. A later access misses and fills the tile again, as given in Memory port.
   * - A core reset in mid-traffic
     - Outstanding transfers on both AXI ports are abandoned. A pending ring access gets an error response.
   * - A ring reset in mid-traffic
     - AXI traffic continues. A request already in the core completes without a response.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in function
   * - ``scan_in[8:0]``
     - in
     - Chains 0 to 7 through the top's core flops and one bank chain each, chain 8 the ring domain
   * - ``scan_out[8:0]``
     - out
     - Chain outputs
