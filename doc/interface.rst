Interface of guangxi-dce
========================

The engine computes modulated deformable 3x3 convolution for one layer at a time. The NPU loads a layer's weights and
per-pixel offsets over the load stream, writes the layer's configuration over the register ring and starts it. The engine
reads feature-map lines from the NPU's shared buffer over an AXI4 read master and returns one 128-bit word of partial sums
for each output pixel. This document gives what is seen at the ports and registers, exactly enough to build a
testbench from. Sizes below hold for any ``COLUMNS`` from 2 to 4, set in ``dce_pkg`` (2 in this design).

Top ports
---------

Every output comes from a register, and every input reaches a register through at most a few gates, except that the
valid and ready outputs of the core interfaces are also gated by the raw ``rst_n``, so they are low while it is low.

=====================  =====  ======  ==========  ==============================================================
Port                   Dir    Width   Clock       Use
=====================  =====  ======  ==========  ==============================================================
``clk``                in     1       --          core clock, 1.067 GHz
``rst_n``              in     1       async       core reset, active low
``m_axi_arvalid``      out    1       clk         read address valid
``m_axi_arready``      in     1       clk         read address ready
``m_axi_araddr``       out    32      clk         byte address of one 16-byte line
``m_axi_arid``         out    6       clk         {slice, miss queue entry}
``m_axi_arlen``        out    8       clk         always 0 (one beat)
``m_axi_arsize``       out    3       clk         always 3'b100 (16 bytes)
``m_axi_arburst``      out    2       clk         always 2'b01 (INCR)
``m_axi_rvalid``       in     1       clk         read data valid
``m_axi_rready``       out    1       clk         read data ready, from a register
``m_axi_rdata``        in     128     clk         line, channel k in byte k
``m_axi_rid``          in     6       clk         id of the read it answers
``m_axi_rresp``        in     2       clk         response; non-zero sets STATUS.resp_error
``m_axi_rlast``        in     1       clk         ignored, every read is one beat
``psum_valid``         out    1       clk         partial sum word valid
``psum_ready``         in     1       clk         partial sum word ready
``psum_data``          out    128     clk         column c in bits [32c+31:32c]
``psum_last``          out    1       clk         last word of the layer
``load_valid``         in     1       clk         load word valid
``load_ready``         out    1       clk         load word ready
``load_data``          in     128     clk         weight or offset word
``load_kind``          in     1       clk         1 weight word, 0 offset word
``ring_clk``           in     1       --          register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``         in     1       async       ring reset, active low
``ring_in_valid``      in     1       ring_clk    byte valid from the previous node
``ring_in_data``       in     8       ring_clk    byte from the previous node
``ring_out_valid``     out    1       ring_clk    byte valid to the next node
``ring_out_data``      out    8       ring_clk    byte to the next node
``scan_en``            in     1       --          scan shift enable, 0 in functional mode
``test_mode``          in     1       --          bypasses the reset synchronizers, 0 in functional mode
``scan_in``            in     11      --          chain inputs
``scan_out``           out    11      --          chain outputs
=====================  =====  ======  ==========  ==============================================================

A transfer takes place on a rising edge of ``clk`` where valid and ready are both high, as in AXI4.

Layer computation
-----------------

A layer has an input feature map of ``fm_width`` x ``fm_height`` pixels (each at most 256) and ``cg_count`` channel
groups of 16 INT8 channels (1 to 7). It produces ``out_width`` x ``out_height`` output pixels (each at most 256) of
``COLUMNS`` 32-bit partial sums, at a stride of 1 to 4 and a fixed padding of 1. Output pixels are numbered in raster
order, ``p = yo * out_width + xo``.

Sample position
~~~~~~~~~~~~~~~

Tap ``t`` (0 to 8) of pixel ``(xo, yo)`` is kernel row ``i = t / 3`` and column ``j = t % 3``. Its grid position is
``gx = xo * stride + j - 1`` and ``gy = yo * stride + i - 1``. With the tap's offsets ``dx`` and ``dy`` (signed, in
sixteenths of a pixel), the sample position in sixteenths is ``px = 16 * gx + dx`` and ``py = 16 * gy + dy``. Then
``x0 = floor(px / 16)``, ``fx = px mod 16``, ``y0 = floor(py / 16)`` and ``fy = py mod 16``.

The four corners are numbered by their x and y step:

======  ============  ====================
Corner  Position      Weight before mask
======  ============  ====================
0       (x0, y0)      (16 - fx)(16 - fy)
1       (x0+1, y0)    fx (16 - fy)
2       (x0, y0+1)    (16 - fx) fy
3       (x0+1, y0+1)  fx fy
======  ============  ====================

