Specification of guangxi-dce
============================

guangxi-dce is the deformable convolution engine of the NPU in a camera SoC, one of the NPU's two engines. It computes
modulated deformable 3x3 convolution on INT8 feature maps, which the NPU keeps 16 channels to a 128-bit line in its
on-chip buffer. Each of an output pixel's nine taps is a bilinear sample at a fractional position, moved by a per-tap
offset and scaled by a per-tap mask. The NPU's software configures a layer over the register ring, its load sequencer
streams the layer's weights and offsets, and the engine returns one 128-bit word of partial sums for each output pixel.
A pass covers up to 112 input channels, and the NPU adds the passes of a wider layer.

We build the engine in ASAP7 at 1.067 GHz (period 0.937 ns) as two levels. ``dce_top`` holds the top's own logic and
eight SRAMs. ``dce_slice`` is a hardened partition with eight SRAMs, placed four times as ``u_slice0`` to ``u_slice3``.
The engine comes to about 118,000 placed cells and 40 SRAM macros.

What is seen at the ports and registers, the data formats, the arithmetic, the resets and the ordering rules are given
in *Interface of guangxi-dce* and are binding. This document gives the structure that meets them.

Work split and throughput
-------------------------

A sample is one (tap, cg) pair of one output pixel, where a cg is a group of 16 input channels. It reads four corner
lines of 16 channels. The rates follow from two widths:

- The interpolator produces 4 channels a cycle, so a slice takes 4 cycles for a sample on hits.
- The MAC array takes those 4 input channels against ``COLUMNS`` output channels, with one 128-bit weight word (4 input
  by 4 output channels) a cycle, so it keeps the same pace.

==================================  ===============================  ==================
Figure                              Derivation                       Value
==================================  ===============================  ==================
cycles a sample, one slice          16 channels at 4 a cycle         4
samples a cycle, engine             4 slices at 1 in 4 cycles        1
cycles a pixel per cg, one slice    9 samples at 4 cycles            36
cycles a pixel per cg, engine       36 cycles over 4 slices          9
weight words a layer                9 taps x 4 quarters a cg         36 a cg, 252 at 7
input channels a pass               7 cgs x 16 (256-word copy)       112
MACs a slice cycle                  4 rows x ``COLUMNS``             8 at 2 columns
==================================  ===============================  ==================

The testbench reports the first and the fourth as ``FIGURE sample_cycles`` and ``FIGURE pixel_cycles``, and sign-off
holds them to 4 and 9. The four corners of a sample always fall in four different line banks, so a sample reads each
line macro once, and three cycles in four are left for fill writes and replay reads.

Pixels are dealt in runs of eight in raster order, pixel ``p`` to slice ``(p / 8) mod 4``. A run keeps neighbouring
pixels, which read mostly the same lines, in one slice's cache. At stride 1 with small offsets, a run of 8 pixels reads
11 line columns (10 grid columns and the right-hand corners) and 4 line rows for each cg, that is 44 lines for 8 x 9 x 4
= 288 corner lookups. When ``out_width`` is a multiple of 32, the slice's next run, one output row down, covers the same
columns and reuses three of the four line rows, so about 11 lines in 288 lookups are new. That is about 4% of lookups,
or 0.15 fills a cycle for the engine, against the one line a cycle that the AXI R channel returns (an estimate that
leaves out offsets and set conflicts). Dealing single pixels in turn would give slice 0 the pixels ``x`` and ``x + 4``,
which read no common line, and about four fills a sample, four times what the R channel carries.

Clocks, modes and resets
------------------------

==============  ========================  ====================================================================
Name            Where                     Definition
==============  ========================  ====================================================================
``clk``         both levels               0.937 ns in ``func``, 10 ns in ``shift``
``ring_clk``    top                       10 ns in both modes, asynchronous to ``clk``
``func``        mode                      ``scan_en`` = 0 and ``test_mode`` = 0 by case analysis
``shift``       mode                      ``scan_en`` = 1 and ``test_mode`` = 1, both clocks 10 ns and asynchronous
==============  ========================  ====================================================================

The core clock is the LPDDR5X data rate of 8,533 MT/s over eight. Setup is timed at SS (0.63 V, 100 C) and hold at SS
and FF (0.77 V, 0 C), with 28 ps of setup and 8 ps of hold uncertainty on every clock in both modes, 5% derates early
and late on cells and nets, and 10% on the SRAM macros, whose only views are typical. Every SRAM timing figure in this
document therefore is an estimate.

Each level has one tree for ``clk``, and the top has a second for ``ring_clk``. The SRAM clock pins are taken off the
clock net while the tree is built, rather than left to a separate macro tree, to avoid clocking an SRAM well ahead of
the registers around it and the hold buffers that follow. Each SRAM then gets a clock buffer of its own, fed from the
net that drives the nearest leaf buffer of the register tree. Hold is repaired at SS and FF together, with
``scan_en`` left free, so that the shift paths of the scan chains are repaired with the functional ones, and at the top
with the shift mode's hold check on each reset port into its synchronizer's first stage; the setup of those ports is
timed as in ``func``. The top balances its tree to the clock latency that the slice's timing view gives at its ``clk``
pin. The registers behind each clock gate are balanced against the free registers by their median arrival: a gate
that the tree builder clocks late is moved up the chain of delay buffers that the builder put ahead of it,
and a gate that is early gets delay buffers at its output. A leaf buffer stands at its registers' centroid, and a
register with no leaf of its tree within 40 um gets a leaf of its own.

