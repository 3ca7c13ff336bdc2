# guangxi-dce

guangxi-dce is the deformable convolution engine of a camera SoC's NPU. It computes modulated deformable 3x3
convolution on INT8 feature maps held 16 channels to a 128-bit line: each output pixel's nine taps are bilinear samples
at fractional positions given by per-tap offsets, scaled by a per-tap mask. The engine reads lines from the NPU's shared
buffer over an AXI4 read master, takes weights and offsets on a 128-bit load stream, is configured over a byte-wide
register ring, and returns 32-bit partial sums on a 128-bit output stream.

It is built in ASAP7 at 1.067 GHz as a top level (`dce_top`, its own logic and eight SRAMs) around one hardened
partition (`dce_slice`, eight SRAMs) placed four times. Each slice holds a 16 KB four-bank tile cache with a 16-entry
miss queue and a 16-sample reorder buffer, a bilinear interpolator and a 4 x `COLUMNS` INT8 MAC array.

![dce_top routed](runs/dce_top_route.png)

*`dce_top` routed (run 26), 410.724 x 433.620 um, M2 to M6: the spine with the eight top SRAMs on the west, the four
slices (their M6 supply straps in violet), and the notch for the NPU's DMA block at the northeast.
`runs/dce_top_grid.png` shows the top's M7 to M9 grid, `runs/dce_slice_route.png` the routed slice (run 26).*

**`dce_slice` and the late change's `dce_slice` are signed off; `dce_top` and its ECO configuration are open on the
mutant score alone, and three of the project's own checks fail.** Run 26 built both levels from an empty build folder in
three parts, at commits 24674a9, c6b63ee and 6592185 (record `runs/run26.rst`), and gives:

| Configuration | Verdict | Open |
|---|---|---|
| `dce_slice` | `SIGNOFF PASS`, 29 passed (`runs/run26_signoff_slice.txt`) | -- |
| `dce_top` | `SIGNOFF OPEN`, 29 passed (`runs/run26_signoff_top.txt`) | mutants (`signoff/pending`) |
| `dce_slice_eco` | `SIGNOFF PASS`, 30 passed (`runs/run26_signoff_slice_eco.txt`) | -- |
| `dce_top_eco` | `SIGNOFF OPEN`, 29 passed (`runs/run26_signoff_top_eco.txt`) | mutants, as the frozen top |
| own checks | pass: scan shift and four-state reset at both levels, hash reserve (299.0 ps), targets; inside `make flat-timing` and `make flat-timing-eco`, flat timing passes at every slice pin in both modes at SS and FF | `flat-timing` and `flat-timing-eco` (the top's own timing against flat timing at SS), `model-check` (the top's views at its two reset ports), each a row of `signoff/pending` |

