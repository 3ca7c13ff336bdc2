Run 21: the address sums beside their queue, repair at global route to a margin, the scan excursion to slice 3
============================================================================================================

Run 21 takes run 20's top misses at their causes. The slice and the ECO slice are run 19's and run 20's and are not
built again. The top is built again from its floorplan (synthesis unchanged) with the flow at commit 5290782. The run
reached the first of the three ECO rounds when the session's time ran out; no final database, sign-off run or flat
timing of run 21 exists, and every verdict in the README is still run 20's.

Causes read from run 20
-----------------------

The probes read run 20's databases stage by stage (placement and tree on placement parasitics, global route on its
own routes with ``estimate_parasitics -global_routing``, routed on the extracted SPEF).

- Setup -56.9 ps, ``u_axi.sum_rows[0]_reg`` into ``u_axi.u_address_queue.data[2][27]_reg``: the sums stood at y = 107
  um, beside the multiply stage and the layer registers, and the queue at y = 322 um. The 28-bit add between them
  crossed the spine in its middle, on a 106 um net from a buffer and an 80 um net from an ``OA211x2``. The path read
  -0.4 ps at global route and -60.8 ps routed: 41 ps on the ``OA211x2``'s net (90.6 to 131.2 ps), 10 ps on the gate
  after it, and 24 ps from a capture clock that the extracted tree put earlier. The clock paths part at the root, and
  the derates on their parts that are not common cost 43 ps, of which reconvergence gives back 31 ps.
- The other routed misses of run 20 had the same form: ``u_offsets.data_bank[1]_reg`` into the generator's third
  stage (-76.0 ps) ran through 140 um of the spine on weak gates.
- The 7 slew pins: five scan nets and the ``scan_en`` and ``test_mode`` branches to slice 3. The scan walk took rows
  of 10 um alternately east and west, so the chain of the south band went from the spine to slice 3's relays and back
  on every row that holds relay flops, and repair took the test pins' branches the same way. All seven ran along the
  die's south edge under slice 2 on M2, 177 um with no row between for a repeater.

Changes
-------

=============================================  ===========================================================================
Cause                                          Change in run 21
=============================================  ===========================================================================
address sums placed 215 um from their queue    ``pull_registers``: after global placement the registers of
                                               ``u_axi.sum_*`` move to the median of the registers that they reach
                                               through logic, are held there, and global placement runs once more
                                               (``place.tcl``); the sums went from y = 109 um to y = 343 um
extraction takes 40 to 60 ps from the global   global route's repair works to a 40 ps setup margin
route's estimate on the spine's long nets      (``grt_setup_margin``)
scan hops and test-pin branches along the      the far group's flops are walked in one excursion from the channel's mouth,
south edge                                     south and back north, with the channel's repeaters on the hops out and back
                                               (``scan_stitch.tcl``); ``scan_en`` and ``test_mode`` loads in the group go
                                               behind a channel chain (``channels.tcl``)
=============================================  ===========================================================================

Tried and not kept: the clock gates moved onto the free registers' tree (``gate_feed_distance`` in ``cts.tcl``). On
run 20's placement, at the tree stage, TNS went from -202.5 to -25.8 ps; on run 21's placement all seven gates moved
to nets at 419 to 469 ps and TNS at the tree went from -361.9 to -236.7 ps, but at global route setup read -22.7 ps
and TNS -772 ps against -11.7 ps and -138 ps without it, all on the AXI read-ready inputs into the address queue. The
level leaves it unset; the code stays, off unless a level sets it.

The placement was run twice from the same floorplan and a third time after a refactor of ``channels.tcl``; the three
databases are identical, and the tree and global route of the kept configuration repeated to the digit.

Stage figures
-------------

=================  =========  =========  =========  ==========  ==========  ============================================
Stage              setup ps   TNS ns     hold ps    overflow    violations  note
=================  =========  =========  =========  ==========  ==========  ============================================
placement          -31.7      -0.06      not run    not run     not run     29,411 cells; the scan excursion visits 359
                                                                            flops of slice 3's group from the mouth
clock tree         -23.0      -0.36      +4.7       not run     not run     worst: ``m_axi_arready`` into the queue
global route       -11.7      -0.14      -10.9      0           not run     run 20: -36.4 ps, TNS -0.69 ns
detailed route     -33.8      -0.25      -26.1      0           0           47 min; run 20: -76.0 ps
ECO round 1        -35.3      -1.64      -9.0       --          0           128 slew buffers, 236 hold buffers, 62 cells
                                                                            sized; its route took 57 min
=================  =========  =========  =========  ==========  ==========  ============================================

After detailed route 43 endpoints missed: ``hits_seen[7]_reg`` into the status sum (-33.8 ps, a flop driving
21.6 fF with a 344 ps slew, which the ECO's slew repair buffered), the collector's reset register (-21.9 ps), and
38 paths from ``m_axi_arready`` into the address queue (-14.8 ps). After the first ECO round only the last class is
left, at -35.3 ps: the hold buffers on the queue's shift paths lengthened the ready paths, and sizing alone does not
reach them.

Next
----

- The pull took the whole address path north with the sums: the queue now stands at y = 348 to 364 um and the AXI
  read-address pins at y = 229 to 239 um, so ``m_axi_arready``'s 420 ps input budget now crosses 120 um and a
  fan-out of 141 registers. The queue is to be pulled toward those pins as the sums are toward the queue, or the
  ready's fan-out given a buffer tree planned at the pins.
- Finish run 21's ECO rounds, final database and sign-off (the first ECO round's database is ``6_eco.odb``).
- Slice 3's partial sum inputs in flat timing (580 ps of 562 in run 20).