At global route the top repairs setup to a 40 ps margin, because extraction of the detailed routes took 40 to 60 ps
from the global route's estimate on the spine's long nets, and the timing repair after detailed route only sizes
cells. The AXI master's address pipeline is placed along the spine from the slices' miss inputs to the read-address
pins. The address queue stands beside those pins, because ``m_axi_arready`` reaches its 141 registers within the
420 ps budget, and the address sums beside the queue rather than beside the multiply stage, so that the spine's length
falls between register stages and not inside the 28-bit add into the queue. The arbiter's select registers stand half
way between the four miss inputs that reach them. Hold repair after the tree and at global route leaves 40 ps of
setup on the paths that it buffers, because a hold buffer on the queue's pop cost the ready's path its slack.

After the three timing ECO rounds on the routed database, each with a route of every signal net, a last stage changes
only threshold voltages: cells on paths under 5 ps of setup take the fastest flavour of the same cell, and cells on
paths that miss hold, registers included, a slower one, where the setup through the cell stays at 5 ps or at the worst
left. Drivers of nets within 2% of the 320 ps slew limit take the fastest flavour as well, which drives harder: on
run 22's top, an RVT inverter on a slice's request bus kept 322 ps after the third round's route. The flavours differ
only in their implant layers, so no cell or wire moves.

Resets are synchronous throughout, because the kit's scan flops have no asynchronous clear. ``rst_n`` and
``ring_rst_n`` each enter a two-stage synchronizer (``dce_reset_sync``) at the top, and ``test_mode`` bypasses both.
The synchronized core reset then passes through one register for each top unit and each slice, placed beside it,
because a single net from the synchronizer to some 3,000 registers along the 432 um spine missed the clock by 140 ps
(run record "Top placement and the core reset"). The slice's ``rst_n`` is its own copy. Because the units' reset
arrives three cycles after ``rst_n`` falls, the valid and ready outputs are also forced low by the raw ``rst_n``.

What a reset of one domain alone does is given in *Interface of guangxi-dce*, section "Resets". It is built as follows.

- The only crossings are the start request (ring to core), the status snapshots (core to ring) and the two resets. Every
  crossing path is bounded by ``set_max_delay`` of 0.937 ns without clock latency and has no hold check.
- Both request crossings use a four-phase handshake on ``dce_sync``. The sender holds its data and raises the request,
  the receiver takes the data on a rising edge of the synchronized request only, and the acknowledge is the receiver's
  synchronized request level, which is not reset. The sender lowers the request once the acknowledge is high and waits
  for it to fall before the next request.
- A reset of the sending domain drives its request low, and a falling request makes no event, so a reset can neither
  repeat nor invent a start or a snapshot. The held data is not reset, so a receiver that has already seen the request
  rise still takes a stable copy. A toggle scheme would reload its toggle from a stale acknowledge on reset and could
  send a start twice.
- While the receiving domain is in reset, its edge detector follows its synchronizer, so a request that is high when
  the reset ends makes no event. This drops a start that is in flight when the core reset begins.
- The core sends status snapshots without pause from 48 ``clk`` cycles after its reset, by which time the ring has
  acknowledged any request that the reset cut short. A round trip is two synchronizer delays on each side, and those
  on the ``clk`` side end within the ring's cycles, so a snapshot arrives every six ``ring_clk`` cycles (60 ns) in
  steady state. Its data is taken as its request rises, so a value read is at most 100 ns older than the core's state
  at the ``ring_clk`` edge that takes the read's address byte. Each snapshot carries busy, resp_error, the three
  counters and a mark of the last start that the core accepted, so the ring can tell which snapshots were taken after
  its start.
- After a ring reset alone, the ring reports busy until the first snapshot arrives. After a core reset alone, the first
  snapshot arrives 72 to 79 ns after the reset ends and still reports busy while a start's request is high, since it is
  what acknowledges the request; the next reports the core idle, so busy falls within 150 ns.

Top units
---------

``dce_top`` contains the following units, all in the spine along its west edge. Every top port is registered at the
boundary, because the port budgets leave no time for a path straight through.

Register ring node
  A byte-wide node on ``ring_clk``. It holds the configuration registers, captures a start, copies the configuration
  with it into a held register for the core, and keeps the status from the latest snapshot.

