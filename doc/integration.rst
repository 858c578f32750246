Integration notes
=================

The chip carries two instances of ``milkfish_tla``, one for the display and one for the camera. Each sits between a fabric node on its north edge, which drives the linear port, and the system cache interconnect, which its memory port reaches from the south edge. Both hang on one register ring that enters and leaves on the west edge. The ports, registers and their behaviour are given in the Milkfish-TLA interface, and the floorplan, budgets and power grid in the Milkfish-TLA specification. This note lists what chip integration has to do.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Connects to
     - Timing
   * - ``s_axi_`` (linear port)
     - north, M5 and M7, west of the keep-out
     - Fabric node, adjacent
     - 400 ps input and output delay on ``core_clk``
   * - ``m_axi_`` (memory port)
     - south, M7
     - System cache interconnect, across the die
     - 550 ps input and output delay on ``core_clk``
   * - ``ring_in_``, ``ring_out_``
     - west
     - Previous and next ring node
     - 5 ns input and output delay on ``ring_clk``
   * - ``ring_node_id[3:0]``
     - west
     - Tie-off
     - static
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - west
     - Clock and reset controllers
     -
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - west
     - Test controller
     - 100 MHz in shift

Tie-offs
--------

``ring_node_id`` is tied to a constant at integration. The display and camera apertures must get different numbers, and neither may share its number with any other node on the ring, because a node consumes every request that carries its number. ``scan_en`` is driven low by the test controller in functional operation.

Clocks
------

``core_clk`` runs at 1.0 GHz in function and at 100 MHz in scan shift. Both AXI ports are synchronous to it, so the fabric node and the interconnect port must run on the same clock, and any crossing to another clock lies outside the aperture. ``ring_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. The aperture crosses between the two internally. No port uses a divided clock.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may assert asynchronously. Each is synchronized inside, so it may also be released asynchronously. Either domain can be reset alone.

A reset cannot finish an AXI transfer. Before a core reset, software must set ``quiesce`` in CONTROL and wait for ``quiesced`` in STATUS, or the fabric node and the interconnect port must be reset together with the aperture. While the core reset is asserted, and in the cycle in which it ends, every valid and ready of both AXI ports is low, and transfers outstanding when it asserted are never answered. A core reset also drops every resident tile, dirty or not, and the descriptor valid bits. Surfaces that must survive it are cleaned first, and software sets up the descriptors again afterwards.

A ring reset drops the packet that the node holds, and a request that had already crossed into the core completes there without a response. The ring controller should therefore be reset with the ring, because it would otherwise wait for that response. AXI traffic continues through a ring reset.

Register ring
-------------

The ring controller keeps one request outstanding on the whole ring, and sends the next one only after the response has come back to it. A node answers a request with an error while the core is in reset, so the controller must treat an error as a normal response and retry after the reset if it needs to.

Writes and memory
-----------------

A B response on the linear port means that the write is visible to every access accepted through the aperture afterwards. It does not mean that the data is in memory, because dirty tiles stay in the aperture until they are evicted or cleaned. To make a surface visible in memory, for example before another master reads it, software writes MAINT with op 1 (clean), ``by_descriptor`` set and the surface's descriptor, then waits for ``maint_done``. A ``maint_failed`` or ``wb_error`` in STATUS means that a writeback failed, and ``WB_ERROR_TILE`` names the tile. The data stays dirty in the aperture, and a later clean tries again. Before another master writes a surface in memory, or before a descriptor is moved, software runs a clean and invalidate of that descriptor, so that the aperture holds no old copy.

Memory port
-----------

The memory port is an AXI manager with 256-bit data, one 32 B beat per cycle. Each of its five channels passes a two-entry register slice in a strip along the south edge beside the pins, so every output comes from a flop through one port buffer and every input goes to a flop or to the last select of a flop's load. The slices add one cycle in each direction. An AR, an AW or a W beat reaches the interconnect one cycle after the engine issues it, and an R beat or a B response reaches the engine one cycle after the interconnect sends it. The interconnect sees no change in protocol, and a burst is never split or merged by the slices.

