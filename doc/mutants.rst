Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and a mutant is caught when
a testbench run fails or hangs. The top's draw covers the slices too, through their instances. The function checks
of this revision left four survivors in the slice and eight in the top. Each one was compared with the RTL and
*Interface of guangxi-dce*. Ten are equivalent, because no input sequence at the ports can tell them from the design.
Of the other two, one is now caught by a new layer, and one still survives.

=========  ===================  ===================  ==========================================================
Level      All modules, before  All modules, after   Control logic, before and after
=========  ===================  ===================  ==========================================================
slice      28 of 30             28 of 30             18 of 20
top        24 of 30             25 of 30             18 of 20
=========  ===================  ===================  ==========================================================

The top stays one short of its bar of 26. Both new checks were seen to fail on a copy of the RTL that carries the
fault, and every run passes on the design itself.

- ``test=fill_timing`` gains the layer ``fill_burst``. Slice 0 alone has pixels, and every sample reads four new lines,
  so four samples fill its miss queue. The testbench's AXI slave holds the reads back until 16 are in flight and
  then answers them on consecutive cycles. The fifth sample keeps retrying its allocation, and its tag writes block
  one fill commit in four, so the fill buffer runs full and ``fill_ready`` has to fall in time.
- ``test=partial_group`` now checks the first line read of each slice in the preloaded layer ``partial_49``. Every
  slice has a pixel ready at the start, the address generator deals them in turn and the read master serves the
  slices' line requests in turn, so the four first reads must fall within 12 cycles of each other. On the design
  they fall within 3 cycles. With the change of mutant 19 in the read master's arbiter, slice 3 reads 27 cycles after
  slice 0. The draw put that change in the address generator's arbiter instead, where it passes this check.

Victim order
------------

``test=set_conflict`` ends with the layer ``victim_order``, which checks the victim rule of *Interface of
guangxi-dce* in every bank of every slice with a read count that can be worked out by hand. Each bank sees the
sequence a b c d e a e b c d g a b c of lines in its set 9, one line a step. A step is the first, second or third
pixel of a slice's run of eight, and only its taps 0 to 3 sample, each exactly on one line, so tap ``b`` looks up
the bank ``b`` line and no other corner. The other taps and pixels look up nothing.

A step's lookups must not see a pin from an earlier step, so the load stream holds each step's offset words back
until the step before it has finished. It waits 150 cycles before the second and third step of a run and 350 before
the first, which comes after the five pixels of the previous run that look up nothing. The reorder buffer holds 16
samples and a pixel has 9, so every sample of a step has left it long before the next step's first lookup. Only the
third pixel's last sample can wait there for the partial sum buffer, and it looks up nothing.

Under the rule the bank reads 13 lines and hits once:

=====  ====  ======  ===  ======================
Step   Line  Result  Way  Pointer after the step
=====  ====  ======  ===  ======================
1      a     miss    0    1
2      b     miss    1    2
3      c     miss    2    3
4      d     miss    3    0
5      e     miss    0    1
6      a     miss    1    2
7      e     hit     0    2
8      b     miss    2    3
9      c     miss    3    0
10     d     miss    0    1
11     g     miss    1    2
12     a     miss    2    3
13     b     miss    3    0
14     c     miss    0    1
=====  ====  ======  ===  ======================

The generator runs the same rule over the case to write each slice's reads in order. The testbench checks the
order of every slice's reads by the slice field of ``m_axi_arid``, and HITS against 16 (four banks in four slices).

If the pointer read from the tag word loses bit 0, step 6 takes way 0 from pointer 0 and evicts e. Lines a and e
then evict each other in way 0 while b, c and d stay put, so the bank reads 9 lines. Every other stuck or inverted
pointer bit changes the count by at least three. A copy of the RTL with bit 0 cleared in bank 0 of every slice
fails this layer on its own in every slice at step 7, where bank 0 reads e again instead of hitting it. In the whole
run the same copy already fails the ``serial`` layer.
The ``serial`` layer meets such faults only late, where its order also depends on pins, so ``victim_order`` is kept
as the plain check of the rule.