Load demultiplexer
  Takes the load stream. A weight word is written to all four weight copies at once. The first weight word of a new
  layer is held (``load_ready`` low) until the layer loaded before it has been started and has sent its last partial sum
  word, because the copies hold one layer. Holding it only until the running layer drains is not enough, since a layer
  can be loaded in full before its start. An offset word carries three 34-bit tap entries and is written to bank
  ``k mod 4`` (``k`` the word's number in the layer) through that bank's word register, so a pixel's nine entries go to
  three banks in parallel.

Offset buffer
  Four ``fakeram7_256x34`` banks. Each holds 85 words of three entries (255 of its 256 entries), so the buffer holds
  340 words, or 113 pixels. Space is returned a group of 32 output pixels (96 words) at a time. At one cg each bank sees
  about one write and one read in four cycles, and a read wins over a write in the same cycle.

Address generator
  Produces one sample a cycle. It reads the tap's entry, adds the offset to the grid position, splits integer and
  fraction, marks the corners that are outside the map or carry no weight, and sends the sample to its slice. It keeps
  one pixel in progress for each slice and serves each ready slice in turn, so a slice that waits on misses stops no
  other.

AXI read master
  Arbitrates the four slices' line requests and sends single-beat INCR reads of 16 bytes with ``arid`` = {slice, miss
  queue entry}, up to 64 outstanding. R beats, in any order, pass a registered skid buffer (``m_axi_rready`` comes from
  a register) and go to all slices on one fill bus with a valid and a ``fill_ready`` for each slice.

Slice 3 relays
  Two two-entry register slices (``dce_skid_buffer``) beside slice 3's pins, ``u_slice3_request_relay`` on
  its request bus and ``u_slice3_fill_relay`` on its fill bus, which keeps its own copy of the entry and line. The
  address generator and the AXI master see the relays' ready in place of slice 3's. Each relay keeps the order of its
  bus, and nothing is dropped or repeated under backpressure. The fill relay can take a line every cycle. The request
  relay's ready is low in the cycle after each transfer, as the slice's is, because the generator pops a sample a
  cycle after its transfer and still shows it in that cycle. Both take the core reset from a register of their own.

Partial sum collector
  Takes each slice's partial sums, ``COLUMNS`` beats of 32 bits a pixel, and sends 128-bit words in the order of
  *Interface of guangxi-dce*, section "Partial sum output". Pixel numbers beyond the layer are skipped, and
  ``psum_last`` marks the last word sent.

Weight copies
  Four ``fakeram_256x128``, one for each slice, each read by its slice over its own 128-bit bus with no register in the
  top. A copy holds 256 words, of which a 7-cg layer uses 252.

Slice units
-----------

Request port
  Registers a sample and gives it a reorder buffer entry.

Set hash (``dce_set_hash``)
  Sends corner ``(x, y)`` to bank ``{y[0], x[0]}``, so the four corners of a sample use four different banks. The set
  index in the bank is ``{y[3:1], x[3:1]} XOR {y[6:4], x[6:4]}`` (6 bits). The tag is x[7:4], y[7:4] and cg. The hash is
  one module so that the late change stays a small patch.

Tags
  Four ``fakeregfile_64x64`` (two-port), one a bank. A word holds the set's four ways, each a 12-bit tag field and a
  valid bit (x, y and cg use 11 of the 12 bits), and the set's replacement state.

Lines
  Four ``fakeram_256x128`` (single port), one a bank, addressed by {set, way}: 64 sets of 4 ways, 1,024 lines or 16 KB
  for the slice. The tag compare drives the way select straight into the line macro address in the same cycle. A line
  macro serves a lookup read first, then a fill write, then a replay read.

Miss queue
  16 entries for the slice. In one cycle it matches up to four corner lines against the lines in flight and allocates
  entries for the rest. A corner whose line is in flight merges into that entry and sends no read. A full queue stops
  the request port.

Victim choice
  The victim is chosen when a miss entry is allocated, among the ways with no pending reader and no fill bound for them,
  and its valid bit is cleared in the same cycle. The victim's bank, set and way are also compared with every lookup
  whose tag read could not yet see the clear (the tag file returns the old word when a read meets a write), and a match
  turns that lookup into a miss. If all four ways are pinned or filling, the lookup waits. Only older samples hold
  pins, so it cannot deadlock.

Fill visibility
  A fill's bank, set and tag are compared with every lookup between its tag read and its line read, and a match counts
  as a hit on the filled way. An entry is freed only once its tag write can be seen by every later lookup, and a sample
  that merges in the wakeup cycle is woken. A line is therefore never fetched twice or held in two ways.

Fill buffer
  Four lines, written to the line macros in the cycles that lookups leave free. ``fill_ready`` is low while it is full.

Reorder buffer
  16 samples. Lookups run in arrival order, so a later hit can pass an older miss and a later miss is sent out early.
  Samples leave in arrival order. A hit takes a reserved interpolator slot 9 cycles after the request port only when
  every older sample has left or holds its own slot. Any other sample replays its line reads when it reaches the head.

Interpolator
  Forms the four corner weights from fx and fy (4 bits each) with the mask folded in, and produces 4 channels a cycle.

MAC array
  4 rows by ``COLUMNS`` INT8 multiply-accumulates with a 32-bit accumulator per column. It reads one weight word a cycle
  from its copy, two cycles after the address, and sends a pixel's partial sums once its last sample is accumulated,
  without stopping the next pixel.

Hit pipeline
------------

Cycles count from the one in which the request port accepts a sample.

=====  ===============================================================================================
Cycle  Work
=====  ===============================================================================================
0      sample registered at the request port, reorder buffer entry given
1      set hash and bank of each corner, tag read addresses presented
2      tag words out, compare of four ways, fill and victim checks, way select into the line address
3      line words out of the four banks
4      corners steered to their interpolator registers by bank
5-8    corner weights times values, sum and round, weight word for the first quarter
9      first MAC product at the latest, which is the slot that the reorder buffer reserves for a hit
=====  ===============================================================================================