A corner outside ``0 <= x < fm_width``, ``0 <= y < fm_height`` reads as zero in every channel and is not fetched.
A corner whose weight before the mask is zero (corners 1 and 3 when ``fx`` = 0, corners 2 and 3 when ``fy`` = 0) is not
looked up either. Its value cannot change the result.

Interpolation
~~~~~~~~~~~~~

With ``q_k`` the corner's weight before the mask (0 to 256) and ``m`` the tap's mask (0 to 255), the corner weight is
``w_k = (q_k * m) >> 8``, from 0 to 255. For each channel ``n`` of the group, with ``s_k`` the corner's signed INT8
value, the interpolated value is ``v = sum(w_k * s_k)`` and the sample is ``a_n = (v + 128) >>> 8`` (arithmetic shift,
so rounding is half up). Because the four weights add up to at most 255, ``a_n`` always lies in -127 to 127 and needs
no saturation.

Multiply-accumulate
~~~~~~~~~~~~~~~~~~~

Weight word ``cg * 36 + t * 4 + quarter`` holds the weights of input channels ``16 * cg + 4 * quarter + r`` (r = 0 to 3)
for output columns ``c`` = 0 to 3. Weight ``W[r][c]`` is the signed byte at bits ``[8(4r + c) + 7 : 8(4r + c)]``.
The partial sum of column ``c`` of a pixel is the sum over its 9 taps, ``cg_count`` groups, 4 quarters and 4 rows of
``a_n * W[r][c]``, in 32-bit two's complement with wrap-around. Columns at or above ``COLUMNS`` read zero.

Load stream
-----------

A layer is loaded as its weight words followed by its offset words. Each word is one transfer.

Weight word (``load_kind`` = 1)
  The layer's ``36 * cg_count`` words in address order. Each is written at once to all four weight copies.

Offset word (``load_kind`` = 0)
  Three tap entries, three words a pixel, pixels in raster order and taps in order within the pixel. Entry ``e`` of the
  word is bits ``[34e + 33 : 34e]`` and holds ``dx`` in bits [12:0], ``dy`` in bits [25:13] (both signed, 4 fractional
  bits) and the mask in bits [33:26]. Bits [127:102] are ignored.

Layer boundaries follow from the word kinds alone. A weight word that is the first after a core reset or that follows an
offset word starts a new layer's weights at address 0. That first word is not written until the layer
loaded before it has been started and has sent its last partial sum word. Because ``load_ready`` comes from a register,
the input buffer can take that word and the next one, and ``load_ready`` is then low until the hold ends. The third
``clk`` edge after the one that takes the layer's last partial sum word can take the next load word. A layer can
therefore be loaded in full before its start command arrives, and the next layer's weights never overwrite weights still in use. The sequencer
must send exactly three offset words for each output pixel of the layer, and must start every layer that it loads.

Offset words are held in a buffer of 340 words (113 pixels). The 340 words are counted at the port, the input
registers included. ``load_ready`` is low while the buffer is full, whatever the kind of the next word. Space is returned a group of 32 output pixels (96 words) at a time, once every sample of that group has been issued to
its slice, so the buffer holds the oldest running group and about two and a half groups beyond it. A layer's words,
weights and offsets alike, may be sent before or after its start command.

Partial sum output
------------------

Pixels are dealt to the four slices in runs of eight: pixel ``p`` goes to slice ``(p / 8) mod 4``. Each group of 32
pixels (``32g`` to ``32g + 31``) leaves in the order ``32g``, ``32g+8``, ``32g+16``, ``32g+24``, ``32g+1``, ``32g+9``
and so on, that is, for ``i`` = 0 to 7 and slice ``s`` = 0 to 3, pixel ``32g + 8s + i``. A pixel number at or beyond
the layer's pixel count is skipped, so a partial last group sends only the pixels that exist, in the same order.
``psum_last`` is high on the last word sent for the layer and low on every other word. The output holds its word while
``psum_ready`` is low, and no word is lost or repeated.

AXI4 read master
----------------

Each cache miss that does not merge with a line in flight becomes one read of one 16-byte line. The address of line
(x, y, cg) is ``fm_base + y * row_stride + cg * cg_stride + 16 * x``, modulo 2^32. ``m_axi_arid`` is the slice number
in bits [5:4] and the slice's miss queue entry in bits [3:0], so at most 64 reads are outstanding and all ids in flight
differ. Responses may return in any order and with any gap. ``m_axi_rready`` can stay low for any number of cycles while a
slice's fill buffer is full. A non-zero ``m_axi_rresp`` sets STATUS.resp_error for the layer, and the data is used as returned.
No other AXI4 channel exists, and ``m_axi_arvalid`` once high stays high with its address until accepted.

