Run 26: the top's clock tree on early views with the tree's clock wire
======================================================================

Run 26 rebuilds both levels from an empty build folder on a new machine, to build the top on slice views whose
clock insertion is that of the routed slice. The slice's early views, which the top's synthesis, placement, clock tree
and route read while the slice is routed, are written from the slice's clock-tree database with wire estimates. Up to
commit b0b37f6 those estimates took the platform's clock wire, M3's resistance, where the clock-tree stage builds and
judges the tree with M5's; the early views now take M5's too (``views.tcl``, commit 928e216), and before its first
ECO round the top compares the insertion that its tree was built to with the routed slice's (``make`` stops beyond
the tree's 10 ps tolerance; ``make top-insertion-fault`` shows the comparison failing on a 41.9 ps difference).

The run is in three parts:

- Part 1, ``scripts/timed_make.sh -j4 signoff`` at 24674a9, from 16:17 to 19:41. The slice's threshold-voltage stage
  read its second ECO round, as the flow had done since b77dd9b, and the slice's sign-off run failed. The top's first
  ECO round was stopped by the kernel for want of memory (below). Later commits before part 2 change documents only.
- Part 2, ``scripts/timed_make.sh -j3 build/signoff/status/dce_slice top-final`` at c6b63ee, from 19:41, with the
  slice's threshold-voltage stage on its third ECO round again. Every stage whose inputs did not change was kept
  (the slice through its second round, the top through its detailed route); the slice's third round, threshold-voltage
  and final stages, its views and sign-off run, and the top's ECO rounds ran again.
- Part 3, from 22:17 the next session, at f55c7d4 and then 6592185: the top's third ECO round, threshold-voltage and
  final stages, the late change's slice ECO, the top on it, the sign-off runs of ``dce_top``, ``dce_slice_eco`` and
  ``dce_top_eco``, and the own checks. It was run as several make commands (below) so that no two detailed routes
  and a sign-off run shared the memory.

Clock insertion
---------------

Mean clock arrival at the slice's 5,003 register clock pins at SS, as ``views.tcl`` writes it:

=================================================================  ==========
Views                                                              Insertion
=================================================================  ==========
early, this run's clock-tree database, M3 clock wire (b0b37f6)      289.7 ps
early, the same database, M5 clock wire (this run's views)          255.3 ps
final, part 1 (routed slice, second ECO round, extracted)           247.3 ps
final, part 2 (third ECO round)                                     247.2 ps
=================================================================  ==========

The M3 figure is b0b37f6's ``views.tcl`` run by hand beside part 1 on the same database. The top's tree was built
to 255.3 ps. The comparison before the top's first ECO round read +8.0 ps in part 1 and +8.1 ps in part 2, within the
10 ps tolerance, so the slice feeds were not rebalanced (``runs/run26_insertion.txt``). The early Liberty's
clock-to-output at the smallest slew and load, over the slice's 77 outputs, was on average 54.6 ps above part 1's
final view with the M3 clock wire and 18.8 ps above with M5; the rest is the data path's wire estimate, which the
top's ECO rounds replace with the final views.

The top's tree delays each slice's feed until its pin is reached no earlier than the register median less the
insertion, less the 10 ps tolerance: 618.9 ps less 255.3 ps, 363.6 ps. The feeds reached 355.8, 385.6, 366.7 and
363.5 ps, with 18 delay buffers. Slice 1's feed is 22.0 ps late, because each delay buffer adds about 30 ps and the
loop stops at the first that reaches the target: a weakness of the balance step, which the top's own timing on the
final views then sees and repairs like any other skew.

Part 1
------

The slice repeated run 25 stage by stage: setup -93.9 ps routed, -4.4 ps and hold -3.5 ps after the first ECO round,
-0.6 ps and +8.9 ps after the second, and +5.8 ps and +8.9 ps after the threshold-voltage stage. Its sign-off run gave
``SIGNOFF FAIL`` with 26 passed (``runs/run26_slice_eco2_signoff.txt``):

- routing and lvs: a short between VSS and net ``_15037_`` on M4 and two M3 spacing violations against VSS, near
  (95.4, 125.8) um. The second round's detailed route had ended with these 3 violations (its log's last count), where
  the first round's and the third's end with 0. Run 25's table gave 0 for the same round without reading that count.
