Integration of guangxi-dce
==========================

guangxi-dce is delivered as one hard block, ``dce_top``, with its four slices inside it. It sits in the NPU between the
NPU's on-chip buffer (an AXI4 slave), the NPU's load sequencer, the partial sum sink and the NPU's register ring, and it
wraps around the NPU's DMA block. These notes give what the chip must supply and follow. The port list, the register
map and the exact behaviour are in *Interface of guangxi-dce*, which is binding where the two differ.

Clocks and resets
-----------------

==============  =========================================================================================
Port            What to supply
==============  =========================================================================================
``clk``         1.067 GHz (0.937 ns), the NPU core clock, which is the LPDDR5X rate of 8,533 MT/s over eight
``ring_clk``    100 MHz, the register ring's clock, asynchronous to ``clk``
``rst_n``       core reset, active low, asserted and released asynchronously
``ring_rst_n``  ring reset, active low, asserted and released asynchronously
``scan_en``     0 in functional use, 1 during scan shift
``test_mode``   0 in functional use, 1 in test
==============  =========================================================================================

The block's clock trees start at its ``clk`` and ``ring_clk`` pins. The mean arrival at the port registers, which
the port budgets below count from, is as follows (run 26, extracted, on the SRAMs' typical-only views, so estimates):

==============  ==========  ==========  ==========
Clock           SS          TT          FF
==============  ==========  ==========  ==========
``clk``         568.0 ps    413.7 ps    326.0 ps
``ring_clk``    358.2 ps    275.0 ps    228.5 ps
==============  ==========  ==========  ==========

Inside the block each slice's clock pin is reached about 250 ps (the slice's own insertion at SS) ahead of the top's
registers, so that the slices' registers and the top's are clocked together.

- Every flop is reset synchronously behind a two-stage synchronizer, so a reset has effect only while its clock runs.
  Hold each reset low for at least five cycles of its own clock, with that clock running.
- ``rst_n`` is also the reset of the AXI slave port that serves the engine, the load sequencer's port and the partial
  sum sink, as AXI4 requires for ARESETn. Those three must be reset whenever ``rst_n`` is low.
- The two resets may be applied alone or together. A core reset alone aborts the running layer and leaves the ring
  answering. A ring reset alone clears the ring registers and leaves a running layer undisturbed.
- In test mode the reset synchronizers are bypassed, so the tester drives both resets directly.

Layer sequencing
----------------

The NPU's software and its load sequencer run one layer at a time as follows.

#. Software writes the layer's configuration registers over the ring (FM_SIZE, OUT_SIZE, LAYER, FM_BASE, ROW_STRIDE
   and CG_STRIDE). They may be written while the previous layer runs, because a start copies them.
#. The load sequencer sends the layer's ``36 x cg_count`` weight words in address order, then exactly three offset
   words for every output pixel, in raster order. It may begin before the start.
#. Software polls STATUS until busy reads 0, which shows that the previous layer has finished, and writes
   CONTROL.start. A start written while busy reads 1 is ignored.
#. Software polls STATUS until busy reads 0 again. The layer's last partial sum word (``psum_last``) has then been
   accepted, and PIXELS_DONE, HITS, MISSES and resp_error hold the layer's figures.

The start must not wait for the load to finish. The offset buffer holds 340 words (113 pixels), so the offsets of a
larger layer stop on ``load_ready`` until the layer runs and returns space, a group of 32 pixels at a time. A layer
of up to 113 pixels can be loaded in full before its start.

The load stream follows a hold rule. The first weight word of a new layer is held (``load_ready`` low) until the layer
loaded before it has been started and has sent its last partial sum word, because the weight copies hold one layer.
The sequencer may send the next layer's words at any time, and they wait on ``load_ready``. Two things must stay free
of that stall:

- The start of a loaded layer must not depend on the load sequencer getting past the next layer's first weight word.
  A layer that is loaded and never started stops the load stream for good.
- Every loaded layer must be started, and every layer must get exactly three offset words a pixel.

After a core reset the layer in progress is lost, with its offsets. The next weight word starts a new layer without
waiting, so the sequencer reloads the layer in full and software starts it again. A start that was on its way to the
core when the reset began is dropped, and busy reads 0 within 150 ns of the reset's end. After a ring reset
alone, software rewrites the configuration registers. Busy then reads 1 until the core's next status snapshot arrives
(snapshots arrive every six ``ring_clk`` cycles), even with no layer running.

AXI4 slave
----------

The engine is a read-only AXI4 master with no write channels. The slave that serves it must accept the following.

- Single-beat INCR reads of one 16-byte line (``arlen`` 0, ``arsize`` 16 bytes), at 16-byte aligned addresses that wrap
  modulo 2^32.
