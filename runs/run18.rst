Run 18: closure pass on run 17's misses
=======================================

Run 18 builds both levels again with the fixes that run 17's sign-off reports asked for, each at its cause. The slice
starts from run 17's synthesis (its RTL is unchanged); the top from a new synthesis, since its RTL gained the slice 3
relays and four separate slice-start registers (section RTL freeze of the specification).

Changes and their reasons
-------------------------

=============================================  ===========================================================================
Run 17 miss                                    Change in run 18
=============================================  ===========================================================================
slices clocked 118 ps before the top's port    the slice's views write the mean register insertion after the clock pin, and
registers in flat timing (tree built to a      the top's tree balances each slice pin to it (250.4 ps on run 17's routed
fixed 312 ps)                                  slice, whose placement and tree run 18 repeats exactly)
slice 3's inputs 40 to 155 ps over budget      slice 3 relays on its request and fill buses, held in a region at the channel
                                               mouth by the floorplan script
46 top router violations, LEF check            an edge band in the slice on the layers that run beside each edge, so its
(abstract moved 14 nm between routes)          abstract covers the whole die on M1 to M6 at every stage
top IR drop VDD 3.07%, VSS 3.50%               M7 in VDD and VSS pairs centred over each slice, M8 2.0 um at 6.0 um, M9 2.6 um
                                               at 7.2 um
top LVS wells (2,928 slice n-wells)            the top's taps take the slice's tap master
scan-enable and test-enable slews              ``repair_design`` with ``scan_en`` and ``test_mode`` free at global route and
                                               in the ECO
top hold in the shift mode                     hold repair with both test pins free, top hold margin 8 ps
top leaf fan-out 33 to 35, clock slew 143 ps   tree leaves of at most 16 sinks within 30 um
top RTL comparison (merged start registers)    four kept single-bit registers
slice setup -9.5 ps after one ECO              a second ECO round on the first's result
=============================================  ===========================================================================

Edge band
---------

The first try blocked M1 to M6 in a 0.5 um band along every edge. Global route then overflowed (``GRT-0116``, 5
gcells) in the row of gcells along the south edge below line macro 0, where the band left no vertical capacity:

::

  violation type: Vertical congestion
          srcs: net:u_line_port.g_line\[0\].u_line.read_data\[10\]
          comment: capacity:0 usage:1 overflow:1
          bbox = (93.4800, 0.0000) - (94.0500, 0.5700) on Layer -

The band now blocks only the layers that run beside each edge (M2, M4 and M6 along the north and south edges, M1, M3
and M5 along the east and west edges). The abstract's cover obstruction is the whole die on every layer either way,
since the blockages reach all four edges, and global route then had no overflow.

Slice
-----

Synthesis, placement and the clock tree repeat run 17 exactly (41,204 placed cells, WNS -1.55 ps placed, -0.31 ps
and hold -3.76 ps after the tree with 218 hold buffers). With the test pins free, global route's ``repair_design``
buffered the scan-enable and test-mode nets (58 nets, 116 buffers), and its incremental route completed this time,
without run 17's fallback and its second sizing round: WNS -60.7 ps, TNS -3.03 ns, hold +1.2 ps, no overflow.

Detailed route: passes 0 to 7 counted 21,259, 4,895, 3,872, 209, 13, 9, 9 and 0 violations (49 minutes).
Extracted, setup read -123.2 ps and hold -0.8 ps.

========================  ============  =========  ==========================================================
Stage                     setup (ps)    hold (ps)  what the round did
========================  ============  =========  ==========================================================
routed, extracted         -123.2        -0.8       --
ECO, first round          -13.0         +7.5       85 slew buffers, 132 hold buffers, 88 cells resized; new route
                                                   passes 21,461 to 0 in 37 minutes
ECO, second round         -1.5          +7.1       5 slew buffers, 32 hold buffers, 10 cells resized; new route
                                                   passes 21,431 to 0 in 46 minutes
========================  ============  =========  ==========================================================

The worst paths after the first round ran from the look-up's third stage (``u_lookup.s3_valid_reg``,
``s3_need``) into the fill head's tag and the miss queue's new line, the path that the specification names as the
slice's hardest (the miss queue matches and allocates in one cycle).

Top
---

