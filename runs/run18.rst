Run 18: closure pass on run 17's misses
=======================================

Run 18 builds both levels again with the fixes that run 17's sign-off reports asked for, each at its cause. The slice
starts from run 17's synthesis (its RTL is unchanged); the top from a new synthesis, since its RTL gained the slice 3
relays and four separate slice-start registers (section RTL freeze of the specification).

Changes and their reasons
-------------------------

=============================================  ===========================================================================
Run 17 miss                                    Change in run 18
=============================================  ===========================================================================
slices clocked 118 ps before the top's port    the slice's views write the mean register insertion after the clock pin, and
registers in flat timing (tree built to a      the top's tree balances each slice pin to it (250.4 ps on run 17's routed
fixed 312 ps)                                  slice, whose placement and tree run 18 repeats exactly)
slice 3's inputs 40 to 155 ps over budget      slice 3 relays on its request and fill buses, held in a region at the channel
                                               mouth by the floorplan script
46 top router violations, LEF check            an edge band in the slice on the layers that run beside each edge, so its
(abstract moved 14 nm between routes)          abstract covers the whole die on M1 to M6 at every stage
top IR drop VDD 3.07%, VSS 3.50%               M7 in VDD and VSS pairs centred over each slice, M8 2.0 um at 6.0 um, M9 2.6 um
                                               at 7.2 um
top LVS wells (2,928 slice n-wells)            the top's taps take the slice's tap master
scan-enable and test-enable slews              ``repair_design`` with ``scan_en`` and ``test_mode`` free at global route and
                                               in the ECO
top hold in the shift mode                     hold repair with both test pins free, top hold margin 8 ps
top leaf fan-out 33 to 35, clock slew 143 ps   tree leaves of at most 16 sinks within 30 um
top RTL comparison (merged start registers)    four kept single-bit registers
slice setup -9.5 ps after one ECO              a second ECO round on the first's result
=============================================  ===========================================================================

Edge band
---------

The first try blocked M1 to M6 in a 0.5 um band along every edge. Global route then overflowed (``GRT-0116``, 5
gcells) in the row of gcells along the south edge below line macro 0, where the band left no vertical capacity:

::

  violation type: Vertical congestion
          srcs: net:u_line_port.g_line\[0\].u_line.read_data\[10\]
          comment: capacity:0 usage:1 overflow:1
          bbox = (93.4800, 0.0000) - (94.0500, 0.5700) on Layer -

The band now blocks only the layers that run beside each edge (M2, M4 and M6 along the north and south edges, M1, M3
and M5 along the east and west edges). The abstract's cover obstruction is the whole die on every layer either way,
since the blockages reach all four edges, and global route then had no overflow.