- Up to 64 reads outstanding, with 6-bit ids that all differ while in flight (slice in bits [5:4], miss queue entry in
  bits [3:0]).
- Responses may return in any order and with any gap, each with the ``rid`` of its read. ``rlast`` is not read.
- ``m_axi_rready`` comes from a register and can stay low for any number of cycles while a slice's fill buffer is
  full.
- A non-zero ``rresp`` sets STATUS.resp_error for the layer, and the data is used as returned.

Read demand depends on how well the layer's lines stay in the slices' caches. At stride 1 with small offsets it is
about 0.15 reads a cycle in steady state (an estimate), with more at the start of each output row and on wide offsets.
The engine never asks for more than one read a cycle.

Partial sum sink
----------------

The engine sends one 128-bit word for each output pixel, with column ``c`` in bits [32c+31:32c] as a 32-bit partial
sum. This design is built with ``COLUMNS`` = 2, so a pass computes two output channels and bits [127:64] are zero. Pixels come in groups of 32 in the order of *Interface of guangxi-dce*, section "Partial sum output", not in
raster order, and the sink must place them by that order. ``psum_last`` marks the layer's last word. The sink may hold
``psum_ready`` low for any time, and the engine holds its word meanwhile. At full rate a word leaves every 9 cycles
for each cg of the layer. A layer of more than 112 input channels is run as several passes, and the NPU adds their
partial sums.

Port timing
-----------

The block's ports are timed against the budgets below, counted from the mean clock arrival at its port registers. The
logic outside must fit in what is left of the period.

=======================================  ======================  ==============  ===========================
Ports                                    Input and output delay  Clock           Driver and load assumed
=======================================  ======================  ==============  ===========================
``m_axi_*``, ``psum_*``                  0.420 ns                ``clk``         ``BUFx2``, 4 fF
``load_*``                               0.470 ns                ``clk``         ``BUFx2``, 4 fF
``ring_in_*``, ``ring_out_*``            4 ns                    ``ring_clk``    ``BUFx2``, 4 fF
scan and test ports, shift mode          4 ns                    10 ns clocks    ``BUFx2``, 4 fF
=======================================  ======================  ==============  ===========================

Register ring node
------------------

The node passes each valid byte on one ``ring_clk`` cycle later, so it adds one cycle (10 ns) to the ring's latency.
A write or read addresses it when its hop count reaches zero here. Software therefore uses, as this node's hop count,
the number of nodes between the ring's master and this one, which follows from where the node is placed in the ring
(6 bits, 0 to 63). The ring's bytes enter and leave on the south edge, so the neighbouring nodes are best placed to
the south.

The node finds packet boundaries by counting valid bytes from its reset. ``ring_rst_n`` must therefore be released while
no packet is passing the node, preferably for the whole ring at once. A node released in the middle of a packet reads
every later packet out of step until its next reset.

Outline and placement
---------------------

The block is an L. Its bounding box is 410.724 x 433.620 um, and the notch at the northeast corner (x >= 222.372 um,
y >= 149.184 um, 30.1% of the box) is left for the NPU's DMA block. These are the sizes fixed at the RTL freeze and
held by the block's LEF.

=============  ======================================================================================
Edge           Pins
=============  ======================================================================================
west           from north to south: read address (``m_axi_ar*``, north of y = 308.8 um), read data,
               ``clk`` and ``rst_n`` at the middle, partial sums
south          load stream, register ring, ``scan_en``, ``test_mode``, scan chains
others         none, and none on the notch's two edges
=============  ======================================================================================

The load stream's sequencer sits across the NPU, which is why its budget is the larger one. The AXI slave and the
partial sum sink should stand to the west. The block uses M1 to M7 for signals and M7 to M9 for its power grid, so no
chip signal crosses it. The notch holds none of the block's cells or wires, and the block's abstract must leave it free,
which we check in the LEF when it is first written.

Power
-----

The block has one supply pair, VDD and VSS, always on, at 0.70 V typical. Its supply pins are the M9 straps over the
whole L (2.6 um wide, each net every 7.2 um), and the chip's bumps land on them.

- The bumps stand on a 50 um square for each rail, the two squares offset by half a pitch in both directions, with
  16 um pads; a site counts where its pad lies inside the L (98 sites). ``flow/dce_top/power_sources.toml`` lists the
  feed points that sign-off uses, three on every strap of the net under each pad, and is generated from the grid by
  ``flow/dce_top/bumps.tcl``. The bump map must match it.
