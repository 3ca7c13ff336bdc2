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

*`dce_top` routed (run 24), 410.724 x 433.620 um, M2 to M6: the spine with the eight top SRAMs on the west, the four
slices (their M6 supply straps in violet), and the notch for the NPU's DMA block at the northeast.
`runs/dce_top_grid.png` shows the top's M7 to M9 grid, `runs/dce_slice_route.png` the routed slice (run 24).*

**`dce_slice` and the late change's `dce_slice` are signed off; `dce_top` and its ECO configuration are not.** Run 24,
`make signoff` from a clean checkout with an empty build folder, ending at commit f1bf542 (record `runs/run24.rst`),
gives:

| Configuration | Verdict | Open |
|---|---|---|
| `dce_slice` | `SIGNOFF PASS`, 28 passed (`runs/run24_signoff_slice.txt`) | -- |
| `dce_top` | `SIGNOFF OPEN`, 28 passed (`runs/run24_signoff_top.txt`) | mutants, 25 of 30 caught against 26 (`signoff/pending`) |
| `dce_slice_eco` | `SIGNOFF PASS`, 29 passed (`runs/run24_signoff_slice_eco.txt`) | -- |
| `dce_top_eco` | `SIGNOFF OPEN`, 28 passed (`runs/run24_signoff_top_eco.txt`) | mutants, as the frozen top |
| own checks | all pass: scan shift and four-state reset at both levels, flat timing and flat timing of the ECO levels (both modes, SS and FF), targets, hash reserve (299.0 ps) | -- |

The run was made in a checkout outside the project's working copy, where the lock comparison has nothing to read and
is not applicable, so each count is one less than in the working copy. The top meets every timing, electrical, clock,
power, IR, DRC, LVS and routing check; its one open item is the mutant score, where mutant 19 (the generator's slice
arbiter) survives because it moves only the timing of port events, within what the interface allows, and `make
bench`'s deal monitor, which catches it, looks inside the design (*Mutant survivors*). Because an open item remains,
`signoff run --release` was not run, and `make signoff` ends with status 1 on the two `SIGNOFF OPEN` verdicts.

## Work toward release 1.2

