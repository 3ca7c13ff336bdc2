Slice and top: the first whole sign-off runs
============================================

The slice of run 11 (commit 8c57074 for its RTL and flow up to detailed route) went through a whole ``signoff run``
with its final database, GDS and views. It ran for 43 minutes at ``-j 4`` and ended in ``SIGNOFF FAIL``: 22 checks
passed, five failed. It ran in a second work tree of the repository without the locked limits beside it, so ``lock``
read N/A there. The lock passes in CI.

==============  =======  ===============================================================================
Check           Result   Figure or cause
==============  =======  ===============================================================================
bench           pass     15 of 15, pixel_cycles 9.000, sample_cycles 4.000
coverage        pass     lines 100%, branches 100%
mutants         pass     28 of 30 (93.3%), 19 of 20 in control (95%)
gatesim         pass     24 of 24, on the synthesized and final netlists
size            pass     39,292 cells at synthesis, 4,863 registers
equiv, rtl      pass     final netlist equal to the synthesized one and to the RTL
structure       fail     64 unread ``wgt_data`` bits, and a listed spare output that no longer matched
crossings       pass     none in the slice but the reset
placement       pass     43,904 cells, 5,874 um2 of cells, 57.0% with the macros, die 173.5 x 134.5 um
routing         pass     363,670 um of signal wire, 0 router violations
drc, lvs        pass     0 DRC violations beyond the stock block's markers, LVS clean
grid, macros    pass
power           pass     73.9 mW at TT, 59.6 mW of it the SRAMs' estimates
ir              fail     VDD 1.63%, VSS 1.29%, against 0.7% (estimates)
slack           fail     setup at SS -45.7 ps, 130 of 10,803 endpoints, TNS -1.48 ns; hold +0.8 ps
clocks          fail     one port register 48.2 ps from the mean, against 46.9 ps
electrical      fail     ``scan_en`` has no buffer tree (4,957 pins up to 120 ns); 14 ports without a buffer
sdc, corners    pass
==============  =======  ===============================================================================

Causes and fixes:

- ``structure``: with ``COLUMNS`` = 2 the MAC array reads two of the four output-channel bytes of each input channel in
  the weight word. The configuration now lists those 64 bits with that reason, and drops the spare cells' entry,
  whose outputs are unconnected rather than constant. ``signoff run --only structure`` then passes on the same netlist.
- ``electrical``: placement repair ran with ``scan_en`` held at 0 by case analysis, so the tool saw a constant net and
  never buffered its 4,879 loads, and the flow has no port buffers. Both are placement-stage fixes: repair the design
  with ``scan_en`` free, and buffer the ports before it.
- ``ir``: the slice's grid is M1 rails with M5 and M6 straps, fed over its M6 pins. The worst drop is at a clock
  buffer between the line macros and at a tag macro, where the straps are furthest apart. The straps need a closer
  pitch over the macros' logic band.
- ``slack``: the worst path is still the probe compare into the reorder count (-45.7 ps), and ``miss_ready`` into the
  miss queue's send count follows; both need the next RTL change, the send count's precomputed steps among them.
- ``clocks``: one register among 570, 1.3 ps over, which the tree's next build should absorb.

The top did not reach a final database. Run 13's global route, with the slices fed from the root and no repair at that
stage, left 2,550 overflows, 2,417 of them on M5 (vertical) in the spine and the channels, with setup at -485 ps and
hold at -174 ps on global-route parasitics. Its detailed route was stopped in its first pass at 13,029 violations.
Flat timing, the top's own checks and the flat IR sum need the top's whole run and were not made. The slice's final
netlist passes the scan shift (two chains of 2,432 and 2,431 flops), both synthesized netlists pass the four-state
reset run, and the hash-to-read-address paths keep 460.5 ps at SS against the 80 ps reserve (``make hash-slack``; the
check fails at -26.5 ps with the period cut to 450 ps).