Cycle 2 is the tightest stage, because the tag compare drives the way select into the line macro address. Its budget,
with the kit's typical SRAM figures under the 10% derate, is an estimate:

- 937 ps less 28 ps of uncertainty leaves 909 ps.
- The tag file's access (218 ps) becomes 240 ps, and the line macro's address setup (50 ps) becomes 55 ps.
- That leaves about 610 ps for the compare, the fill and victim checks, the way encoding, the address multiplexer and
  the wire.

The miss queue's match against the lines in flight and its allocation must also fit one cycle, for up to four corners.

Cycles 5 to 8 are not all needed for the arithmetic. The spare stages stay in the pipeline, because the 9-cycle
reservation is fixed by the reorder buffer, and they let the RTL register the four 128-bit read words where they meet.

Memories
--------

Sizes are the kit's LEF outlines.

=======================  ==============  =========  =====  ===================  =========================  ========
Macro                    Size (um)       Area um2   Count  Where                Use                        Power
=======================  ==============  =========  =====  ===================  =========================  ========
``fakeram_256x128``      16.72 x 84      1,404.5    4      top                  weight copy, one a slice   4 mW
``fakeram7_256x34``      8.93 x 42       375.1      4      top                  offset bank                1.5 mW
``fakeregfile_64x64``    8.36 x 28       234.1      16     slice, 4 each        tags, one a bank           2 mW
``fakeram_256x128``      16.72 x 84      1,404.5    16     slice, 4 each        cache lines, one a bank    4 mW
=======================  ==============  =========  =====  ===================  =========================  ========

That is 40 macros. A slice holds 6,554 um2 of them and the top 7,118 um2. The power figures are estimates on abstract
models and come to 24 mW a slice, 22 mW in the top and 118 mW in all. Every macro sits behind a wrapper in
``rtl/common``. All pins of all three macros are on the west edge in M4, and their supply pins are M4 stripes.

Floorplan
---------

Slice
~~~~~

The slice is one rectangle, 1.3 wide to 1 high, sized at 54% utilization counting standard cells and macros over the
core:

- 26,000 cells come to about 3,600 um2 with scan flops, and the macros to 6,554 um2, 10,154 um2 in all.
- At 54% the core is 10,154 / 0.54 = 18,800 um2.
- At 1.3:1 the height is the square root of 18,800 / 1.3, or 120 um, and the width 156 um.

The line macros stand on the east side, flush with the south core edge, in two facing pairs (MY, then R0), so that each
pair has one pin channel between its pin edges. The channels open north into a logic band, 120 - 84 - 2 = 34 um high,
where the tag macros stand beside the channel mouths and the interpolator between them, where the four read words
meet. The MAC array lies between the interpolator and the west edge, next to the slice's pins.

- The four line macros take 4 x 16.72 = 66.9 um of the 156 um width.
- A pin channel serves two macros, 534 signal pins. At the M3 and M5 pitches (36 and 48 nm) those need 11 um of tracks,
  so the channel is at least that wide before its hold buffers. Nets may also leave over the line macros on M5 and M6,
  because the macro obstructions stop at M4.
- Halos are 2 um. A line macro and a tag macro in one column use 84 + 28 = 112 of the 120 um, which leaves 8 um, and the
  stock 10 um halos would need 122.

All slice ports are on its west edge, in R0. The slice routes on M1 to M6.

The first synthesis gave 5,374 um2 of cells with scan flops at ``COLUMNS`` = 2, not 3,600, so the same rule gives a
core of (5,374 + 6,554) / 0.54 = 22,090 um2, 169.2 x 130.1 um, and a die of 173.5 x 134.5 um with the 2.16 um margin
(runs, *Slice: the corner quarter multiplexer*). The taller core leaves 130.1 - 84 - 28 = 18 um beside the line and tag
macro columns, so the halos are not the binding constraint any more.

Top
~~~

The top is an L. The NPU's DMA block stands in a notch that takes the northeast 30% of the bounding box.

- A spine along the west edge, full height, holds the top's logic and all eight top SRAMs.
- Slices 0, 1 and 2 stand in a column east of the spine, north to south, with their pin edges facing the spine.
- Slice 3 stands east of slice 2 in the south leg. All four are in R0.
- Slice 3's buses leave the spine through the channel between slices 1 and 2, turn at the notch's inner corner and come
  down the channel between slices 2 and 3 to its west edge.

The main sizes follow from the slice, the 12 um channels, a 2 um core margin and the spine's width:

====================  =========================================  ==============  ==============
Size                  Derivation                                 38 um spine     42 um spine
====================  =========================================  ==============  ==============
box height            2 + 3 x 120 + 2 x 12 + 2                   388 um          388 um
box width             2 + spine + 156 + 12 + 156 + 2             366 um          370 um
notch width           12 + 156 + 2                               170 um          170 um
notch height          388 - (2 + 120 + 12)                       254 um          254 um
notch share           170 x 254 / box area                       30.4%           30.1%
L area                box area - 43,180 um2                      0.099 mm2       0.100 mm2
====================  =========================================  ==============  ==============

