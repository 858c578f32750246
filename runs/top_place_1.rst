top_place_1: first placement of milkfish_tla
============================================

We ran ``make top-place`` on a copy of the top's RTL as it stood during this run (``mf_memside`` still an empty body), with the partition's abstract written from its first complete placed database. The flow went from synthesis through detailed placement on the designed floorplan. Timing is at SS with the functional SDC, 5% derates on cells and nets, 10% on the descriptor macros, the partition's slow Liberty view and ideal clocks. Synthesis still used ABC's default script with a 700 ps target.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup WNS and TNS at SS
     - -226.7 ps, -10,171.7 ps
   * - Hold WNS at SS, ideal clocks
     - +8.3 ps
   * - Cells after synthesis
     - 36,882, 5,676.6 um2 of cells, 11,081 flops
   * - Die and band
     - 321.462 x 271.350 um, band 37.800 um
   * - Electrical violations
     - 378 slew (one tie cell driving 1,503 pins)
   * - Stage times on 4 threads
     - synth 15 s, floorplan 5 s, power 30 s, global_place 150 s, place 50 s

Every failing endpoint lay behind the address generator's last stage::

    Startpoint: u_front.u_addr_gen.s2_tree[206]_reg
    Endpoint: u_front.u_write_ctx.u_walk.bq_entry[1]_reg
       2    1.9   17.9   40.6  322.9 v _36063_/Y (MAJx2_ASAP7_75t_L)
       2    2.1   18.7   37.4  360.2 v _36064_/Y (MAJx2_ASAP7_75t_L)
       ...
       2    5.5   34.9   46.5  973.1 v _36091_/Y (MAJx2_ASAP7_75t_L)
                             -226.7   slack (VIOLATED)

Cause and fix
-------------

The path is 31 cells, four carry-save levels and then a 29-bit carry chain of ``MAJx2`` and ``AO21`` cells into the read and write walks' burst queues, ``gen_tile`` and ``run_limit_sum``. Yosys maps ``tile_sum`` to a Brent-Kung adder, and ``limit_diff`` (three operands) through ``maccmap``. ABC's default script then recovers area and leaves ripple chains. Its own estimate of the mapped netlist was 988 ps against the 700 ps target.

A trial copy of the RTL with ``limit_diff`` written as a two-operand add (the carry vector's bit 0 is always zero, so the ``+1`` goes there) moved the worst slack only from -226.7 to -174.7 ps, with a ripple chain of ``AO21`` and ``MAJx2`` cells still on the path. The top's synthesis now runs its own ABC script (``strash``, ``dch``, ``map``, ``topo``, buffering and sizing, no area recovery). On that trial netlist, with ideal wires, the worst setup slack went from -83.7 to +113.1 ps for 10% more cells. The next run, ``top_place_2``, uses that script on the unchanged RTL.

The tie net came from ``hilomap -singleton``, which leaves one ``TIELOx1`` for every constant pin. ``repair_design`` does not split a tie net, so the placement stage now gives each load its own tie first.

Not run: clock tree, routing, hold at FF, the shift mode's timing.
