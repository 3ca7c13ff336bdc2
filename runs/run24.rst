Run 24: make signoff from an empty build folder
===============================================

Run 24 is the first ``make -j2 signoff`` from a clean checkout with an empty build folder. It found two faults of
the build before any result could be compared, and both are fixed in the flow. A second empty-folder build of the
slice (``make slice-final slice-views``, at a lower scheduling priority) ran beside it from the same commit, and each
of its stage databases was compared byte for byte with run 24's.

A missing rule
--------------

At e465d6d, the release commit of 1.0, the run stopped before its first stage::

    make: *** No rule to make target 'build/dce_slice/7_final.v', needed by 'build/dce_slice_eco/eco_patch.tcl'.  Stop.

The final stage writes its netlist and DEF beside its database, but no rule said so. The late change reads that
netlist, so make could not plan the run unless the file was already there, as it was in the release run's build
folder. Since 7db594b, the final database's rule also makes the netlist and the DEF, and ``make -n -j2 signoff``
plans the whole run from an empty folder.

The clock-tree stage
--------------------

With the rule in place, the run's clock-tree database differed from run 22's although its placement was the same byte
for byte. The logs differ in the order in which the eight SRAMs took their clock buffers::

    run 22:  u_lookup.g_tag\[2\].u_tag.u_macro: 2 clock pins on clkbuf_macro_0, fed from clknet_3_7_0_clk_regs
    run 24:  u_line_port.g_line\[2\].u_line.u_macro: 1 clock pins on clkbuf_macro_0, fed from clknet_3_7_0_clk_regs

``cts.tcl`` sorted the macros as Tcl handles, whose text holds each object's address, so the order, the buffers'
names and every step after them depended on where the objects lay in memory. The macros are now taken in the order
of their names. Three runs of the stage from the same placement then still gave two databases: the only difference
in their logs was the mirroring step after the last detailed placement (17,485 cells mirrored against 17,484). The
same step on a database read afresh gave the same database in eight runs, four at one thread and four at four
threads, so the stage now writes its database before the mirroring, and ``cts_mirror.tcl`` mirrors and writes the
stage's reports in a second process. Three runs of the new stage from run 22's placement gave the same database byte
for byte (1cacf21).

Repeat of the slice
-------------------

The second build of the slice ran from the same commit (1cacf21) in another folder, at the same thread counts, and
ended with its views. Each database, netlist and view of the two builds was compared byte for byte, and each of run
24's with run 22's:

=====================  ===================================  ===================================================
Stage                  Run 24 against the second build      Run 24 against run 22
=====================  ===================================  ===================================================
synthesis              the same netlist                     the same netlist
placement              the same database                    the same database
clock tree             the same database                    another database (buffer names); -6.9 ps setup,
                                                            +6.7 ps hold with placement parasitics (run 22:
                                                            -7.1 ps)
global route           the same database                    the same timing: -76.7 ps, TNS -8.29 ns
detailed route         the same database                    the same wire length and router figures; -93.9 ps
                                                            setup and -0.3 ps hold extracted (run 22: -91.0 ps,
                                                            -1.2 ps)
ECO round 1            the same database                    -4.4 ps, hold -3.5 ps (run 22: -15.8 ps, -4.9 ps)
ECO round 2            the same database                    -0.6 ps, hold +8.9 ps (run 22: -3.8 ps, -6.3 ps)
ECO round 3            the same database                    -14.2 ps, hold -6.7 ps (run 22: -6.9 ps, -1.8 ps)
Vt stage and final     the same database                    +5.5 ps, hold +3.3 ps (run 22: +7.0 ps, +6.3 ps):
                                                            23 cells swapped for setup, 2 for hold
final netlist          the same                             another (names)
LEF abstract           the same                             the same
Liberty, SS, TT, FF    the same                             other figures
GDS                    the same but for the dates in its    another
                       library and structure headers
=====================  ===================================  ===================================================

The figures are the flow's own, with extracted parasitics from the route on. At 1cacf21 the clock-tree stage's
second process wrote the stage's reports with ideal clocks; since 8dd216b it times them with the built tree, as
before the split, and the database is the same byte for byte. The clock-tree figures above are from the corrected
reports.

The third ECO round repairs to margins and then routes every net again, which here cost 13.6 ps of setup; the Vt
stage took the slice back to +5.5 ps without moving a cell or a wire.

The slice's sign-off
--------------------