The notch runs from the east edge of the slice column and from the top of the channel between slices 1 and 2, so the
corner where slice 3's buses turn lies inside the L. Its size does not depend on the spine, but its share does, and it
stays at 30% only while the box is at most 43,180 / (0.30 x 388) = 371 um wide, that is, with a spine of at most 43 um.

The spine must hold 7,118 um2 of SRAMs and about 1,900 um2 of cells (14,000 cells at the slice's mean of 0.138 um2). By
area, 9,000 um2 in 38 x 384 = 14,600 um2 is 62%. Across the spine, from east to west, stand:

- an interface strip of 8 um between the slices' pins and the weight copies, for the weight address multiplexers and
  the copies' hold buffers,
- the weight copies, 16.72 um, in one column and mirrored (MY) so that their pins face the slices,
- the offset banks, 8.93 um, back to back with the copies around the middle of the height, with their pins facing
  west,
- the logic strip along the west edge, next to the AXI and output pins.

With 2 um halos the first three take 8 + 16.72 + 4 + 8.93 + 2 = 39.7 um, so a 38 um spine is too narrow. We
take the spine at 42 um, within the notch's limit. That leaves 2.3 um of logic beside the bank stack, which is 4 x 42 +
3 x 4 = 180 um high, and 15 um behind the copies above and below it. Outside the macros and their halos the spine then
has about 6,500 um2 of rows for the 1,900 um2 of cells and the hold buffers of the 728 top SRAM inputs. The copy column
needs 4 x 84 + 3 x 4 = 348 um of the 384 um height. Each copy faces its slice, and slice 3's copy stands between those
of slices 2 and 1, at the mouth of the channel to slice 3.

Slice 3's channel route carries 391 nets (46 request, 137 weight, 25 line request, 134 fill, 34 partial sum, 8
control, 6 test and the reset). No one layer holds them in a 12 um channel. Between slices 1 and 2 they use M2, M4 and
M6 (333, 250 and 187 tracks), and between slices 2 and 3 they use M3, M5 and M7 (333, 250 and 187 tracks), less the
power straps. The weight data has no register in the top, so this route sits on the weight path of slice 3, which is
why its copy stands at the channel mouth. The request and fill buses are registered again by the slice 3 relays,
which stand in the channel between slices 2 and 3 beside slice 3's request and fill pins. Their paths through the
channels end at the relays' input registers, and slice 3's ``fill_ready`` reaches the fill relay's data enables
without crossing the channel.

Pins:

- West edge: AXI (192 signals), partial sums (131), ``clk`` and ``rst_n``, 325 pins on 384 um. The read-address
  signals (``m_axi_ar*``) stand north of the offset banks, beside the open spine that holds the address queue, the
  rest of the AXI signals between them and the middle, the partial sums south of the middle.
- South edge, along the spine: load stream (131), ring (20) and test (24), 175 pins on 42 um, on M5 and M7.
- No pin on the notch edges or on the north and east edges.

Top signals route on M1 to M7. The slices block M1 to M6, so only M7 crosses them.

As placed, the spine is 46 um wide, because the top's logic came to 24,000 cells, not 14,000, and the strips beside the
memory columns needed rows. With the slice's own abstract (173.5 x 134.5 um) the box is 409.3 x 432.0 um and the notch
(x from 221.7 um, y from 148.6 um) is 187.7 x 283.4 um, 30.1% of the box. Larger slices raise the notch's share, so
the 46 um spine keeps it at 30% or more.

Power grid and IR drop
----------------------

The slice's grid is M1 rails with M5 and M6 straps, and its M6 straps are its supply pins. The top's grid is M7, M8 and
M9 over the whole L, joined to the slices' M6 pins and to the SRAMs' M4 stripes, and fed from bumps on M9. Each rail's
bumps stand at most 50 um apart, and the analysis feeds each rail at source points on the straps under each bump pad
rather than at one point a bump. The platform gives M8 and M9 no resistance, so the flow sets them from the extraction
rules before its own drop analysis.

