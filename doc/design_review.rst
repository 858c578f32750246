Design review
=============

The plan was reviewed before design work began by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults shown with a failing case were kept. The revised plan was reviewed again in the same way. Every fix below is part of the Milkfish-TLA specification and the Milkfish-TLA interface.

Bench runs are named by their ``test=`` argument, and flow runs by their record in ``runs/``. The results are those of the bench and flow runs of the current design, as recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Writeback happened only on eviction, so after the last frame the ISP's dirty tiles stayed in the aperture and a reader of memory got stale data.
     - serious
     - Clean, invalidate and clean-and-invalidate of all tiles or of one descriptor's tiles, ended by a done bit. A B response means visible through the aperture, not in memory.
     - ``test=maint``: write a surface, clean its descriptor, compare memory with the reference model, then invalidate and read back from memory
     - passes in ``test=maint``
   * - R2
     - A DMA copying within one surface reads a 64-beat burst over 32 tiles and holds ``s_axi_rready`` low until its writes drain. The read lookahead pinned all 16 slots, and the write never got one.
     - serious
     - Separate read and write contexts with at most 6 pins each. A read pins a tile only with R buffer space reserved.
     - ``test=copy`` with ``s_axi_rready`` tied to the write progress, under the watchdog, and the directory model for deadlock
     - passes in ``test=copy``; the directory model finds no deadlock
   * - R3
     - Four outstanding writebacks of 2 beats drain a fully dirty victim at 8 beats per round trip, so at 32 cycles of memory latency a fill took 512 cycles.
     - serious
     - Each run of consecutive dirty blocks is one burst of up to 128 beats (``m_axi_awlen``), with several bursts outstanding, for a memory that answers within 64 cycles.
     - ``test=workload``: ``fill_cycles_per_tile`` with fully dirty victims and 64 cycles of memory latency
     - 128 cycles per tile in ``test=workload``
   * - R4
     - A dirty tile is evicted and read again at once. The slot left the writing-back state before the B, and the refill read memory before the writeback had landed.
     - serious
     - The slot stays in the writing-back state until the last B, and a lookup of that tile waits.
     - ``test=hazard`` with B delayed by the memory model, and the directory model for data
     - the directory model finds no refill before the last B; the bench case runs, but on this design the re-read hits the victim, which stays resident until its last B, so the bench never sees a refill follow a writeback closely
   * - R5
     - A core reset alone in mid-traffic left half-written bursts on the memory port and W beats still arriving on the linear port, which landed at wrong addresses afterwards.
     - serious
     - Quiesce with a done bit. A core reset abandons outstanding transfers, and the connected ports are quiesced first or reset with it. No valid or ready is high during reset.
     - ``test=reset``: reset after quiesce, and a bare reset with the bench's AXI models reset too, each followed by an access in the first cycle after reset
     - passes in ``test=reset``
   * - R6
     - A 1920-pixel surface at 4 B has an 8 KiB pitch. Byte 7,680 of row y mapped onto row y + 32 of the next tile row, and rows past the height reached 60 MiB of other memory.
     - serious
     - tx and ty are checked against the width and height in tiles. An access outside gets SLVERR and allocates nothing.
     - ``test=bounds``: last byte inside, first byte outside in x and first row outside in y, for reads and writes
     - passes in ``test=bounds``
   * - R7
     - Eight 16.72 um macros in a 154 um row left 5 um channels, each with 277 nets and only 246 tracks out of its north end.
     - serious
     - The macro row sits about 4 um above the south edge, so nets also leave south and climb over the macros on M5.
     - ``runs/bank_place_*``: the first global route shows no overflow at the channels, with the congestion map kept
     - fixed by L1: with 7.3 um channels on the router's grid the detailed route has no marker (``runs/bank_route_5``). CUGR still reports an overflow of 99 above the row, which the detailed router clears.
   * - R8
     - The top's logic strip between the partition rows was 48 um wide on the west and 20 um on the east, and not plain, against a limit of 12 um.
     - serious
     - The top's logic moves to a band along the north edge. The two-by-two array keeps plain 10 um channels, and the keep-out falls inside the band.
     - ``runs/top_place_*``: the floorplan check measures every channel and the contents of the keep-out
     - channels of 9.99 um, floorplan check passes (``runs/top_place_2``)
   * - R9
     - The top's R and W buffers, directory and port registers alone imply about 9,600 scan flops, so 21,000 to 23,000 cells against the 18,000 planned.
     - serious
     - The band is sized for about 9,000 um2 at 52%, and the planned size is corrected from the count of trial synthesis.
     - ``runs/bank_place_*`` and ``runs/top_place_*``: the cell count of each level
     - partition 19,860 cells placed (``runs/bank_place_1``); the top's own logic 49,994 cells after synthesis and 55,849 placed (``runs/top_place_4``), about three times the plan's 18,000
   * - m1
     - The shipped 256x64 model ORs write data into the old word, so the first refill of a slot fails.
     - minor
     - The project has its own model of both macro kinds.
     - ``test=hazard``: zeros written over ones in every lane
     - passes in ``test=hazard``
   * - m2
     - The text said that consecutive rows alternate bank pairs, but the pair changes every second row.
     - minor
     - Text corrected.
     - ``test=hazard``: a whole tile written and read through two pitches and from memory, against the reference model's mapping, checked by the bench
     - passes in ``test=hazard``
   * - m3
     - With ``WMB_DEPTH`` of 2 or 3 the credit loop cannot carry a write burst at one beat per cycle.
     - minor
     - The depth is 6, for a loop of six registers (specification, Write-merge depth).
     - ``test=workload``: a full-strobe write burst at one beat per cycle
     - passes in ``test=workload``
   * - m4
     - A core reset during a ring read could return cleared data with an OKAY.
     - minor
     - An access cut by a core reset gets an error response.
     - ``test=ring``: a core reset at each phase of a ring read handshake
     - passes in ``test=ring``
   * - m5
     - A ring reset cannot drop a request that the core has already seen.
     - minor
     - Such a request completes in the core without a response.
     - ``test=ring``: a ring reset at each phase of a ring write handshake
     - passes in ``test=ring``
   * - m6
     - Narrow INCR bursts of more than 64 beats are legal and were not walked.
     - minor
     - Every AXI4 length is served.
     - ``test=bounds``: a narrow burst of 256 beats
     - passes in ``test=bounds``
   * - m7
     - A read stream that took one sub-bank in every cycle starved a concurrent fill to 272 cycles.
     - minor
     - ``bank_hold`` after 4 cycles of waiting. The stream then loses about one beat in eight.
     - ``test=hazard``: the fill completes within 160 cycles
     - the fill takes 152 cycles in ``test=hazard``

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - The display and camera apertures sit on one ring. With no node number the first consumes every request, and the second can never be reached.
     - serious
     - A node number on ``ring_node_id[3:0]``, tied at integration. A node answers only requests that carry its number and forwards every other packet.
     - ``test=ring``: requests to another node number pass through unchanged and unanswered
     - passes in ``test=ring``
   * - S2
     - A fill word waits in a bank behind an earlier write to its word while the tile is already marked resident. A read, which does not look at waiting fill words, returns stale bytes.
     - serious
     - ``fill_credit`` pulses only after the macro write, and a tile becomes resident only when every fill credit of it has returned.
     - ``test=hazard`` and ``test=random``, and the bank model
     - bank model without error (Bank pipeline model, section Runs); passes in ``test=hazard`` and ``test=random``
   * - S3
     - Two surfaces share one buffer side by side, so one descriptor's row pitch spans both. Selecting a descriptor's tiles as a range of addresses takes the neighbour's tiles too, and an invalidate drops its dirty data.
     - serious
     - Membership is by address, with a serial division. The quotient must be below the height and the remainder below the width.
     - ``test=maint``: a descriptor over part of a larger buffer, and two aliasing descriptors
     - passes in ``test=maint``
   * - S4
     - A victim with every second block dirty goes back as 32 bursts of 2 beats. With 4 bursts outstanding that takes over 500 cycles, and the fill rate falls to a quarter.
     - serious
     - Up to 32 writeback bursts outstanding on 4 IDs, with B counted per ID. The slot writes back until its last B, and a refill waits for it.
     - ``test=workload``: the fill rate with alternate blocks dirty
     - 128 cycles per tile with alternate blocks dirty in ``test=workload``
   * - S5
     - A fill or writeback burst answered with SLVERR or DECERR had no defined outcome. Accesses waiting for the tile could wait forever, or the tile could become resident with bad data.
     - serious
     - A fill error gives SLVERR to the waiting accesses and invalidates the slot, with ``fill_error`` and ``FILL_ERROR_TILE``. A writeback error sets ``wb_error`` with ``WB_ERROR_TILE`` and makes the clean report failed.
     - ``test=errors``: error responses on fill beats and on writeback bursts
     - passes in ``test=errors``

