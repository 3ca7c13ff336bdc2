Run 19: third slice ECO round, slice 3 relays beside the slice, top clock tree
==============================================================================

Run 19 takes run 18's open items at their causes. The slice continues from run 18's second ECO round with a third; the
top is placed again from its synthesis (the RTL is unchanged but for a comment), on run 18's final slice views until
run 19's replaced them during its route.

Changes and their reasons
-------------------------

=============================================  ===========================================================================
Run 18 miss                                    Change in run 19
=============================================  ===========================================================================
slice setup -1.5 ps, 11 slew pins (second      a third ECO round that repairs to +10 ps and a 10% slew margin, since the
ECO round reached +0.3 ps before its route)    round's own full detailed route moves the wires that its repair was judged
                                               on; the top's ECO rounds repair to the same margins
top setup into slice 3's fill relay,           the relays' registers are put in rows in the channel between slices 2 and 3
flat timing into slice 3's request port        beside slice 3's request and fill pins (they were in a region that had no
                                               group, which the placer ignores: run 18 placed them in the west column, 190
                                               um from slice 3); repeater chains only between slice 3 with its relays and
                                               the rest of the top
30 M5 spacing violations beside the offset     the M7 pairs 0.768 um (12 M7 tracks) east, so no VSS strap and no memory
SRAMs' pins                                    stack's M5 pad stands over the offset SRAMs' pin edge at x = 10.5 um
shift-mode hold at the core reset              the flow takes the shift mode's hold check on each reset port into its
synchronizer (-2.7 ps SS, -3.1 ps FF)          synchronizer's first stage, from the registers' mean clock arrival
port skew 97.3 ps at one register, clock       registers more than 40 um from their leaf buffer move to the nearest leaf
slew 134.8 ps at TT on 63 pins                 of the same tree; clock wires over 60 um get a buffer (150 um before); the
                                               branch of far registers is fed from the port and delayed to the median
=============================================  ===========================================================================

Slice
-----

The slice starts from run 18's second ECO round (``6_eco2.odb``). The third round repaired its 53 slew misses with 62
buffers in 51 nets, added 30 hold buffers and resized 41 cells (5 up, 36 to a faster Vt), and reached +10.2 ps
before its own route. The new route of every signal net took 39 minutes, its passes counting 21,450, 4,667, 3,787,
172, 2, 1, 1 and 0 violations. Extracted, the slice read setup +0.4 ps and hold +7.7 ps.

========================  ============  =========  ==========================================================
Stage                     setup (ps)    hold (ps)  what the round did
========================  ============  =========  ==========================================================
routed, extracted         -123.2        -0.8       run 18
ECO, first round          -13.0         +7.5       run 18, repair to 0 ps
ECO, second round         -1.5          +7.1       run 18, repair to 0 ps (+0.3 ps before its route)
ECO, third round          +0.4          +7.7       repair to +10 ps and a 10% slew margin; 10 ps was lost in the
                                                   new route, as in the second round
========================  ============  =========  ==========================================================

The third round's script printed its last report lines from a file that had been edited while it ran (``invalid
command name "ks"`` after the database and the extraction were written); the database is the one that the committed
script writes, and the stage's report was taken again by sign-off.

The whole ``signoff run signoff/dce_slice.toml`` gives ``SIGNOFF PASS dce_slice: 29 passed`` (excerpt in
``runs/run19_signoff_slice.txt``). The first whole run failed only on its two pending rows, under which nothing
failed any more; the rows were removed and the run repeated.

::

  slack setup/func/SS pass 0.000383 ns (at least 0), probe_set[4]_reg/QN to u_lookup.s3_no_victim[0]_reg/D
  slack hold/func/FF pass 0.007702 ns (at least 0), alloc_tag[22]_reg/QN to u_miss_queue.tag[123]_reg/SI
  electrical slew/func/SS pass 0 pins over; worst _53128_/A2 0.3055 ns (at most 0.32)
  clocks port_skew/func/SS/clk pass 0.026622 ns (at most 0.04685), 0 of 605 port registers over
  clocks slew/func/TT pass 56.902 ps (at most 60), 0 of 4995 pins over
  ir drop/VDD pass 0.58886 % (at most 0.7), 4.12 mV at u_lookup.g_tag[3].u_tag.u_macro
  ir drop/VSS pass 0.56343 % (at most 0.7), 3.94 mV at u_lookup.g_tag[0].u_tag.u_macro

