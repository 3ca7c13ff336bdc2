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

*`dce_top` after placement (run 16 in the table of runs), 410.724 x 433.620 um: the spine with the eight top SRAMs on the
west, the four slices, the notch for the NPU's DMA block in orange, and the repeaters to slice 3 at the mouth, middle
and corner of the channel between slices 1 and 2. `runs/dce_slice_place.png` shows the frozen slice (run 12's placement, which run 13 continues).*

**The design is not signed off.** The RTL is frozen (see *Specification of guangxi-dce*, section RTL freeze). The
slice has been routed to GDS and through a whole `signoff run` on the RTL before the freeze (run 11), which passes 22
checks, DRC and LVS among them, and fails IR drop, setup slack, one port register's skew and the slew of the then
unbuffered `scan_en`. On the frozen RTL both levels now have clock trees that balance the clock gates' branches and
the SRAMs' feeds (run record *Clock gates and macro feeds in both trees*): the slice (run 13) is routed with no router
violation and taken through the timing ECO stage to its final database, and the top (run 16, on the frozen slice
outline) is routed with 58 router violations left on M3 beside the supply via stacks, and written to its final
database without the ECO's repair. The whole sign-off runs of this pass are recorded below where they finished.
Every miss stands in `signoff/pending`.

## Targets and measured figures

Slacks and IR drop rest on the SRAMs' typical-only views and power estimates, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| cycles per output pixel per 16 input channels, all hits | at most 9.0 | 9.000 | bench `test=workload`, frozen RTL |
| cycles per sample in one slice, all hits | at most 4.0 | 4.000 | bench `test=workload`, frozen RTL |
| slice setup at SS, extracted | 0 ps | -45.7 ps, 130 endpoints, TNS -1.48 ns (before the freeze) | sign-off run 11, 8c57074 |
| slice setup at SS, frozen RTL | 0 ps | -0.31 ps after the clock tree, -12.5 ps after global route, -74.5 ps extracted after detailed route (49 endpoints), +0.9 ps after the ECO's sizing at the routed estimate, before its new route | run 13 |
| slice hold at SS and FF | 0 ps | +0.8 ps (run 11); -3.0 ps extracted after detailed route, 30 hold buffers in the ECO (run 13) | sign-off run 11, run 13 |
| slice IR drop | 0.7% a rail | VDD 1.63%, VSS 1.29% at the old strap pitch | sign-off run 11 |
| slice DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations | sign-off run 11 |
| hash to tag address slack (late change) | at least 80 ps | 460.5 ps | `make hash-slack`, run 11 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | function checks, frozen RTL |
| mutants caught | 26 of 30, 14 of 20 in control | slice 28 and 18, top 25 and 18 (listed miss) | function checks, frozen RTL |
| top setup at SS | 0 ps | -9.15 ps placed, -1.25 ps after the clock tree, -33.5 ps after global route, TNS -0.53 ns | run 16 |
| top hold at SS and FF | 0 ps | -13.0 ps after global route | run 16 |
| top routing | no overflow, clean detailed route | 0 global-route overflow; 58 router violations after the route stage's nine passes, all on M3 against VDD or VSS beside the M2 to M7 via stacks at the SRAM columns' sides and the core's west edge | run 16 |
| top IR drop | 2.3% a rail | not measured: needs the top's whole run | -- |
| flat timing, both levels | 0 ps | not run: needs the top's final netlist and parasitics | -- |
| cells, slice | about 26,000 | 41,204 placed (`COLUMNS` = 2) | run 12 |
| cells, top's own logic | about 14,000 | 27,871 placed, 1,161 of them channel repeaters | run 16 |
| slice outline | 1.3:1 at 54% | die 174.204 x 135.000 um, core 169.884 x 130.680 um, fixed at the freeze | run 12 |
| top outline | L, notch 30% of the box, channels at most 12 um | 410.724 x 433.620 um, notch 30.1% (x >= 222.372, y >= 149.184 um), channels 11.88 to 11.99 um, on the frozen slice outline | run 16 |
| SLVT share | at most 32% of cells | 13.9% (slice, placed, run 12), 9.4% (top, placed, run 15) | runs 12 and 15 |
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

- Top (run 16): its detailed route left 58 violations, all on M3 against VDD or VSS beside the grid's M2 to M7 via
  stacks, in the strips between the SRAM columns and the core's west edge and along the columns' east sides. The
  grid or the placement there needs a change (fewer stacks in those strips, or no cells under them), then a new
  route. The ECO stage ran without its repair (`ECO_REPAIR=0`) to reach a final database in this pass: its extracted
  timing against the slice's placed views is no figure for the final slice, and hold after global route was
  -13.0 ps. The ECO with repair, the top's whole sign-off run, flat timing, the top's IR and the flat IR sum follow.
- Slice (run 13): routed with no violation; the ECO stage's sizing and 30 hold buffers took the extracted setup from
  -74.5 ps to +0.9 ps at its own estimate, before its new route. Its views and whole sign-off run follow from that
  route, and with them the IR drop at the new strap pitch, the port buffers and the `scan_en` tree.
- The ECO stage's detailed route is a whole new route: the router assigns every net again and crashed on the kept
  wires of the unchanged nets (run 13), so every signal wire is taken off first. It costs as much as the route stage.
- The detailed router's stubborn-tile passes grow past 26 GB on the top, so both routing stages stop after pass 8.
- Mutants: the top's draw catches 25 of 30 against 26 since the frozen slice RTL moved it; the survivors and their
  verdicts are in *Mutant survivors* and `signoff/pending`.
- The per-slice port budgets are the constraints' 60% and 65%, not yet confirmed in flat timing.
- Cell counts are 1.6 to 1.9 times the estimates at `COLUMNS` = 2, the lowest setting allowed (run record *Slice trial
  placement and the choice of COLUMNS*).
- The project's own checks: the scan shift passes on the slice's final netlist (run 11) and on the top's placed one,
  the four-state reset run passes on both synthesized netlists, `make hash-slack` passes, and `make targets` passes the
  SLVT share and the floorplan targets and fails the slice's IR share (run 11).