Review of the registered directory answer
-----------------------------------------

Trial placement showed the directory compare and the walks in one cycle as the worst path, so the plan's spare cycle went there: the directory registers its answer at edge 4 and the bank request issues from it at edge 5, for a hit latency of 10. The change was reviewed from the specification alone in the same way. Each case below was then checked against the RTL by reading it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - A context's lookup is denied while the lookup behind it has already asked and been granted, so the second either pins twice or needs storage that is not there.
     - serious
     - None needed in the design: a context sends its next lookup only in the cycle in which the answer to the previous one arrives granted, and a denied lookup asks again before any later one. The specification now says so.
     - reading of the walk's flight register; ``test=random`` and ``test=copy`` exercise denials
     - holds
   * - C2
     - One context misses and takes a resident clean victim while the other context hits that victim's old tile in the same cycle.
     - serious
     - None needed: an allocation is refused while the other context matches the victim, and a slot whose writeback starts in a cycle grants no lookup in it.
     - reading of the directory; no directed bench case
     - holds
   * - C3
     - A writeback read takes the read gap that ``bank_hold`` asked for, so the waiting fill loses again.
     - serious
     - None needed: the hold pulse blocks writeback reads of that bank as well as the front's.
     - reading of the bank issue; ``test=hazard`` measures the fill at 152 cycles
     - holds
   * - C4
     - The interface said that a stalled read holds only slots with R buffer space, but only the first beats of a run are reserved.
     - minor
     - The interface row now states the rule as built.
     - text
     - fixed

