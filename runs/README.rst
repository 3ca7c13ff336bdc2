Runs
====

Each row is one run of the flow from committed files, at 4 threads (8 for detailed routing, 12 for the top's from run
22). Timing is setup at SS (0.63 V, 100 C) in the ``func`` mode, with the 28 ps uncertainty, 5% derates and 10% on the
SRAM macros: with ideal clocks and placement parasitics at placement, propagated clocks from the clock tree on,
global-route parasitics at global route, and extracted parasitics at sign-off. Hold is the worst of SS and FF.
Overflow is global route's, DRC the detailed router's count at sign-off. Area is the standard-cell area with scan
flops, macros and fill aside. Figures that rest on the SRAMs' typical-only views are estimates.

=====  ==========  ===========  ==========  =========  =========  ========  ========  =======  ======  =============================
Run    Level       Stage        WNS (ps)    TNS (ns)   Hold       Overflow  DRC       Cells    Area    Record
=====  ==========  ===========  ==========  =========  =========  ========  ========  =======  ======  =============================
1      dce_slice   placement    -59.6       -4.72      not run    not run   not run   45,110   --      `slice_columns.rst`
2      dce_slice   placement    -133.9      -16.85     not run    not run   not run   40,976   --      `slice_quarter_mux.rst`
3      dce_slice   placement    -27.1       -0.113     not run    not run   not run   40,776   5,623   `slice_quarter_mux.rst`
4      dce_top     placement    -721        -81.2      not run    not run   not run   26,950   4,302   `top_slice_boundary.rst`
5      dce_top     placement    -270.4      -18.24     not run    not run   not run   25,879   --      `top_slice_boundary.rst`
6      dce_slice   placement    -37.6       -0.098     not run    not run   not run   40,780   5,624   `top_slice_boundary.rst`
7      dce_top     placement    -140.1      -7.50      not run    not run   not run   26,698   4,730   `top_slice_boundary.rst`
8      dce_slice   placement    -37.6       -0.098     not run    not run   not run   40,780   5,624   `top_core_reset.rst`
9      dce_top     placement    -45.4       -1.17      not run    not run   not run   26,916   4,511   `top_core_reset.rst`
10     dce_slice   global rte   -160.9      -4.20      -6.1       0         not run   --       --      `slice_first_route.rst`
11     dce_slice   global rte   -55.5       -1.67      +1.2       0         not run   --       --      `slice_first_route.rst`
12     dce_top     placement    -384.6      -4.03      not run    not run   not run   28,142   --      `top_core_reset.rst`
11     dce_slice   sign-off     -45.7       -1.48      +0.8       0         0         43,904   5,874   `first_signoff.rst`
13     dce_top     placement    -43.7       -0.81      not run    not run   not run   26,873   --      `top_clock_tree.rst`
13     dce_top     clock tree   -212.1      -24.5      -2.2       not run   not run   --       --      `top_clock_tree.rst`
13     dce_top     global rte   -485        --         -174       2,550     not run   --       --      `first_signoff.rst`
14     dce_top     placement    -47.8       -0.41      not run    not run   not run   27,542   --      `top_clock_regions.rst`
14     dce_top     clock tree   -40.7       -0.27      +1.2       not run   not run   --       --      `top_clock_regions.rst`
14     dce_top     global rte   -328.1      --         -10.5      0         not run   --       --      `top_channels.rst`
15     dce_top     placement    -18.1       -0.078     not run    not run   not run   27,995   --      `top_channels.rst`
15     dce_top     clock tree   -86.7       -0.77      -2.1       not run   not run   --       --      `top_channels.rst`
15     dce_top     global rte   -70.0       -6.78      -10.3      0         not run   --       --      `top_channels.rst`
12     dce_slice   placement    -1.6        -0.002     not run    not run   not run   41,204   --      `top_channels.rst`
12     dce_slice   clock tree   -6.4        -0.017     -30.7      not run   not run   --       --      `top_channels.rst`
12     dce_slice   global rte   -84.2       -2.66      -33.5      0         not run   --       --      `top_channels.rst`
15     dce_top     detail rte   --          --         --         0         43 (a)    --       --      `top_channels.rst`
13     dce_slice   clock tree   -0.31       -0.0004    -3.8       not run   not run   --       --      `clock_gates.rst`
13     dce_slice   global rte   -12.5       -0.18      +0.5       0         not run   --       --      `clock_gates.rst`
16     dce_top     placement    -9.15       -0.086     not run    not run   not run   27,871   --      `clock_gates.rst`
16     dce_top     clock tree   -1.25       -0.007     -3.0       not run   not run   --       --      `clock_gates.rst`
16     dce_top     global rte   -33.5       -0.53      -13.0      0         not run   --       --      `clock_gates.rst`
13     dce_slice   detail rte   -74.5       -0.81      -3.0       0         0         --       --      `clock_gates.rst`
16     dce_top     detail rte   --          --         --         0         58 (b)    --       --      `clock_gates.rst`
17     dce_slice   placement    -1.55       -0.002     not run    not run   not run   41,204   --      `run17.rst`
17     dce_slice   clock tree   -0.31       -0.0004    -3.8       not run   not run   --       --      `run17.rst`
17     dce_slice   global rte   -49.2       -0.41      +0.2       0         not run   --       --      `run17.rst`
17     dce_slice   detail rte   -88.9       --         -5.1       0         0 (c)     --       --      `run17.rst`
17     dce_slice   sign-off     -9.7        -0.041     +8.7       0         24,506    45,661   6,051   `run17.rst` (d)
17     dce_slice   sign-off     -9.5        -0.032     +8.6       0         0         45,797   6,060   `run17.rst`
17     dce_top     placement    -9.15       -0.086     not run    not run   not run   27,871   --      `run17.rst`
17     dce_top     clock tree   -194.0      -6.29      not kept   not run   not run   --       --      `run17.rst` (e)
17     dce_top     clock tree   -1.25       -0.007     -3.0       not run   not run   --       --      `run17.rst`
17     dce_top     global rte   -21.7       -0.12      -24.3      0         not run   --       --      `run17.rst`
17     dce_top     detail rte   --          --         --         0         0 (c)     --       --      `run17.rst`
17     dce_top     sign-off     -72.5       -4.03      -3.9       0         46        32,011   4,918   `run17.rst`
18     dce_slice   placement    -1.55       -0.002     not run    not run   not run   41,204   --      `run18.rst`
18     dce_slice   global rte   --          --         --         5 (f)     not run   --       --      `run18.rst`
18     dce_slice   global rte   -60.7       -3.03      +1.2       0         not run   --       --      `run18.rst`
18     dce_slice   detail rte   -123.2      --         -0.8       0         0         --       --      `run18.rst`
18     dce_slice   sign-off     -1.5        -0.003     +7.1       0         0         46,286   6,099   `run18.rst` (g)
18     dce_top     placement    -23.3       -0.33      not run    not run   not run   29,484   --      `run18.rst`
18     dce_top     clock tree   +0.5        0.0        -22.4      not run   not run   --       --      `run18.rst`
18     dce_top     global rte   -36.3       -0.56      -0.1       0         not run   --       --      `run18.rst`
18     dce_top     detail rte   -115.3      --         -26.7      0         30        --       --      `run18.rst`
18     dce_top     sign-off     -15.7       -0.33      -2.7 (h)   0         30        32,511   5,085   `run18.rst`
19     dce_slice   ECO round 3  +0.4        --         +7.7       0         0         --       --      `run19.rst`
19     dce_slice   sign-off     +0.4        0.0        +7.7       0         0         46,378   6,108   `run19.rst` (i)
19     dce_top     placement    -11.9       -0.13      not run    not run   not run   29,193   --      `run19.rst`
19     dce_top     clock tree   -43.5       -0.58      +4.8       not run   not run   --       --      `run19.rst`
19     dce_top     global rte   -68.4       -4.61      -0.2       0         not run   --       --      `run19.rst`
19     dce_top     detail rte   -113.3      --         -15.4      0         366       --       --      `run19.rst`
19     dce_top     sign-off     -117.6      -2.64      -2.0       0         299       33,314   5,162   `run19.rst` (j)
20     dce_top     placement    -11.9       -0.13      not run    not run   not run   29,193   --      `run20.rst`
20     dce_top     clock tree   -9.1        -0.20      +4.3       not run   not run   --       --      `run20.rst`
20     dce_top     global rte   -36.4       -0.69      +3.7       0         not run   --       --      `run20.rst`
20     dce_top     detail rte   -76.0       -2.82      -7.3       0         0         --       --      `run20.rst`
20     dce_top     sign-off     -56.9       -1.26      +7.1       0         0         32,753   5,121   `run20.rst` (k)
20     dce_slice   ECO Vt swap  +6.1        --         +7.5       --        0         --       --      `run20.rst` (l)
21     dce_top     placement    -31.7       -0.06      not run    not run   not run   29,411   --      `run21.rst`
21     dce_top     clock tree   -23.0       -0.36      +4.7       not run   not run   --       --      `run21.rst`
21     dce_top     global rte   -11.7       -0.14      -10.9      0         not run   --       --      `run21.rst`
21     dce_top     detail rte   -33.8       -0.25      -26.1      0         0         --       --      `run21.rst`
21     dce_top     ECO round 1  -35.3       -1.64      -9.0       --        0         --       --      `run21.rst` (m)
22     dce_slice   placement    -1.55       -0.002     not run    not run   not run   41,204   --      `run22.rst`
22     dce_slice   clock tree   -7.1        -0.013     --         not run   not run   --       --      `run22.rst`
22     dce_slice   global rte   -76.7       -8.29      --         0         not run   --       --      `run22.rst`
22     dce_slice   detail rte   -91.0       --         -1.2       0         0         --       --      `run22.rst`
22     dce_slice   ECO round 3  -6.9        -0.007     -1.8       --        0         --       --      `run22.rst`
22     dce_slice   Vt stage     +7.0        0.0        +6.3       --        --        --       --      `run22.rst`
22     dce_top     placement    -19.4       -0.13      not run    not run   not run   29,427   --      `run22.rst`
22     dce_top     clock tree   +0.05       0.0        +6.6       not run   not run   --       --      `run22.rst`
22     dce_top     global rte   -6.8        -0.008     -5.2       0         not run   --       --      `run22.rst`
22     dce_top     detail rte   -25.4       --         -10.5      0         0         --       --      `run22.rst`
22     dce_top     ECO round 3  +0.4        --         +5.4       --        0         --       --      `run22.rst`
22     dce_slice   sign-off     +7.0        0.0        +6.3       0         0         45,703   6,058   `run22.rst`
23     dce_top     Vt stage     +0.4        --         +6.3       --        --        --       --      `run23.rst`
23     dce_top     sign-off     +0.4        0.0        +5.3       0         0         32,618   5,114   `run23.rst`
23     dce_slice   late change  +6.5        --         +3.8       --        0         --       --      `run23.rst` (n)
23     dce_slice   sign-off     +6.5        0.0        +3.8       0         0         45,709   6,059   `run23.rst` (n)
24     dce_slice   placement    -1.55       -0.002     not run    not run   not run   41,204   --      `run24.rst` (o)
24     dce_slice   clock tree   -6.9        -0.013     +6.7       not run   not run   --       --      `run24.rst`
24     dce_slice   global rte   -76.7       -8.29      +2.7       0         not run   --       --      `run24.rst`
24     dce_slice   detail rte   -93.9       --         -0.3       0         0         --       --      `run24.rst`
24     dce_slice   ECO round 3  -14.2       --         -6.7       --        0         --       --      `run24.rst`
24     dce_slice   Vt stage     +5.5        --         +3.3       --        --        --       --      `run24.rst`
24     dce_slice   sign-off     +5.5        0.0        +3.3       0         0         45,711   6,059   `run24.rst` (p)
24     dce_top     placement    -20.2       -0.20      not run    not run   not run   29,367   --      `run24.rst`
24     dce_top     clock tree   -2.4        -0.005     -6.2       not run   not run   --       --      `run24.rst`
24     dce_top     global rte   +18.6       0.0        -7.4       0         not run   --       --      `run24.rst`
24     dce_top     detail rte   -32.7       --         -23.8      0         0         --       --      `run24.rst`
24     dce_top     ECO round 1  -8.9        --         -2.2       --        0         --       --      `run24.rst`
24     dce_top     ECO round 3  -2.6        --         +7.7       --        0         --       --      `run24.rst` (q)
24     dce_top     Vt stage     +12.1       --         +7.0       --        --        --       --      `run24.rst`
24     dce_top     sign-off     +12.1       0.0        +7.7       0         0         32,623   5,111   `run24.rst` (r)
24     dce_slice   late change  +5.5        --         +2.9       --        0         --       --      `run24.rst`
24     dce_slice   sign-off     +5.5        0.0        +2.9       0         0         45,717   6,060   `run24.rst` (s)
24     dce_top     sign-off     +12.1       0.0        +7.7       0         0         32,623   5,111   `run24.rst` (t)
25     dce_slice   detail rte   -93.9       --         -0.3       0         0         --       --      `run25.rst` (u)
25     dce_slice   ECO round 1  -4.4        --         -3.5       --        0         --       --      `run25.rst`
25     dce_slice   ECO round 2  -0.6        --         +8.9       --        3 (w)     --       --      `run25.rst`
25     dce_slice   ECO round 3  -14.2       --         -6.7       --        0         --       --      `run25.rst`
25     dce_slice   Vt stage     +5.8        --         +8.9       --        --        --       --      `run25.rst` (v)
26     dce_slice   placement    -1.55       -0.002     not run    not run   not run   41,204   --      `run26.rst` (x)
26     dce_slice   clock tree   -6.9        -0.013     +6.7       not run   not run   --       --      `run26.rst`
26     dce_slice   global rte   -76.7       -8.29      +2.7       0         not run   --       --      `run26.rst`
26     dce_slice   detail rte   -93.9       --         -0.3       0         0         --       --      `run26.rst`
26     dce_slice   ECO round 1  -4.4        --         -3.5       --        0         --       --      `run26.rst`
26     dce_slice   ECO round 2  -0.6        --         +8.9       --        3         --       --      `run26.rst`
26     dce_slice   Vt stage     +5.8        --         +8.9       --        --        --       --      `run26.rst` (v)
26     dce_slice   sign-off     +5.8        0.0        +8.9       0         3         --       --      `run26.rst` (y)
26     dce_slice   ECO round 3  -14.2       --         -6.7       --        0         --       --      `run26.rst`
26     dce_slice   Vt stage     +5.5        --         +3.3       --        --        --       --      `run26.rst`
26     dce_slice   sign-off     +5.5        0.0        +3.3       0         0         --       6,059   `run26.rst` (ab)
26     dce_top     placement    -32.6       -0.41      not run    not run   not run   29,462   --      `run26.rst` (z)
26     dce_top     clock tree   +1.7        0.0        +1.3       not run   not run   --       --      `run26.rst`
26     dce_top     global rte   -21.9       -0.05      +3.2       0         not run   --       --      `run26.rst`
26     dce_top     detail rte   -89.3       --         -14.5      0         0         --       --      `run26.rst` (aa)
26     dce_top     ECO round 1  -22.0       --         -17.0      --        0         --       --      `run26.rst`
26     dce_top     ECO round 2  -24.2       --         +7.1       --        0         --       --      `run26.rst` (ac)
26     dce_top     ECO round 3  -20.2       --         +7.0       --        0         --       --      `run26.rst` (ad)
26     dce_top     Vt stage     -4.5        --         +1.3       --        --        --       --      `run26.rst` (ae)
26     dce_top     Vt stage     +8.0        --         +2.2       --        --        --       --      `run26.rst` (af)
26     dce_top     sign-off     +8.0        0.0        +2.2       0         0         32,692   5,144   `run26.rst` (ag)
26     dce_slice   late change  +5.5        --         +2.9       --        0         --       --      `run26.rst`
26     dce_slice   sign-off     +5.5        0.0        +2.9       0         0         45,717   6,060   `run26.rst` (ah)
26     dce_top     sign-off     +8.0        0.0        +2.2       0         0         32,692   5,144   `run26.rst` (ai)
=====  ==========  ===========  ==========  =========  =========  ========  ========  =======  ======  =============================

