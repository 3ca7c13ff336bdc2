# guangxi-dce

guangxi-dce is the deformable convolution engine of a camera SoC's NPU. It computes modulated deformable 3x3
convolution on INT8 feature maps held 16 channels to a 128-bit line: each output pixel's nine taps are bilinear samples
at fractional positions given by per-tap offsets, scaled by a per-tap mask. The engine reads lines from the NPU's shared
buffer over an AXI4 read master, takes weights and offsets on a 128-bit load stream, is configured over a byte-wide
register ring, and returns 32-bit partial sums on a 128-bit output stream.

It is built in ASAP7 at 1.067 GHz as a top level (`dce_top`, its own logic and eight SRAMs) around one hardened
partition (`dce_slice`, eight SRAMs) placed four times. Each slice holds a 16 KB four-bank tile cache with a 16-entry
miss queue and a 16-sample reorder buffer, a bilinear interpolator and a 4 x `COLUMNS` INT8 MAC array.

![dce_top after placement](runs/dce_top_place.png)

*`dce_top` after placement (run 15 in the table of runs), 409.3 x 432.0 um: the spine with the eight top SRAMs on the
west, the four slices, the notch for the NPU's DMA block in orange, and the repeaters to slice 3 at the mouth, middle
and corner of the channel between slices 1 and 2. `runs/dce_slice_place.png` shows the frozen slice (run 12).*

**The design is not signed off.** The RTL is frozen (see *Specification of guangxi-dce*, section RTL freeze). The
slice has been routed to GDS and through a whole `signoff run` on the RTL before the freeze (run 11), which passes 22
checks, DRC and LVS among them, and fails IR drop, setup slack, one port register's skew and the slew of the then
unbuffered `scan_en`. The frozen slice (run 12) and the top (run 15, on run 11's slice) are routed globally with
no overflow, and their detailed routes were not finished in this pass. Every miss stands in `signoff/pending`.

## Targets and measured figures

Slacks and IR drop rest on the SRAMs' typical-only views and power estimates, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| cycles per output pixel per 16 input channels, all hits | at most 9.0 | 9.000 | bench `test=workload`, frozen RTL |
| cycles per sample in one slice, all hits | at most 4.0 | 4.000 | bench `test=workload`, frozen RTL |
| slice setup at SS, extracted | 0 ps | -45.7 ps, 130 endpoints, TNS -1.48 ns (before the freeze) | sign-off run 11, 8c57074 |
| slice setup at SS, frozen RTL | 0 ps | -1.6 ps placed, -6.4 ps after the clock tree, -84.2 ps after global route (after the stage's full reroute; detailed route not finished) | run 12 |
| slice hold at SS and FF | 0 ps | +0.8 ps | sign-off run 11 |
| slice IR drop | 0.7% a rail | VDD 1.63%, VSS 1.29% at the old strap pitch | sign-off run 11 |
| slice DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations | sign-off run 11 |
| hash to tag address slack (late change) | at least 80 ps | 460.5 ps | `make hash-slack`, run 11 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, frozen RTL |
| mutants caught | 26 of 30, 14 of 20 in control | slice 28 and 18, top 25 and 18 (listed miss) | function checks, frozen RTL |
| top setup at SS | 0 ps | -18.1 ps placed, -86.7 ps after the clock tree, -70.0 ps after global route, TNS -6.78 ns | run 15 |
| top hold at SS and FF | 0 ps | -10.3 ps after global route | run 15 |
| top routing | no overflow, clean detailed route | 0 global-route overflow; two detailed routes reached 43 violations in eight passes and ran out of memory in the router's stubborn-tile passes, so the stage now stops after nine | run 15 |
| top IR drop | 2.3% a rail | not measured: needs the top's whole run | -- |
| flat timing, both levels | 0 ps | not run: needs the top's final netlist and parasitics | -- |
| cells, slice | about 26,000 | 41,204 placed (`COLUMNS` = 2) | run 12 |
| cells, top's own logic | about 14,000 | 27,995 placed, 1,161 of them channel repeaters | run 15 |
| slice outline | 1.3:1 at 54% | die 174.204 x 135.000 um, core 169.884 x 130.680 um, fixed at the freeze | run 12 |
| top outline | L, notch 30% of the box, channels at most 12 um | 409.3 x 432.0 um, notch 30.1% (x >= 221.67, y >= 148.61 um), channels 11.84 to 11.99 um, on run 11's slice | run 15 |
| SLVT share | at most 32% of cells | 13.9% (slice, placed), 9.4% (top, placed) | runs 12 and 15 |
| slice power at TT | -- | 73.9 mW, 59.6 mW of it SRAM estimates | sign-off run 11 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` (same as `make ci`) | the CI: `signoff` function checks (lock, design, bench, coverage, mutants) at both levels, the slice through placement with `signoff run --early`, the floorplan check and its fault test, and the top's synthesis with `signoff run --early` |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | the Murphi models of the slice's cache protocol (needs rumur, not run in CI) |
| `make slice-place`, `make slice-views` | the slice's flow through placement, and its LEF and Liberty views (from the final database, or from the placed one with `VIEW_STAGE=4_place`) |
| `make top-place` | the top's flow through placement, on the slice's views |
| `make slice-final`, `make top-final` | each level through clock tree, global and detailed routing and a timing ECO on the extracted routed database to its final database and GDS (`*-cts`, `*-grt`, `*-route`, `*-eco` stop earlier) |
| `make signoff` | both levels from the sources to GDS, the slice's views from its final database, the whole `signoff run` at each level, then the project's own checks below; hours, outside CI |
| `make scan-shift`, `make reset-x` | the scan shift simulation through every chain and the four-state reset simulation in Icarus, at both levels (`*-fault` shows each failing on a broken netlist) |
| `make flat-timing`, `make targets` | flat timing of the top with its four slices in sta from the sign-off runs' netlists and parasitics, and the targets that sign-off does not measure (SLVT share, IR shares and their flat sum, floorplan) (`*-fault` as above) |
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

- Top: run 15 (on run 11's slice views) is routed globally with no overflow and -70.0 ps after repair. Its
  detailed route, the ECO stage, GDS, the whole sign-off run and flat timing come next. Its worst
  paths are the read master's address arithmetic (*Top: repeaters along the channels to slice 3*).
- Slice on the frozen RTL (run 12): placed at -1.6 ps and routed globally at -84.2 ps and -33.5 ps hold, after the
  stage's full reroute (the incremental route stopped on GRT-0228). Its detailed route was paused to give the top's
  route the machine, so the ECO stage, its views and its whole sign-off run are still to come, and with them the IR
  drop at the new strap pitch, the port buffers and the `scan_en` tree.
- Until the frozen slice's views exist, the top is built on run 11's slice views, which have the earlier outline
  (173.5 x 134.5 um). The top's floorplan follows the frozen outline once they are rebuilt.
- Mutants: the top's draw catches 25 of 30 against 26 since the frozen slice RTL moved it; the survivors and their
  verdicts are in *Mutant survivors* and `signoff/pending`.
- The per-slice port budgets are the constraints' 60% and 65%, not yet confirmed in flat timing.
- Cell counts are 1.6 to 1.9 times the estimates at `COLUMNS` = 2, the lowest setting allowed (run record *Slice trial
  placement and the choice of COLUMNS*).
- The project's own checks: the scan shift passes on the slice's final netlist (run 11) and on the top's placed one,
  the four-state reset run passes on both synthesized netlists, `make hash-slack` passes, and `make targets` passes the
  SLVT share and the floorplan targets and fails the slice's IR share (run 11).