Changes from the layout work
----------------------------

The first full pass through the layout changed the plan in the places below (L1, L3 and L4) and found faults that are still open (L2, L5 and L6). Each row gives the case that failed and the run that covers the change. These changes have not had the independent review that the plan had.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - With 5 um channels the router took about 20 SRAM read data nets across a macro's obstruction, and 29 shorts stayed after detailed routing.
     - serious
     - Channels of 7.3 um, with every pin edge on the global router's grid. The partition grows to 164.430 x 117.450 um and starts at 43.3% utilization, and the top to 339.714 x 301.050 um.
     - ``runs/bank_route_4``, ``runs/bank_route_5``
     - no marker in the partition
   * - L2
     - The memory port's write data register sat in the band. Its enable follows ``m_axi_wready`` from the south edge, and the path missed by 78 ps after the clock tree.
     - serious
     - The register loads through an enable instead of a clock gate, which is clocked about 190 ps early. Placing its 256 flops in the south strip beside their pins was tried and drew the whole clock tree down to them, so they stay in the band.
     - ``runs/top_cts_1``, ``runs/top_route_1``
     - replaced by the memory port's register slices (M1 to M5 below)
   * - L3
     - With the partitions' clock pins as sinks, the tree builder put them and the clock gates on one macro tree, and the top's registers spread from 226 to 644 ps.
     - serious
     - The partitions and descriptor macros hang on the root net after the tree, one buffer each, and the registers behind the gates follow the ungated ones.
     - ``runs/top_cts_1``
     - registers at a median of 423 to 443 ps
   * - L4
     - The plan mirrors the east partitions (MY). A mirrored partition's M5 pins lie 6 nm off the top's M5 tracks while its M3 pins are on track, and no left edge puts both on track, so the top's detailed route stopped on three of those pins (DRT-0255).
     - serious
     - The partition's signal pins are all on M3, and the east partitions' right edge puts their mirrored M3 pins on the top's tracks.
     - ``runs/top_route_1``, ``runs/top_route_2``
     - fixed: the top's detailed route gave no off-track pin warning and no DRT-0255 (``top_route_2``)
   * - L5
     - FastRoute reported no overflow on the top, but the detailed router left 7,277 markers after six iterations, nearly all in the band's lowest 20 um about the centre line, above the north partitions' control pins and the top of the column channel, and converged too slowly to finish.
     - serious
     - The band is sized at 0.35 of the synthesized cell area in place of 0.52 (73.4 um in place of 50.8), and global placement spreads the cells at a uniform 0.50 with routability-driven inflation. The router stops after six iterations and an ECO stage reroutes the nets of its last markers.
     - ``runs/top_route_3``
     - fixed in the band: the router's count fell from 37,981 to 159 in six iterations and to 16 in twenty, none of them in the band (``top_route_3``; 68,157 and 7,277 in ``top_route_2``). With resistance-aware layer assignment (``top_route_4``) the same place held 2,532 of 2,559 markers after six iterations, so L5 is open again.
   * - L6
     - The top's M6 and M7 straps ran to the die's edge, and the pin placer put pins on those layers beside or against them: all 16 markers that the router left after twenty iterations, 15 at the linear port's M7 pins on the north edge and one at ``ring_rst_n`` on M6 on the west edge.
     - serious
     - The M6 and M7 straps end at the core's edge.
     - ``runs/top_route_3``, ``runs/top_route_4``
     - fixed: no marker at the die's edge in ``top_route_4``, whose 2,559 markers after six iterations all lie in the band above the column channel (L5)
   * - L7
     - The one row of eight macros fixes the partition's width at 164.4 um, so at the 16,100 um2 of the 52% outline its aspect would be 1.68, and the aspect limit held the partition at 19,312 um2 and 43.3%.
     - serious
     - Two groups of four macros at the south corners with every macro's pins facing the logic between them, and a 34 um band under the pins. The partition is 120.58 x 133.11 um at 52.0%.
     - ``runs/bank_outline``, run bank_route_7
     - outline met; its routing is judged in bank_route_7