(a) the router's own count when it ran out of memory, twice, with no database written.

(b) the router's count after pass 8, all on M3 against VDD or VSS; its timing was read against the slice's placed
views only, so no timing figure stands for it.

(c) the route stage's own count; the ECO stage's new route then left 0 on the slice and 46 on the top.

(d) the first ECO, whose database lost the router's patches in the extraction: its sign-off run failed routing (the
count shown), DRC (14,139 markers) and LVS; the second row is the ECO with the database written first.

(e) on the slice's placed views, whose clock port carried the whole unbuffered clock net (919 fF); not kept.

(f) the first edge band, on every layer, left the gcells along the south edge no vertical capacity; not kept.

(g) after two ECO rounds (-13.0 ps after the first).

(h) in the shift mode; the functional mode meets hold at every corner.

(i) ``SIGNOFF PASS``; the cell count includes the three ECO rounds' buffers.

(j) after one ECO round, the second and third passed through; setup is clock skew into the AXI master's gated
registers, and the 299 violations stand over weight copies 1 and 3 (91 shorts).

(k) after three ECO rounds; the setup miss is the clock derates on the non-common tree latency, not skew.

(l) the late change's ECO slice, ``SIGNOFF PASS`` (30 passed).

(m) the session ended during the second ECO round; run 21 has no final database or sign-off run.