Register ring
-------------

The ring is a chain of nodes that pass bytes on ``ring_clk``. This node passes each valid byte on one cycle later,
changed only as stated below. A packet is six valid bytes, and the node counts valid bytes from its reset to find packet
boundaries. Valid may be low between bytes. The ring's nodes are reset together and released between packets.

======  =======================================================
Byte    Content
======  =======================================================
0       bits [7:6] operation, bits [5:0] hop count
1       register address
2 to 5  data, least significant byte first
======  =======================================================

Operations are 0 (empty), 1 (write), 2 (read) and 3 (response). The output byte appears at the ``ring_clk`` edge that
takes the input byte, one cycle per node. A write or read whose hop count is not zero is passed on
with the count less one. A write with a hop count of zero writes the register and is passed on as a response (byte 0 = 0xC0) with its
data unchanged. A read with a hop count of zero is passed on as a response (byte 0 = 0xC0) that carries the register's value. The
data bytes carry the register's value at the edge that takes the address byte. Empty
packets and responses are passed on unchanged.

Registers
~~~~~~~~~

======  ============  ====  ====================================================================================
Addr    Name          Acc   Bits
======  ============  ====  ====================================================================================
0x00    CONTROL       W     [0] start: writing 1 starts a layer
0x01    STATUS        R     [0] busy, [1] resp_error, [2] start_pending (a start request not yet acknowledged)
0x02    PIXELS_DONE   R     [31:0] output pixels whose partial sums have been sent in this layer
0x03    HITS          R     [31:0] corner lookups that found their line in this layer
0x04    MISSES        R     [31:0] corner lookups that did not
0x08    FM_SIZE       RW    [7:0] fm_width - 1, [15:8] fm_height - 1
0x09    OUT_SIZE      RW    [7:0] out_width - 1, [15:8] out_height - 1
0x0A    LAYER         RW    [2:0] cg_count - 1, [5:4] stride - 1
0x0B    FM_BASE       RW    [31:4] byte address of line (0, 0, 0); [3:0] read as 0
0x0C    ROW_STRIDE    RW    [23:4] bytes from one row to the next; other bits read as 0
0x0D    CG_STRIDE     RW    [23:4] bytes from one channel group to the next; other bits read as 0
======  ============  ====  ====================================================================================

Register bits not listed read as 0, and CONTROL reads as 0. STATUS.start_pending is 1 from a start write until the
core has acknowledged it. STATUS.resp_error and the three counters are cleared when the core accepts a start. Reads of
other addresses return 0 and writes to them, or to read-only registers, change nothing. A ``cg_count`` of 8
(LAYER[2:0] = 7) is reserved and gives undefined partial sums.

A start takes a copy of the configuration registers at the write, and the core works from that copy, so the registers
can be rewritten for the next layer while a layer runs. A start written while STATUS.busy reads 1 is ignored.

Status reaches the ring as snapshots that the core sends continuously, one every six ``ring_clk`` cycles (60 ns). STATUS.busy reads 1 from
the ring cycle after a start write until a snapshot taken after the core accepted that start shows the layer finished.
STATUS, PIXELS_DONE, HITS and MISSES therefore lag the core: a value read is at most 100 ns older than the core's
state at the ``ring_clk`` edge that takes the read's address byte. HITS plus MISSES equals the number of corner
lookups, that is corners that are inside the map and carry a weight. A lookup that merges with a line in flight counts
as a miss, and a lookup that matches a line whose fill has just been written counts as a hit.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted and released asynchronously. Each passes through its own two-stage
synchronizer, so the logic behind it enters and leaves reset two cycles of its clock later. Each reset must last at
least five cycles of its own clock, with that clock running. The core's units and
slices take the synchronized reset through one more register each, so they enter and leave reset three cycles later.
In test mode the synchronizers are bypassed, so the valid and ready outputs are low for the first two edges after
``rst_n`` rises and the third edge can take a transfer, and the ring node's ``ring_out_valid`` is low from the first
``ring_clk`` edge after ``ring_rst_n`` falls, and a byte is taken from the first edge after it rises. Payload outputs (data, addresses, ids and ``psum_last``) are
undefined while their valid is low, in reset too.