The top's first try was stopped after its global route, since the new grid and the slice's tap master had come in the
meantime; the run below starts again from the floorplan. Its clock tree read the slice's insertion from run 17's
routed slice (250.4 ps), since run 18's slice was then still routing with the same placement and tree; run 18's own
routed slice reads 249.1 ps. Placement, clock tree and global route were made on run 17's final slice views with run
18's abstract, and the ECO on run 18's final views.

- Placement: 29,484 cells (the relays add 313 in their region at the mouth), WNS -23.3 ps at the placement
  estimate; ``check_floorplan`` passes its eight checks.
- Clock tree, balanced to 250.4 ps: register median 434.0 ps before and 591.1 ps after 23 root delay buffers, block
  pins 319.2, 223.0, 161.4 and 226.4 ps before and 358.5, 359.3, 330.9 and 362.8 ps after (one delay buffer moves a
  pin by about 40 ps, so three pins stand 18 to 22 ps late of the 340.7 ps aimed at). WNS +0.5 ps, hold -22.4 ps
  with 193 hold buffers (the repair stopped on ``RSZ-0064`` at scan inputs behind gated leaves).
- Global route: no overflow, WNS -36.3 ps, TNS -0.56 ns, hold -0.12 ps.
- Detailed route: passes 0 to 8 counted 12,581, 2,314, 1,827, 211, 68, 38, 38 and 30 violations (54 minutes). The
  first attempt of this stage ran beside the slice's first ECO route, and the kernel stopped it for lack of memory
  (the two routers held 18 and 20 GB of the machine's 47).
- Extracted: setup -115.3 ps, hold -26.7 ps. First ECO round: 67 slew buffers, 185 hold buffers, 174 cells resized;
  its new route left 30 violations; setup -15.7 ps, TNS -0.14 ns, hold +4.8 ps.
- The second ECO round was passed through (``ECO_REPAIR=0``) to leave time for the sign-off runs, so the top's
  figures are one round's.

All 30 router violations are M5 spacing between signal wires and VSS at x = 10.488 to 10.556 um, beside the pins of
the offset SRAMs 1 and 2, for example:

::

  srcs: net:u_offsets.g_bank\[2\].u_ram.read_data\[13\] net:VSS
  bbox = (10.4880, 225.7490) - (10.5560, 225.7630) on Layer M5

The new M7 pairs put a VSS strap over the offset SRAMs' pin edge, and the memory grid's M4 to M7 stacks there leave
their M5 pads beside the pins' escapes. Run 17's M7 straps, at another offset, left that edge free. The grid's
offset, or the memory grid's joins near the pin edge, is the next change.

The worst setup paths after the ECO run from slice 3's ``fill_ready`` into the fill relay's 132 data registers
(-15.7 ps): a two-entry relay loads its output register on the ready from its consumer, and at the mouth that ready
crosses the whole channel back from slice 3. The relay belongs at slice 3's end of the channel, where the long paths
are the relay's input registers' and its registered ready's.

Late change by ECO
------------------

The ECO of the late change ran on run 18's final slice (``make slice-eco slice-eco-views``, then ``make top-eco``).
``eco/cone_patch.py`` compared the frozen and the patched synthesis netlists endpoint by endpoint:

::

  endpoints: 6208 compared, 88 changed (24 shown so by simulation)
  database: 6118 of 6118 unchanged endpoints equal the frozen netlist
  rectification: 12 XOR gates at 12 nets, 0 endpoints left
  patched database: 6190 of 6190 endpoints proven equal to the new netlist

The 88 changed endpoints are the 12 tag-macro read address bits, 12 ``s2_set`` registers and 64 of the miss queue's
``line_equal`` registers. Each of the 12 hash nets of ``set[5:3]`` in the four banks keeps its loads and is driven
again by one XOR of its old value with its cg bit: six of the XORs are the spares beside the hash (four XOR2x1 and two
XNOR2x1 rewired in place), six are new XOR2x2 cells. No cell was removed, resized or moved. The route of the 30 nets
with changed pins and of 196 neighbours left 0 violations in 34 minutes. The changed paths read +29.0 ps of setup at
SS extracted (the frozen slice kept 295.9 ps on them, against the 80 ps reserve), and +169.3 and +43.5 ps of hold at
SS and FF.

Sign-off's frozen check on the ECO database (``signoff run signoff/dce_slice_eco.toml --only frozen``, excerpt in
``runs/eco18_frozen.txt``) passes: outline, pins, pin order and placement show 0 changes, with 6 cells added, 0
removed, 0 resized, 0 moved and 357 nets rerouted by its count. The configuration's first ``except`` entry for fill
cells matched no change, and failed the first run as an unused exception, so it is gone.