- electrical: 17 pins over the 320 ps slew limit, worst 352.7 ps at ``_38911_/A1``. The threshold-voltage stage found
  them and had no faster flavour for their drivers; the third round's repair mends them.

The slice's stage is therefore back on its third round (commit c6b63ee). The second round's timing is the better
(-0.6 ps against -14.2 ps), but only the third leaves a clean route.

The top was built on the early views: placement -32.6 ps, clock tree +1.7 ps (hold +1.3 ps), global route -21.9 ps
(hold +3.2 ps, 0 overflow; the worst path is the top's own, ``u_axi.select_y[5]_reg`` into the row multiply), and
detailed route with 0 violations in 35 min. Its first ECO round on part 1's final views read -89.3 ps of setup and
-14.6 ps of hold on the extracted route; its repair left -21.3 ps at ``u_axi.product_high[21]_reg``. Its detailed
route was then stopped by the kernel for want of memory at 18.2 GB, at 80% of its first pass, while the late change's
slice ECO held 18 GB in its own detailed route and the slice's sign-off run and a 4-thread view session ran. Two
detailed routes and a sign-off run do not fit in 48 GB with room to spare: ``make -j4 signoff`` starts the late
change's slice ECO as soon as the slice's final database exists, beside the top's ECO rounds.

Part 2
------

The slice's third ECO round repeated runs 24 and 25: setup -14.2 ps and hold -6.7 ps, 0 router violations, then
+5.5 ps and +3.3 ps after the threshold-voltage stage, worst slew 300.0 ps. Its sign-off run gave ``SIGNOFF PASS``
with 29 checks passed (setup +5.5 ps, hold +3.3 ps, power 74.2 mW at TT; ``runs/run26_signoff_slice.txt``), as run 24
did with 28 outside the working copy.

The top's first ECO round on part 2's final views read -89.3 ps of setup and -14.5 ps of hold on the extracted route,
before its repair, which mended 84 slew misses with 127 buffers and 126 hold misses with 135 buffers; setup repair
then started from -26.8 ps and left -21.3 ps. After its route the second round read -22.0 ps and -17.0 ps:

- setup: the top's own path from ``u_axi.select_y`` into the row multiply, at ``u_axi.product_high[21]_reg``, with
  12 endpoints under zero; the second round's repair found no move that helps it (-21.97 ps before and after its
  first passes). It is release 1.1's worst path too (+12.1 ps after run 24's threshold-voltage stage), but this top's
  placement left it worse: -32.6 ps at placement and -21.9 ps at global route, against -20.2 ps and +18.6 ps in
  run 24, with the slices' views and derates changed since;
- hold: 22 endpoints, worst ``u_generator.kept_entry[3][8]_reg/SI``, a scan shift path inside the top, which each
  round's hold repair mends and its new route moves again.

The second round then stopped in its legalisation (DPL-0036): one repeater, ``wire17388``, sized up by the setup
repair, found no free site among the unchanged cells, which the round locks so that only changed cells move. The
round now unlocks the unchanged cells within 10 um of the changed ones when that happens and legalises again (commit
fad4315). The round was run again by hand with make's command for it, since the changed ``eco.tcl`` is an input of
the slice's rounds too and make would have rerun them: the legalisation then placed every cell, after unlocking
16,165 cells, and 133 cells were added, resized or moved, with 172 nets given new guides. Its route ended with 0 violations,
and the round left -24.2 ps of setup (the same path) and +7.1 ps of hold. The record was written then; the third
round, threshold-voltage and final stages did not run.

Part 3
------

Part 3 ran in the same build folder, as four make commands:

- ``scripts/timed_make.sh -j2 top-final slice-eco-views`` at f55c7d4, 22:17 to 23:50: the top's third ECO round and
  its first threshold-voltage and final stages, and beside them the late change's slice ECO, its threshold-voltage
  and final stages and its views. Only the two detailed routes ran together.