(n) the late change's ECO slice on run 22's frozen slice, ``SIGNOFF PASS`` (30 passed).

(o) from an empty build folder; placement, and the synthesis before it, are run 22's byte for byte.

(p) ``SIGNOFF PASS`` (28 passed; the lock comparison is not applicable in a checkout outside the working copy).

(q) after the second round's +0.3 ps and -12.5 ps of hold.

(r) ``SIGNOFF OPEN``, 28 passed, open only the mutants (25 of 30); flat timing +7.5 ps at SS and +2.1 ps of hold at FF.

(s) the late change's ECO slice on run 24's frozen slice, ``SIGNOFF PASS`` (29 passed).

(t) the top on the ECO slice, ``SIGNOFF OPEN``, 28 passed, open only the mutants; flat timing +5.5 ps and +1.3 ps.

(u) release 1.1 (bc14593) from an empty folder, run for its stage times beside development work; every slice stage
repeated run 24's figures, and the session ended before the top's flow.

(v) the threshold-voltage stage on round 2's database.

(w) the router's own count, read in run 26, whose same round gave the same figures; run 25's table had 0.

(x) run 26, from an empty build folder; the slice's and the top's stages up to the top's detailed route are part 1's
(24674a9), the rest part 2's (c6b63ee), with the slice's threshold-voltage stage on its third round again.

