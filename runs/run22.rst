Run 22: both levels rebuilt from sources, the address path at its pins, a threshold-voltage stage for hold
========================================================================================================

Run 22 starts from an empty build folder on a new machine, so every database is built again from the committed
files: the slice from its synthesis to its final database, then the top on the slice's final views. The slice's
stages before the route repeat runs 17 to 19 to the digit, but its route does not: runs 18 and 19 took their clock
tree, global route and route from the flow of run 18, and the flow has changed since for both levels. The rebuilt
slice therefore needs its own sign-off, and its last misses led to a new stage.

The top's address path was taken up on slice views from the slice's tree stage and first ECO round while the slice
was routed, each idea judged at global route. Those trials are not part of the table of runs, since their views are
not the final ones.

Slice
-----

================  =========  =========  =========  ==========  ==========  ============================================
Stage             setup ps   TNS ns     hold ps    overflow    violations  note
================  =========  =========  =========  ==========  ==========  ============================================
placement         -1.55      -0.002     not run    not run     not run     41,204 cells, as runs 17 to 19
clock tree        -7.1       -0.013     --         not run     not run
global route      -76.7      -8.29      --         0           not run     run 18: -60.7 ps
detailed route    -91.0      --         -1.2       0           0           35 min at 8 threads; run 18: -123.2 ps
ECO round 1       -15.8      --         -4.9       --          0           route of every signal net, 36 min
ECO round 2       -3.8       --         -6.3       --          0           37 min
ECO round 3       -6.9       -0.007     -1.8       --          0           to +10 ps and a 10% slew margin, 34 min
Vt stage          +7.0       0.0        +6.3       --          --          5 cells faster for setup, 1 slower for hold
================  =========  =========  =========  ==========  ==========  ============================================

After its third round the slice kept one setup path at -6.9 ps and one hold path at -1.8 ps at FF, a scan path from
``alloc_tag[29]_reg`` straight into ``hash_tag[35]_reg``'s scan input with no cell between. A fourth round would route
every net again and move other wires, as the second and third did (-3.8 ps, then -6.9 ps). The new ``6_vt`` stage
(``vt_swap.tcl``) works on the routed database without moving a cell or a wire: cells on the paths under 5 ps of setup
take the fastest flavour of the same cell, and cells on paths that miss hold, the launching register among them, take
a slower one (R, then L) where the setup slack through the cell stays at 5 ps or at the worst left. The late change's
ECO used the setup half since run 20; the hold half is new. One register (``alloc_tag[29]_reg``, L to R) mended the
hold miss.

Top: the read-address path
--------------------------

Run 21's remaining misses were ``m_axi_arready`` into the address queue: its 141 registers stood 120 um north of the
read-address pins, and hold buffers on the queue's pop lengthened the ready's path. The trials below read global route
on the slice views named; every figure is setup at SS with global-route parasitics after the stage's repair.

=====================================================  ============  =========  =======  =================================
Change, cumulative                                     slice views   setup ps   TNS ns   worst path
=====================================================  ============  =========  =======  =================================
run 21's flow                                          tree stage    -17.4      -0.51    ``m_axi_arready`` into the queue
read-address pins north of the offset banks            tree stage    -29.0      -0.18    arbiter select into the multiply
the queue pulled beside those pins, the sums beside    tree stage    -9.4       -0.04    ``read_valid_reg`` into bank 3
the queue (both groups on the same rows)
the sums kept off the queue's rows                     tree stage    -72.2      -0.54    slice 2's miss input into the
                                                                                         arbiter's select registers
the select registers half way between the miss         tree stage    -18.9      -0.49    ``m_axi_arready`` (the queue in
inputs, each group in the nearest free place                                             two columns along the edge)
the same                                               ECO round 1   -19.1      -0.04    select into the multiply
column count per group: queue 8, select 2              tree stage    -38.0      -0.65    ``m_axi_arready`` through a hold
                                                                                         buffer on the queue's pop
the same                                               ECO round 1   -13.9      -0.11    ``m_axi_arready``
hold repair keeps 40 ps of setup                       tree stage    -36.9      -0.16    select into the multiply
the same (kept)                                        ECO round 1   +3.4       0.0      none; hold +0.1 ps
=====================================================  ============  =========  =======  =================================

The same change gives figures 50 to 90 ps apart between neighbouring trials, because each moves the timing-driven
placement of the whole AXI master. Two causes repeat and were fixed at their source:

- The queue's clock arrives about 105 ps before the mean arrival from which the port budgets count (the free register
  tree at 523 ps, the mean at 627 ps), so ``m_axi_arready`` has some 310 ps for its pin, the AND of the pop and a
  fan-out of 141. A hold buffer on the pop, which the ready shares with the queue's shift paths, took 34 to 59 ps of
  it. Hold repair after the tree and at global route now leaves 40 ps of setup on the paths that it buffers
  (``hold_repair_args``).
