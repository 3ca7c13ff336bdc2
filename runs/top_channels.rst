Top: repeaters along the channels to slice 3, and the first routes of the frozen slice
=====================================================================================

Run 14 routed the top globally with the new clock tree and no overflow, but 328 ps short before repair. Every
failing path ran from the spine to slice 3:

::

  fill_data[36]_reg/QN           803.4
  wire7136/Y (BUFx16f)           911.4
  wire7135/Y (BUFx16f)          1063.3
  wire7134/Y (BUFx16f)          1216.6
  wire7133/Y (BUFx16f)          1669.2    452.6 ps on the last segment
  u_slice3/fill_data[36]        1670.5    required 1317.7, slack -352.9

Placement estimates a net as a Steiner tree that ignores the slices, so repair put the fill bus's repeaters on the
straight line across slice 2, and they were legalised wherever rows were free. Global route found the real path,
through the channel between slices 1 and 2 and down the one between slices 2 and 3, with the last repeater 300 um
from the pin. The same holds for every one of slice 3's 389 signal nets.

Fix
---

``flow/dce_top/channels.tcl`` gives each net to or from slice 3 repeaters at the mouth of the first channel, halfway
along it and at its corner, before global placement, held in place while the placer runs. The logic on these nets is
then drawn to the mouth. Timing repair removes no buffers at the top (``-skip_buffer_removal``), because its wire
estimate would still cross slice 2. Slice 3's four scan ports moved to the foot of the channel between slices 2 and
3, since from the spine's stretch of the south edge they ran up to the mouth and back down, 420 um. The top's own
chains fold back, so both their ends stand at the south edge.

A first try inserted the repeaters after global placement and marked them don't-touch. ``buffer_ports`` and
``repair_design`` then stopped on them (RSZ-3006, "Failed to insert buffer before loads for net slice3_rst_n"), and
the logic stayed where the placer had put it, pulled toward slice 3: placement WNS -127.2 ps.

=====================================  ==================  ====================  ====================
Figure                                 run 14 (none)       trial, after GP       run 15, before GP
=====================================  ==================  ====================  ====================
repeaters                              --                  1,071 on 357 nets     1,161 on 387 nets
placement WNS                          -47.8 ps            -127.2 ps             -18.1 ps
global route WNS before repair         -328.1 ps           -154.8 ps             -130.3 ps
global route WNS after repair          not finished        -64.8 ps              -70.0 ps
global route overflow                  0                   0                     0
=====================================  ==================  ====================  ====================

Run 15's worst paths after repair are no longer slice 3's. They are the read master's address arithmetic
(``row_stride`` into ``u_axi.product_low``, 24 cells deep), which global route leaves 70 ps short, with 6.8 ns of
TNS over the AXI master's address queue.

The slice, frozen RTL (run 12)
------------------------------

Run 12 is the slice on the frozen RTL, the kit's strap pitches, port buffers and a scan_en tree. Placement WNS is
-1.6 ps (run 11: -28.9 ps), the clock tree stage -6.4 ps. Hold repair after the tree stopped at -29 ps with
216 buffers (RSZ-0064) on scan paths from registers behind a clock gate, which the gate clocks 80 ps early. Repair at
global route then reached +0.04 ps setup and +10 ps hold, but the incremental route that follows it stopped:

::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (13, 190) usage=65535 limit=3300

A usage of 65,535 is a wrapped counter in the router's incremental bookkeeping, not congestion: the first route of
the stage had no overflow. The stage now routes every net again when the incremental route stops. On run 12 that full
route had no overflow either, but its wires differ from the ones that repair saw, and the stage ended at -84.2 ps
(TNS -2.66 ns) and -33.5 ps hold, which the ECO stage is there to mend on the extracted routes. Run 12's detailed
route was paused to give the top's route the machine and was not finished in this pass.

Run 15's detailed route
-----------------------

The top's first detailed route came down from 16,637 violations after the first pass to 43 after the eighth, in 55
minutes, and then stayed at 43 through the router's passes on stubborn tiles, which grew the process to 31 GB. With
the slice's route running beside it, the machine ran out of memory and the kernel stopped the top's router:

::

  [INFO DRT-0195] Start 9th stubborn tiles iteration.
      Completing 40% with 43 violations.
      elapsed time = 00:07:54, memory = 26179.59 (MB).
  Killed
  Out of memory: Killed process 2358 (openroad.bin) total-vm:32062544kB, anon-rss:31384136kB

No database was written. A second route, capped at 24 passes, took the same course (16,637, 4,271, 3,590, 392, 79,
50, 44, 43, 43) and was stopped the same way in its tenth pass at 26 GB, with the paused slice route holding 18 GB
beside it. The router turns to stubborn tiles from its tenth pass, so the stage now stops after nine and leaves what
is left to its report, and the top's route is to run alone on the machine. The 43 violations were never written
out, so their kind is still to be read.