- ``make -o build/signoff/status/dce_slice build/signoff/status/dce_top`` at 6592185, from 23:27: the slice's
  threshold-voltage stage again, the top's threshold-voltage and final stages again, and the top's sign-off run.
- ``scripts/timed_make.sh -j3 -o build/signoff/status/dce_slice -o build/signoff/status/dce_top`` with the targets
  ``build/signoff/status/dce_slice_eco``, ``build/signoff/status/dce_top_eco`` and ``build/signoff/own/`` ``model-check``,
  ``scan-shift``, ``reset-x``, ``hash-slack`` and ``flat-timing-eco``, at 6592185, from 23:50.
- ``make -o build/signoff/status/dce_slice -o build/signoff/status/dce_top build/signoff/own/flat-timing
  build/signoff/own/targets`` at 6592185, from 00:27, after the top's sign-off run.

``-o`` keeps part 2's sign-off verdict of the slice, whose databases did not change, and keeps the later commands from
starting the top's sign-off run a second time beside the first.

Stamps. Commit fad4315 changed ``eco.tcl``, an input of every ECO round, after the slice's three rounds and the top's
first had run. Its change acts only when the legalisation fails, and the logs of those four rounds show no such
failure, so their databases are the ones the changed script writes. Their stamps, and that of the top's second round,
which part 2 ran by hand with the changed script, were written again with the changed script's checksum and make kept
the databases. A first try wrote the stamps without their old dates, and make started the slice's first round again;
it was stopped within a minute, and that round's log and its ``6_eco.spef``, which no later stage reads, now hold
that minute's extraction of the routed database.

The top's third ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~

The round's repair inserted 4 buffers on 3 slew misses and 6 hold buffers and gave 2 cells a faster flavour; its setup
repair left -24.2 ps at ``u_axi.product_high[21]_reg``. 93 cells were added, resized or moved, and its route of every
signal net ended with 0 violations after 33 min. It left -20.2 ps of setup and +7.0 ps of hold.

Hold at the start of a session. The round's first reading of hold, -7.5 ps, and the first threshold-voltage stage's
-7.6 ps are taken before the SDC is read again with the parasitics in. The SDC's port delays count from a reference
pin, the register nearest the mean clock arrival, which is chosen when the SDC is read; in a new session that is
before the parasitics are read, and the pin chosen (``out_width_last[2]_reg/CLK``) is not the one nearest the
extracted mean. The top's input paths then read about 9 ps less hold, worst ``load_kind`` into
``u_load.u_input.skid_data[128]_reg`` at FF, -7.65 ps. The hold view's first toggle reads the SDC again and gives the
sign-off figure: the round's own hold repair started from +7.08 ps, and sign-off read +1.33 ps on the first
threshold-voltage database where a new session read -7.65 ps. The threshold-voltage stage now reads the SDC again
once the parasitics are in (6592185). The ECO rounds still print their first hold figure before it; their repairs
come after the first toggle and do not see the offset.

The threshold-voltage stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At f55c7d4 the stage swapped 13 registers to SLVT and one of them back to RVT for hold, and left -4.5 ps. Sign-off's
slack check on its final database (``signoff run signoff/dce_top.toml --only slack``) read ``SIGNOFF FAIL``: setup
-4.53 ps from ``u_axi.select_y[6]_reg`` to ``u_axi.product_high[21]_reg``, 2 of 13,216 endpoints, and hold +1.33 ps
(``runs/run26_vt_top.txt``). The stage's register pass took one list of paths. In that list the worst path into
``product_high[21]`` started at ``select_y[5]``, which it swapped (+2.3 ps), and the path from ``select_y[6]``,
then the worst, was never read. In an sta session on that database, ``select_y[6]_reg`` alone taken to LVT or SLVT
gave +3.4 ps with the hold unchanged. The register pass now runs until a pass swaps nothing, and its hold floor comes
from the figure read after the SDC (6592185).