- The arbiter's select registers, left to the placer, went north with the address pipeline, 200 um from slice 2's miss
  input. They are now pulled half way between the miss inputs that reach them, into the 4 um strip of rows before the
  slices, two to a row (``{u_axi.select_* -sources 2}``).

The read-address pins stand north of the offset banks (``floorplan.tcl``), where the spine is free across its width,
and the queue is pulled beside them before the sums are pulled beside the queue (``pull_registers`` in
``flow/dce_top/config.tcl``). The trial with both groups on the same rows (-9.4 ps) was routed and given one ECO
round: -67.8 ps routed (weak cells on the generator's request queue to slice 2), -16.3 ps and hold -6.4 ps after the
round, all on ``read_valid_reg`` into offset bank 3.

The top's detailed routes now run at 12 threads (``route_threads``), since nothing else runs beside them in a
sign-off build, and ``make -j2 signoff`` runs the slice's sign-off and the late change beside the top's flow.

Top
---

The top was built from its synthesis on the rebuilt slice's final views. Its first global placement put the queue's
registers at the same median as in the trials, so the three pulled groups landed where the trials had them: the queue
at (3.0, 309.2) um beside the read-address pins, the select registers at (43.0, 185.9) um in the strip before slices 1
and 2, the sums at (3.0, 319.4) um.

=================  =========  =========  =========  ==========  ==========  ============================================
Stage              setup ps   TNS ns     hold ps    overflow    violations  note
=================  =========  =========  =========  ==========  ==========  ============================================
placement          -19.4      -0.13      not run    not run     not run     29,427 cells
clock tree         +0.05      0.0        +6.6       not run     not run
global route       -6.8       -0.008     -5.2       0           not run     two endpoints, the select into the multiply
detailed route     -25.4      --         -10.5      0           0           27 min at 12 threads (run 21: 47 min at 8)
ECO round 1        -11.1      --         -15.4      --          0           112 slew buffers, 151 hold buffers, 25
                                                                            cells resized; route 22 min
ECO round 2        -0.5       --         +4.5       --          0           route 25 min
ECO round 3        +0.4       --         +5.4       --          0           to +10 ps and a 10% slew margin; route 22 min
Vt stage           +0.4       --         +6.3       --          --          one path under 5 ps, no cell to swap
=================  =========  =========  =========  ==========  ==========  ============================================

After detailed route the worst paths were slice 3's partial sum output into the collector's ``arrived_reg`` (through
the channel) and slice 0's miss input into ``product_base``; after the first round the worst hold paths were the
ring's configuration shift registers (``u_ring.cg_stride``), which the second round repaired.

The top's sign-off run (``signoff run signoff/dce_top.toml -j 8`` on the final database) meets setup at SS by +0.4 ps
(``u_axi.select_y[5]_reg`` into ``u_axi.product_high[21]_reg``) and hold by +5.3 ps at FF, so the pending row of run
20's setup miss, under which nothing failed, was removed. One slew pin is left, ``_24423_/Y`` (an INVx2 on bit 94 of a
slice's request bus) at 322 ps against 320 ps: the third ECO round repaired slews to a 10% margin before its own route
of every net. The whole run gives ``SIGNOFF FAIL dce_top (not signed off): 26 passed; failed: slack, record; open:
mutants, electrical`` (excerpt in ``runs/run22_signoff_top.txt``): DRC, LVS, routing, IR (VDD 1.77%), clocks, levels,
equivalence, crossings, gate simulation and the RTL checks pass. Its two failures are records: the run started before
the setup row was removed from ``signoff/pending``, and ``runs/signoff.csv`` held run 20's setup slack; both now hold
run 22's. Its open items are the slew pin and the mutants (25 of 30). Scan shift passes on the top's final netlist
(11 chains). The late change, the ECO top, flat timing and ``make targets`` were not run on run 22's databases.

=================  =====================  =====================
Top at sign-off    run 20                 run 22
=================  =====================  =====================
setup at SS        -56.9 ps (63 endpts)   +0.4 ps
hold at FF         +7.1 ps                +5.3 ps
slew over 320 ps   7 pins, up to 599 ps   1 pin, 322 ps
=================  =====================  =====================

Next
----

- The top's last slew pin: the Vt stage could also take the drivers of pins over the slew limit to the fastest
  flavour, which moves no wire, or the third round could repair slews to a wider margin.
- The late change's ECO on run 22's slice, the ECO top, flat timing (slice 3's partial sum inputs, 580 ps of 562 in
  run 20) and ``make targets`` on run 22's databases.
- A whole ``make -j2 signoff`` needs more than one session at the present speed: the slice's three full-route ECO
  rounds (about 36 min each) are the largest part.