The layer does not catch mutant 0, which is equivalent (see the table below). The top still catches 25 of 30.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 42

   * - Mutant
     - Place
     - Change
     - Verdict
   * - 11
     - ``dce_tag_ram.sv:13``
     - Write clock of tag bank 1 inverted, so a write lands at the falling edge.
     - Equivalent. Only a read of the same word in the same cycle sees the difference, and only a fill's tag write can
       meet a lookup's tag read. That lookup now sees the filled way valid. For the filled line it is already a hit on
       that way through the filled window. For another line of the set the way cannot be a victim, because its miss
       entry is still in flight.
   * - 14
     - ``dce_slice_lookup.sv:460``
     - A tag bit of a way that the fill does not write is set in the write data.
     - Equivalent. The write mask of that way is zero, and the tag file writes only masked bits.
   * - 90
     - ``dce_slice_lookup.sv:251``
     - ``s2_bank`` loaded while ``s1_valid`` is low, not high.
     - Equivalent. Corner b always hashes to bank b, so ``s2_bank`` holds a constant once loaded, and the mutant loads
       it in the first cycle after reset, before any lookup reaches the compare stage.
   * - 108
     - ``dce_slice_lookup.sv:400``
     - ``~s3_released`` stuck at 1, so a hit released from its reserved slot also commits its lookup.
     - Equivalent. The sample left the reorder buffer a cycle earlier, so the commit sets ``looked`` and the ways of an
       invalid entry. Pins and replays need a valid entry. The entry is reused only by a later launch, which clears
       ``looked`` and comes after the commit, because launches fall in phase 2 and commits in phase 1.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 42

   * - Mutant
     - Place
     - Change
     - Verdict
   * - 0
     - ``dce_slice_lookup.sv:300``
     - In slice 1, bit 0 of bank 0's ``s3_pointer`` is cleared instead of held while ``s2_valid`` is low.
     - Equivalent. The change reaches only the held value. The victim is used only while ``s3_valid`` is high, and
       ``s3_valid`` rises only at an edge where ``s2_valid`` is high, which also loads the pointer from the tag word.
       A copy of the RTL with the change in every slice passes every run, ``victim_order`` included.
   * - 2
     - ``dce_psum_collector.sv:145``
     - ``active`` stays set after the layer's last word.
     - Equivalent. The collector keeps stepping over pixel numbers beyond the layer, but it sends only a full pixel,
       and no slice sends one before the next layer's start reloads ``active`` and the order pointers.
   * - 5
     - ``dce_slice_fill_buffer.sv:76``
     - In slice 0, ``fill_ready`` compares the space used with 6, not 4.
     - Caught by ``test=fill_timing`` (layer ``fill_burst``). The fifth line overwrites one that has not been written
       to its macro, and the partial sums are wrong.
   * - 19
     - ``dce_round_robin.sv:31``
     - The address generator's arbiter takes slice 3 to follow itself, not slices 1 and 2.
     - Survives in sign-off's mutant run, and is not equivalent. Slice 3 is dealt later at times, which moves cycle
       counts and the split of lookups between hits and merges, but every output word, read and register at the
       top's ports still meets the interface. *Interface of guangxi-dce*, section Grant order, now states the
       generator's grant order and offer timing, and the deal monitor of ``make bench`` (bound inside the address
       generator) fails every run with this change. Sign-off's bench may not reach inside the design, so the
       monitor is not part of its mutant run, and the count there stays 25 of 30. A search for a check at the
       ports is under *Mutant 19 at the ports*.
   * - 24
     - ``dce_slice_line_port.sv:48``
     - In slice 2, a line macro is read at the replay address whenever the head sample reads that bank.
     - Equivalent. The extra reads fall only in cycles with no lookup, fill or replay on the macro. The interpolator
       takes the macro output only in the cycle after a release, and every active corner of a released sample was
       read in the release cycle.
   * - 27
     - ``dce_set_hash.sv:12``
     - In slice 1, bank 0's set index takes ``~x[6]``, so every set number of that bank has bit 2 inverted.
     - Equivalent. The tag reads, line addresses, miss queue entries and pins all take the set from this one hash, so
       the sets are only renamed. The tag still holds x[7:4] and y[7:4], and no port carries a set number.
   * - 94
     - ``dce_address_generator.sv:566``
     - ``group_return`` is not reset.
     - Equivalent under the interface's minimum reset of five cycles. It can be high only in the generator's first
       reset cycle, when the load demultiplexer, whose reset register matches the generator's, is in reset as well
       and ignores it.
   * - 103
     - ``dce_slice_reorder.sv:126``
     - In slice 1, the reorder buffer writes ``base`` every cycle, not only with the sample's fields.
     - Equivalent. The write goes to the entry of the last launched sample with that sample's own base. A retry does
       not reload the base, but no sample launches between a sample and its retry.

Mutant 19 at the ports
----------------------

