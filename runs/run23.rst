Run 23: the top's last slew pin, the late change on run 22's slice, the release run
==================================================================================

Run 23 continues from run 22's databases on the same machine. The slice is run 22's, unchanged. The top gets one new
step in its threshold-voltage stage, and the late change's ECO is carried out on run 22's final slice for the first
time. The whole ``make -j2 signoff`` then ran at the release commit (below).

Repeat of the slice's stages
----------------------------

Since run 22's slice was built, ``place.tcl``, ``cts.tcl``, ``grt.tcl`` and ``vt_swap.tcl`` had changed for the top,
so make would have built the slice again from its placement. Each changed stage was run again from run 22's own input
with the committed scripts and its database compared byte for byte with run 22's:

=================  ===========================================================================================
Stage              Result of the repeat
=================  ===========================================================================================
placement          the same database
clock tree         the same database in two of three repeats; in the third, the mirroring step after the last
                   detailed placement gave 326,034.2 um of wire length against 326,034.4, and the database differs
global route       the same database
Vt stage           the same database, with the new slew step below (no slice net within 2% of the limit)
=================  ===========================================================================================

Make rebuilt placement, tree and global route in place with these results, so run 22's slice stands as the committed
flow builds it. The tree stage is therefore not exactly repeatable: a slice built from an empty folder can differ from
run 22's from the tree on, and would need its own sign-off.

Top: the last slew pin
----------------------

Run 22's top kept ``_24423_/Y``, an RVT ``INVx2`` on bit 94 of a slice's request bus, at 322 ps against the 320 ps
limit, because the third ECO round repaired slews before its own route of every net. The Vt stage now also takes the
drivers of nets within 2% of the slew limit to the fastest flavour of the same cell, where the hold slack through the
cell stays above the floor and the worst setup slack does not fall. The flavours share one footprint, so no cell or
wire moves. On the top it swapped 17 request-bus inverters from RVT to SLVT, and setup (+0.4 ps) and hold (+6.3 ps in
the flow's view) did not change::

    vt swap: worst slew 322.0 ps at _24423_/Y, limit 320.0 ps, threshold 313.6 ps
    vt swap: 0 cells swapped for setup, 0 for hold and 17 for slew, setup 0.4 ps (was 0.4), hold 6.3 ps (was 0.9)
      _24423_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL 365.2 286.5

=================  =====================  =====================
Top at sign-off    run 22                 run 23
=================  =====================  =====================
setup at SS        +0.4 ps                +0.4 ps
hold at FF         +5.3 ps                +5.3 ps
worst slew         322 ps (1 pin over)    293 ps
IR drop            VDD 1.77%              VDD 1.77%, VSS 1.47%
=================  =====================  =====================

The whole ``signoff run signoff/dce_top.toml`` on the new final database gives ``SIGNOFF OPEN dce_top (not signed
off): 29 passed; open: mutants``. Slack, electrical, clocks (port skew 27.7 ps at SS, clock slew 37.3 ps at TT), DRC,
LVS, routing, IR, levels, equivalence, crossings, gate simulation, the RTL checks and the record pass.

Flat timing
-----------

``make flat-timing`` on run 22's two sign-off runs passes in both modes at SS and FF: setup +0.4 ps at SS in ``func``
(the top's own worst path), hold +1.7 ps at FF (slice 3's interpolator, at a scan input), 3.6 ps below the top's own
figure, as the inner paths of a block read a few picoseconds worse flat. Slice 3's partial sum inputs use 562 ps of
their 562 ps budget (run 20: 580 ps). Every other budget of every slice is kept.

Late change
-----------

The ECO ran on run 22's final slice (``make slice-eco slice-eco-views``, with the frozen database, netlists and
synthesis netlist passed to it by a hard link of the same files, since make would otherwise have rebuilt the slice
before the repeats above). The patch adds 6 XOR2 cells and rewires 6 spares. Every signal net is routed again on the
kept guides, which took 66 min at 8 threads beside the top's sign-off run, with 0 router violations. The changed
paths read 85.0 ps of setup at SS after extraction (hash to the tag macros' addresses). The ECO's Vt stage found
nothing to do: setup +6.5 ps, hold +3.8 ps, worst slew 306.9 ps.

The whole ``signoff run signoff/dce_slice_eco.toml`` gives ``SIGNOFF PASS dce_slice_eco: 30 passed``. Its frozen check
passes: outline, pins, pin order and placement unchanged; 6 cells added, 0 removed, 0 resized, 0 moved, 24,988 nets
rerouted (``runs/run23_eco_frozen.txt``).

The ECO top reads the ECO slice's views and GDS on the frozen top's database (``make top-eco top-eco-views``; the
abstracts compare equal). Its first whole run, started beside the ECO slice's run, passed slack, electrical, DRC, LVS,
routing and clocks but could not run power, IR and levels, which read the ECO slice's report before it existed, and
failed its record on run 20's setup figure. ``runs/signoff.csv`` now holds run 23's figures for both ECO
configurations, and the two ECO top rows of run 20's misses, under which nothing failed, were removed from
``signoff/pending``.

``make flat-timing-eco`` on the two ECO sign-off runs passes in both modes at SS and FF: setup +0.4 ps at SS in
``func``, hold +1.9 ps at FF, and every budget of every slice kept. ``make targets`` passes: SLVT 13.9% in the slice
and 12.3% in the top, IR shares as at sign-off, flat IR sums 2.36% (VDD) and 2.04% (VSS) against 3.0%, and both
floorplan checks.

Release run
-----------

With every record brought up to date, ``make -j2 signoff`` ran at commit f6fa6fe in the checkout whose build folder
held runs 22 and 23, which make found up to date by content, so no stage of either level ran again. It ran the four
whole sign-off runs, each slice's before its top's, and then the project's own checks:

==================  ==========================================================  =====================================
Configuration       Verdict                                                     Excerpt
==================  ==========================================================  =====================================
``dce_slice``       ``SIGNOFF PASS``, 29 passed                                 ``runs/run23_release_dce_slice.txt``
``dce_top``         ``SIGNOFF OPEN``, 29 passed, open: mutants                  ``runs/run23_release_dce_top.txt``
``dce_slice_eco``   ``SIGNOFF PASS``, 30 passed                                 ``runs/run23_release_dce_slice_eco.txt``
``dce_top_eco``     ``SIGNOFF OPEN``, 29 passed, open: mutants                  ``runs/run23_release_dce_top_eco.txt``
==================  ==========================================================  =====================================

The project's own checks all pass: scan shift through every chain of both final netlists (slice 2 chains, top 11),
the four-state reset run on both synthesized netlists, ``make flat-timing`` and ``make flat-timing-eco`` (both modes
at SS and FF, setup +0.4 ps, hold +1.7 and +1.9 ps), ``make targets`` and ``make hash-slack`` (312.0 ps against the
80 ps reserve).

The target itself ended with status 0, because it judged each sign-off run by its exit status, which is 0 for SIGNOFF
OPEN as well. It now reads each run's verdict line and fails on anything but SIGNOFF PASS (``signoff-verdicts``, seen
to fail on the release run's four verdicts and on a missing one); no whole run has been made with the change.

``make handoff`` then gathered all 44 views of both designs and both levels into ``build/handoff``. Because the top
has an open item, ``signoff run --release`` was not run. A ``make signoff`` from an empty build folder was not made.
