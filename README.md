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

*`dce_top` routed (run 22, the final database of run 23 differs only in 17 threshold-voltage swaps), 410.724 x
433.620 um, M2 to M6: the spine with the eight top SRAMs on the west, the four slices (their M6 supply straps in
violet), and the notch for the NPU's DMA block at the northeast. `runs/dce_top_grid.png` shows the top's M7 to M9
grid, `runs/dce_slice_route.png` the routed slice (run 22).*

**`dce_slice` and the late change's `dce_slice` are signed off; `dce_top` and its ECO configuration are not.** The
release run, `make -j2 signoff` at commit f6fa6fe (record `runs/run23.rst`), gives:

| Configuration | Verdict | Open |
|---|---|---|
| `dce_slice` | `SIGNOFF PASS`, 29 passed (`runs/run23_release_dce_slice.txt`) | -- |
| `dce_top` | `SIGNOFF OPEN`, 29 passed (`runs/run23_release_dce_top.txt`) | mutants, 25 of 30 caught against 26 (`signoff/pending`) |
| `dce_slice_eco` | `SIGNOFF PASS`, 30 passed (`runs/run23_release_dce_slice_eco.txt`) | -- |
| `dce_top_eco` | `SIGNOFF OPEN`, 29 passed (`runs/run23_release_dce_top_eco.txt`) | mutants, as the frozen top |
| own checks | all pass: scan shift and four-state reset at both levels, flat timing and flat timing of the ECO levels (both modes, SS and FF), targets, hash reserve (312.0 ps) | -- |