Three checks were tried against this change. The layer ``partial_49`` of ``test=partial_group`` catches the same
change in the read master's arbiter, but not in the generator's. The deal monitor of ``make bench`` catches it in
every run, from inside the generator. The third try looked for a check at the top's ports. A simulation copy of the
RTL carried the change in the generator's arbiter alone, with the read master's arbiter, another instance of the same
module, kept as designed. It ran the twelve runs of the bench, and each run's port events (read addresses, output
words and load words, each with its cycle) were compared with those of the design. Inside the copy, the cycles that
each slice spent requesting without a grant were counted.

- Inside the generator, no requesting slice of the design waits more than 3 cycles for its grant, as Grant order
  states. With the change, slice 3 waits up to 8 cycles in ``partial_group``, ``core_reset`` and ``registers``, and
  up to 5 in the others except ``misses`` and ``backpressure``, where the longest wait is 2. Slice 2 waits up to 4.
- At the ports, ``partial_group``, ``misses``, ``edges`` and ``registers`` give the same events in the same cycles.
  In the other eight runs, reads, output words and load words move by some cycles. In six of them the order of a
  slice's line reads changes as well, because a lookup that met its line in flight now meets it filled, or the
  reverse. Every run still passes: the output words, their order and their sums are unchanged.

No check that follows from the interface separates the two. While a slice takes at its full rate, its three places
stay filled: a place freed in cycle ``m + 2`` after a take in cycle ``m`` and granted up to four cycles late is still
offered by cycle ``m + 12``, the first cycle in which the slice can take it. So a late grant reaches the ports only where a slice waited for its
offsets with an empty queue, and there it moves the slice's next read or output word by a few cycles. The interface
states the time from a grant to the offer, but the time from the offer to the read runs through the slice's lookup,
its miss queue and the read master's turn, and the interface does not fix it cycle by cycle. A check at that
resolution would compare the design with a recording of its own cycles, not with the interface. The mutant stays a
listed survivor of the top's draw, with the deal monitor of ``make bench`` as its check.

In-flight way exclusion
-----------------------

The miss queue's ``inflight`` vector keeps a way whose fill is in flight from being chosen as a victim. Forcing it to
zero changes no port in any of the twelve runs, the new layers included. No input sequence that needs it was found.
The victim rule of *Interface of guangxi-dce* excludes ways that a waiting sample still has to read and ways that a
fill is bound for. A fill is only ever bound for a way because a sample missed there, and that sample pins the way
until it leaves the reorder buffer.

- The sample commits its way in the allocation cycle, and the next lookup reads its pins four cycles later.
- It cannot leave before its fill commits, and the entry is freed in the cycle after the commit. The earliest replay
  also falls in that cycle, so the pin and the entry end at the same edge.
- A hit released from its reserved slot commits no pin, but it has no miss either.

So every way with a fill in flight is also pinned, and the exclusion is redundant in the RTL as in the interface. A
simulation copy of the lookup that flagged an in-flight way without a pin raised no flag in any run, while about
59,000 corner lookups met a set with a way in flight. The exclusion stays in the design as a second guard and needs
no bench run of its own. It would become live if pins were ever released before the replay read.

Faults that show only at another COLUMNS setting
------------------------------------------------

The sign-off draws its mutants from the RTL at the package's ``COLUMNS``, which is 2. Some one-line faults are the
same logic there and differ only at another setting, which *Interface of guangxi-dce* allows from 2 to 4. One such
fault is the partial sum collector's column compare with ``COLUMNS + 1`` in place of ``COLUMNS - 1``. The column
counter is ``COLUMN_BITS`` wide, and the constant is cut to that width:

- at ``COLUMNS`` = 2 the counter has one bit, and ``COLUMNS + 1`` = 3 and ``COLUMNS - 1`` = 1 are both 1 in one bit,
  so the compare and every output are unchanged, and no run at this setting can show the fault;
- at ``COLUMNS`` = 4 the counter has two bits, and ``COLUMNS + 1`` = 5 is 1 in two bits, so a pixel closes after two
  beats instead of four: the first output word holds the pixel's first two columns in its upper half and older beats
  in its lower half, the pixel's last two beats close a second word that holds the whole pixel in the place of the
  slice's next one, and every later word of the slice is out of step.

``make bench-columns`` builds the bench at ``COLUMNS`` 3 and 4 from a copy of the package with that setting, and
runs the twelve runs against the partial sums that the reference model gives at that setting; CI holds every run
to a pass at both settings. ``make bench-columns-fault`` runs them at 4 on a copy of the collector with the fault, and every run fails,
at its first output word. Both run in CI. The late change's copy is not run at the other settings.
