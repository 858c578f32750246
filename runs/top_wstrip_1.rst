top_wstrip_1: write data registers in the south strip on a clock buffer of their own
====================================================================================

The top misses setup on the memory port's write channel: ``m_axi_wready`` enters at the south edge 550 ps after the clock and must reach the enable of the 256 write data registers, and those registers drive ``m_axi_wdata`` on the same edge. With the registers in the band both paths cross the die. An earlier trial put the registers and their gates in the south strip, and the tree builder then stretched the whole register tree down to them (run record ``top_route_1``). This trial, run beside the adopted flow in a build folder of its own and not adopted, tried the placement again with the registers hung on a clock buffer of their own before the tree, so that the builder would give them a subtree.

What was run
------------

On the inputs of the run ``top_route_2`` (partition views of ``bank_route_6``), to the end of the clock tree stage only, at 4 threads:

- in global placement, after the pins, the 256 registers ``u_memside.u_wb.wdata_inverted[*]`` were placed in the middle six rows of the south strip, each within 1.4 um of its pin, and fixed there;
- in the clock tree stage, their clock pins were moved to a new net ``wdata_clk`` driven by one BUFx12 at their centroid, whose input stayed on ``core_clk``; the partitions and the descriptor macros were taken off as in the adopted flow.

Results
-------

::

    port registers: 256 write data registers in 6 rows of the south strip, at most 1.4 um from their pins
    cts: 256 write data registers on wdata_clk, root buffer from core_clk at (168.85, 2.695)
    cts: write data registers arrival 661.1 to 664.5 ps, median 662.8 ps
    cts: 15373 core_clk registers, arrival 179.3 to 664.5 ps, median 571.4 ps
    cts: after repair, slow: setup WNS -157.8 ps, TNS -90489.5 ps, hold WNS -145.1 ps
    cts: after repair, fast: setup WNS 11.8 ps, TNS 0.0 ps, hold WNS -59.9 ps

Against the adopted flow on the same inputs (run ``top_route_2``: median 454.1 ps, setup -84.4 ps and TNS -16,569 ps after repair), the trial is worse. The tree builder took the buffer's input as a sink of the main tree, and the median of the other registers still rose by 117 ps.

The worst path shows a second cause. The external delay of 550 ps counts from the registers' mean clock arrival (566 ps here), the port's own wire takes 128 ps, and from the port to the register's D input there are eight cells (a NOR2 pair, an inverter, an OR5, an OAI22 and buffers) for 424 ps. The enable is thus not only far: synthesis has merged it into a deep cone. The registers in the strip did not shorten that cone::

    550.0 1116.5 ^ input external delay
    127.6 1244.1 ^ m_axi_wready (in)
     60.6 1461.3 v _79082_/Y (OR5x2_ASAP7_75t_SL)
     50.3 1563.2 ^ _79087_/Y (OAI22x1_ASAP7_75t_SL)
     55.9 1667.5 ^ u_memside.u_wb.wdata_inverted[220]_reg/D (SDFHx1_ASAP7_75t_L)

Decision
--------

Not adopted. The next step is in the write channel's structure: a select by ``m_axi_wready`` as the last gate before each register, with both candidate values formed from registered signals, as the RTL already does for the W buffer's occupancy. Writing it so in the RTL may not be enough, because the top's synthesis maps with ABC against a delay target and gives ABC no input arrival times, so ABC is free to sink a late input deep into a cone again; the select would have to stay a boundary that ABC cannot restructure, such as a module kept in the hierarchy. That is an RTL change after the freeze and needs this record as its reason. It was not made or tried here.