At 6592185, on the same ECO database, three passes swapped 11, 2 and 1 registers: setup +8.0 ps and hold +2.2 ps,
14 registers to SLVT, none back. The slice's stage at 6592185 wrote the same database, byte for byte, as at c6b63ee,
so no later slice stage ran again.

The late change
~~~~~~~~~~~~~~~

The slice ECO on this slice added 6 cells, rewired 6 spares and removed, resized or moved none; it routed its 30
nets and the 46,342 beside them again with 0 violations, in 79 min beside the top's third round (42 min in part 1).
Its threshold-voltage stage found nothing to do: setup +5.5 ps, hold +2.9 ps. The top on it kept the top's databases,
as the ECO does not change the slice's abstract.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====================================  =========================================================
Configuration       Verdict                                Figures
==================  =====================================  =========================================================
``dce_slice``       ``SIGNOFF PASS``, 29 passed (part 2)   setup +5.5 ps, hold +3.3 ps, slew 300 ps, IR 0.589% and
                                                           0.563%, 74.2 mW, 45,711 cells
``dce_top``         ``SIGNOFF OPEN``, 29 passed            setup +8.0 ps, hold +2.2 ps at FF, slew 290.6 ps, clock
                                                           slew 35.7 ps, port skew 24.6 ps, IR 1.77% and 1.47%,
                                                           360.9 mW, 32,692 cells; open: mutants, 25 of 30 against 26
``dce_slice_eco``   ``SIGNOFF PASS``, 30 passed            setup +5.5 ps, hold +2.9 ps; frozen: outline, pins, pin
                                                           order and placement unchanged
``dce_top_eco``     ``SIGNOFF OPEN``, 29 passed            the frozen top's figures (setup +8.0 ps, hold +2.2 ps),
                                                           IR 1.77% and 1.48%, 361.3 mW; open: mutants, 25 of 30
==================  =====================================  =========================================================

Excerpts: ``runs/run26_signoff_slice.txt``, ``runs/run26_signoff_top.txt``, ``runs/run26_signoff_slice_eco.txt``,
``runs/run26_signoff_top_eco.txt``.

Own checks: ``make scan-shift``, ``make reset-x``, ``make hash-slack`` (299.0 ps) and ``make targets`` (SLVT 13.9% and
13.0%, flat IR 2.36% and 2.04%) pass.

``make flat-timing`` (``runs/run26_flat_timing.txt``): flat timing of the top with its four slices passes in both
modes at SS and FF, setup +7.5 ps at SS and hold +2.2 ps at FF, with every slice port budget met; the closest are
slice 3's weight inputs (559 of 609 ps), partial sum outputs (521 of 562 ps) and partial sum inputs (500 of 562 ps).
The top's own timing on the slices' views passes too. The check fails on its comparison of the two at SS: at 44 slice
outputs, 31 of them slice 3's, the top's own timing reads up to 7.55 ps less setup slack than flat timing, against
a bar of 5 ps. At FF the hold figures agree within 2.77 ps. The cause is traced in *Own timing against flat timing at slice
outputs* below.
``make flat-timing-eco`` gives the same on the ECO levels: flat setup +5.5 ps at SS and hold +2.2 ps at FF, every
budget met, and the comparison failing at 45 slice outputs at SS, by up to 7.55 ps.

``make model-check`` (``runs/run26_model_check.txt``): the slice's views pass at every corner and in both modes
(worst 2.32 ps); the top's views fail at SS, TT and FF in the func mode and at FF in the shift mode, only at the two
reset ports. Setup at ``ring_rst_n`` reads 241 to 245 ps more in the view than in the netlist's timing at SS (102
to 167 ps at TT and FF), and setup at ``rst_n`` at FF, in both modes, 8.8 to 31.3 ps less, on the unsafe side. Both
ports' setup paths end at a ``set_max_delay`` bound, which ``views.tcl`` states as the path's delay and check without
clock latency, and which the check reports that the view cannot hold, but counts. Hold at both ports has an arc in
the view and no path in the netlist's functional timing, where the SDC makes hold from the reset ports false. The
view is one Liberty for both modes, with the larger setup and hold of the two (``views.tcl``, merge), so its hold
arcs are the shift mode's, where the reset ports are timed into their registers, while the check compares each mode
on its own. Every other port bit agrees within 3.12 ps. This is the first run
of the check on a finished top.