The static drop limit is 3% a rail, and the two levels' drops add, because a slice's rails hang from the top's grid.
We share it out as follows (at the typical corner's 0.70 V):

========  ========  =======
Level     Share     Drop
========  ========  =======
slice     0.7%      4.9 mV
top       2.3%      16.1 mV
total     3.0%      21.0 mV
========  ========  =======

The engine's power is about 168 mW, of which the macros are 118 mW. On the L's 0.1 mm2 that is 1.7 W/mm2, which
needs the top's larger share and the source points under the pads. Both figures rest on abstract SRAM models and are
estimates. The sign-off limits hold each level to its share, and a script of ours adds the slice's worst drop to the
top's drop at that slice.

Budgets
-------

============================================  =======================================================
Item                                          Budget
============================================  =======================================================
core period                                   0.937 ns
ring and shift period                         10 ns
AXI and partial sum ports                     input and output delay 0.420 ns
load stream                                   input and output delay 0.470 ns
register ring                                 input and output delay 4 ns
uncertainty                                   28 ps setup, 8 ps hold
derates                                       5% early and late, 10% on typical-only SRAM views
static IR drop                                0.7% slice, 2.3% top, 3% a rail
SLVT                                          at most 32% of cells at each level
cells                                         26,000 a slice, 14,000 in the top's own logic
routing layers                                slice M1 to M6, top signals M1 to M7, M8 and M9 power
ECO reserve                                   80 ps of setup slack at SS on every hash to address path
============================================  =======================================================

Port delays count from the mean clock arrival at the port registers. An AXI input leaves 0.937 - 0.420 - 0.028 =
0.489 ns for the input buffer, the wire from the west edge and the register's setup, and a load stream input leaves
0.439 ns. The load sequencer sits across the NPU, hence its larger delay.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The per-slice port budgets are a deliverable, derived from the top floorplan. One netlist serves all four slices, so
each port's budget is set by the worst of the four instances, which is slice 3 for every bus that reaches it through
the channels. The derivation:

- Place the top with the slices as abstracts and route it globally.
- For each slice input, take the top's share at SS with the derates, from the launching register (or, for
  ``wgt_data``, the weight copy's clock pin) to the slice pin. For each output, take the share from the slice pin to the
  capturing register or macro pin, with its setup.
- Add a margin for the difference between global route and extraction, and round up to 10 ps.
- Write the results as input and output delays in the slice's constraints, against the mean clock arrival, so that the
  slice is closed to them.
- Check them with flat timing across both levels after routing.

``wgt_data`` carries the weight copy's access time (218 ps, 240 ps with the derate, an estimate) and the route to
slice 3, so it is expected to bind.

==========================  ============================  ================================================
Slice ports                 Slice's share of the cycle    Top's share, from the launching or capturing end
==========================  ============================  ================================================
``fill_*``, ``wgt_data``    35% (328 ps)                  65% (609 ps)
every other port            40% (375 ps)                  60% (562 ps)
==========================  ============================  ================================================

These are the budgets that the slice is closed to. Flat timing in run 26 (``make flat-timing`` on run 26's two
sign-off runs' netlists and parasitics, at SS in the func mode) gives the top's share used at each slice's port
groups, in ps after the mean clock arrival at the slice's registers, beside the same share in the top's own timing on
the slice's views; the figures rest on the SRAMs' typical-only views and are estimates:

==============  ======  ======  ======  ======  ======  ======  ======
Slice inputs    Timing  req     wgt     miss    fill    psum    ctl
==============  ======  ======  ======  ======  ======  ======  ======
budget                  562     609     562     609     562     562
slice 0         flat    318     313     279     442     294     160
slice 0         own     318     313     279     442     293     160
slice 1         flat    206     310     268     332     243     147
slice 1         own     206     310     268     332     243     147
slice 2         flat    336     307     211     438     215     141
slice 2         own     335     307     211     438     215     141
slice 3         flat    363     559     491     356     500     495
slice 3         own     363     559     490     356     500     495
==============  ======  ======  ======  ======  ======  ======  ======

==============  ======  ======  ======  ======  ======  ======  ======
Slice outputs   Timing  req     wgt     miss    fill    psum    ctl
==============  ======  ======  ======  ======  ======  ======  ======
budget                  562     562     562     562     562     562
slice 0         flat    194     252     278     124     207     264
slice 0         own     190     252     276     124     205     263
slice 1         flat    168     257     279     222     196     140
slice 1         own     168     257     279     221     195     140
slice 2         flat    286     283     162     219     182     229
slice 2         own     282     283     162     218     182     227
slice 3         flat    220     435     416     313     521     488
slice 3         own     221     435     414     312     518     487
==============  ======  ======  ======  ======  ======  ======  ======

Every slice keeps every input and output budget, with +7.5 ps of setup left in flat timing. The slice's views are
tabled against input slew, clock slew and load, with the slice's own derates inside every arc (*Integration of
guangxi-dce*, Hand-off views): release 1.1's views stated each input's setup as one figure taken with no input slew,
and slice 3's partial sum inputs used 589 ps in run 24 (-23.2 ps flat, +21.8 ps in the top's own timing, at 154 ps of
slew on ``psum_ready``). ``make flat-timing`` compares the top's own timing with flat timing at every slice pin: in
run 26 their setup figures at SS agree within 5 ps at every input, and at 44 outputs the top's own timing reads up to 7.55 ps less slack
than flat timing, on the safe side of the bar but beyond it, which stays an open item.