The ECO slice's abstract is byte for byte the frozen one, so the top on the ECO slice is the frozen top's database
and routes with the ECO slice's views and GDS (``build/eco/levels/dce_top``).

Whole sign-off runs of the ECO levels: the ECO slice reads setup -0.8 ps on 2 endpoints and the same 11 slew pins
as the frozen slice, on paths and nets that the ECO does not touch; its run still carried the fill cells' unused
exception and failed ``frozen`` for it (the later ``--only frozen`` run passes). The ECO top, timed with the ECO
slice's views, reads the frozen top's figures (setup -15.7 ps on 70 endpoints, the same hold, slew, clock and
routing misses). It was run beside the ECO slice's run, so its power, IR and levels checks found no slice report
(``macro.report: there is no file build/signoff/dce_slice_eco/report.json``) and did not run; ``make signoff`` runs
them in turn.

``make handoff`` gathered all 44 views of both designs and levels. The top's first LEF abstract covered the notch
with its cover obstruction (the bounding box on every layer); ``views.tcl`` now splits that rectangle into the two
arms of the L.

Sign-off summary
----------------

=================  ========================================================================================
Configuration      Verdict and what is open
=================  ========================================================================================
``dce_slice``      ``SIGNOFF OPEN``, 27 passed; open: slack (-1.5 ps), electrical (11 slew pins)
``dce_top``        every miss on a pending row (slack, electrical, clocks, routing, mutants, levels) but the
                   rows that nothing failed under any more (IR, LVS wells, LEF, RTL comparison, fan-out), since
                   removed; DRC passes on 370 windows; the record was renewed for the new design
``dce_slice_eco``  setup -0.8 ps and 11 slew pins as the frozen slice; frozen passes in its own run
``dce_top_eco``    the frozen top's misses; power, IR and levels not run (no slice report yet)
=================  ========================================================================================

Own checks: ``make SCAN_NETLIST=7_final.v scan-shift`` passes at both levels (slice chains 2,498 and 2,497, top 11
chains), ``make reset-x`` passes at both levels, ``make hash-slack`` passes (295.9 ps over 192 paths), ``make
targets`` passes everything (SLVT 13.6% slice, 10.1% top; IR shares VDD 0.589%/1.502%, VSS 0.563%/1.575%; flat
sums 2.09% and 2.14% against 3.0%; floorplan checks at both levels). ``make flat-timing`` fails as the table of
slack shows:

=========  ==================================================  =============================================
Mode       setup                                               hold
=========  ==================================================  =============================================
func SS    -21.2 ps, 52 endpoints, TNS -0.29 ns (run 17:       met
           -139.0 ps, 410 endpoints)
func FF    --                                                  +4.8 ps (run 17: -0.7 ps)
shift SS   +376.7 ps                                           -2.7 ps, 1 endpoint (``u_core_reset.stage1_reg``)
shift FF   --                                                  -3.2 ps, 1 endpoint
=========  ==================================================  =============================================

Slices 0 to 2 keep every port budget. Slice 3's weights, misses, partial sums and control now keep theirs (run 17:
51 to 115 ps over); its requests use 676 ps in and 652 ps out against 562 ps, its fill_ready 637 ps and its fills
609 ps of 609 ps. All of these run between slice 3 and the relays at the channel's mouth.

``make flat-timing-eco`` on the ECO levels' sign-off netlists and parasitics, the ECO slice in all four places:
setup -20.8 ps at SS (52 endpoints, into slice 3's request port), hold met at FF in the func mode, -2.7 ps (SS) and
-3.2 ps (FF) in the shift mode, the same endpoints as the frozen design's; slice 3's budgets read as above within
1 ps.

Next pass
---------

- The slice 3 relays at slice 3's end of the channel, so that the channel is crossed by the relays' input registers'
  data and their registered ready.
- The top grid's M7 offset clear of the offset SRAMs' pin edge (30 M5 violations).
- A third ECO round on the slice (-1.5 ps, 11 slew pins) and a second on the top.
- Hold into the core reset synchronizer's first stage in the shift mode, and the port register and clock slew misses
  of the top's tree.