Own timing against flat timing at slice outputs
-----------------------------------------------

After the run we loaded its sign-off databases at SS in the func mode as ``flow/checks/flat_timing.tcl`` loads them,
in both views, and read the worst setup path through four of the failing outputs (``report_checks -through`` with
slews and loads) and the load on every slice output's driver (``report_net``). These sessions are not part of
``make``, and their figures are in ``runs/run26_boundary_paths.txt``.

Every slice output is driven by the slice's output buffer, a BUFx2. On ``u_slice3/psum_data[27]`` (33.95 fF of the
top's wire and a repeater) the view's arc gives 492.1 ps and a 243.9 ps edge at the pin, where flat timing has the
buffer's own 81.0 ps and 226.5 ps. The own view reaches the first repeater 6.2 ps later with 10.6 ps more slew, and
the repeater adds 1.4 ps. The view's tables are characterized at lumped loads, while the top's net has resistance
that shields part of its capacitance from the buffer, so the view is slower on the top's longer nets:

==========  =====  ===============  ===========
load (fF)   pins   mean difference  beyond 5 ps
==========  =====  ===============  ===========
0 to 10     154    -2.96 ps         0
10 to 20    84     -4.14 ps         6
20 to 30    45     -4.88 ps         14
30 to 40    25     -5.67 ps         24
==========  =====  ===============  ===========

All 44 failing outputs drive 17 to 35 fF. About 1.9 ps of every difference is in the clock. The top's buffer ahead
of each slice drives the slice's clock pin as a lumped load in the view and the slice's clock net in flat timing,
and reads 1.94 ps later in the own view at slices 0, 2 and 3. ``make model-check`` times the views with lumped loads
only, which is why it agrees within 2.32 ps. The difference is on the safe side, and nothing was changed for it.

Stage times
-----------

Part 1, generated by ``python3 scripts/stage_times.py`` from its make log and process samples. The view session at
174 min is the b0b37f6 comparison above, run by hand beside the flow.

Run from 16:17 to 19:41, 204 min of wall time. Times are read from 30 s samples, so each is good to about half a minute.

=============  =============  =====  ========  ========  =====  ============
level          stage          start  wall min  core min  cores  threads seen
=============  =============  =====  ========  ========  =====  ============
dce_slice_eco  synthesis      0      0         1         1.1    1
dce_slice      floorplan      0      0         0         0.0    5
dce_slice      pdn            1      0         0         0.7    5
dce_slice      place          1      5         7         1.4    8
dce_slice      cts            6      4         10        2.4    5
dce_slice      cts_mirror     11     0         0         0.9    5
dce_slice      grt            11     7         10        1.5    5
dce_slice      views FF       11     3         6         2.3    5
dce_slice      views SS       11     3         6         2.4    5
dce_top        synthesis      14     0         0         0.3    3
dce_top        pdn            15     2         2         1.0    5
-              vvp            15     1         1         1.0    1
dce_top        place          17     6         9         1.5    8
dce_slice      route          18     47        297       6.3    16
dce_top        cts            23     5         11        2.1    5
dce_top        cts_mirror     29     0         0         0.1    5
dce_top        grt            29     5         7         1.6    5
dce_top        route          34     35        275       7.9    24
dce_slice      eco 6_eco      65     45        307       6.8    16
dce_slice      eco 6_eco2     110    47        313       6.6    16
dce_slice      vt_swap 6_vt   158    2         3         1.9    5
dce_slice      final          160    0         0         0.0    5
-              eco_patch      160    1         0         0.7    1
dce_slice      views SS       160    5         11        2.0    5
dce_slice      views FF       160    5         11        2.1    5
-              klayout        161    0         0         0.1    1
dce_slice      views TT       161    5         10        2.1    5
dce_slice      hash_slack     161    0         0         0.8    5
dce_slice_eco  slice_eco      162    42        145       3.5    8
dce_top        eco 6_eco      166    16        100       6.1    24
dce_slice      signoff run    166    36        34        0.9    79
-              verilator_bin  166    0         0         0.1    1
-              verilator_bin  166    0         0         0.0    1
-              verilator_bin  168    1         1         1.0    1
-              verilator_bin  170    2         1         0.8    1
-              verilator_bin  172    1         0         0.6    1
dce_slice      views SS       174    3         8         2.4    5
=============  =============  =====  ========  ========  =====  ============

