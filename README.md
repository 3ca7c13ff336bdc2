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

*`dce_top` after placement (run 16 in the table of runs, which run 17 repeats), 410.724 x 433.620 um: the spine with the eight top SRAMs on the
west, the four slices, the notch for the NPU's DMA block in orange, and the repeaters to slice 3 at the mouth, middle
and corner of the channel between slices 1 and 2. `runs/dce_slice_place.png` shows the frozen slice (run 12's placement, which runs 13 and 17 repeat).*

**The design is not signed off.** The RTL is frozen (see *Specification of guangxi-dce*, section RTL freeze). Run 17
built both levels from the committed files into an empty build folder and took each through its final database, GDS
and a whole `signoff run` (record `runs/run17.rst`). The slice's last whole run ends `SIGNOFF OPEN`: 26 checks pass,
DRC, LVS, routing and IR drop among them, and the two open ones are setup (-9.5 ps on 10 endpoints) and the slew limit
on 66 scan-enable pins. The top is routed with 46 router violations left against the slices' edges; its last whole run
has every miss on a pending row but the levels check, which ran before the slice's run had finished (on its own it
reads OPEN). The top misses setup into slice 3 (-72.5 ps), hold by up to 3.9 ps, IR drop (VDD 3.07% and VSS 3.50%
against 2.3%), clock port skew and slew, the test enable's slew and the RTL comparison (the four slice-start registers
are merged by synthesis); its DRC passes, and its LVS fails only the wells check. Flat timing across both levels was
run on the sign-off netlists and parasitics. Every miss stands in `signoff/pending`.

## Targets and measured figures

Slacks and IR drop rest on the SRAMs' typical-only views and power estimates, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| cycles per output pixel per 16 input channels, all hits | at most 9.0 | 9.000 | bench `test=workload`, sign-off run 17 |
| cycles per sample in one slice, all hits | at most 4.0 | 4.000 | bench `test=workload`, sign-off run 17 |
| slice setup at SS, extracted | 0 ps | -9.5 ps, 10 of 11,068 endpoints, TNS -0.032 ns | sign-off run 17 |
| slice setup by stage | -- | -1.55 ps placed, -0.31 ps after the tree, -49.2 ps after global route, -88.9 ps extracted after detailed route, -9.5 ps after the ECO | run 17 |
| slice hold at SS and FF | 0 ps | +8.6 ps at FF, +21.2 ps at SS | sign-off run 17 |
| slice IR drop | 0.7% a rail | VDD 0.589% (4.12 mV), VSS 0.563% (3.94 mV), at the new strap pitch | sign-off run 17 |
| slice DRC, LVS, routing | clean | DRC, LVS and routing checks pass; 0 router violations | sign-off run 17 |
| hash to tag address slack (late change) | at least 80 ps | 297.5 ps | `make hash-slack`, run 17 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off run 17 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 28 and 18, top 25 and 18 (listed miss) | sign-off run 17 |
| top setup at SS | 0 ps | -72.5 ps, 275 of 12,494 endpoints, TNS -4.03 ns, into slice 3's inputs | sign-off run 17 |
| top setup by stage | -- | -9.15 ps placed, -1.25 ps after the tree, -21.7 ps after global route, -49.7 ps after the ECO (its own extraction) | run 17 |
| top hold at SS and FF | 0 ps | -0.7 ps at FF (2 endpoints); -3.9 ps in the shift mode at the reset synchronizers | sign-off run 17 |
| top routing | no overflow, clean detailed route | 0 global-route overflow; 0 router violations after the route stage, 46 after the ECO's new route on the routed slice's abstract | run 17 |
| top DRC and LVS | clean | DRC passes (the deck on 370 of the 1,848 windows); LVS passes but for its wells check, which reports 2,928 n-wells without a tap inside the slices | sign-off run 17 |
| top IR drop | 2.3% a rail | VDD 3.07%, VSS 3.50% (24.5 mV), worst inside slices 2 and 3, with each slice drawing its own run's 74.3 mW; 3.03% on VSS at the core's west edge with the slices at their Liberty power | sign-off run 17, both whole runs |
| flat timing, both levels | 0 ps | setup -139.0 ps at SS (410 endpoints, into slice 3), hold -0.7 ps at FF and -3.9 ps in the shift mode | `make flat-timing`, run 17 |
| slice port budgets | met in flat timing | slices 0 to 2 within every budget; slice 3's inputs 40 to 155 ps over | `make flat-timing`, run 17 |
| cells, slice | about 26,000 | 41,204 placed, 45,797 at sign-off (`COLUMNS` = 2) | run 17 |
| cells, top's own logic | about 14,000 | 27,871 placed (1,161 of them channel repeaters), 32,011 at sign-off | run 17 |
| slice outline | 1.3:1 at 54% | die 174.204 x 135.000 um, core 169.884 x 130.680 um, fixed at the freeze | run 17 |
| top outline | L, notch 30% of the box, channels at most 12 um | 410.724 x 433.620 um, notch 30.1% (x >= 222.372, y >= 149.184 um), channels 11.88 to 11.99 um | run 17 |
| SLVT share | at most 32% of cells | 14.0% (slice), 10.6% (top), 13.5% over the engine | `make targets`, run 17 |
| slice power at TT | -- | 74.3 mW, 59.6 mW of it SRAM estimates | sign-off run 17 |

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