The aperture was sized for a memory that answers a read burst within 64 cycles of its AR and then sends its 128 beats on consecutive cycles, and returns the B of a write burst within 64 cycles of its last W beat. With that, a 128-beat fill takes 128 cycles of R and the rate is one tile per 128 cycles, with fully dirty and with alternately dirty victims alike. A memory that interleaves the beats of the four fills gives a lower rate (Milkfish-TLA specification, section Rates). Up to 32 write bursts may be outstanding, each context on its own AWID, and B responses of one ID must return in order, as AXI requires.

Keep-out
--------

A 30 x 30 um region at the north-east corner of the top is kept free for the SoC's process and thermal monitor. It holds no cell, macro or pin of the aperture, and no signal route below M6. The top's signal routes on M6 and M7 and its M8 and M9 supply mesh may cross it, and the monitor and its connections may use M1 to M5 inside the region.

The top's LEF abstract keeps the region obstructed on M1 to M5, as a rectangle of its own on each of those layers with a comment that reserves it for the monitor. An abstract without an obstruction there would let the chip's router run its own nets through the region, and a chip placer keeps cells out of a block's outline in either case, so the monitor has to be placed into the region on purpose. The integrator does that by taking out exactly these rectangles for the monitor and its connections, and uses the region for nothing else.

Power
-----

VDD and VSS are fed to the top's M8 and M9 mesh at its bump sites. The block's static IR drop is held within 3% per rail from those sites, 2.0% at the top and 1.0% inside each partition, with 1.5 mW per 256x64 macro and 0.4 mW per 32x46 macro at full activity.

Scan
----

``scan_en`` high selects shift. In ``shift`` mode both clocks run at 100 MHz, and the test controller drives ``scan_in[8:0]`` and reads ``scan_out[8:0]``. Chains 0 to 7 each run through an eighth of the top's ``core_clk`` flops and then through one chain of a partition (chain c goes through chain c mod 2 of partition c / 2, rounded down). Chain 8 holds the ``ring_clk`` flops, so no chain crosses between the clocks. The SDFH flops have only an inverting output, so a chain with an odd number of flops inverts the pattern. The top's scan shift check (``make top-scan-shift``) prints the length and the inversion of each chain on the final database. In functional mode ``scan_en`` must be low.

Constraints and budgets
-----------------------

The hand-off carries the SDC of both modes (``constraints/milkfish_tla.func.sdc`` and ``constraints/milkfish_tla.shift.sdc``), in ps and fF. Port delays count from the registers' mean clock arrival, so the chip's clock tree must deliver ``core_clk`` to the block's pin with the latency that the chip's own flops see, within the chip's skew budget. The budgets that the chip must meet outside the block are those in the table under Connections: 400 ps of the 1 ns cycle for the linear port, 550 ps for the memory port, and 5 ns of the 10 ns ``ring_clk`` cycle for the ring. In the ``shift`` SDC ``scan_en`` is held at 1 on the block's scan flops rather than on the port, so that the registers behind its clock gates are timed, and the port has the scan ports' 5 ns input delay on ``core_clk``. The paths between ``core_clk`` and ``ring_clk`` inside the block are bounded by ``set_max_delay`` and need nothing from the chip. The partitions' own budgets are internal to the block and are given in the Milkfish-TLA specification, section Timing budgets.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff/milkfish_bank`` and ``build/handoff/milkfish_tla`` from their final databases, and ``make handoff-check`` reads them back. The files and the way each is written are listed in Partition flow, section Hand-off views.

.. list-table::
   :header-rows: 1

   * - View
     - ``milkfish_bank``
     - ``milkfish_tla``
   * - GDS
     - Routed partition
     - Routed top with the four partitions merged
   * - LEF
     - Abstract with signal pins on M3, supply pins on M5 and obstructions up to M5
     - Abstract with signal pins on M4 to M7, supply pins on the M8 and M9 mesh with a port of class BUMP at each bump site, obstructions up to M9 and the keep-out as an obstruction of its own
   * - Pin list
     - Name, edge, layer and centre of each signal pin
     - The same
   * - Liberty
     - Timing model at SS, TT and FF
     - Timing model at SS, TT and FF, with the partitions timed by their own models
   * - Netlist
     - Routed netlist with scan chains
     - Routed netlist with scan chains, partitions as instances
   * - SPEF
     - Extracted parasitics
     - Extracted parasitics of the top
   * - SDC
     - ``func`` and ``shift`` constraints with the partition port budgets
     - ``func`` and ``shift`` constraints