Processor time 26.5 core hours, 7.8 cores on average over the run.

Part 2, from its own make log and samples, up to the moment this record was written; the top's second ECO round
went on.

Run from 19:41 to 21:10, 89 min of wall time. Times are read from 30 s samples, so each is good to about half a minute.

=========  =============  =====  ========  ========  =====  ============
level      stage          start  wall min  core min  cores  threads seen
=========  =============  =====  ========  ========  =====  ============
dce_slice  eco 6_eco3     0      42        295       6.9    16
dce_slice  vt_swap 6_vt   43     2         3         2.0    5
dce_slice  klayout        45     0         0         0.2    1
dce_slice  views SS       45     5         11        2.1    5
dce_slice  views TT       45     5         10        2.1    5
dce_slice  views FF       45     5         10        2.1    5
dce_slice  signoff run    50     36        37        1.0    79
dce_top    eco 6_eco      50     35        294       8.3    24
-          verilator_bin  51     1         1         1.0    1
-          verilator_bin  52     0         0         1.0    1
-          verilator_bin  52     1         1         0.9    1
dce_top    eco 6_eco2     86     2         4         1.7    5
=========  =============  =====  ========  ========  =====  ============

Processor time 11.1 core hours, 7.5 cores on average over the run.

Part 3, in two tables from the samples of the two ``timed_make.sh`` commands; the other two make commands ran
beside them, and their stages appear in the same samples. In the first table the ``hold``, ``hold2``, ``hold3``,
``setup`` and ``whatif`` sessions, the two ``6_vt_check`` stages and the sign-off run at 47 min (the slack check
alone) are the analysis of the threshold-voltage stage above, run by hand; the second ``vt_swap 6_vt`` of each level
and what follows them are the second make command. In the second table the top's sign-off run had started 8 min
before the third command, the second set of top views at 18 min is the ECO top's, and ``make flat-timing`` shows as
four long sessions (flat) and four short ones (the top's own timing on the slices' views); the second set of eight is
``make flat-timing-eco``.

Run from 22:17 to 23:50, 93 min of wall time. Times are read from 30 s samples, so each is good to about half a minute.

=============  ==================  =====  ========  ========  =====  ============
level          stage               start  wall min  core min  cores  threads seen
=============  ==================  =====  ========  ========  =====  ============
-              eco_patch           0      0         0         0.9    1
dce_top        eco 6_eco3          0      35        300       8.7    24
dce_slice_eco  slice_eco           1      79        293       3.7    8
dce_top        vt_swap 6_vt        35     9         19        2.1    5
dce_top        hold                42     1         1         1.2    5
dce_top        hold2               44     1         1         1.5    5
dce_top        hold2               44     1         1         1.5    5
dce_top        final               44     0         0         0.2    5
-              klayout             44     0         0         0.2    1
dce_top        hold3               45     1         1         1.4    5
dce_top        setup               46     1         1         1.5    5
dce_top        signoff run         47     2         1         0.4    19
dce_top        whatif              50     2         3         1.9    5
dce_top        whatif              52     3         7         2.1    5
dce_slice      vt_swap 6_vt_check  56     1         3         2.0    5
dce_top        vt_swap 6_vt_check  58     12        24        2.1    5
dce_slice      vt_swap 6_vt        70     1         2         1.9    5
dce_top        vt_swap 6_vt        72     12        25        2.1    5
dce_slice_eco  vt_swap 6_eco_vt    80     1         3         1.9    5
dce_slice_eco  views SS            82     6         12        2.1    5
dce_slice_eco  views TT            82     6         12        2.1    5
dce_top        klayout             84     0         0         0.3    1
dce_top        signoff run         85     8         11        1.4    75
-              verilator_bin       86     0         0         0.2    1
-              verilator_bin       87     0         0         0.1    1
-              verilator_bin       87     0         0         0.0    1
-              verilator_bin       88     0         0         0.6    1
dce_slice_eco  views FF            88     5         10        2.2    5
=============  ==================  =====  ========  ========  =====  ============

