Run 17: both levels from an empty build to their whole sign-off runs
=====================================================================

Run 17 builds both levels from the committed files into an empty build folder, at 4 threads a stage and 8 for
detailed routing: the slice from synthesis to its final database and views, then the top on the slice's views. It
repeats run 13 (slice) and run 16 (top) with two changes that this record gives reasons for: the top's grid joins
its rails to the M7 straps through narrower via stacks, and the top's clock tree reads slice views written from the
slice's clock-tree database.

How it was run
--------------

The flow stages at commit 90fc691 (the ECO stage as it now stands, but for the printout fixed in 52b876f), each a
make target with the checkpoints before it held (``make -o``), since a later commit's script changes a stage's
stamp:

- ``make slice-place``, then ``make VIEW_STAGE=4_place slice-views`` (views for the top's synthesis and placement),
  then ``make slice-route``.
- ``make VIEW_STAGE=4_place top-place``; ``make VIEW_STAGE=5_cts slice-views`` and ``make top-grt`` and
  ``make top-route`` on those views.
- The slice's ECO, final database, GDS and final views (``make slice-final slice-views``), then ``make top-eco
  top-final`` on the final views.
- ``signoff run signoff/dce_slice.toml -j 5 --record`` and ``signoff run signoff/dce_top.toml -j 8 --record``, then
  ``make flat-timing``, ``make SCAN_NETLIST=7_final.v scan-shift``, ``make reset-x``, ``make hash-slack`` and
  ``make targets``.

A clean ``make signoff`` builds the top on the slice's final views from the start, so its ECO stage finds the
abstract unchanged and keeps its incremental global route; its figures are not run 17's.

Slice
-----

Synthesis, floorplan, grid, placement and clock tree gave run 13's figures again: 41,204 placed cells; after the
tree's repair WNS -0.31 ps, TNS -0.0004 ns, hold -3.76 ps, 218 hold buffers, one gate delay stage, gated medians
within 16.7 ps of the free registers' 333.9 ps.

Global route did not repeat run 13. Its incremental route after the repair stopped on the usage fault that run 12
met (``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (14, 190) usage=65535 limit=3300``), and
the stage took its fallback: a whole new global route, a sizing round on it and one more whole route. That left
WNS -49.2 ps, TNS -0.41 ns and hold +0.24 ps, with no overflow, where run 13's completed incremental route had
left -12.5 ps. The worst path runs from ``u_miss_queue.set[18]_reg`` into ``u_lookup.s3_no_victim[1]_reg``: a BUFx2
driving ten loads (38.9 fF, 223 ps slew) and an INVx1 behind 79.5 ps of wire (213 ps), that is, cells sized for
the routes before the last whole route.

Detailed route: passes 0 to 5 counted 20,734, 4,796, 4,037, 220, 28 and 0 violations (35 minutes, 17.7 GB peak).
Extracted, the routed slice read setup -88.9 ps and hold -5.1 ps. The ECO stage added one hold buffer and resized
93 cells (81 of them by Vt), which took setup to +0.26 ps at its own estimate, then routed the whole slice again.

First ECO, kept as a failed try: after the new route (passes 0 to 7: 20,982, 5,075, 4,099, 216, 32, 3, 3 and 0
violations) the stage read setup -9.7 ps and hold +8.7 ps, and wrote its database after that extraction. Its whole
sign-off run failed routing (14,731 M2 and 1,027 M3 minimum-area misses, 6,724 corner-spacing misses, with the note
``no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it``), drc (12,436
V1 enclosure and 1,692 corner-spacing markers in the sampled windows) and lvs:

::

  fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 41.157 um, ...

and the electrical check: two register inputs at 2.85 and 2.62 ns of slew, both on the one tie-low net that
synthesis leaves for the whole slice (``hilomap -singleton``, 58 loads across the die), and 425 pins at SS between
320 and 412 ps. IR drop passed (0.59%), as did the port skew and the port buffers.

Diagnosis and fixes, all in the ECO stage and the GDS rule:

- The extraction after the new route took the router's patches off the wires, and the database was written after
  it. The stage now writes the database first, and copies the routed file when it changes nothing.
- The DEF has wire ends such as ``( 60990 * ) ( 60993 * 0 )``: a 3 nm end segment with no extension. KLayout joins
  the points into one path (60.561, 60.99, 60.993 um) and ends it at 60.993 um, where the database's segment before it
  reaches 60.999 um. ``flow/scripts/gds_wire_ends.py`` replaces each such path by the union of its segments with the
  database's extensions; on that GDS it replaced exactly the five paths that lvs named.
- Each load of a constant gets its own tie cell (``repair_tie_fanout``), and ``repair_design`` runs on the extracted
  wires before the hold and setup repair.

Second ECO, the slice's final database: 58 tie cells and the slew repair, one hold buffer, the same setup sizing; the
new route's passes 0 to 5 counted 20,865, 4,798, 3,856, 171, 28 and 0 violations; extracted, setup -9.5 ps (10
endpoints, TNS -0.032 ns), hold +8.6 ps. Area 12,731 um2, 57%. The scan shift passes on its netlist (chains of
2,498 and 2,497 flops) and the hash reserve check passes (263.7 ps on the first ECO's database, 80 ps needed).

Top
---

Synthesis, floorplan, grid, bumps and placement on the slice's placed views: 27,871 placed cells, WNS +0.05 ps at
the placement estimate after repair; ``check_floorplan`` passes its eight checks (utilization 32.3%, notch 30.1%,
channels 11.88 to 11.99 um).

Clock tree on the slice's placed views (kept as a failed try):

::

  register median 439.0 ps, block pins 805.5 712.7 653.5 712.2 ps, latest block 678.5 ps late
  after balance: register median 1128.1 ps, block pins 810.7 815.3 822.5 815.0 ps, 36 delay buffers
  final |       0 |    3037 |      712 |     24 |     0 |    +0.1% | -193.970 | ...
  [INFO RSZ-0032] Inserted 5198 hold buffers.

Diagnosis: the placed slice has no clock tree, so ``write_timing_model`` gave its clock port the capacitance of the
whole clock net, 919.2 fF at SS, against 14.6 fF with the tree. The top's tree could not drive four such pins, and
the block balance then delayed every top register to meet them. Fix: the slice's views for the top's clock tree
come from the slice's clock-tree database (``VIEW_STAGE=5_cts``), whose clock port reads 14.6 fF and a clock tree
path of 236 to 391 ps; the LEF abstract is the same file at every stage (the slice's M1 to M6 are all obstructed).
The flow's notes say so.

Clock tree on the slice's tree views: register median 439.0 ps, block pins 162.9 to 320.7 ps before balance and
326.1 to 331.9 ps after it (21 delay buffers), 8 gate delay stages, gated medians within 17.7 ps; WNS -1.25 ps,
TNS -0.0068 ns, hold -3.0 ps, 1,938 hold buffers. These are run 16's figures.

Global route: no overflow; WNS -21.7 ps, TNS -0.12 ns, hold -24.3 ps after the stage's repair (run 16: -33.5 ps,
-0.53 ns, -13.0 ps). The worst setup endpoint is ``u_axi.select_id[0]_reg``.

Grid change and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 16's 58 router violations lay on M3 beside the M2 to M7 via stacks, where the stacks' M3 pads (0.54 um wide,
the M7 strap's width, every 0.54 um along each strap) left no track between a strap and the core's west edge or an
SRAM column's halo. The grid now joins each rail to a strap through two cut columns (``-max_columns 2``): the
stacks' M3 pads measure 0.106 x 0.034 um (10,343 of them) and 0.096 x 0.028 um (10,343), read from the grid
database.

Detailed route: passes 0 to 7 counted 13,074, 2,081, 1,549, 91, 15, 12, 12 and 0 violations (36 minutes, 17.7 GB
peak, beside the slice's ECO route).

The ECO stage read the routed slice's abstract again: its obstructions on M1 to M6 run from y = 0.067 to 134.825 um,
the placed slice's from 2.137 to 132.863 um, so the top had been routed with two 2 um bands over each slice free.
The four slices took the new master (``swapMaster``), and the stage routed globally afresh after the repair. The
first try of this stage, before the database was written ahead of the extraction, was stopped in its route.

The repair on the extracted top against the routed slice's views: 81 tie cells, 79 slew buffers, 791 hold buffers
(hold was -62.6 ps, at the weight SRAMs' address pins), 181 cells resized. The stage's own printout of the routed
setup slack (+155.7 ps) was the first path group's, the reset paths, and not the worst; its report reads -49.7 ps
after the ECO, hold -0.7 ps. The script now takes the worst over all groups. The new route's passes 0 to 8 counted
162,877, 3,196, 2,415, 220, 125, 108, 99, 99 and 46 violations: 41 metal spacing and 5 shorts, 40 of them M3 ends of
channel nets against slice 2's new obstruction edge, one net shorted on M2 to M6 at slice 2's north-west corner and one M2 spacing miss at slice 1's edge.

The slice's second ECO moved its abstract's obstruction edge again (0.053 um from the edge), so the top's database
holds the first routed slice's abstract and the sign-off's LEF check reports the difference. The slice needs an
abstract that does not follow its routes: a fixed keep-out band inside its edge.

Sign-off
--------

Both whole runs were made with ``-j 8`` (top) and ``-j 5`` (slice) and ``--record``; figures below are theirs.

Slice, second ECO (``SIGNOFF FAIL``: 24 passed; failed ir, clocks and electrical on pending rows that no longer had a
miss under them, which are now removed, and the slew miss; open: slack): DRC passes on 51 of the die's 252 windows,
LVS and routing pass, IR drop VDD 0.589% (4.12 mV) and VSS 0.563%, port skew 30.5 ps, power 74.3 mW at TT (59.6 mW of
it the SRAMs' estimates), setup -9.5 ps (10 endpoints), hold +8.6 ps at FF. The slew miss: 66 scan-enable pins at SS
over 320 ps by up to 19 ps, since the ECO's slew repair runs with ``scan_en`` held by case analysis. The slice's
register clock arrival reads 287.6 ps at SS.

Top, first whole run (``SIGNOFF FAIL``, 16 passed): besides the misses below it failed structure, crossings and equiv
on the configuration: no [[allow]] entries for the 81 constant outputs (the aligned single-beat reads, the
partial-sum bits of columns 2 and 3) and the unread ``m_axi_rlast``, the ring crossings named by their RTL paths,
and no [[inserted]] entry for the scan. With those entries the second whole run passes all three. Its levels check
failed only because the slice's run had not yet finished.

Top, second whole run: with the new entries, structure, crossings and equiv pass; it failed
them only on the pending rows written for the first run, which had nothing left under them and are removed. It also
failed ir (VDD, which the first run had passed, now over with the slices' own power), lvs (the wells report, since
listed) and levels (the slice's report then read FAIL, on its own stale rows). DRC passes again on 370 windows. 

Third pair of whole runs, on the cleaned list: the slice ends ``SIGNOFF OPEN dce_slice (not signed off): 26 passed;
open: slack, electrical``. The top ends ``SIGNOFF FAIL dce_top (not signed off): 19 passed; failed: levels;
open: mutants, rtl, macros, routing, ir, lvs, slack, clocks, electrical``: every miss is on a pending row but the
levels check, which reads the slice's report when the top's run starts, and the slice's run was then still going
(``no run of its own has judged this GDS``). Run on its own afterwards (``--only levels``) it reads ``report.json
says OPEN [open: listed at the block's level]``. With no slice report at its start, this run also took the slices at
their Liberty power, so its IR drop is the first run's (VSS 3.03%); the second run's, with the slices' own power, is
the figure that stands. Its DRC passes again on 370 windows.

Misses of the top, each in ``signoff/pending``:

- setup -72.5 ps (275 endpoints, TNS -4.03 ns) into slice 3's inputs; flat timing (below) shows why.
- hold -0.7 ps at FF, -3.9 ps in the shift mode at the reset synchronizers' first stages.
- routing: the 46 router violations of the ECO's route; the LEF check finds the database's slice abstract (the first
  routed slice's) different from the final one.
- IR drop: in the first whole run, with the slices at their Liberty power, VSS 3.03% (21.2 mV at ``clkload4``, 7.7 x
  176.6 um, the core's west edge) and VDD 1.17%; in the second, with each slice drawing its own run's 74.3 mW, VDD
  3.07% (21.5 mV inside slice 2 at 135.27, 70.16 um) and VSS 3.50% (24.5 mV inside slice 3).
- LVS wells: 2,928 n-wells without a tap, the first at 135.27, 237.474 um, inside slice 1 (87.1, 88.3 um in its own
  frame, between the taps at 77.0 and 102.0 um of that row); the slice's own run passes the same check on the same
  GDS. Not yet diagnosed.
- clocks: port skew 61.2 ps at SS against 46.9 ps (32 of 786 port registers, the AXI master's beat registers); clock
  slew 143 ps at TT on 25 pins.
- electrical: the clock gates' test-enable pins (up to 861 ps), held by case analysis in every repair; 8 clock leaf
  buffers with 33 to 35 loads against 32.
- rtl: synthesis merges the four slice-start registers into one.
- mutants: 25 of 30 (listed since run 16).

The top's DRC passes on 370 of its 1,848 windows.

Flat timing
-----------

``make flat-timing`` on both runs' netlists and parasitics, one sta session a mode and corner:

=========  ==================================================  ===============================================
Mode       setup                                               hold
=========  ==================================================  ===============================================
func SS    -139.0 ps, 410 endpoints, TNS -8.15 ns              +3.0 ps
func FF    -- (setup is judged at SS)                          -0.7 ps (2 endpoints, ``misses_seen[0]_reg/SI``)
shift SS   +383.4 ps                                           -3.9 ps (2 endpoints, ``u_core_reset.stage1_reg/D``)
shift FF   -- (setup is judged at SS)                          -1.8 ps (3 endpoints)
=========  ==================================================  ===============================================

The worst setup path ends at ``u_slice3/u_fill_buffer.port_data[125]_reg/D``. Per slice and port group, slices 0 to
2 keep every budget; slice 3's inputs use 717 ps (requests), 660 (weights), 603 (miss), 750 (fill), 602 (psum) and
677 (control) against budgets of 562 and 609 ps. The slices' registers are clocked about 60 ps before the top's:
the top's tree balances the slice pins to a 312 ps insertion delay (run 13's first tree), and the routed slice reads
287.6 ps. ``make flat-timing-fault`` fails on a truncated slice SPEF and on a missing top SPEF, as it must.

Own checks
----------

- ``make SCAN_NETLIST=7_final.v scan-shift``: PASS at both levels (slice chains of 2,498 and 2,497 flops, top 11
  chains).
- ``make reset-x``: PASS at both levels on the synthesized netlists.
- ``make hash-slack``: PASS, 297.5 ps over 192 paths (80 ps needed).
- ``make targets`` on the slice's and the top's second whole runs: SLVT 14.0% (slice), 10.6% (top), 13.5% over the
  engine; the slice's IR share passes (VDD 0.589%, VSS 0.563%); the top's shares (VDD 3.07%, VSS 3.50%) and the flat
  sums (VDD 25.6 mV, 3.66%; VSS 28.4 mV, 4.06%, against 21.0 mV) fail; the floorplan checks pass at both levels. On
  the top's first whole run, with the slices at their Liberty power, the flat VSS sum read 25.1 mV (3.60%) and VDD
  passed (1.76%).

Next pass
---------

- The top's tree to the routed slice's register arrival (287.6 ps), then a register stage at the channel's mouth if
  slice 3 still overruns.
- A fixed keep-out band inside the slice's edge, so that its abstract does not follow its routes, and the top routed
  from the start on the final abstract.
- The top's rail-to-strap stacks: more cut columns where the router has room, or a denser M7 pitch at the west edge.
- Repairs with the test pins free (the slice's and the top's test enables).
- The diagnosis of the top's wells report inside the slices.