- Below the bumps the block's static drop is held to 3% of the supply a rail: 2.3% in the top's grid and 0.7% inside
  a slice. Drop ahead of the bumps is the chip's.
- Measured on run 26's top and slice (sign-off's static analysis, ``make targets`` for the sum): the top's
  grid drops 1.77% (VDD) and 1.47% (VSS), a slice 0.589% and 0.563%, and the worst sums of the two at a slice are
  2.36% and 2.04%. The block draws 360.9 mW at TT on the bench's workload. These rest on the estimates below.
- Power and drop rest on the SRAMs' typical-only views and abstract power figures (4 mW a 256x128, 2 mW a 64x64,
  1.5 mW a 256x34), so they are estimates.

Scan
----

The block has full scan, with clock gates whose test enable is ``scan_en``. Its 11 chains each stay in one clock
domain.

==========  ============  ==============
Chains      Clock         Contents
==========  ============  ==============
0 to 7      ``clk``       slice ``s`` has chains ``2s`` and ``2s + 1``
8 and 9     ``clk``       top core registers
10          ``ring_clk``  ring registers
==========  ============  ==============

``scan_in[10:0]`` and ``scan_out[10:0]`` are on the south edge. In shift mode ``scan_en`` and ``test_mode`` are 1, and
both clocks run at 100 MHz from the tester, asynchronous to each other. The kit's scan flop has only an inverted
output, so data inverts along a chain, and pattern generation must work from the block's final netlist. Chain lengths
are given by the scan report of that netlist.

Hand-off views
--------------

``make handoff`` builds the views below from a clean checkout into ``build/handoff/DESIGN/LEVEL``, where DESIGN is
``frozen`` (the design as signed off before the late change) or ``eco`` (the released design, with the late change)
and LEVEL is ``dce_top`` or ``dce_slice``. It fails when a view is missing or empty. The views are not committed.

==============  ========================================================================================
View            Content
==============  ========================================================================================
GDS             the level's layout, ``dce_top`` with the four slices merged in
LEF             abstract: outline, pins and obstructions (the slice's cover every layer it uses)
Liberty         timing view at SS, TT and FF, one corner a session
netlist         Verilog after scan insertion and routing
SPEF            extracted parasitics at SS, TT and FF
SDC             the constraints of ``func`` and of ``shift``, as each mode reads them
==============  ========================================================================================

Each Liberty view is characterized in sta from the level's final database with its extracted parasitics, one corner
a session, at every point of a grid, and written as tables:

==========================  ===================================================================================
Arc                         Table axes
==========================  ===================================================================================
setup and hold of an input  clock slew at the clock pin (10, 30, 60, 120 ps) by data slew (5, 20, 40, 80, 160,
                            320 ps), data rising and falling
clock to output             clock slew by output load (1, 4, 10, 25, 60 fF), delay and output transition
input to output             data slew by output load, where a path crosses the level without a register
==========================  ===================================================================================

The views hold at the pins under these rules:

- The level's own derates (5% early and late on cells and nets, 10% on the typical-only SRAMs) are applied inside
  every arc, checks included. The chip must give the engine's instances a derate of 1.0, as ``dce_top`` does for its
  slices, and must not derate cell checks.
- The SS and TT views carry late clock-to-output figures, for setup, and the FF view early ones, for hold. Setup and
  hold checks are those of each corner's own analysis.
- One view serves both modes: each arc is the worse of ``func`` and ``shift``.
- No driving cell is folded into any arc. Input pins and the clock pin carry ``max_transition`` 320 ps, the upper
  end of the tables, which the chip's constraints must hold at every input.
- An asynchronous reset input under a ``set_max_delay -ignore_clock_latency`` bound inside the level is written as
  its delay to the synchronizer plus the flop's setup, without clock latency. The chip sets its own bound on it.
- Output pins keep the pin capacitance that OpenSTA's timing model gives them (0.25 to 0.40 fF on the slice), which
  the clock-to-output tables already include, so clock-to-output is up to 1.1 ps pessimistic.
- Clock-to-output tables are taken at lumped loads, and every output is driven by a small buffer (BUFx2 on the slice).
  On a resistive net the buffer sees less than the net's whole capacitance, so the view is late on long nets. In run
  26 the top's timing on the slice views read up to 7.55 ps less setup slack at slice outputs than flat timing, at
  loads of 17 to 35 fF. The same holds for the clock pin, which the view presents as a lumped load, and cost about
  1.9 ps at the top's buffer ahead of each slice.

``make model-check`` times each view in a one-instance wrapper against the level's own netlist and parasitics at
input slews from 5 to 320 ps, two clock slews and three loads. Every view rests on the SRAMs' typical-only views, so
its figures are estimates.
