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

*`dce_top` routed (run 22), 410.724 x 433.620 um, M2 to M6: the spine with the eight top SRAMs on the west, the four
slices (their M6 supply straps in violet), and the notch for the NPU's DMA block at the northeast. `runs/dce_top_grid.png`
shows the top's M7 to M9 grid, `runs/dce_slice_route.png` the routed slice (run 22).*

**`dce_slice` is signed off; `dce_top` is not.** Run 22 built both levels again from an empty build folder on a new
machine, with the flow at commit efd0334. The rebuilt slice's whole `signoff run` gives `SIGNOFF PASS dce_slice: 29
passed` (record `runs/run22.rst`). Its route is not run 19's, because the flow has changed since run 18 for both
levels, and its last setup and hold misses were mended by the new threshold-voltage stage. The top, with the
read-address pins, the address queue and the address sums moved together and hold repair keeping setup margin, now
meets setup at sign-off (+0.4 ps against run 20's -56.9 ps) and hold (+5.3 ps at FF), and routing, IR, LVS, clocks,
equivalence and crossings pass. Its whole sign-off run (`runs/run22_signoff_top.txt`) gives `SIGNOFF FAIL dce_top: 26
passed`: DRC, LVS, routing, IR, clocks, levels, equivalence and the RTL checks pass, its open items are the mutants
(25 of 30) and one slew pin at 322 ps against 320 ps, and its two failures were its records, the pending setup row
under which nothing failed any more and run 20's figures in `runs/signoff.csv`, both since brought up to run 22. The late change's
ECO passed sign-off on run 19's slice (`SIGNOFF PASS dce_slice_eco: 30 passed`, run 20, record `runs/run20.rst`) and
has not yet been run on run 22's slice. Every miss stands in `signoff/pending` with its cause. No release has been
made.

## Targets and measured figures

Slacks, power and IR drop rest on the SRAMs' typical-only views and power estimates, so they are estimates. Figures
are run 22's for the frozen slice (flow at commit efd0334) and run 20's for the top and the late change (flow at commit
1d92c45) unless a row says otherwise; the records give each stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per output pixel per 16 input channels, all hits | at most 9.0 | 9.000 | bench `test=workload`, sign-off run 22 |
| cycles per sample in one slice, all hits | at most 4.0 | 4.000 | bench `test=workload`, sign-off run 22 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (`runs/run22_signoff_slice.txt`) | `signoff run signoff/dce_slice.toml`, run 22 |
| slice setup at SS, extracted | 0 ps | +7.0 ps | sign-off run 22 |
| slice setup by stage | -- | -76.7 ps at global route, -91.0 ps routed, -15.8, -3.8 and -6.9 ps after the three ECO rounds, +7.0 ps after the threshold-voltage stage | run 22 |
| slice hold at SS and FF | 0 ps | +6.3 ps at FF, after one register's threshold voltage was raised | sign-off run 22 |
| slice slew, clock slew, port skew | 320 ps, 60 ps at TT, 46.9 ps | worst 307.3 ps; 37.8 ps; 25.5 ps | sign-off run 22 |
| slice IR drop | 0.7% a rail | VDD 0.589% (4.12 mV), VSS 0.563% | sign-off run 22 |
| slice DRC, LVS, routing | clean | pass; 0 router violations | sign-off run 22 |
| hash to tag address slack (late change) | at least 80 ps | 312.0 ps | `make hash-slack`, run 22 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs 22 (slice) and 20 (top) |
| mutants caught | 26 of 30, 14 of 20 in control | slice 28 and 18 (run 22); top 25 and 18 (run 20, listed miss) | sign-off runs 22 and 20 |
| top setup at SS | 0 ps | +0.4 ps, `u_axi.select_y[5]_reg` into the row multiply (run 20: -56.9 ps, 63 endpoints) | sign-off run 22 |
| top setup by stage | -- | run 20: -9.1 ps after the tree, -36.4 ps after global route, -76.0 ps routed, -64.3, -66.6 and -56.9 ps after the three ECO rounds; run 22: +0.05 ps after the tree, -6.8 ps after global route, -25.4 ps routed, -11.1, -0.5 and +0.4 ps after the three ECO rounds (hold +5.4 ps), no threshold-voltage change needed | runs 20 and 22 |
| top hold | 0 ps | +5.3 ps at FF in both modes, +11.8 ps at SS | sign-off run 22 |
| top routing | no overflow, clean detailed route | 0 overflow; 0 router violations | sign-off run 22 |
| top DRC and LVS | clean | pass | sign-off run 22 |
| top IR drop | 2.3% a rail | VDD 1.77% (12.4 mV) in run 22; VSS 1.53% and flat sums 2.36% and 2.09% against 3.0% (`make targets`) in run 20 | sign-off runs 22 and 20 |
| top clocks | port skew 46.9 ps, slew 60 ps at TT | pass; clock slew 37.3 ps | sign-off run 22 |
| flat timing, both levels | 0 ps | setup -56.9 ps at SS (79 endpoints, the top's AXI address paths); func FF, shift SS and shift FF pass | `make flat-timing`, run 20 |
| flat timing, ECO levels | 0 ps | setup -56.9 ps at SS (79 endpoints), func FF, shift SS and shift FF pass; slice 3's psum inputs 580 ps of 562 | `make flat-timing-eco`, run 20 |
| slice port budgets | met in flat timing | every budget of every slice but slice 3's psum inputs, 580 ps of 562 (setup -15.5 ps) | `make flat-timing`, run 20 |
| cells, slice | about 26,000 | 41,204 placed, 36,524 at sign-off without buffers and ties (`COLUMNS` = 2) | run 22 |
| cells, top's own logic | about 14,000 | 29,427 placed | run 22 |
| slice outline | 1.3:1 at 54%, 23,518 um2 | die 174.204 x 135.000 um (23,517.5 um2), core 169.884 x 130.680 um | sign-off run 22 |
| top outline | L, notch 30% of the box, channels at most 12 um, box 178,099 um2 | 410.724 x 433.620 um, notch 30.1%, channels 11.88 to 11.99 um | run 19 |
| slice power at TT | -- | 74.2 mW, 59.6 mW of it SRAM estimates | sign-off run 22 |
| engine power at TT | -- | 360.8 mW, most of it the SRAMs and the four slices (estimates) | sign-off run 22 |
| ECO: outline, pins, pin order, placement | unchanged | unchanged; 6 cells added, 0 removed, 12 resized (Vt swaps), 0 moved; 25,424 nets rerouted (every signal net, since the route that keeps unchanged wires stalled) | `signoff run signoff/dce_slice_eco.toml`, run 20 |
| ECO slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; setup +6.1 ps, hold +7.5 ps (on run 19's slice; not yet run on run 22's) | sign-off run 20 |
| ECO top | the frozen top's figures | the frozen top's misses (setup -56.9 ps, 7 slew pins, mutants 25 of 30); routing, DRC, LVS, clocks, hold and levels pass; IR VDD 1.77%, VSS 1.53%; power 361.3 mW | sign-off run 20 |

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

Each is a row of `signoff/pending` with its figure; `make` at this commit builds run 22's levels (record
`runs/run22.rst`).

- Top sign-off of run 22: setup and hold pass; one slew pin (`_24423_/Y`, an INVx2 on a slice's request bus) at 322
  ps against 320 ps, moved by the third ECO round's own route after its repair.
- Flat timing: run 20's setup miss, and slice 3's partial sum inputs use 580 ps of their 562 ps budget (setup
  -15.5 ps).
- Mutants: the top's draw catches 25 of 30 against 26; mutant 19 is caught by `make bench`'s deal monitor, which the
  sign-off's mutant run cannot include (*Mutant survivors*).
- The late change's ECO has passed sign-off only on run 19's slice; the ECO top carries the frozen top's misses under
  its own rows.
- Cell counts are 1.6 to 2.1 times the estimates at `COLUMNS` = 2, the lowest setting allowed (run record *Slice trial
  placement and the choice of COLUMNS*).
- No `make signoff` has run to its end from a clean checkout. Run 22 rebuilt the slice from sources to its final
  views in about 3 h 15 min on 15 cores (three ECO rounds that each route every net again take half of it), and the
  top from synthesis to its final database and GDS in 2 h 30 min more, while the slice's sign-off ran beside it; the
  whole target, with the late change and four sign-off runs, takes longer than one working session.
- The project's own checks in run 22: `make hash-slack` passes (312.0 ps), scan shift passes on both final netlists
  (slice chains of 2,498 and 2,497 flops, top 11 chains), and the four-state reset run passes on both synthesized
  netlists. `make targets` and flat timing have not been run on run 22's databases; in run 20 the first passed (SLVT
  13.7% and 11.4%, flat IR 2.36% and 2.09%) and flat timing failed as above.
