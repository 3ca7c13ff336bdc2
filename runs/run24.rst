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
its first ECO round took it to -8.9 ps and -2.2 ps (run 22: -11.1 ps). The second and third ECO rounds, the Vt stage,
the final database, the late change on the slice and every sign-off run of the top and of the ECO levels were still
running when this record was written; the stages that end are kept in the build folder, where make takes them as
up to date by content.