Review of the memory port slices
--------------------------------

The sign-off run of top_route_4 missed setup by 117 ps from ``m_axi_rdata`` to the fill queue and by 106 ps to ``m_axi_wdata``, because the port's pins are on the south edge and its registers were in the band, 250 to 290 um away. Each channel of the memory port now passes a two-entry register slice placed beside the pins, so a fill or a writeback takes one more cycle each way. The changed specification was reviewed from the requirements alone in the same way, with bench runs on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - The top's outline left at most three rows below the array, about 960 um of row, and the 1,201 slice flops alone need 1,621 um.
     - medium
     - A strip of 10.8 um (40 rows) along the south edge. The slices' flops are moved under their pins after global placement, each with the cells of its load select, since a placement region made the placer diverge. The top grows to 252.0 x 395.3 um with the smaller partition.
     - run top_route_7, placement and the top's floorplan check
     - fixed: at placement the memory port's paths close (run top_route_7d, -3.5 ps before the tree on ``m_axi_awvalid`` only)
   * - M2
     - A branch of the tree built apart from the band's has no arrival target, and the one trial of such a branch (``runs/top_wstrip_1``) put the strip 91 ps after the band's median. Wire delay is the same at SS and FF while cells are about twice as fast at FF, so a branch balanced at SS lands late at FF.
     - medium
     - The strip gets a tree of its own from a buffer at its centre on the root's net. The tree stage logs the median arrival of the band and of the strip at both corners, and the port and band-to-strip budgets carry the skew.
     - tree log of run top_route_7, sign-off ``clocks`` and hold at FF
     - measured at SS in the tree stage of run top_route_7d: strip 413.5 to 459.3 ps (median 452.0), band median 425.1 ps, so the strip lands 27 ps after the band; the fast corner and sign-off's ``clocks`` are not yet read
   * - M3
     - With the slice flop beside the pin, an input from the memory port reaches it through one gate, and hold at FF misses by about 5 ps with ideal clocks and by about 25 ps with OCV on the strip's own insertion delay.
     - low
     - About one delay cell for each input beside the slices, from hold repair after the tree, counted in the strip's area. The band-to-strip setup budget has room for it.
     - hold at FF in the tree stage and in sign-off on ``m_axi_r*`` and ``m_axi_b*``
     - open until measured
   * - M4
     - The specification said that an output pin is driven straight from a flop, while every output gets a port buffer.
     - low
     - The text says that each output goes through a port buffer in the strip.
     - sign-off ``electrical``
     - fixed in the specification
   * - M5
     - The workload run prints the fill rate with alternate blocks dirty but fails only on the rate with every block dirty.
     - low
     - The rate with alternate blocks dirty becomes a checked figure that fails above 128 cycles a tile.
     - ``test=workload``
     - fixed: the figure reads 128, and the check failed with its bound set to 127

Checked and found sound: the slice passes a transfer every cycle with no path through it that has no flop; ``m_axi_rready`` falls after two beats held and resumes without a gap; the limit of 32 bursts binds only beyond a memory round trip of about 59 cycles; error responses pass unchanged; valid and ready are low through the cycle after reset; the engines count whatever a slice still holds; the band-to-strip crossing takes about 464 of 1,000 ps at SS with OCV and uncertainty. The bench on the changed RTL gave a hit latency of 10, one beat a cycle and 128 cycles a tile with every block and with alternate blocks dirty.