Each is a row of `signoff/pending` with its figure; run 17 is recorded in `runs/run17.rst`.

- Top timing: setup into slice 3 (-72.5 ps at the top, -139.0 ps flat). The top's tree balances the slices to a
  312 ps insertion delay where the routed slice reads 287.4 ps, so the slices' registers run about 60 ps early, and
  the buses to slice 3 cross the channel with three repeaters and no register. The tree's insertion delay is to
  follow the routed slice, and a register stage at the channel's mouth is the change if slice 3 stays over its share.
- Top hold: -0.7 ps at FF and up to -3.9 ps in the shift mode (the reset synchronizers' first stages).
- Top routing: 46 router violations after the ECO's new route, against the slices' edges. The top was placed and
  routed on the placed slice's abstract, which leaves two 2 um bands at each slice's edges free that the routed
  slice fills; the ECO stage moves the slices onto the routed abstract and routes again. The slice's abstract
  follows its own routes (its obstruction edge moved by 14 nm between two routes), so it needs a fixed keep-out band.
- Top IR drop: VDD 3.07% and VSS 3.50% against 2.3%, worst inside slices 2 and 3, once each slice draws its own
  run's 74.3 mW; with the slices at their Liberty power the worst was VSS 3.03% at the core's west edge. The rails
  join the M7 straps through two cut columns a stack (which cleared run 16's M3 router violations). A denser top grid
  over the slices, and more cut columns where the router has room, follow.
- Top LVS: 2,928 n-wells reported without a tap, the first at (135.27, 237.474 um), which lies inside slice 1, whose
  own run passes the same check on the same GDS. Not yet diagnosed.
- Top clocks and electrical: port skew 61.2 ps against 46.9 ps at the AXI master's beat registers; clock slew 143 ps
  at TT on 25 pins; the clock gates' test-enable pins at up to 861 ps of slew, and the test enable on the slice at up
  to 339 ps: every repair runs with `scan_en` held by case analysis; 8 clock leaf buffers with 33 to 35 loads.
- Top RTL comparison: synthesis merges the four slice-start registers into one, so the comparison with the RTL
  finds no partner for three of them.
- Slice timing: setup -9.5 ps on 10 endpoints after the ECO; a second ECO round or an RTL change in the look-up's
  third stage follows.
- The top's first whole run of run 17 was made before its configuration listed the constant outputs, the scan and
  the ring crossings' synthesized names; the later whole runs pass structure, crossings and equiv.
- Mutants: the top's draw catches 25 of 30 against 26; the survivors and their verdicts are in *Mutant survivors*.
- Cell counts are 1.6 to 1.9 times the estimates at `COLUMNS` = 2, the lowest setting allowed (run record *Slice trial
  placement and the choice of COLUMNS*).
- The project's own checks in run 17: the scan shift passes on both final netlists (2 chains of 2,498 and 2,497 flops
  in the slice, 11 chains at the top), the four-state reset run passes on both synthesized netlists, `make
  hash-slack` passes, flat timing fails as above (and `make flat-timing-fault` shows it failing on truncated and
  missing parasitics), and `make targets` passes the SLVT shares, the slice's IR share and the floorplan targets at both levels, and fails the top's IR shares (VDD 3.07%, VSS 3.50%) and the flat sums (3.66% and 4.06% against 3.0%).