The top meets every timing, electrical, clock, power, IR, DRC, LVS and routing check; its one open item is the mutant
score, where mutant 19 (the generator's slice arbiter) survives because it moves only the timing of port events, within
what the interface allows, and `make bench`'s deal monitor, which catches it, looks inside the design (*Mutant survivors*). Because an
open item remains, `signoff run --release` was not run. At f6fa6fe, `make signoff` judged each run by its exit
status, which is 0 for SIGNOFF OPEN, so that run ended with status 0; the target now reads each run's verdict and fails
on anything but SIGNOFF PASS (`make signoff-verdicts`, which fails on the release run's verdicts).

## Release 1.0

Release 1.0 (tag `v1.0`) holds the frozen design and the late change as an ECO on it, with the figures of the release
run above. In it:

- the RTL, testbench, reference model and protocol models, frozen at the specification's RTL freeze;
- the Yosys and OpenROAD flow of both levels from synthesis to GDS, with three timing ECO rounds and a
  threshold-voltage stage on the routed databases;
- the late change (the channel-group bits folded into the set hash) as a patch in `eco/` and an ECO script on the
  frozen slice's final database, with its own sign-off configurations at both levels;
- `make handoff`, which builds the views for chip integration (*Integration of guangxi-dce*).

Open in it: the top's mutant score (both configurations), and the limits of the build described under *Open items*.
The make run that gave its figures reused the build folder of runs 22 and 23, whose stages make found up to date by
content at the release commit; a run from an empty build folder was not made in this release (it takes longer than
one working session), and the slice's clock-tree stage was not exactly repeatable (`runs/run23.rst`; fixed after
the release, `runs/run24.rst`).

## Targets and measured figures

Slacks, power and IR drop rest on the SRAMs' typical-only views and power estimates, so they are estimates. Figures
are the release run's (commit f6fa6fe, on run 22's slice and run 23's top) unless a row says otherwise; the
records give each stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per output pixel per 16 input channels, all hits | at most 9.0 | 9.000 | bench `test=workload`, release run |
| cycles per sample in one slice, all hits | at most 4.0 | 4.000 | bench `test=workload`, release run |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | release run |
| slice setup at SS, extracted | 0 ps | +7.0 ps | release run |
| slice setup by stage | -- | -76.7 ps at global route, -91.0 ps routed, -15.8, -3.8 and -6.9 ps after the three ECO rounds, +7.0 ps after the threshold-voltage stage | run 22 |
| slice hold at SS and FF | 0 ps | +6.3 ps at FF | release run |
| slice slew, clock slew, port skew | 320 ps, 60 ps at TT, 46.9 ps | worst 307.3 ps; 37.8 ps; 25.5 ps | release run |
| slice IR drop | 0.7% a rail | VDD 0.589% (4.12 mV), VSS 0.563% | release run |
| slice DRC, LVS, routing | clean | pass; 0 router violations | release run |
| hash to tag address slack (late change) | at least 80 ps | 312.0 ps | `make hash-slack`, release run |
| coverage | 90% of lines and branches | 100% and 100% at both levels | release run |
| mutants caught | 26 of 30, 14 of 20 in control | slice 28 and 18 (ECO slice the same); top 25 and 18 (listed miss) | release run |
| top setup at SS | 0 ps | +0.4 ps, `u_axi.select_y[5]_reg` into the row multiply (run 20: -56.9 ps, 63 endpoints) | release run |
| top setup by stage | -- | +0.05 ps after the tree, -6.8 ps after global route, -25.4 ps routed, -11.1, -0.5 and +0.4 ps after the three ECO rounds, +0.4 ps after the threshold-voltage stage | runs 22 and 23 |
| top hold | 0 ps | +5.3 ps at FF in both modes, +11.8 ps at SS | release run |
| top slew, capacitance, fan-out | 320 ps, library limits, 32 | worst slew 293 ps (run 22: 322 ps); 0 pins over | release run |
| top routing | no overflow, clean detailed route | 0 overflow; 0 router violations | release run |
| top DRC and LVS | clean | pass | release run |
| top IR drop | 2.3% a rail | VDD 1.77% (12.4 mV), VSS 1.47% | release run |
| flat IR drop | 3.0% a rail | VDD 2.36%, VSS 2.04% | `make targets`, release run |
| SLVT share | at most 32% | slice 13.9%, top 12.3% | `make targets`, release run |
| top clocks | port skew 46.9 ps, slew 60 ps at TT | port skew 27.7 ps; clock slew 37.3 ps | release run |
| flat timing, both levels | 0 ps | setup +0.4 ps at SS, hold +1.7 ps at FF; both modes pass | `make flat-timing`, release run |
| flat timing, ECO levels | 0 ps | setup +0.4 ps at SS, hold +1.9 ps at FF; both modes pass | `make flat-timing-eco`, release run |
| slice port budgets | met in flat timing | every budget of every slice; slice 3's partial sum inputs use 562 of 562 ps | `make flat-timing`, release run |
| cells, slice | about 26,000 | 41,204 placed, 45,703 at sign-off with buffers and ties (`COLUMNS` = 2) | run 22 |
| cells, top's own logic | about 14,000 | 29,427 placed, 32,618 at sign-off | runs 22 and 23 |
| slice outline | 1.3:1 at 54%, 23,518 um2 | die 174.204 x 135.000 um (23,517.5 um2), core 169.884 x 130.680 um | release run |
| top outline | L, notch 30% of the box, channels at most 12 um, box 178,099 um2 | 410.724 x 433.620 um, notch 30.1%, channels 11.88 to 11.99 um | release run |
| slice power at TT | -- | 74.2 mW, 59.6 mW of it SRAM estimates | release run |
| engine power at TT | -- | 360.8 mW, most of it the SRAMs and the four slices (estimates) | release run |
| ECO: outline, pins, pin order, placement | unchanged | unchanged; 6 cells added, 0 removed, 0 resized, 0 moved; 24,988 nets rerouted (every signal net, on the kept guides) | release run (`runs/run23_eco_frozen.txt`) |
| ECO slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; setup +6.5 ps, hold +3.8 ps | release run |
| ECO top | the frozen top's figures | SIGNOFF OPEN, 29 checks passed, the frozen top's figures (setup +0.4 ps, hold +5.3 ps, IR VDD 1.77%, power 361.2 mW); mutants 25 and 17 (listed miss) | release run |

## Using the repository

| Command | What it does |
|---|---|
| `make test` (same as `make ci`) | the CI: `signoff` function checks (lock, design, bench, coverage, mutants) at both levels, the slice through placement with `signoff run --early`, the floorplan check and its fault test, and the top's synthesis with `signoff run --early` |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | the Murphi models of the slice's cache protocol (needs rumur, not run in CI) |
| `make slice-place`, `make slice-views` | the slice's flow through placement, and its LEF and Liberty views (from the final database, or from the placed one with `VIEW_STAGE=4_place`) |
| `make top-place` | the top's flow through placement, on the slice's views |
| `make slice-final`, `make top-final` | each level through clock tree, global and detailed routing and a timing ECO on the extracted routed database to its final database and GDS (`*-cts`, `*-grt`, `*-route`, `*-timing-eco` stop earlier) |
| `make -j2 signoff` | both levels from the sources to GDS, the slice's views from its final database, then the late change's ECO on the frozen slice and the top on the ECO slice, the whole `signoff run` of each of the four configurations (each slice's before its top's, the slice's runs beside the top's flow), then the project's own checks below; hours, outside CI |
| `make eco-src`, `make eco-bench` | the late change: copies the RTL, model, bench and cases into `build/eco/src`, applies the patches in `eco/`, and runs the bench on the copy |
| `make slice-eco`, `make top-eco` | the ECO script on the frozen slice's final database (database, GDS, `*-views` for its views), and the top on the ECO slice |
| `make handoff` | the views for chip integration, frozen and ECO, in `build/handoff` (see *Integration of guangxi-dce*) |
| `make pictures` | the layout pictures in runs/ |
| `make scan-shift`, `make reset-x` | the scan shift simulation through every chain and the four-state reset simulation in Icarus, at both levels (`*-fault` shows each failing on a broken netlist) |
| `make flat-timing`, `make flat-timing-eco`, `make targets` | flat timing of the top with its four slices in sta from the sign-off runs' netlists and parasitics (frozen, and ECO), and the targets that sign-off does not measure (SLVT share, IR shares and their flat sum, floorplan) (`*-fault` as above) |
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
- No `make signoff` has run to its end from an empty build folder. The first try, run 24 (`runs/run24.rst`), found
  that make could not plan it (a missing rule for the final netlist that the late change reads, fixed in 7db594b)
  and that the clock-tree stage's result depended on where objects lay in memory (fixed in 1cacf21 and 8dd216b).
  Run 24 then built the slice from an empty folder, and a second empty-folder build of the slice from the same
  commit gave the same database at every stage; its whole sign-off run gives `SIGNOFF PASS` (setup +5.5 ps, hold
  +3.3 ps, `runs/run24_signoff_slice.txt`). The top's flow on that slice was still running when these records were
  written (global route +18.6 ps, routed with 0 violations, -8.9 ps after its first ECO round). The whole run takes longer than one working session: the slice about 3 h from sources to its views
  (three ECO rounds that each route every net again take two thirds of it), the top 2 h 30 min more, and the
  sign-off runs about 2 h.
- The release's databases (runs 22 and 23) were built with the earlier clock-tree stage, so they cannot be rebuilt
  byte for byte from committed files. From an empty folder the slice now gets other clock-buffer names from the tree
  on, and run 22's global-route timing and router figures (`runs/run24.rst`).
- `signoff run --release` has not been run, because the top has an open item.
