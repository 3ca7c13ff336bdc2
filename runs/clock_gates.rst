Clock gates and macro feeds in both trees
=========================================

Run 12's slice and run 15's top both had their worst paths at global route between a free register and a gated
one: on the slice ``u_miss_queue.set[67]_reg`` into ``u_lookup.s3_no_victim[3]_reg`` (-84.2 ps), launched at
370 ps and captured behind clock gate ``_73600_`` at 308 ps; on the top ``row_stride[6]_reg`` into
``u_axi.product_low[23]_reg`` (-70.0 ps), launched at 538 ps and captured behind gate ``clone_1__41406_`` at
366 ps. The logic of the top's path is 686 ps, well inside the period: the miss was skew, not the multiply. The
slice's hold repair after the tree stalled at -29 ps on scan paths the other way, from gated registers into free
ones.

Measurement
-----------

Median clock arrival at SS of the registers on ``clk``, free registers against each gate's registers, clock wires
estimated on M5 after the tree and from the global routes after global route:

==================  ===============  ==============  ===================  ===================
Level, stage        gates            gated regs      free median          gated medians
==================  ===============  ==============  ===================  ===================
slice run 12, tree  16               3,729 of 4,995  345 ps               321 to 346 ps
slice run 12, GR    16               3,729 of 4,995  294 ps               251 to 294 ps
top run 15, tree    9                347 of 5,385    524 ps               425 to 524 ps
top run 15, GR      9                347 of 5,385    415 ps               331 to 415 ps
==================  ===============  ==============  ===================  ===================

The same script showed that the block balance of runs 14 and 15 took its register median from the registers
without a bit index only: STA names ``u_lookup.s3_no_victim[3]_reg`` where the database has
``u_lookup.s3_no_victim\[3\]_reg``, so the look-up of every indexed register failed and was skipped (34 of the
slice's 4,995 registers were counted).

Fix
---

- The clock stage traces each register of the clock port's domain up its tree through buffers and gates, in the
  database, so every register counts and gated ones are told apart.
- Gate balance: each gate whose registers' median is more than 10 ps before the free registers' median gets
  BUFx4 delay stages at its output, one at a time, until it is within 10 ps.
- Each SRAM's clock buffer stands on the nearest leaf buffer and is fed from that leaf's input net.

The first version of the gate balance shared one delay stage between the gates of a net and placed it between
them, and put the macro buffers at the macro pins, fed two levels above the nearest leaf. On the slice (run 13,
first tree) a shared stage added 35 ps or more, the gated medians ended 326 to 370 ps against 345 ps and hold
repair took 1,975 buffers; and all
eight slice macros had hung on one upper net of the tree, which global route reached with a 435 ps slew and
145 ps of wire: setup -128.8 ps, hold -108.3 ps at the tag macros. A stage ahead of each top gate's clock pin added
45 to 62 ps, since that pin's slew is high. At the gates' outputs a stage adds 19 to 30 ps.

Results
-------

==============================  ================  ================  ================  ================
Figure                          slice run 12      slice run 13      top run 15        top run 16
==============================  ================  ================  ================  ================
gate delay stages               --                1                 --                8
gated medians from free median  up to 25 ps       within 16.7 ps    up to 99 ps       within 17.7 ps
WNS after the tree's repair     -6.4 ps           -0.31 ps          -86.7 ps          -1.25 ps
hold after the tree's repair    -30.7 ps          -3.8 ps           -2.1 ps           -3.0 ps
hold buffers at the tree        not kept          218               not kept          1,945
WNS after global route          -84.2 ps          -12.5 ps          -70.0 ps          -33.5 ps
TNS after global route          -2.66 ns          -0.18 ns          -6.78 ns          -0.53 ns
hold after global route         -33.5 ps          +0.5 ps           -10.3 ps          -13.0 ps
overflow                        0                 0                 0                 0
==============================  ================  ================  ================  ================

Run 16 is the top on the frozen slice outline (die 174.204 x 135.000 um) with the slice's views written from run
13's tree database (wire estimates, clock wires on the platform's default layer), and a block insertion delay of
312 ps: the slice's register mean moved from 250 ps (run 11) to 281 ps (run 13's first tree) at the tree
estimate, which on run 11 read within 3 ps of the routed slice. Its placement: 27,871 cells, WNS -9.15 ps, TNS
-0.086 ns. The slice's global route of run 13 finished its incremental route without GRT-0228.

The top's worst path after global route (-33.5 ps) is the AXI master's miss-queue valid for slice 2 into
``u_axi.select_cg[1]_reg``: 12 repeaters on the way, a placement distance and not the multiply.

Detailed route and the ECO stage
--------------------------------

Slice run 13: the route stage reached no violation in its pass 6. Extracted, the routed slice read setup -74.5 ps
(49 endpoints, TNS -0.81 ns, worst again into ``u_lookup.s3_no_victim[3]_reg``) and hold -3.0 ps. The ECO stage
inserted 30 hold buffers and resized 41 cells, which took setup to +0.9 ps at the repair's own estimate. Its first
detailed route, which kept the unchanged nets' wires after a full global route, counted 1.28 million violations in
its first pass, and a second one, after an incremental global route, assigned tracks to every net anyway and crashed
after its first pass (checkConnectivity break, then a segmentation fault). The stage now takes every signal wire off
and routes the whole block again in the kept guides.

Top run 16: nine passes of the route stage left 58 violations (28 shorts, 28 spacing, one cut spacing, one
end-of-line keep-out), every one on M3 between a signal and VDD or VSS, at x = 3.3 to 3.7 um along the core's
west edge, at x = 43.0 to 43.4 um along the SRAM column's east side, and a few at the corners of the upper SRAMs:
the M3 pads of the grid's M2 to M7 via stacks, in strips too narrow for the router to pass them. The first attempt
at this route, set to end at pass 9, ran out of memory in that pass, which was already a stubborn-tile pass (33 GB);
the stages now stop after pass 8.
