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

*`dce_top` after placement (run 9 in the table of runs), 409.3 x 432.0 um: the spine with the eight top SRAMs on the west,
the four slices, and the notch for the NPU's DMA block in orange. `runs/dce_slice_place.png` shows a slice.*

**The design is not signed off.** It has been taken through placement at both levels; clock trees, routing, GDS and the
sign-off runs come next.

## Targets and measured figures

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| cycles per output pixel per 16 input channels, all hits | at most 9.0 | 9.000 | bench `test=workload`, a41719d |
| cycles per sample in one slice, all hits | at most 4.0 | 4.000 | bench `test=workload`, a41719d |
| slice placed WNS at SS, within 5% of the period | -47 ps | -37.6 ps, TNS -0.098 ns (estimate: typical-only SRAM views) | run 6, a41719d |
| top placed WNS at SS, within 5% of the period | -47 ps | -45.4 ps, TNS -1.17 ns (estimate) | run 9, this commit |
| cells, slice | about 26,000 | 40,780 placed (`COLUMNS` = 2) | run 6 |
| cells, top's own logic | about 14,000 | 26,916 placed | run 9 |
| cells, engine | about 118,000 | 190,036 placed | runs 8 and 9 |
| slice outline | 1.3:1 at 54% | 169.2 x 130.1 um core, 54.0% at floorplan | run 6 |
| top outline | L, notch 30% of the box, channels at most 12 um | 409.3 x 432.0 um, notch 30.1%, channels 11.84 to 11.99 um | run 7 |
| SLVT share | at most 32% of cells | 16.2% (slice), 10.5% (top) | runs 8 and 9 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 28 and 18, top 26 and 18 | `signoff --only mutants`, a41719d |
| setup and hold at SS and FF, IR drop, DRC, LVS | sign-off | not run | -- |

## Using the repository

| Command | What it does |
|---|---|
| `make test` (same as `make ci`) | the CI: `signoff` function checks (lock, design, bench, coverage, mutants) at both levels, the slice through placement with `signoff run --early`, the floorplan check and its fault test, and the top's synthesis with `signoff run --early` |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | the Murphi models of the slice's cache protocol (needs rumur, not run in CI) |
| `make slice-place`, `make slice-views` | the slice's flow through placement, and its LEF and Liberty views (from the final database, or from the placed one with `VIEW_STAGE=4_place`) |
| `make top-place` | the top's flow through placement, on the slice's views |
| `make slice-final`, `make top-final` | each level through clock tree, global and detailed routing to its final database and GDS (`*-cts`, `*-grt`, `*-route` stop earlier) |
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
the chip team), *Design review* (review findings and what covers each) and *Protocol model check*. The folder runs/
holds the table of runs, a record of each run that decided something, and the layout pictures.

## Open items

- The top's worst placed path (-45.4 ps, run 9) runs from slice 3's miss queue input to the AXI arbiter.
- Cell counts are 1.6 to 1.9 times the estimates at `COLUMNS` = 2, the lowest setting allowed (run record *Slice trial placement and the choice of COLUMNS*).
- Coverage, gate simulation, equivalence, crossings, clock trees, routing, GDS, views from the routed slice, flat
  timing, IR drop and every sign-off check after placement are not run yet. The four-state reset simulation in Icarus
  is not written, and Icarus does not yet compile the slice's RTL.
