Run 26: the top's clock tree on early views with the tree's clock wire
=====================================================================

Run 26 rebuilds both levels from an empty build folder on a new machine, to build the top on slice views whose
clock insertion is that of the routed slice. The slice's early views, which the top's synthesis, placement, clock tree
and route read while the slice is routed, are written from the slice's clock-tree database with wire estimates. Up to
commit b0b37f6 those estimates took the platform's clock wire, M3's resistance, where the clock-tree stage builds and
judges the tree with M5's; the early views now take M5's too (``views.tcl``, commit 928e216), and before its first
ECO round the top compares the insertion that its tree was built to with the routed slice's (``make`` stops beyond
the tree's 10 ps tolerance; ``make top-insertion-fault`` shows the comparison failing on a 41.9 ps difference).

The run is in two parts:

- Part 1, ``scripts/timed_make.sh -j4 signoff`` at 24674a9, from 16:17 to 19:41. The slice's threshold-voltage stage
  read its second ECO round, as the flow had done since b77dd9b, and the slice's sign-off run failed. The top's first
  ECO round was stopped by the kernel for want of memory (below). Later commits before part 2 change documents only.
- Part 2, ``scripts/timed_make.sh -j3 build/signoff/status/dce_slice top-final`` at c6b63ee, from 19:41, with the
  slice's threshold-voltage stage on its third ECO round again. Every stage whose inputs did not change was kept
  (the slice through its second round, the top through its detailed route); the slice's third round, threshold-voltage
  and final stages, its views and sign-off run, and the top's ECO rounds ran again.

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

Not done in this run
--------------------

- The top's third ECO round, threshold-voltage and final stages, the top's views, the late change's slice
  ECO and the top on it, the sign-off runs of ``dce_top``, ``dce_slice_eco`` and ``dce_top_eco``, and the own checks
  (``make model-check``, ``make flat-timing`` at every slice pin, ``make targets`` and the rest). Part 2 left them
  out, so that two detailed routes and a sign-off run would not share the memory again, and the session ended before
  they could run. Run 26 therefore gives no verdict for the top and no flat timing at the slice pins.