Release 1.2 is to be release 1.1's design with timing views that hold at the pins, built in one run of `make
signoff` from an empty folder within a working day. Landed so far, none of it yet in a whole run:

- each level's Liberty is characterized in sta on a grid of clock slew, data slew and load, with the level's own
  derates inside every arc (*Integration of guangxi-dce*, Hand-off views); on run 25's routed slice, `psum_ready`'s
  setup at 154 ps of slew reads 81.5 ps where release 1.1's view read 40.9 ps, equal to the slice netlist's own timing
  within 0.02 ps. The top's threshold-voltage stage no longer aims 50 ps above its target into a slice's inputs;
- `make model-check` times each view against its level's netlist and parasitics, and `make flat-timing` compares the
  top's own timing with flat timing at every slice pin;
- the top is placed, given its clock tree and routed on the slice's early views while the slice is routed, and the
  own checks run beside the sign-off runs. The early views take the clock-tree stage's M5 clock wire, so the
  insertion that the top's tree is built to is the routed slice's: in run 26, 255.3 ps early against 247.3 ps routed
  (289.7 ps with the platform's M3 clock wire). Before its first ECO round the top compares the two and stops beyond
  the tree's 10 ps tolerance (`runs/run26_insertion.txt`);
- `scripts/timed_make.sh` and `scripts/stage_times.py` give a run's time by stage; run 25's table is in
  `runs/run25.rst`, run 26's in `runs/run26.rst`.

The slice keeps three ECO rounds: with its threshold-voltage stage on the second round, run 26's slice failed sign-off
on the second round's three router violations and 17 slew misses (`runs/run26_slice_eco2_signoff.txt`).
Run 26 (`runs/run26.rst`, from an empty build folder at 24674a9 and c6b63ee) rebuilt the slice, which gives
`SIGNOFF PASS` with 29 checks passed (setup +5.5 ps, hold +3.3 ps, as run 24; `runs/run26_signoff_slice.txt`), and
the top through its second ECO round: -24.2 ps of setup on the top's own path into the row multiply, which the
rounds' repair finds no move for, and +7.1 ps of hold. The top's later stages, the other sign-off runs and the own
checks were not run.

The figures above this section remain release 1.1's until the release run is made.

## Release 1.1

Release 1.1 (tag `v1.1`) is release 1.0's design rebuilt from an empty build folder, with the figures of run 24
above. The RTL, testbench, constraints and sign-off configurations are release 1.0's. The flow differs in three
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
are run 24's (`make signoff` from an empty build folder, ending at commit f1bf542) unless a row says otherwise; the
records give each stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per output pixel per 16 input channels, all hits | at most 9.0 | 9.000 | bench `test=workload`, run 24 |
| cycles per sample in one slice, all hits | at most 4.0 | 4.000 | bench `test=workload`, run 24 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (29 with the lock) | run 24 |
| slice setup at SS, extracted | 0 ps | +5.5 ps | run 24 |
| slice setup by stage | -- | -76.7 ps at global route, -93.9 ps routed, -4.4, -0.6 and -14.2 ps after the three ECO rounds, +5.5 ps after the threshold-voltage stage | run 24 |
| slice hold at SS and FF | 0 ps | +3.3 ps at FF | run 24 |
| slice slew, clock slew, port skew | 320 ps, 60 ps at TT, 46.9 ps | worst 300 ps; 39.1 ps; 26.7 ps | run 24 |
| slice IR drop | 0.7% a rail | VDD 0.589% (4.12 mV), VSS 0.563% | run 24 |
| slice DRC, LVS, routing | clean | pass; 0 router violations | run 24 |
| hash to tag address slack (late change) | at least 80 ps | 299.0 ps | `make hash-slack`, run 24 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | run 24 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 28 and 18 (ECO slice the same); top 25 and 18, ECO top 25 and 17 (listed miss) | run 24 |
| top setup at SS | 0 ps | +12.1 ps, `u_axi.select_y[4]_reg` into the row multiply | run 24 |
| top setup by stage | -- | -2.4 ps after the tree, +18.6 ps after global route, -32.7 ps routed, -8.9, +0.3 and -2.6 ps after the three ECO rounds, +12.1 ps after the threshold-voltage stage | run 24 |
| top hold | 0 ps | +7.7 ps at FF in both modes, +18.4 ps at SS | run 24 |
| top slew, capacitance, fan-out | 320 ps, library limits, 32 | worst slew 289 ps; 0 pins over | run 24 |
| top routing | no overflow, clean detailed route | 0 overflow; 0 router violations | run 24 |
| top DRC and LVS | clean | pass | run 24 |
| top IR drop | 2.3% a rail | VDD 1.77% (12.4 mV), VSS 1.47% | run 24 |
| flat IR drop | 3.0% a rail | VDD 2.36%, VSS 2.04% | `make targets`, run 24 |
| SLVT share | at most 32% | slice 13.9%, top 12.4% | `make targets`, run 24 |
| top clocks | port skew 46.9 ps, slew 60 ps at TT | port skew 25.4 ps; clock slew 33.0 ps | run 24 |
| flat timing, both levels | 0 ps | setup +7.5 ps at SS, hold +2.1 ps at FF; both modes pass | `make flat-timing`, run 24 |
| flat timing, ECO levels | 0 ps | setup +5.5 ps at SS, hold +1.3 ps at FF; both modes pass | `make flat-timing-eco`, run 24 |
| slice port budgets | met in flat timing | every budget of every slice; the closest are slice 3's weight inputs (521 of 609 ps) and miss and partial sum inputs (438 and 437 of 562 ps) | `make flat-timing`, run 24 |
| cells, slice | about 26,000 | 41,204 placed, 45,711 at sign-off with buffers and ties (`COLUMNS` = 2) | run 24 |
| cells, top's own logic | about 14,000 | 29,367 placed, 32,623 at sign-off | run 24 |
| slice outline | 1.3:1 at 54%, 23,518 um2 | die 174.204 x 135.000 um (23,517.5 um2), core 169.884 x 130.680 um | run 24 |
| top outline | L, notch 30% of the box, channels at most 12 um, box 178,099 um2 | 410.724 x 433.620 um, notch 30.1%, channels 11.88 to 11.99 um | run 24 |
| slice power at TT | -- | 74.2 mW, 59.6 mW of it SRAM estimates | run 24 |
| engine power at TT | -- | 360.9 mW, most of it the SRAMs and the four slices (estimates) | run 24 |
| ECO: outline, pins, pin order, placement | unchanged | unchanged; 6 cells added, 0 removed, 0 resized, 0 moved; 25,285 nets rerouted (every signal net, on the kept guides) | run 24 (`runs/run24_eco_frozen.txt`) |
| ECO slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (30 with the lock); setup +5.5 ps, hold +2.9 ps | run 24 |
| ECO top | the frozen top's figures | SIGNOFF OPEN, 28 checks passed, the frozen top's figures (setup +12.1 ps, hold +7.7 ps, IR VDD 1.77%, power 361.3 mW); mutants 25 and 17 (listed miss) | run 24 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` (same as `make ci`) | the CI: `signoff` function checks (lock, design, bench, coverage, mutants) at both levels, the slice through placement with `signoff run --early`, the floorplan check and its fault test, the top's synthesis with `signoff run --early`, and the fault test of the clock insertion comparison |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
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

