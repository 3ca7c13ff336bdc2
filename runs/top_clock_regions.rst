Top: a clock tree by region, and balanced slice feeds
=====================================================

Run 13's tree spread the top's registers from 227 to 837 ps. The tree builder's own log showed why: 32 of the
4,988 registers on ``clk`` stand east of the spine, beside the far slice (its psum beat registers and the miss
queue's input), and they stretched the sink region to 193 x 312 um:

::

  [INFO CTS-0024]  Normalized sink region: [(2.14614, 3.77347), (195.314, 316.108)].
   Level 1  Direction: Vertical    Sub-region size: 193.1674 X 156.1675
   Level 2  Direction: Horizontal  Sub-region size: 96.5837 X 156.1675
  [INFO CTS-0101]  Average sink wire length 506.54 um
  [INFO CTS-0102]  Path depth 8 - 9

The H-tree's branches then crossed the slices, where the top has no tracks below M7. Run 13's 2,417 overflows on
M5 were that tree: every gcell in its congestion report was on ``clk_regs``, at x = 126 um over slices 1 and 2.

Fix
---

- Registers east of the spine go on a branch of their own from the root (``branch_east_of`` in the top's
  configuration), so the tree builder's region is the spine.
- Each slice is fed on a net of its own from a buffer at the clock port.
- The block balance step then measures the median register latency and each slice's clock pin. A slice's
  registers sit its own insertion delay (281 ps at SS, the slice's mean at its port registers) below its pin, so
  the pin should be reached that much before the median. The far slice can't be reached that early, so the register
  tree is delayed behind the root with BUFx4 stages, and the nearer slices' feeds are delayed to match, each to
  within 10 ps.

Trials on run 13's placement, tree only, with no repair:

==========================  ===================  ===================  ================
Tree                        register latency     p10 to p90           slice pins
==========================  ===================  ===================  ================
stock (run 13)              578 to 792 ps        594 to 756 ps        not balanced
east registers on a branch  355 to 470 ps        370 to 405 ps        106 to 273 ps
same, balanced              --                   --                   364 to 395 ps
==========================  ===================  ===================  ================

Run 14 (placed again on run 11's final slice views, with port buffers and scan_en freed for repair):

==============================  ===================  ===================
Figure after the clock stage    run 13               run 14
==============================  ===================  ===================
register latency at SS          227 to 837 ps        596 to 696 ps
slice clock pins                not balanced         367 to 398 ps, target 384 ps
delay buffers for the balance   --                   28
WNS after setup repair          -212.1 ps            -40.7 ps
TNS                             -24.5 ns             -0.27 ns
hold buffers                    6,974                1,816
==============================  ===================  ===================

A global route of the trial tree (run 13's placement) had no overflow on any layer. The latency is high for a
block of this size, 665 ps at the median, because the far slice sets it. The common path to the root's delay stages
is shared by every register and slice, so it costs no skew, only the derate on the uncommon part.