Run 17 had slice 3's inputs 40 to 155 ps over, because the top's tree was balanced to a fixed slice insertion of 312 ps where
the routed slice reads 287.4 ps, and because its buses crossed the channel between slices 1 and 2 with three repeaters
and no register. The top's tree now follows the insertion that the slice's early views state (255.3 ps in run 26,
against the routed slice's 247.2 ps), and the request and fill buses pass the slice 3 relays beside slice 3's pins
(section "RTL freeze"): slice 3's requests use 363 ps and its fills 356 ps in run 26, against run 18's 676 and 609 ps,
when the relays, meant for the channel's mouth, had been placed in the west column.

Sizing by COLUMNS
~~~~~~~~~~~~~~~~~

``COLUMNS`` is planned at 4 and accepted from 2 to 5. Cells are counted at the first synthesis, and the growth to
placed cells (hold buffers at the SRAM inputs, scan hold repair, repeaters) is measured at the first slice placement.
We then set ``COLUMNS`` to bring four placed slices plus the placed top nearest 118,000 cells. Above 4 the weight word
and the output word no longer fit 128 bits, so 5 needs a second weight read and a second output beat, which cost
throughput, and this specification is redone and reviewed again before 5 is chosen.

The first placements gave 45,110 cells a slice at 4 and 40,776 at 2, with 26,950 in the top's own logic, so the
engine comes to about 207,000 cells at 4 and 190,000 at 2. ``COLUMNS`` is therefore 2, the setting nearest the
estimate (runs, *Slice trial placement and the choice of COLUMNS*). A pass then computes two output channels, and the
upper 64 bits of each output word read zero.

Every fakeram input needs about 50 ps of hold at every corner, so room for about five hold buffers an input is left
beside the macros' pin edges. SLVT cells are allowed only where setup needs them, up to 32% of each level's cells.

Test and scan
-------------

Every flop is on a scan chain except the first stage of each synchronizer. Clock gates are inferred from register
enables and mapped to ``ICGx1``, whose test enable is ``scan_en``. Each chain stays in one clock domain, and no chain
ends on a synchronizer's first stage.

==============  ======  ============  =============================
Chains          Count   Clock         Top ports
==============  ======  ============  =============================
each slice      2       ``clk``       ``scan_in`` / ``scan_out`` 0 to 7
top core        2       ``clk``       8 and 9
ring            1       ``ring_clk``  10
==============  ======  ============  =============================

That is 11 scan inputs and 11 scan outputs on the top's south edge. Slice 3's four stand at the foot of the channel
between slices 2 and 3, which leads straight to its pins, and the others under the spine. The top's own chains run
north on every other row of the spine and back south on the rest, so that each ends beside its start. The flops of
slice 3's relays, in the channel west of slice 3, are visited in one excursion from the spine through the channel
between slices 1 and 2, on the channel's repeaters, and ``scan_en`` and ``test_mode`` reach slice 3 and the relays
the same way, since the die's south edge under slice 2 holds no row for a repeater. The slice's chains leave on slice pins, and the top
passes each to its own top pins. The kit's scan flop (``SDFHx1``) has only an inverted output, so the data inverts at
every flop of a chain, and the shift simulation takes the expected pattern from the stitched netlist.

RTL freeze
----------

The RTL is frozen from the revision that adds this section. The last changes before the freeze came from the slice's
first whole sign-off run, which missed setup at SS by 45.7 ps on paths from the tag compare's probe into the reorder
count, from the free list into the miss queue's entries and from ``miss_ready`` into the send count. They took those
paths shorter without changing a cycle at any port: the miss queue compares its entries with the hashed lines a stage
early, its next four free entries and the send list's head are registers, and the send and reorder counts choose
between precomputed values at their last mux. Every testbench run passes, and coverage stays at 100% of lines and
branches at both levels.

From the freeze on, an RTL change needs a reason from a sign-off report, a review finding or a failing test, and the
record of the run or test that gave it. The slice's outline is fixed with the freeze at 174.204 x 135.000 um (core
169.884 x 130.680 um), which is what the frozen RTL's cell area gives at 54% starting utilization.

