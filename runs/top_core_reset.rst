Top placement and the core reset
================================

Run 7 placed ``dce_top`` 140 ps short. Its worst paths started at the core reset synchronizer:

::

  u_core_reset.stage2_reg -> u_generator.s4_valid_reg      -140.1 ps
  u_core_reset.stage2_reg -> u_collector.exists_reg        -140.0 ps
  u_control.out_height_last[2]_reg -> u_control.size_product[14]_reg   -114.7 ps

The synchronized reset fed some 3,000 registers along the 432 um spine from one flop beside ``rst_n`` on the west
edge. Placement repair built a chain of fourteen repeaters (``wire6970`` to ``rebuffer9579``), 870 ps of the cycle
before the last gate. The second path was the 8 x 8 multiply of the output size in one cycle, behind wire repeaters
from the shadow registers.

Fix, in the RTL:

- Each unit of the top (core control, load demux, offset buffer, address generator, AXI master, psum collector and the
  slice control registers) and each slice takes the core reset from a register of its own, which placement puts beside
  the unit. The copies carry ``keep`` on their wires, and the synthesis script marks the registers behind such wires
  ``keep``, because opt_merge folded equal registers into one before (the four slice reset copies of run 7 were one
  flop). The units now leave reset at the fifth edge after ``rst_n`` rises, a cycle later than before, and the
  interface and the bench's ``core_reset`` check moved with them.
- The pixel count forms width x height as two 8 x 4 products in its first cycle and adds them in the second, so
  ``layer_go`` keeps its latency.

==========================  ==============  ==============
Figure                      run 7           run 9
==========================  ==============  ==============
WNS                         -140.1 ps       -45.4 ps
TNS                         -7.50 ns        -1.17 ns
worst path                  core reset      AXI arbiter
cells, top's own logic      26,698          26,916
synthesis cells             23,785          23,947
SLVT                        11.5%           10.5%
==========================  ==============  ==============

Run 9's worst paths now run from slice 3's miss queue input in the AXI master (``u_axi.g_miss[3].u_input``) to the
arbiter's selected entry (``u_axi.select_id``), -45.4 ps, with two long wires on the way from the channel mouth to
the spine. It is inside the 47 ps allowed at placement, but it is the first path to watch after the clock tree.
The pixel count's first stage is at -17.5 ps. check_floorplan passes all eight checks on run 9. The slice was
rebuilt in run 8 with the same inputs and gave the same figures as run 6 (-37.6 ps, 40,780 cells).

A register slice for each slice's misses beside the AXI arbiter was tried next, so that the wire from slice 3's
channel to the spine would have a cycle of its own (run 12, on the slice views of run 11). It made the path worse.
The miss queue's registers went toward slice 3 and its pop logic toward the register slice in the spine, and one
net between them crossed to slice 3 with a single repeater:

::

  u_axi.g_miss[3].u_input.out_ready_reg/QN        72.4
  pop logic, four gates                          189.6
  wire6671/Y, 75.8 fF                            600.4
  wire6667/A, slew 1,193.7 ps                    995.9
  u_queue.data[0][60]_reg/D                     1250.4   slack -384.6 ps

Run 12 placed with WNS -384.6 ps and TNS -4.03 ns, against -45.4 ps for run 9, and the register slice was taken out
again. Its figures are in the table, and the run did not go on to the clock tree.