Processor time 12.2 core hours, 7.9 cores on average over the run.

Run from 23:50 to 01:33, 103 min of wall time. Times are read from 30 s samples, so each is good to about half a minute.

=============  ====================  =====  ========  ========  =====  ============
level          stage                 start  wall min  core min  cores  threads seen
=============  ====================  =====  ========  ========  =====  ============
dce_top        signoff run           -8     43        16        0.4    69
dce_slice      hash_slack            0      0         0         1.0    5
dce_slice_eco  signoff run           0      36        35        1.0    83
-              vvp                   0      0         0         0.3    1
-              verilator_bin         0      0         0         0.0    1
dce_top        views SS              1      9         13        1.4    5
dce_top        views TT              1      10        13        1.4    5
-              verilator_bin         2      1         1         0.7    1
-              verilator_bin         3      1         1         0.7    1
-              verilator_bin         4      1         1         0.9    1
dce_top        views FF              10     8         13        1.6    5
-              vvp                   11     1         1         1.0    1
-              iverilog              12     0         0         0.0    1
-              vvp                   12     5         5         1.0    1
-              klayout               18     0         0         0.1    1
dce_top        views SS              18     7         15        2.2    5
dce_top        views TT              19     7         15        2.2    5
dce_top        views FF              25     7         14        1.9    5
-              model_check           26     2         5         2.2    5
-              model_check           26     2         5         2.1    5
-              model_check           29     2         5         2.0    5
-              model_check           29     2         5         2.1    5
-              model_check           31     2         5         2.2    5
-              model_check           31     2         5         2.2    5
-              model_check           34     2         7         3.0    5
-              model_check           34     2         5         3.0    5
-              model_check           36     3         6         2.4    5
-              model_check           36     3         7         2.4    5
flat           flat timing func SS   37     11        36        3.3    5
flat           flat timing func FF   37     10        34        3.3    5
dce_top_eco    signoff run           37     45        18        0.4    75
-              model_check           39     4         6         1.7    5
-              model_check           39     3         6         1.6    5
-              verilator_bin         40     0         0         0.7    1
flat           flat timing shift SS  48     9         30        3.4    5
flat           flat timing shift FF  48     8         28        3.4    5
flat           flat timing func SS   57     2         6         3.5    5
flat           flat timing func FF   57     2         5         3.3    5
flat           flat timing shift SS  58     2         6         3.4    5
flat           flat timing shift FF  59     2         5         3.2    5
-              klayout               59     0         0         0.0    1
dce_slice      check_floorplan       61     0         0         0.0    5
flat           flat timing func SS   82     9         33        3.8    5
flat           flat timing func FF   82     8         31        3.8    5
flat           flat timing shift SS  91     9         32        3.7    5
flat           flat timing shift FF  91     8         31        3.8    5
flat           flat timing func SS   100    1         4         3.3    5
flat           flat timing func FF   100    1         4         3.3    5
flat           flat timing shift SS  101    1         4         3.5    5
flat           flat timing shift FF  101    1         4         3.4    5
=============  ====================  =====  ========  ========  =====  ============

Processor time 8.7 core hours, 5.1 cores on average over the run.

Not done in this run
--------------------

- One ``make signoff`` over the whole flow: the run was made in three parts and, in part 3, as four make commands,
  with the slice's sign-off verdict of part 2 kept.
- ``signoff run --release``, since the top and its ECO configuration have an open item.
