Design review
=============

The plan was read against the requirements before any design work, in three independent readings: ordinary
operation, then limits, errors and mode changes, then the budgets. A second reading of the corrected plan
added S1 to S5. Every case was worked by hand from the plan and the kit's files, and none was simulated. Each row gives
a fault with the case that shows it, and the fix that the specification and *Interface of guangxi-dce* now carry.

The last column names the testbench run, model or sign-off report that covers the case. The bench runs and the
protocol models pass on the current RTL. R13 is answered in the run records (*Slice trial placement and the choice of
COLUMNS*), and R14 by the slice's global route with no overflow (runs 10 and 11, *Slice: clock tree, global route and
the probe path*). R11 and R12 are judged on the routed slice by the ir check and by ``make hash-slack``, whose results
stand in the README. Runs are named as in the specification, section "Verification", and
the pipeline model is the one in *Protocol model check*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Single pixels dealt in turn. On a 64-wide map with 4 cgs, slice 0 takes pixels x and x+4, which read no common
       line, and a row pass touches 1,024 lines against 1,024 ways. Nearly every corner misses, and the slices ask for
       far more than the one fill a cycle that the R channel carries.
     - high
     - Runs of 8 pixels a slice, with the output order stated in the interface document.
     - ``test=wide_map``
   * - R2
     - Victim chosen at fill time. Sample (t, cg 4) misses and picks the way of (t, cg 0), whose tag stays valid, so
       (t+1, cg 0) hits it and waits behind the miss. Writing the fill gives it the wrong line, and holding the fill
       deadlocks.
     - high
     - Victim chosen at allocation among unpinned ways, valid bit cleared at once, lookup waits while all four ways
       are pinned or filling.
     - pipeline model, ``test=set_conflict``
   * - R3
     - Fills had no ready. A fill that arrives in the cycle of a reserved line read can be neither written nor held.
     - medium
     - Four-line fill buffer, ``fill_ready``, ``m_axi_rready`` from a register, line port order lookup, fill, replay.
     - ``test=fill_timing``
   * - R4
     - A pixel's nine offsets in one single-port bank. The nine writes and the reads of that bank take about 12 cycles,
       so one cg runs at 12 cycles a pixel, not 9.
     - medium
     - Offset words striped over the four banks, with a word register a bank.
     - ``test=workload`` at one cg (``pixel_cycles``)
   * - R5
     - Five cgs of one corner in one set. The hits of cg 1 to 4 pass the miss of cg 0 and pin all four ways, the fill
       has nowhere to go, and ``m_axi_rready`` low stops all four slices.
     - high
     - As R2.
     - pipeline model with the miss queue and reorder buffer full, ``test=set_conflict``
   * - R6
     - Merge onto an entry that retires in the same cycle. The tag read returns the old word while the fill lands, so
       the sample waits forever, or allocates a second copy, and two matching ways make the one-hot select read a
       third line.
     - high
     - Fill compared with every lookup in flight, entry freed only once its tag write is visible, a merge in the wakeup
       cycle woken.
     - pipeline model, ``test=fill_timing`` with a fill in each lookup cycle 0 to 4
   * - R7
     - A reset of one domain alone fires the start toggle. A core reset clears the last-seen copy and reruns the layer
       on the next load data. A ring reset clears the toggle and starts a layer with the cleared configuration.
     - high
     - Receivers follow their synchronizers during reset, and a reset makes no event in the other domain. Now built as
       the four-phase handshake of S2.
     - ``test=core_reset``, ``test=ring_reset``
   * - R8
     - A hit behind released waiting hits. After a miss and three waiting hits are released in turn, a new hit gets the
       slot 9 cycles on, which the last waiting hit still holds.
     - high
     - A reserved slot only when every older sample has left or holds its own slot.
     - pipeline model, ``test=set_conflict``
   * - R9
     - Offsets run up to 113 pixels ahead, so the next layer's weight words arrive while the running layer still reads
       the copies and overwrite them.
     - medium
     - The first weight word of a layer waits for the layer before it. Tightened by S3.
     - ``test=layers``
   * - R10
     - ``m_axi_arvalid`` stays high for two cycles after ``rst_n`` falls, because the internal reset is synchronized,
       and AXI4 requires valid low during reset.
     - low
     - Valid and ready outputs also forced low by the raw ``rst_n``.
     - ``test=core_reset``
   * - R11
     - The IR split gave the top 2%. About 168 mW on 0.099 mm2 (1.7 W/mm2) read about 2.9% in a bump-fed top with one
       source point a bump.
     - medium
     - 0.7% slice and 2.3% top, bumps at most 50 um apart, source points on the straps under each pad.
     - ir check at both levels, and the flat sum
   * - R12
     - The ECO reserve of 40 ps was smaller than one XOR2 level at SS with its derate (44 to 75 ps).
     - medium
     - 80 ps on every hash to macro address path, spare XOR2x1 within 10 um of the hash.
     - ``make hash-slack`` on the final slice (paths from the hash's input registers to the tag macros' read
       address)
   * - R13
     - Size judged at synthesis against a target in placed cells. Hold buffers at SRAM inputs and scan hold repair add
       over 10%, about two ``COLUMNS`` steps.
     - low
     - ``COLUMNS`` set from the placed count, with the growth measured at the first placement.
     - first slice placement's cell count
   * - R14
     - A line macro and a tag macro in one column use 112 of the slice's 120 um, and the stock 10 um halos need 122.
     - low
     - 2 um halos, line macros flush with the south edge, tags beside the channel mouths, escape over the line macros
       on M5 and M6.
     - slice global route with no overflow
   * - S1
     - A lookup one cycle behind a miss reads its tag word before the victim's valid bit is cleared (the tag file
       returns the old word) and hits the line that the miss is evicting. The victim choice did not see this reader,
       so if the hit waits and replays its line reads, the way may already hold the new line.
     - high
     - Lookups start at most one in four cycles, and a victim's valid bit is cleared in the cycle after its tag
       compare, before the next lookup reads its tag word, so no lookup can see the old bit. The pipeline model
       also checks the comparator form of the fix.
     - pipeline model, ``test=fill_timing``
   * - S2
     - A ring reset just after a start command reloads the start toggle from a stale acknowledge, and the core sees the
       start again.
     - high
     - Four-phase handshake. Reset drives the request low, only a rising request makes an event, the acknowledge is the
       synchronized request level, and the held data is not reset.
     - ``test=ring_reset``
   * - S3
     - A layer loaded in full before its start is not running, so the next layer's first weight word passes the R9
       rule and overwrites weights that the loaded layer still needs.
     - medium
     - The first weight word of a new layer is held until the layer loaded before it has been started and has sent its
       last partial sum word.
     - ``test=layers``
   * - S4
     - After a core reset alone, no snapshot ever shows the started layer finished, so the ring reports busy forever.
       After a ring reset alone, the ring reports not busy while a layer runs.
     - high
     - The core sends status snapshots without pause from the end of its reset, and the ring reports busy until the
       first snapshot after a ring reset.
     - ``test=core_reset``, ``test=ring_reset``
   * - S5
     - The plan gave the output order once by slice in turn and once as pixel order, and neither defined a partial last
       group. With 40 pixels, the group order waits for pixel 40, which does not exist.
     - medium
     - The group order of the interface document, with missing pixels skipped and ``psum_last`` on the last word sent.
     - ``test=partial_group``

A later change to the architecture, the set-index hash included, is read the same way, and its cases are added here.
