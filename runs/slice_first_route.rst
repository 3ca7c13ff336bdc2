Slice: clock tree, global route and the probe path
==================================================

Run 10 took the slice of run 8 through the new clock tree, global route and detailed route stages.

Clock tree
----------

The tree builder put the eight SRAMs on a macro tree of their own when their clock pins were left on ``clk``, so the
stage takes them off the net, builds the register tree, and then gives each SRAM a buffer of its own on the register
tree. In a first trial the SRAM pins hung straight on the nearest leaf net, whose load rose to 94 fF. That leaf took
95 ps against about 40 ps for the others, and the SRAMs were clocked at 394 ps against 145 to 315 ps for the
registers, which cost 3,041 hold buffers (-75 ps of hold at ``raddr_in`` before repair). With a buffer per SRAM fed
one level above the leaf (run 10), the SRAMs were still clocked at 398 ps. Run 11 feeds them two levels above the
leaf, which clocks them at 143 ps, ahead of the registers, and needs 2,050 hold buffers.

Global route
------------

With the platform's 25% track reduction, global route ended with four tiles one track short, on M2 beside the tag
macros and on M6 at the north edge, with 28% of all tracks used (``GRT-0116``). At 15% it routed with no overflow.

Run 10's worst path at global route ran from the lookup's probe registers into the reorder buffer's count:

::

  probe_set[18]_reg/CLK                          327.4
  XNOR2 and AND5/AND4/AND5, set and tag compare  715.0
  OA21/OA211 chain over 16 entries               952.5
  slot_release, release_sample                  1143.2
  count adder                                   1347.6   slack -160.9 ps

The miss queue found a probe's matching entry by priority, a 16-deep chain, although a line is in flight in at most
one entry (the protocol model checks that no line is in two ways). Run 11 takes the match as an OR over the entries
and steps the reorder count by a mux of precomputed values. The bench passes with the same figures.

==========================  ==================  ==================
Figure                      run 10              run 11
==========================  ==================  ==================
placed WNS, TNS             -37.6 ps, -0.098    -28.9 ps, -0.029
after clock tree            -69.3 ps, -0.96     -40.2 ps, -0.12
hold buffers                2,945               2,050
global route overflow       0                   0
after global route          -160.9 ps, -4.20    -55.5 ps, -1.67
hold after global route     -6.1 ps             +1.2 ps
==========================  ==================  ==================

Slacks are setup at SS with the derates and the SRAMs' typical-only views, so they are estimates. Run 11's worst paths
at global route are ``miss_ready`` into the miss queue's send count (-55.5 ps, an input with the slice's 40% share of
the cycle) and the fill buffer's read pointer into the tag and line macro addresses (-51.2 ps), which the SRAMs'
early clock now makes harder. Run 10's detailed route was stopped in its second iteration (14,658 violations after
the first, most of them end-of-line keep-outs and shorts on M2), so that its threads served run 11.

Detailed route
--------------

Run 11 routed in detail at eight threads in 63 minutes. The violations fell from 14,317 after the first pass to
2,022, 1,345, 47 and 0 after the fifth; as in run 10, most of the first pass's were end-of-line keep-outs and shorts
on M2, where the cells' pins are reached. The final database has 363,669 um of signal wire and 263,742 fill cells.
The final database, its GDS and its views at SS, TT and FF (one session a corner, extracted with the kit's rules)
went to the whole sign-off run, whose results stand in *Slice and top: the first whole sign-off runs*.