(y) ``SIGNOFF FAIL`` (26 passed): the second round's short to VSS and two spacing violations, and 17 pins over the
slew limit (352.7 ps).

(z) on the slice's early views, with the M5 clock wire (insertion 255.3 ps; the routed slice's 247.2 ps).

(aa) the top's own timing on the slice's final views, read at the start of its first ECO round.

(ab) ``SIGNOFF PASS`` (29 passed), on the third round as in run 24.

(ac) run by hand with make's command after the round's legalisation was mended (fad4315).

(ad) part 3 (f55c7d4). The round's first reading of hold, -7.5 ps, was taken before the SDC was read again with the
parasitics in; its repair started from +7.08 ps (``run26.rst``, part 3).

(ae) at f55c7d4, with one register pass; sign-off's slack check on its final database read -4.53 ps and +1.33 ps.

(af) at 6592185, with register passes until one swaps nothing; the slice's stage at 6592185 wrote the same database.

(ag) ``SIGNOFF OPEN``, 29 passed, open only the mutants (25 of 30); flat timing +7.5 ps at SS and +2.2 ps of hold at
FF; ``make flat-timing`` fails on the top's own timing at SS, up to 7.55 ps under flat at slice outputs.

(ah) the late change's ECO slice on run 26's frozen slice, ``SIGNOFF PASS`` (30 passed).

(ai) the top on the ECO slice, ``SIGNOFF OPEN``, 29 passed, open only the mutants; flat timing +5.5 ps at SS and +2.2 ps
of hold at FF; ``make flat-timing-eco`` fails on the same comparison as ``make flat-timing``.

Run 1 used ``COLUMNS`` = 4, runs 2 and later ``COLUMNS`` = 2. Run 4 placed the top around a stand-in abstract of the
slice (156 x 120 um, pins on its west edge) before the slice's own abstract existed; runs 5 and 7 use the slice's own
abstract from runs 3 and 6. Runs 6 and 7 are the first with the fan-out bound of 32 and repeaters every 150 um.

``dce_slice_route.png``, ``dce_top_route.png`` (M2 to M6) and ``dce_top_grid.png`` (M7 to M9) are run 26's final GDS;
the slice's route picture is the same file as run 24's. The slice's placement picture is run 12's, and run 26's placement
gives the same file; the top's is run 26's. ``dce_slice_place.png``: line macros in two facing pairs on the east side, tag macros
above the channel mouths, standard-cell density in grey. ``dce_top_place.png``: the spine with its eight SRAMs on the
west, the four slices, the notch in orange, and the channel repeaters to slice 3 in three clusters.