Core reset alone
  Aborts the running layer. All core state is cleared: the slices' caches and queues, the offset buffer, the load and
  output streams and the AXI master. The AXI slave, the load sequencer and the partial sum sink must be reset with it.
  ``m_axi_arvalid``, ``m_axi_rready``, ``psum_valid`` and ``load_ready`` are low while ``rst_n`` is low and at the first
  four rising edges of ``clk`` after it rises, and the fifth edge can take a transfer. Weight copies and offset banks
  keep their contents, but the next weight word starts a new layer without waiting. The ring keeps its registers and
  answers reads. No snapshot arrives while the core is in reset, so STATUS and the counters keep their values until the
  first snapshot after it, and start_pending stays 1 after a start written meanwhile. PIXELS_DONE, HITS, MISSES and
  STATUS.resp_error read 0 from the first snapshot after the reset, and within 150 ns of the core leaving reset
  STATUS.busy reads 0. A start written while ``rst_n`` is low is dropped, as is one in flight when the reset begins,
  and one written in the first two ``clk`` cycles after ``rst_n`` rises may be dropped.

Ring reset alone
  Clears the ring registers and the byte count. ``ring_out_valid`` is low from the third ``ring_clk`` edge after
  ``ring_rst_n`` falls, and a byte is taken from the third edge after ``ring_rst_n`` rises. A running layer is not
  disturbed, because the core works from its copy. STATUS.busy reads 1 from the reset until the first snapshot after it
  arrives, so software cannot start a second layer over a running one. A reset makes no start and no status event in the
  other domain. A start written in the ring cycle before the ring reset may still start its layer, with the
  configuration copied at the write.

Both resets together clear everything, and STATUS.busy reads 0 within about 100 ns after both end.

Dealing and slices
------------------

The address generator issues one sample a cycle, a sample being one (pixel, tap, channel group), with the channel group
changing fastest: for each tap of the pixel, every channel group in turn. It keeps one pixel in progress for each slice and grants the slices in turn, as
given under Grant order, so a slice waiting on misses does not hold up the others. Each slice finishes a sample every 4
cycles on hits, so the engine produces one output pixel every 9 cycles for each channel group.

Slice 3's request and fill buses pass one register stage more than those of slices 0 to 2. The stage is a two-entry
register slice in the top beside slice 3's pins, and the address generator and the AXI master see its
ready for slice 3. Its ready on the request bus is low in the cycle after every transfer and in every cycle in which
it holds two samples, and its ready on the fill bus is low in every cycle in which it holds two lines. A sample or line
that the stage takes in cycle ``a`` is offered at slice 3's port from cycle ``a + 1``, or from cycle ``d + 1`` if the
one ahead of it is taken at that port in cycle ``d``, whichever is later. While slice 3 is ready, each of its samples
and lines therefore reaches its port one cycle after the generator or the fill bus hands it over, where the other
slices take theirs in that same cycle. The stage keeps the order of slice 3's requests and of its fills, and drops or
repeats none.

Slice ports
~~~~~~~~~~~

``dce_slice`` has every port registered inside it.

=================  =====  =====  ======================================================================
Port               Dir    Width  Use
=================  =====  =====  ======================================================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset, active low, one register after the top's core reset synchronizer
``req_valid``      in     1      sample valid
``req_ready``      out    1      sample ready
``req_x``          in     8      x0 modulo 256
``req_y``          in     8      y0 modulo 256
``req_fx``         in     4      fx
``req_fy``         in     4      fy
``req_mask``       in     8      mask
``req_cg``         in     3      channel group
``req_tap``        in     4      tap, 0 to 8
``req_skip``       in     4      bit k set: corner k is not looked up and reads as zero
``req_last``       in     1      last sample of its pixel
``wgt_enable``     out    1      weight read
``wgt_address``    out    8      weight word address
``wgt_data``       in     128    weight word, two cycles after the read
``miss_valid``     out    1      line request valid
``miss_ready``     in     1      line request ready
``miss_entry``     out    4      miss queue entry
``miss_x``         out    8      line x
``miss_y``         out    8      line y
``miss_cg``        out    3      line channel group
``fill_valid``     in     1      line for this slice valid
``fill_ready``     out    1      fill buffer has room
``fill_entry``     in     4      miss queue entry that the line answers
``fill_data``      in     128    line
``psum_valid``     out    1      partial sum valid
``psum_ready``     in     1      partial sum ready
``psum_data``      out    32     one column's partial sum, columns 0 to COLUMNS-1 in turn for each pixel
``ctl_start``      in     1      one-cycle pulse: a layer starts, the cache is invalidated
``ctl_idle``       out    1      no sample or partial sum in the slice, and the invalidation done
``ctl_hits``       out    3      corner lookups that hit, per cycle
``ctl_misses``     out    3      corner lookups that missed, per cycle
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     2      chain inputs
``scan_out``       out    2      chain outputs
=================  =====  =====  ======================================================================