Its views give an insertion of 250.0 ps (run 18: 249.1 ps) and the same LEF abstract, byte for byte. ``make
hash-slack`` on the final slice passes with 297.9 ps over 192 paths (reserve 80 ps).

Top
---

Slice 3 relays. Run 18 had put the relays' cells into a region that was never given a group, and the global placer
ignores such a region: the fill relay's 266 cells stood at x = 3 to 44 um, y = 88 to 259 um, and the request relay's
at y = 333 to 350 um, in the west column. A region with a group stopped the placer at its first step (``GPL-0304``,
a region's free area reads negative because every fixed macro of the die is counted against it). The floorplan script
now puts the 359 relay registers in rows in the channel between slices 2 and 3, beside slice 3's request pins (y = 115
to 125 um) and fill pins (y = 20 to 49 um), and holds them there during global placement as it holds the channel
repeaters. The channel's soft blockage is cut around those rows, so that the 976 gates of the relays can stand beside
their registers. Repeater chains now run only between slice 3 with its relays and the rest of the top. The first
version counted gates within three levels of the group, and slice 3's ``fill_ready`` then went to the channel's
mouth through three repeaters to the relay's ``drain`` gate and came back through three more (-30 ps at the
placement estimate); within six levels every relay gate joins the group, and the chains fell from 928 nets to 386
(run 18: 387).

Placement: 29,193 cells, WNS -11.9 ps, TNS -0.13 ns at the placement estimate (run 18: -23.3 ps, -0.33 ns).

Clock tree. Three changes, each read from run 18's sign-off reports and checked on a copy of the placed database
before the run:

- Far sinks. Run 18's worst port register, ``u_axi.u_address_queue.data[2][29]_reg`` at (12.6, 321.6) um, hung on a
  leaf buffer at (8.0, 143.5) um through a wire buffer (+97 ps), and ``u_axi.sum_rows[8]_reg`` took 137 ps of slew
  from a wire 110 um long. 186 register pins stood more than 40 um from their leaf buffer. A register more than 40 um
  from its leaf now moves to the nearest leaf of the same tree, up to 24 registers a leaf (38 moved).
- Wire length. Clock wires over 60 um get a buffer (150 um before): at the tree's estimate 7 register clock pins were
  over 70 ps of slew at SS, worst 73 ps (run 18's tree: 36, worst 111 ps; with 150 um and the moves: 28, worst 149 ps).
- The branch of far registers (the relays, 359 registers east of the spine) is fed from the port through a buffer of
  its own. Hung on the root net as in run 18, it was a sink of the tree that also feeds the clock gates, whose H-tree
  then spanned the slices; global route took that tree's wires around them, 276 ps late at FF, and hold read -230 ps
  at the gated AXI registers (``u_axi.select_id[4]_reg``), a try that was stopped at global route.

After the tree: register median 596.5 ps, block pins 354.7 to 365.2 ps, the branch's median 656.5 ps (60 ps late,
since its feed crosses the die through six wire buffers and no delay can take that back), WNS -43.5 ps, TNS -0.58 ns,
hold +4.8 ps with 2,231 hold buffers.

Global route: no overflow, WNS -68.4 ps, TNS -4.61 ns, hold -0.2 ps. Detailed route: passes counted 13,756, 3,672,
3,121, 775, 500, 421, 390, 370 and 366 violations (44 minutes). Extracted: setup -113.3 ps, hold -15.4 ps. The
ECO's first round (72 slew buffers, 204 hold buffers, 162 cells resized) left setup at -117.6 ps and hold at -2.0
ps, and its new route 299 violations.