Each miss is a row of `signoff/pending` with its figure.

- Mutants: the top's draw catches 25 of 30 against 26, in both top configurations; mutant 19 is caught by `make
  bench`'s deal monitor, which the sign-off's mutant run cannot include, and 0, 2, 24 and 27 are equivalent
  (*Mutant survivors*). Three checks have been tried on mutant 19: the first-read spread of `partial_49` (catches the
  same change only in the read master's arbiter), the deal monitor (inside the design), and a comparison of every
  run's port events with the change in a simulation copy, which found port timing moved in eight runs but no
  property that the interface states broken (*Mutant survivors*, section *Mutant 19 at the ports*).
- Cell counts are 1.6 to 2.3 times the estimates at `COLUMNS` = 2, the lowest setting allowed (run record *Slice trial
  placement and the choice of COLUMNS*).
- Release 1.1's slice views state each input's setup as one figure at no input slew, so its top's own timing is
  optimistic where a long wire reaches a slice pin with a slow edge (45 ps at `u_slice3/psum_ready` in run 24, at
  154 ps of slew). The tabled views that replace them have been checked on run 25's routed slice. Run 26 built the
  top on them through its second ECO round (-24.2 ps of setup, +7.1 ps of hold after it); no top on them has been finished and signed off, so flat timing at the slice pins
  and the specification's budgets table with the top's own and the flat figure are still to come.
- `make signoff` from an empty build folder does not yet fit a working day. In run 26 the slice took 2 h 38 min to
  its second ECO round and needs a third (about 45 min); the top's three ECO rounds can start only on the slice's
  final views, and the late change's slice ECO, the top's ECO route and the slice's sign-off run together overflowed
  the 48 GB of memory, which stopped the top's first ECO route (`runs/run26.rst`). The run needs an order of its
  stages that keeps their memory within the machine's, and a shorter ECO round.
- The top's clock tree delays each slice's feed in steps of about 30 ps, so a feed can reach its pin up to one step
  after its target: slice 1's by 22.0 ps in run 26. The top's own timing on the final views sees the skew.
- Release 1.0's databases (runs 22 and 23) were built with the earlier clock-tree stage, so they cannot be rebuilt
  byte for byte from committed files. Release 1.1's slice was built twice from an empty folder with the same
  database at every stage; the top's clock-tree stage was repeated with the same database, but its whole flow was
  built once.
- `signoff run --release` has not been run, because the top has an open item.