The top meets every timing, electrical, clock, power, IR, DRC, LVS and routing check of the sign-off; its one open
item there is the mutant score, where mutant 19 (the generator's slice arbiter) survives because it moves only the
timing of port events, within what the interface allows, and `make bench`'s deal monitor, which catches it, looks
inside the design (*Mutant survivors*). Run 26 was made as several make commands (its record lists them), not as one
`make signoff`; that command would end with status 1 on the two `SIGNOFF OPEN` verdicts and the failing own checks.
Because open items remain, `signoff run --release` was not run.

## Work toward release 1.2

Release 1.2 is to be release 1.1's design with timing views that hold at the pins, built in one run of `make
signoff` from an empty folder within a working day. Landed, and used by run 26:

- each level's Liberty is characterized in sta on a grid of clock slew, data slew and load, with the level's own
  derates inside every arc (*Integration of guangxi-dce*, Hand-off views); `make model-check` times each view against
  its level's netlist and parasitics, and on run 26's slice every view agrees within 2.32 ps;
- the top is placed, given its clock tree and routed on the slice's early views while the slice is routed, and
  repaired on its final views. The early views take the clock-tree stage's M5 clock wire, and the insertion that the
  top's tree is built to agrees with the routed slice's: in run 26, 255.3 ps early against 247.2 ps routed (289.7 ps with the
  platform's M3 clock wire). Before its first ECO round the top compares the two and stops beyond the tree's 10 ps
  tolerance (`runs/run26_insertion.txt`). Flat timing of the top with its four slices then passes at every slice pin
  (setup +7.5 ps at SS, hold +2.2 ps at FF; `runs/run26_flat_timing.txt`);
- the ECO rounds' legalisation unlocks the cells near a changed one when it finds no site among locked cells, and the
  threshold-voltage stage swaps registers in passes until one swaps nothing and reads the SDC again once the
  parasitics are in (`runs/run26.rst`, part 3);
- `scripts/timed_make.sh` and `scripts/stage_times.py` give a run's time by stage; run 26's tables are in
  `runs/run26.rst`.

Not yet done for release 1.2: one `make signoff` from an empty folder within a working day (run 26 took 204, 89
and 196 min of wall time in its three parts), the three failing own checks, and the release run.

## Release 1.1

Release 1.1 (tag `v1.1`) is release 1.0's design rebuilt from an empty build folder, with the figures of run 24
(`runs/run24.rst`). The RTL, testbench, constraints and sign-off configurations are release 1.0's. The flow differs in three
places, each recorded in `runs/run24.rst`:

- the final stage's netlist has a make rule, so that make can plan a run from an empty folder;
- the clock-tree stage repeats exactly (macros taken in name order, mirroring in a process of its own), so that a
  second build of the slice from the committed files gives the same database at every stage;
- the threshold-voltage stage also takes registers to SLVT where a path's gates are all SLVT already, and aims for
  50 ps more on paths into a slice's inputs, whose setup the slice's timing model takes at no input slew (flat timing
  had slice 3's partial sum inputs at -23.2 ps).

Open in it: the top's mutant score (both configurations), and the items under *Open items*.

## Release 1.0

Release 1.0 (tag `v1.0`) holds the frozen design and the late change as an ECO on it, with the figures of its release
run, `make -j2 signoff` at commit f6fa6fe (`runs/run23.rst`): `dce_slice` and the late change's slice `SIGNOFF PASS`,
both top configurations `SIGNOFF OPEN` with the mutants open. That run reused the build folder of runs 22 and 23, and
its clock-tree stage was not exactly repeatable, so its databases cannot be rebuilt byte for byte. In it:

- the RTL, testbench, reference model and protocol models, frozen at the specification's RTL freeze;
- the Yosys and OpenROAD flow of both levels from synthesis to GDS, with three timing ECO rounds and a
  threshold-voltage stage on the routed databases;
- the late change (the channel-group bits folded into the set hash) as a patch in `eco/` and an ECO script on the
  frozen slice's final database, with its own sign-off configurations at both levels;
- `make handoff`, which builds the views for chip integration (*Integration of guangxi-dce*).

## Targets and measured figures

Slacks, power and IR drop rest on the SRAMs' typical-only views and power estimates, so they are estimates. Figures
are run 26's (from an empty build folder, in three parts ending at commit 6592185; `runs/run26.rst`) unless a row
says otherwise; the records give each stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per output pixel per 16 input channels, all hits | at most 9.0 | 9.000 | bench `test=workload`, run 26 |
| cycles per sample in one slice, all hits | at most 4.0 | 4.000 | bench `test=workload`, run 26 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 26 |
| slice setup at SS, extracted | 0 ps | +5.5 ps | run 26 |
| slice setup by stage | -- | -76.7 ps at global route, -93.9 ps routed, -4.4, -0.6 and -14.2 ps after the three ECO rounds, +5.5 ps after the threshold-voltage stage | run 26 |
| slice hold at SS and FF | 0 ps | +3.3 ps at FF | run 26 |
| slice slew, clock slew, port skew | 320 ps, 60 ps at TT, 46.9 ps | worst 300 ps; 39.1 ps; 26.7 ps | run 26 |
| slice IR drop | 0.7% a rail | VDD 0.589% (4.12 mV), VSS 0.563% | run 26 |
| slice DRC, LVS, routing | clean | pass; 0 router violations | run 26 |
| hash to tag address slack (late change) | at least 80 ps | 299.0 ps | `make hash-slack`, run 26 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | run 26 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 28 and 18 (ECO slice the same); top 25 and 18, ECO top 25 and 17 (open, `signoff/pending`) | run 26 |
| top setup at SS | 0 ps | +8.0 ps, `u_axi.select_y[3]_reg` into the row multiply (`u_axi.product_low[21]_reg`) | run 26 |
| top setup by stage | -- | -32.6 ps at placement, +1.7 ps after the tree, -21.9 ps at global route (all on the slice's early views), -89.3 ps routed on the final views, -22.0, -24.2 and -20.2 ps after the three ECO rounds, +8.0 ps after the threshold-voltage stage | run 26 |
| top hold | 0 ps | +2.2 ps at FF in both modes, +17.9 ps at SS | run 26 |
| top slew, capacitance, fan-out | 320 ps, library limits, 32 | worst slew 290.6 ps; 0 pins over | run 26 |
| top routing | no overflow, clean detailed route | 0 overflow; 0 router violations | run 26 |
| top DRC and LVS | clean | pass | run 26 |
| top IR drop | 2.3% a rail | VDD 1.77% (12.4 mV), VSS 1.47% | run 26 |
| flat IR drop | 3.0% a rail | VDD 2.36%, VSS 2.04% | `make targets`, run 26 |
| SLVT share | at most 32% | slice 13.9%, top 13.0% | `make targets`, run 26 |
| top clocks | port skew 46.9 ps, slew 60 ps at TT | port skew 24.6 ps; clock slew 35.7 ps | run 26 |
| slice clock insertion, early against routed | within 10 ps | 255.3 ps against 247.2 ps, +8.1 ps | run 26 (`runs/run26_insertion.txt`) |
| flat timing, both levels | 0 ps | setup +7.5 ps at SS, hold +2.2 ps at FF; both modes pass | `make flat-timing`, run 26 |
| flat timing, ECO levels | 0 ps | setup +5.5 ps at SS, hold +2.2 ps at FF; both modes pass | `make flat-timing-eco`, run 26 |
| top's own timing against flat at slice pins | within 5 ps | hold within 2.77 ps at FF; setup up to 7.55 ps under flat at slice outputs at SS (open, `signoff/pending`) | `make flat-timing`, run 26 |
| slice port budgets | met in flat timing | every budget of every slice; the closest are slice 3's weight inputs (559 of 609 ps), partial sum outputs (521 of 562 ps) and partial sum inputs (500 of 562 ps) | `make flat-timing`, run 26 |
| cells, slice | about 26,000 | 41,204 placed, 45,711 at sign-off with buffers and ties (`COLUMNS` = 2) | run 26 |
| cells, top's own logic | about 14,000 | 29,462 placed, 32,692 at sign-off | run 26 |
| slice outline | 1.3:1 at 54%, 23,518 um2 | die 174.204 x 135.000 um (23,517.5 um2), core 169.884 x 130.680 um | run 26 |
| top outline | L, notch 30% of the box, channels at most 12 um, box 178,099 um2 | 410.724 x 433.620 um, notch 30.1%, channels 11.88 to 11.99 um | run 26 |
| slice power at TT | -- | 74.2 mW, 59.6 mW of it SRAM estimates | run 26 |
| engine power at TT | -- | 360.9 mW, 343.8 mW of it the SRAMs and the four slices (estimates) | run 26 |
| ECO: outline, pins, pin order, placement | unchanged | unchanged; 6 cells added, 6 spares rewired, 0 removed, 0 resized, 0 moved; its 30 nets and the 46,342 beside them routed again | run 26 |
| ECO slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; setup +5.5 ps, hold +2.9 ps | run 26 |
| ECO top | the frozen top's figures | SIGNOFF OPEN, 29 checks passed, the frozen top's figures (setup +8.0 ps, hold +2.2 ps, IR VDD 1.77%, power 361.3 mW); mutants 25 and 17 (open, `signoff/pending`) | run 26 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` (same as `make ci`) | the CI: `signoff` function checks (lock, design, bench, coverage, mutants) at both levels, the slice through placement with `signoff run --early`, the floorplan check and its fault test, the top's synthesis with `signoff run --early`, the fault test of the clock insertion comparison, and the bench at `COLUMNS` 3 and 4 with its fault test |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-columns` | builds the testbench at `COLUMNS` 3 and 4 (a copy of the package) and runs its twelve runs against the model's partial sums at each setting; `make bench-columns-fault` shows every run failing at 4 on a partial sum collector whose fault is the same logic as the design at 2 (*Mutant survivors*, section *Faults that show only at another COLUMNS setting*) |
| `make model` | the Murphi models of the slice's cache protocol (needs rumur, not run in CI) |
| `make slice-place`, `make slice-views` | the slice's flow through placement, and its LEF and Liberty views (from the final database, or from the placed one with `VIEW_STAGE=4_place`) |
| `make top-place` | the top's flow through placement, on the slice's views |
| `make slice-final`, `make top-final` | each level through clock tree, global and detailed routing and a timing ECO on the extracted routed database to its final database and GDS (`*-cts`, `*-grt`, `*-route`, `*-timing-eco` stop earlier) |
| `make -j4 signoff` | both levels from the sources to GDS (the top on the slice's early views until its ECO rounds), the slice's views from its final database, then the late change's ECO on the frozen slice and the top on the ECO slice, the whole `signoff run` of each of the four configurations (each slice's before its top's), and the project's own checks below, each as soon as its inputs exist; hours, outside CI |
| `scripts/timed_make.sh ARGS`, `python3 scripts/stage_times.py build/times` | make with its output time-stamped and the flow's processes sampled, and the table of wall time, processor time and threads by stage |
| `make top-insertion-fault` | shows the comparison of the slice insertion that the top's tree was built to with the routed slice's, which the top's first ECO round needs, failing on a 41.9 ps difference and on a missing file |
| `make model-check` | each level's Liberty view, at every corner and in both modes, timed in a one-instance wrapper against the level's netlist and parasitics (`model-check-fault` shows it failing on release 1.1's scalar view) |
| `make eco-src`, `make eco-bench` | the late change: copies the RTL, model, bench and cases into `build/eco/src`, applies the patches in `eco/`, and runs the bench on the copy |
| `make slice-eco`, `make top-eco` | the ECO script on the frozen slice's final database (database, GDS, `*-views` for its views), and the top on the ECO slice |
| `make handoff` | the views for chip integration, frozen and ECO, in `build/handoff` (see *Integration of guangxi-dce*) |
| `make pictures` | the layout pictures in runs/ |
| `make scan-shift`, `make reset-x` | the scan shift simulation through every chain and the four-state reset simulation in Icarus, at both levels (`*-fault` shows each failing on a broken netlist) |
| `make flat-timing`, `make flat-timing-eco`, `make targets` | flat timing of the top with its four slices in sta from the sign-off runs' netlists and parasitics (frozen, and ECO), compared at every slice pin with the top's own timing on the slices' views, and the targets that sign-off does not measure (SLVT share, IR shares and their flat sum, floorplan) (`*-fault` and `boundary-timing-fault` as above) |
| `make cases` | regenerates the bench's case files from the reference model |

Tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME` (read where it lies), Python 3, rumur (Debian package) for `make model`, and the installed `signoff`
command, which is the project's sign-off and is not part of this repository.

## Documents

The folder doc/ holds *Specification of guangxi-dce* (the plan, with floorplan, clocking and budgets), *Interface of
guangxi-dce* (ports, registers, formats, arithmetic, resets and ordering rules), *Integration of guangxi-dce* (notes for
the chip team), *Design review* (review findings and what covers each), *Protocol model check* and *Mutant survivors*
(each surviving mutant and its verdict). The folder runs/ holds the table of runs, a record of each run that decided
something, and the layout pictures.

## Open items

Every miss, the own checks' included, is a row of `signoff/pending` with its figure and what is known of its cause.
The rows are:

- `dce_top:mutants:all` and `dce_top_eco:mutants:all`: the top's mutant draw. Mutant 19 (the generator's slice
  arbiter) is caught by `make bench`'s deal monitor, which the sign-off's mutant run cannot include, and the other
  survivors are equivalent (*Mutant survivors*). Three checks have been tried on mutant 19: the first-read spread of
  `partial_49` (catches the same change only in the read master's arbiter), the deal monitor (inside the design),
  and a comparison of every run's port events with the change in a simulation copy, which found port timing moved
  but no property that the interface states broken (*Mutant survivors*, section *Mutant 19 at the ports*).
- `flat-timing` and `flat-timing-eco`: the comparison of the top's own timing on the slice views with flat timing.
  The own timing reads less setup slack than flat timing at SS at slice outputs with heavy loads, most of them slice
  3's, so the error is on the safe side, while flat timing itself passes at every slice pin and hold agrees. The
  slice's Liberty view is characterized at lumped loads, and its BUFx2 output buffers drive RC nets in the top, where
  the wire resistance makes the real buffer faster than the view (`runs/run26.rst`, *Own timing against flat timing at
  slice outputs*).
- `model-check`: the top's views at its two reset ports, the only port bits that differ. Both ports' setup paths end
  at a `set_max_delay` bound, which the view states as the path's delay and the check compares without clock
  latency. The view is one Liberty for both modes with the larger setup and hold of the two (`views.tcl`, merge), so
  its hold arcs are the shift mode's, where the reset ports are timed into their registers, while the check compares
  each mode on its own. Whether the view or the check is to change is not decided (`runs/run26_model_check.txt`).

Other open points:

- Cell counts are 1.6 to 2.3 times the estimates at `COLUMNS` = 2, the lowest setting allowed (run record *Slice trial
  placement and the choice of COLUMNS*).
- `make signoff` from an empty build folder does not yet fit a working day. Run 26 took 204, 89 and 196 min
  of wall time in its three parts, with the top's second ECO round run by hand between parts 2 and 3. The late
  change's slice ECO, the top's ECO route and the slice's sign-off run together overflowed the 48 GB of memory in
  part 1; in part 3 the two detailed routes alone took 35 GB. The run needs an order of its stages that keeps their
  memory within the machine's, and shorter ECO rounds.
- The ECO rounds print their first hold figure before the SDC is read again with the parasitics in, so on the top it
  reads about 9 ps low (-7.5 ps where the round's own repair then started from +7.08 ps; `runs/run26.rst`, part 3).
  The repairs and the later figures are not affected.
- The top's clock tree delays each slice's feed in steps of about 30 ps, so a feed can reach its pin up to one step
  after its target: slice 1's by 22.0 ps in run 26. The top's own timing on the final views sees the skew.
- Release 1.0's databases (runs 22 and 23) were built with the earlier clock-tree stage, so they cannot be rebuilt
  byte for byte from committed files. Release 1.1's slice was built twice from an empty folder with the same
  database at every stage; the top's clock-tree stage was repeated with the same database, but its whole flow was
  built once.
- `signoff run --release` has not been run, because the top has open items.
- `make eco-cases` fails: it compares the late change's case folder with what the patched generator writes, and the
  folder also holds `tests/cases/insertion`, the clock insertion figures that the generator does not write. The
  check is not part of CI or of `make signoff`.
