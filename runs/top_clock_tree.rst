Top: the first clock trees
==========================

Run 13 placed ``dce_top`` on the views of run 11's slice after its global route (clock tree built, parasitics
estimated), so that the top could start before the slice was routed: WNS -43.7 ps, TNS -0.81 ns, 26,873 cells.
Its clock tree was built twice. The slice's final abstract, written later from the routed slice, has the same pins
and size, but its obstructions reach 2 um further toward the slice's south and north edges; run 13 was placed and
routed with the earlier one.

Slices on the tree builder's macro tree
---------------------------------------

An earlier trial on the views of the placed slice showed why those views can't serve a tree. The placed slice had
no clock tree, so its view gave ``clk`` a capacitance of 901 fF and a ``max_clock_tree_path`` of 1,805 ps, and the
tree builder put 639 delay buffers ahead of the top's registers. With run 11's views (223 to 420 ps from the pin to
the slice's registers and SRAMs) it still inserted 65:

::

  u_axi.occupancy[1]_reg/CLK                      768.1   register tree, ten levels
  clone_1__41404_/CLK (ICGx1)           1366.3 - 937.0   ten delay buffers, two tree buffers
  clock gating check                                      slack -320.8 ps

The clock gates hang on the upper tree, and the delay buffers that balance their gated registers against the
register tree put them 340 ps ahead of the registers that drive their enables. After repair, setup was -301.6 ps
with 1,000 failing endpoints.

Slices fed from the root
------------------------

The slices' clock pins are now taken off the net like the SRAMs' and fed from the root through a buffer each, so
that the slices' registers are clocked about when the top's are. The tree builder then added 15 delay buffers:

==============================  =====================  =====================
Figure after the clock tree     slices on macro tree   slices fed from root
==============================  =====================  =====================
delay buffers                   65                     15
WNS after setup repair          -301.6 ps              -212.1 ps
failing endpoints               1,000                  228
TNS                             --                     -24.5 ns
hold buffers                    --                     6,974
register latency at SS          --                     227 to 837 ps
==============================  =====================  =====================

The spread of 610 ps is the real fault. The top keeps registers beside every slice (each slice's reset copy and
start register, the miss queues and the psum collector's beat registers by slice 3), so its register tree spans the
whole L, 409 x 432 um, and the H-tree's long segments take it to eight or ten levels: 837 ps at
``u_collector.g_slice[3].beat[12]_reg`` against 227 ps in the spine. Copying each clock gate for each 60 um group of
its registers moved the worst slack from -320.8 to -314.5 ps and was dropped. The next step is a tree by region, with
the registers beside each slice on a branch of their own taken from the slice's root buffer, so that the spine's
tree stays short. The run went on to routing with this tree, so that every later check could be seen.