The slice accepts at most one sample in any four consecutive cycles, because its reorder buffer reserves interpolator
slots at a fixed distance from the request port. ``wgt_data`` answers the read presented by ``wgt_enable`` and ``wgt_address`` two cycles later, with no register in the
top between the slice and its weight copy. ``req_ready`` stays low while the cache is being invalidated after
``ctl_start`` (64 cycles). The slice sends a pixel's partial sums when its last sample has been accumulated, and holds
them while ``psum_ready`` is low, without stopping the next pixel.

Grant order
~~~~~~~~~~~

A queue of three samples stands between the generator and each slice's request port. Each slice has three places,
counted at the generator, and a place is held from a sample's grant until the sample leaves the queue. A sample taken
in cycle ``m`` (``req_valid`` and ``req_ready`` high) leaves at the end of cycle ``m + 1``, so its place can be
granted again in cycle ``m + 2``.

A slice can be granted only when it has a free place and its pixel in progress has its three offset words in the
buffer. Once the first sample of a pixel has been granted, the slice requests in every cycle in which it has a free
place, until the pixel's last sample has been granted. The first sample of the next pixel is requested no earlier
than the second cycle after that grant, and only once the pixel's offsets are in the buffer.

The generator grants at most one sample a cycle, and it grants one in every cycle in which a slice requests. The grant
goes to the first requesting slice after the slice granted last, counting up modulo 4, and after a core reset the count
starts at slice 0. A slice that keeps requesting is therefore granted within four cycles, whatever the others do.

A sample granted in cycle ``n`` is offered to its slice (``req_valid`` high with the sample) from cycle ``n + 5``, or
from cycle ``m + 2`` if the sample ahead of it is taken in cycle ``m``, whichever is later. Each slice receives its
samples in the order of their grants, and ``req_valid`` and the sample hold while ``req_ready`` is low. Note that a
taken sample is still shown in cycle ``m + 1``, so ``req_ready`` must be low in that cycle. The slice takes at most one
sample in four cycles, and slice 3's register stage drops its ready after every transfer. A slice that stops taking
samples keeps its three places and stops requesting, and the other slices are granted as before.

These cycles are those at the address generator's request outputs, where slice 3's ``req_ready`` is that of its
register stage.

Where requests meet
-------------------

Miss merge
  A corner lookup whose line is already in flight in the slice's miss queue joins that entry and sends no new read.

Fill against a lookup in flight
  A fill's bank, set and tag are compared with each lookup between its tag read and its line read. A match is taken as
  a hit on the filled way, so a line is never fetched twice or held in two ways.

Victim choice
  The victim is chosen when a miss entry is allocated, among the set's ways that no waiting sample still has to read
  and that no fill is bound for, and its valid bit is cleared at once. The lowest-numbered empty way is taken first, otherwise the
  first eligible way counting up (modulo 4) from the set's round-robin pointer. Each allocation sets the pointer to the
  victim plus one, a hit leaves it unchanged, and an invalidation sets it to 0. A sample pins the ways it reads from
  its lookup until it leaves the reorder buffer in order, which can include waiting behind its pixel's last sample for
  the partial sum buffer. A line stays in its way until that way is chosen as a victim or the
  cache is invalidated, so in a layer where no set of a bank receives more than four lines (bank ``{y[0], x[0]}``, set
  ``{y[3:1], x[3:1]} ^ {y[6:4], x[6:4]} ^ {cg[0], cg[1], cg[2], 3'b000}``; the frozen design has no cg term), a slice
  reads each line once. Lookups start at most one in four cycles, and the clear
  is written before the next lookup reads its tag word, so no lookup hits a way that has just been chosen as a victim. If every way of the set is pinned, the
  lookup waits. Only older samples hold pins, so this cannot deadlock.

Replay and release
  Samples leave the reorder buffer in the order they entered. A hit takes an interpolator slot 9 cycles after its
  request was accepted only when every older sample has left or holds its own slot. Any other sample reads its lines
  again when it reaches the head.

Line port
  Each line macro is single-port. Lookup reads come first, then fill writes, then replay reads.

Offset banks and weight copies
  A write and a read of the same offset bank in one cycle are served read first. Weight copies are written only between
  layers, so reads never meet writes.

AXI responses
  Responses may arrive in any order, and each goes to the slice and entry that its id names.

Psum order
  The collector sends pixels in the order above regardless of which slice finishes first.

Scan
----

Chains 0 to 7 are the slices' (slice ``s`` has chains ``2s`` and ``2s + 1``), chains 8 and 9 are the top's core
registers and chain 10 the ring registers. Each chain stays within one clock. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz.