The first change after the freeze comes from run 17's flat timing of both levels on their sign-off netlists and
parasitics, at SS in the func mode (run record "Run 17: both levels from an empty build to their whole sign-off
runs"). The top's share used at slice 3's inputs was 717 ps for requests and 750 ps for fills, against budgets of 562
and 609 ps, and the worst path took 915 ps from the top's ``fill_data[125]`` register to slice 3's fill port register.
About 118 ps of that path is slice 3's early clock, which the clock tree is to remove, but requests and fills are
estimated to stay 20 to 40 ps over. Slice 3's request and fill buses therefore pass the slice 3 relays (section "Top
units") beside its pins. Throughput and the ordering rules are unchanged, and slice 3's requests and
fills reach its ports one cycle later. Every testbench run passes, and the workload run still gives 9.000 cycles a
pixel and 4.000 a sample.

The second change comes from run 17's sign-off of the top, whose RTL comparison found the four slice-start registers
merged into one by synthesis (three slice inputs and 548 registers downstream compared unequal). The four registers
are now separate single-bit registers with the keep attribute, like the units' reset copies, because synthesis
merges the bits of one vector register whatever its attribute. The function is unchanged.

Run 19 changed one comment in the top's RTL, which named the relays' place as the channel's mouth; the relays stand
beside slice 3's pins, which is a matter of the floorplan script. No logic changed.

Late change
-----------

After both levels pass sign-off, the set index also folds the channel group into the x/y XOR, so that the cgs of one
corner no longer share a set. With the frozen index, five cgs of one corner fall in one set of four ways (*Design
review*, R5). The new index is::

    set = {y[3:1], x[3:1]} ^ {y[6:4], x[6:4]} ^ {cg[0], cg[1], cg[2], 3'b000}

so cg[0] folds into set[5], cg[1] into set[4] and cg[2] into set[3], and cgs 0 to 7 of one corner take eight
different sets. We fold into the row half of the index in reverse order, because the lowest cg bit is the one that
most often tells two cgs apart. It flips the set bit of y[3], so a line of cg 1 shares its set with the cg 0 line 8
rows away, which a slice's band of rows does not reach. Folded into set[3] or set[0] instead, it would pair the line
with the next row or column of the same bank.

Only ``dce_set_hash`` changes. Bank and tag stay as they are, because cg is already in the tag, but the set drives the
address of every slice macro. The change leaves the all-hit rates alone and cuts the fills of the R1 workload
(``test=wide_map``, 64 wide with 4 cgs) by 60%:

===========================  ===========  =============
Testbench figure             Frozen hash  With the fold
===========================  ===========  =============
wide_map fills a sample      0.571        0.227
wide_map pixel_cycles        10.468       9.419
workload pixel_cycles        9.000        9.000
workload sample_cycles       4.000        4.000
===========================  ===========  =============

The figures come from ``make bench`` on the frozen tree and ``make eco-bench`` on the patched copy. With the fold,
every slice reads each of its wide_map lines once (2,088 reads against 5,264). The reference model, in which each
slice finishes a pixel before the next arrives, gives the same fills a sample.

- The change lands as an ECO on the signed-off slice. Outline, pins and macro placement are kept, all four instances
  are replaced, and the top is timed again, flat, under the same limits.
- The frozen RTL and scripts stay as they are. The RTL change is a patch in ``eco/`` that make applies to a copy, and
  the ECO is a script on the frozen database with its own sign-off configuration. That configuration holds the
  slice's outline, pins, pin order and placement (filler aside) to the frozen final database, and the top's outline,
  pins and pin order.
- The patch carries the case files that the patched generator writes. The cases that crowd one set move their
  positions by whole rows for each cg, so that ``set_five`` still puts ten of a slice's lines (five cgs at five rows,
  in two columns) into one set of every bank, and ``fill`` seven.
- Spare cells are placed in the slice from the first placement, XOR2x1 among them within 10 um of the hash logic.
  The fold adds an XOR2 on set[5:3] in each of the four hash instances, 12 gates a slice against 4 XOR2x1 and 2
  XNOR2x1 spares, so the ECO places the rest as new cells.
- Every path through the hash to a macro address keeps at least 80 ps of setup slack at SS, because one more XOR2
  level with its derate costs 44 to 75 ps.

Verification
------------

The reference model is written from *Interface of guangxi-dce* before the RTL. It computes each layer's partial sums
in order. The top-level testbench is self-checking, is written from the interface document independently of the RTL,
and checks every output word against the model.

The miss queue, fill and reorder rules are model-checked in Murphi before their RTL, in a model of the messages and a
model of the hit pipeline against fills, cycle by cycle. Their findings, and what they leave out, are in *Protocol
model check*. Each counterexample becomes a case in one of the testbench runs.

The testbench runs are:

==================  ==========================================================================================
Run                 Case
==================  ==========================================================================================
``workload``        sustained layer at one cg, all hits in steady state, prints pixel_cycles and sample_cycles,
                    and gives the activity for power
``misses``          misses under random AXI latency and gaps, and an error response
``wide_map``        64-wide map with 4 cgs, reports fills a sample and pixel_cycles
``edges``           layers whose samples fall at and beyond the map's edges
``backpressure``    random stalls on the AXI, load, partial sum and ring interfaces
``set_conflict``    5 cgs of one corner in one set, with the miss queue and reorder buffer full, and a sequence
                    of lines through one set of every bank whose read order follows from the victim rule
``fill_timing``     back-to-back fills to one slice during hits, a fill in each lookup cycle 0 to 4, a lookup
                    one cycle behind the miss that evicts its line, and a burst of fills that runs the fill buffer
                    full
``layers``          back-to-back layers with different weights, including a layer loaded in full before its start
``core_reset``      core reset alone in mid-layer, every valid and ready output in the cycle after ``rst_n`` falls,
                    and a transfer in the first cycle after the reset
``ring_reset``      ring reset alone after one start and after two, busy until the first snapshot, and a ring access
                    in the first cycle after the reset
``partial_group``   a layer whose last group of 32 pixels is partial, and the slices' first line reads in turn
``registers``       every register through the ring, unused addresses and a start written while busy
==================  ==========================================================================================

The design is built at ``COLUMNS`` = 2, where some one-line faults are the same logic as the design. The testbench
therefore also runs all twelve runs at ``COLUMNS`` 3 and 4, built from a copy of the package with that setting and
checked against the partial sums that the reference model gives at that setting (``make bench-columns``, in CI).

Sign-off of each level is the installed ``signoff`` command, configured in ``signoff/dce_slice.toml`` and
``signoff/dce_top.toml``. CI runs its lock, design and bench checks on every landing, with mutants and later coverage,
its early check on each level, and the flow through global placement of the slice. A short script in CI holds the
placed slice and the flow's settings to the floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers). ``make signoff`` rebuilds both
levels and the ECO from a clean checkout and runs the full checks.

Our own scripts cover what the command does not measure:

- a scan shift simulation through all 11 chains,
- a short four-state simulation (Icarus) in which no control output is unknown after either reset,
- flat timing of both levels at SS and FF with each slice's parasitics, including the slice port budgets,
- the flat IR sum of the slice and top drops,
- the SLVT share, the 80 ps reserve on the hash paths, the outline, notch and channel widths, and the ECO's comparison
  of outline, pins and macros with the frozen slice.

Their results are kept in ``runs/``, and the README gives the latest figures with their runs.