The whole ``signoff run signoff/dce_slice.toml`` on run 24's slice gives ``SIGNOFF PASS dce_slice: 28 passed``
(``run24_signoff_slice.txt``). The run was made in a clean checkout outside the project's working copy, where the
lock comparison has nothing to read and is not applicable; in the working copy it is the 29th check. Its figures:

=========================  ===================  ===================
Figure                     run 22               run 24
=========================  ===================  ===================
setup at SS                +7.0 ps              +5.5 ps
hold at FF                 +6.3 ps              +3.3 ps
port skew                  --                   26.7 ps
clock slew                 --                   39.1 ps
IR drop                    0.589%               0.589%
power (estimate)           --                   74.2 mW
placed cells               45,703               45,711
cell area                  6,058 um2            6,059 um2
mutants                    28 of 30, 18 of 20   28 of 30, 18 of 20
record                     --                   every figure within 2% of ``signoff.csv``
=========================  ===================  ===================

Order of the jobs
-----------------

With ``make -j2 signoff``, make gave its second job slot to the late change's ECO as soon as the slice's final
netlist existed, and its first to the slice's sign-off run once the slice's views were written, so the top stood
after its floorplan for what would have been about an hour. The run was stopped and started again with the top's
flow in one make and the slice's sign-off and the late change in another, started a minute later, when the first had
passed the slice's stamps. The ``signoff`` target now names the top's flow first, so that a free slot goes to the
top's next stage first.

The top
-------

The top's synthesis, floorplan and power grid are run 23's byte for byte; its placement differs, since the slice's
Liberty views do. With the new clock-tree stage the top reads -20.2 ps at placement, -2.4 ps (hold -6.2 ps) after its
tree and +18.6 ps (hold -7.4 ps) at global route (run 22: -19.4, +0.05 and -6.8 ps). Its detailed route ended with 0
violations, at -32.7 ps of setup and -23.8 ps of hold with extracted parasitics (run 22: -25.4 ps and -10.5 ps), and
its first ECO round took it to -8.9 ps and -2.2 ps (run 22: -11.1 ps). The second round gave +0.3 ps and -12.5 ps of
hold, and the third, which repairs to margins and routes every net again, -2.6 ps and +7.7 ps.

The top's last setup path
-------------------------

The Vt stage found one path under its 5 ps target and swapped nothing::

    vt swap round 0: 1 paths under 5.0 ps, 0 cells swapped, worst setup -2.6 ps

The path runs from ``u_collector.order_slice[0]_reg`` through a long wire with four repeaters and a chain of eight
OR3 gates to ``u_collector.beyond[15]_reg``. Every gate on it was SLVT already, and the stage left registers out, so
it had nothing to swap. Run 22's top ended the same way (one path under 5 ps, no cell to swap). The stage now takes
the registers of such a path to SLVT after the gates, the launching one for its clock-to-output delay and the
capturing one for its setup time. A faster register also speeds its scan path into the next register of its chain,
so each register swap is judged for hold in the hold view, where the shift paths are timed (d1edc19)::

    vt swap registers: 1 paths under 5.0 ps, 2 registers swapped, worst setup 12.1 ps

Both registers went from ``SDFHx1_ASAP7_75t_R`` to ``SDFHx1_ASAP7_75t_SL`` (13.4 and 22.4 ps). The slice's Vt stage
gives the same database byte for byte, since its gates already reach the target.

Flat timing and the slice's timing model
----------------------------------------

With the top at +12.1 ps, ``make flat-timing`` failed at SS in the ``func`` mode, at both the frozen and the ECO
levels::

    setup       -23.2       -265.1         18
    FAIL setup: 18 endpoints, worst -23.2 ps
    u_slice3  psum_*  inp       562      589      -27      -23.2      500.2

Every failing endpoint is a ``psum_data`` register inside slice 3, reached from the top's
``u_collector.g_slice[3].u_input.in_ready_reg`` over ``psum_ready``. In the top's own timing the same path to
``u_slice3/psum_ready`` has +21.8 ps. The difference is in the slice's timing model. ``write_timing_model`` states
each input's setup as one figure (40.9 ps at ``psum_ready``), taken with no slew on the input. The top's wire
reaches the pin at 154 ps of slew behind an RVT ``INVx1`` and three RVT channel repeaters, and flat, the slice's
input buffer and the logic behind it take 290 ps against a clock 223 ps after the slice's clock pin, which is 86 ps
of setup seen from the pin, 45 ps more than the model. Run 23 had slice 3's partial-sum inputs at 562 of 562 ps, so
the same error was there, with less slew.