The setup miss is clock skew, not logic. The worst path is run 18's AXI address arithmetic (``u_axi.sum_rows[0]_reg``
into ``u_axi.u_address_queue.data[1][27]_reg``, 24 cells), but its launch register, behind the clock gate
``_43760_``, is clocked at 649 ps and the capture register at 481 ps:

::

  delaybuf_2_clk/Y ... delaybuf_9_clk/Y  (eight of the tree builder's delay buffers, 26 ps each)
     1    2.4   40.8   41.3  514.2 ^ _43760_/GCLK (ICGx1_ASAP7_75t_R)
    10   13.0   22.4   35.6  636.4 ^ clkbuf_3_6_0__24229_/Y (BUFx16f_ASAP7_75t_R)
  capture: delaybuf_19_clk ... delaybuf_22_clk (four), clkbuf_leaf_56_clk_regs/Y at 1418.4 (481.4 + 937)
                             -117.6   slack (VIOLATED)

The tree builder put eight delay buffers on the clock gates' feed and four on the register tree's, so the gated
registers behind ``_43760_`` are clocked about one gated subtree (130 ps) after the free registers around them. The
flow's gate balance only delays gates that are early, and this one is late. Sizing cannot take 168 ps of skew out of a path,
so the ECO's repair stopped at the same slack. A gate that is late needs its clock pin moved up the chain of delay
buffers, one buffer (26 ps) at a time, which is the next change to the tree. Run 18's tree, built with the branch
of far registers as a sink of the gates' net, left this path family at -15.7 ps after one ECO round; how much of
that difference the branch made was not measured.

The 299 router violations are M5 and M6 spacing and shorts against VDD and VSS at x = 32.4 to 32.6 um and 37.5 to
37.9 um, over the weight copies 1 and 3 (x = 23.4 to 40.2 um), for example:

::

  Metal Spacing: net:VDD net:net6726, (37.8720, 207.7870) - (37.8960, 207.8130) on M5

Moving the M7 pairs 0.768 um east cleared the offset SRAMs' pin edge (no violation remains at x = 10.5 um) but put
the memory grid's M4 to M7 stacks over the weight copies where the buses to the slices cross them on M5 and M6. The
stacks' M5 and M6 pads are the strap's full width (0.544 um), since the memory grid's joins have no column limit,
unlike the core grid's two-column joins. Narrow joins for the memory grid, as for the core grid, are the next change.
The second and third ECO rounds were passed through (``ECO_REPAIR=0``), since another full route could not move
either miss and the session's time was needed for the sign-off runs.

Late change by ECO
------------------

The ECO of the late change ran again on run 19's final slice. ``eco/cone_patch.py`` found the same 88 changed
endpoints and the same patch as in run 18 (12 XORs at the 12 hash nets of ``set[5:3]``, six on spares, six new
XOR2x2; 6,190 of 6,190 endpoints proven equal to the new netlist). The route that keeps every unchanged wire and
routes only the 30 changed nets and their 196 neighbours did not converge on this database: its first try stopped on
a pin without access point (``DRT-1231`` at ``u_interpolator.corner[376]_reg/SE``), and the second stalled at 1,164
spacing violations between clock wires and the rails from its fourth pass to its eighth. The late change now routes
every signal net again on the kept guides (``ECO_ROUTE=all`` in ``eco/physical.mk``; a kept-wire route that ends
with violations falls back to the same). That route took 62 minutes, its passes counting 21,356, 4,813, 3,873, 173,
2, 1, 1 and 0 violations. The changed paths keep +24.0 ps of setup at SS and +156.9 and +43.7 ps of hold at SS and
FF, extracted.

Sign-off's frozen check on the ECO database passes: outline, pins, pin order and placement show 0 changes, with 6
cells added, 0 removed, 0 resized and 0 moved (excerpt in ``runs/eco19_frozen.txt``). By its count 25,424 nets were
rerouted (run 18: 357), since every signal net was routed again.

Sign-off summary
----------------

=================  ========================================================================================
Configuration      Verdict and what is open
=================  ========================================================================================
``dce_slice``      ``SIGNOFF PASS``, 29 passed (``runs/run19_signoff_slice.txt``)
``dce_top``        ``SIGNOFF FAIL``, 22 passed (``runs/run19_signoff_top.txt``); failed: slack (setup -117.6 ps,
                   ``rst_n`` to ``load_ready`` -13.3 ps, hold -2.0 ps), clocks (slew 74.1 ps at TT; port skew passes, and its pending row
                   was stale), LVS (56 shorts), DRC (83 markers over the weight copies), record (new figures,
                   since renewed); open: routing, electrical (10 slew pins), mutants (25 of 30); levels passes
                   on the slice's ``SIGNOFF PASS``
``dce_slice_eco``  ``SIGNOFF FAIL``, 27 passed; open: slack (setup -1.8 ps at one clock-gate enable);
                   failed: electrical (a stale pending row, since removed), record (the ECO
                   slice's figures were missing from the record, since written)
``dce_top_eco``    ``SIGNOFF FAIL``, 19 passed; open: the frozen top's misses; power, IR and levels
                   failed with no ECO slice report, since the run was started before the ECO
                   slice's ended; ``--only power,ir,levels`` afterwards: power 361.3 mW, IR VDD
                   1.77% and VSS 1.51% pass, levels fails on the ECO slice's ``SIGNOFF FAIL``
=================  ========================================================================================

The top's IR drop passes (VDD 1.77%, VSS 1.51% against 2.3%; run 18: 1.50% and 1.58%), and its power at TT reads
360.9 mW on the workload (estimates).

Own checks, run 19: ``make SCAN_NETLIST=7_final.v scan-shift`` passes at both levels (slice chains of 2,498 and 2,497
flops, top 11 chains), ``make reset-x`` passes at both levels, ``make hash-slack`` passes (297.9 ps), ``make targets``
passes everything (SLVT 13.7% slice and 12.5% top; IR shares VDD 0.589% and 1.769%, VSS 0.563% and 1.505%; flat sums
2.36% and 2.07% against 3.0%; floorplan checks at both levels). ``make flat-timing`` fails:

=========  ==================================================  =============================================
Mode       setup                                               hold
=========  ==================================================  =============================================
func SS    -117.6 ps, 137 endpoints (run 18: -21.2 ps, 52)     met
func FF    --                                                  -2.0 ps, 1 endpoint (a scan input in the
                                                               partial-sum collector)
shift SS   met                                                 met (run 18: -2.7 ps at the reset synchronizer)
shift FF   --                                                  -2.0 ps, the same scan input (run 18: -3.2 ps)
=========  ==================================================  =============================================

Every slice keeps every port budget but slice 3's partial sum outputs (569 ps of 562, setup +12.0 ps). Slice 3's
requests use 277 ps in and 246 ps out, its fills 333 ps and 329 ps (run 18: 676, 652, 609 and 637 ps).

``make flat-timing-eco`` on the ECO levels' sign-off netlists and parasitics, the ECO slice in all four places, reads
as the frozen design: setup -117.6 ps at SS (137 endpoints), hold -2.0 ps at FF in both modes, the shift mode at SS
passes; slice 3's psum outputs use 568 ps of 562.

Next pass
---------

- The gate balance moves a late clock gate's clock pin up its chain of delay buffers, one buffer a step, until the
  gated registers' median is within the tolerance of the free registers'.
- The memory grid's M4 to M7 joins get the core grid's two-column limit, so that their M5 and M6 pads leave the
  buses over the weight copies their tracks; then the M7 offset can stay clear of the offset SRAMs' pin edge.
- The flow takes the shift mode's reset hold check only around its hold repairs, and times the reset ports' setup
  as before.
- A timing round on the ECO slice after its full route (-1.8 ps at one clock-gate enable).