The Vt stage therefore aims for 50 ps more on paths into a hardened block's inputs, gates first and then their
registers, with the same hold rules (f1bf542). On run 24's top this is the one path into ``u_slice3/psum_ready``,
the only block input under 55 ps in the top's timing::

    vt swap block inputs: 4 cells swapped on paths under 55.0 ps into 1268 block input pins, worst 164.3 ps

The inverter and the three repeaters went to SLVT (48.2, 39.7, 32.8 and 36.4 ps in turn). No cell moved and no wire
changed. The model's error itself is not removed: a model with the setup tabled against the input slew, or written
at the slew that the top's wires give, would let the top's own timing see it, but the slice's views would change and
the top would have to be built again from its synthesis, which was left for a later run.

The end of the run
------------------

The stages before the Vt stage, and the late change's ECO route, were built at 8dd216b, and the Vt stages, the top's
final database and every sign-off run at f1bf542. Between the two commits only the ``signoff`` target's order, the
records and the Vt stage changed, and make took every earlier stage as up to date by content. The slice's Vt stage ran
again at d1edc19 and at f1bf542 and gave the same database byte for byte each time, so the slice's final database,
views and GDS are those of the first build. The late change's Vt stage swapped nothing at either commit, and its final
database, GDS and views were written again, since the late change's rules go by date. The last ``make -j3 signoff``
ran every sign-off run and own check from that build folder, with three job slots so that the top's Vt stage did not
wait behind the slices' sign-off runs.

Verdicts
--------

The last ``make -j3 signoff`` ended with status 1, because the two top configurations are ``SIGNOFF OPEN``; every own
check passed. In a checkout outside the working copy the lock comparison is not applicable, so each count is one
less than in the working copy.

=================  ==================================  ===============================================================
Configuration      Verdict                             Figures
=================  ==================================  ===============================================================
``dce_slice``      ``SIGNOFF PASS``, 28 passed         setup +5.5 ps, hold +3.3 ps, IR 0.589% and 0.563%, 45,711 cells
``dce_top``        ``SIGNOFF OPEN``, 28 passed         setup +12.1 ps, hold +7.7 ps at FF, IR 1.77% and 1.47%, clock
                                                       slew 33.0 ps, port skew 25.4 ps, worst slew 289 ps, 360.9 mW;
                                                       open only the mutants, 25 of 30 against 26
``dce_slice_eco``  ``SIGNOFF PASS``, 29 passed         setup +5.5 ps, hold +2.9 ps; frozen: outline, pins, pin order
                                                       and placement unchanged, 6 cells added, 0 removed, 0 resized,
                                                       25,285 nets rerouted
``dce_top_eco``    ``SIGNOFF OPEN``, 28 passed         the frozen top's figures, IR 1.77% and 1.48%, 361.3 mW; open
                                                       only the mutants
=================  ==================================  ===============================================================

========================  ==========================================================================================
Own check                 Result
========================  ==========================================================================================
scan shift                pass at both levels, every chain
four-state reset          pass at both levels
flat timing               pass: setup +7.5 ps at SS, hold +2.1 ps at FF, the shift mode at SS and FF; every slice
                          port budget kept, slice 3's partial sum inputs at 437 of 562 ps
flat timing, ECO levels   pass: setup +5.5 ps at SS, hold +1.3 ps at FF, the shift mode at SS and FF
targets                   pass: SLVT 13.9% and 12.4%, IR shares, flat IR 2.36% and 2.04%, floorplan at both levels
hash reserve              pass: 299.0 ps on 192 paths (at least 80 ps)
========================  ==========================================================================================

Excerpts: ``run24_signoff_slice.txt`` (from the first sign-off run of the same slice database),
``run24_signoff_top.txt``, ``run24_signoff_slice_eco.txt``, ``run24_signoff_top_eco.txt`` and
``run24_eco_frozen.txt``. The slack, power and IR figures rest on the SRAMs' typical-only views and abstract power
figures, so they are estimates. Not run: ``signoff run --release``, because the top has an open item.

``make handoff`` on the same build folder afterwards wrote all 44 views of both levels, frozen and ECO (GDS, LEF,
Liberty and SPEF at SS, TT and FF, netlist, and the SDC of each mode), and found none missing or empty.
