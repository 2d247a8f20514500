r18: two trials against the top's long merge nets
=================================================

Both trials ran on the top's databases of r14 and on the partitions' earlier
views, at two threads, and neither was kept. They answer the setup miss of
r14, where the merge's select gates stood in the channel between the bank
rows and one net to the result registers ran 250 um on M2 and M3 (650 ps).

Resistance-aware global routing
-------------------------------

The first global route of r14's tree database was repeated with
``-resistance_aware`` and with less room on M2 (0.6) and M3 (0.5)::

    M7   784310   37586   4.79%   1 / 1 / 386
    Total        3718895  502366  13.51%   7 / 4 / 808
    slow  setup wns  -1103.0 tns  -7637.5   hold wns  -41.6

808 gcells ended over capacity, against 43 in r14, and the worst path got a
1,728 ps wire from a skid register of bank 0 (122 fF). The router pushed the
long nets up to M6 and M7, which the banks' straps and bands cannot take in
that number. The option was not taken into the flow.

A placement region for the merge
--------------------------------

The second trial held the merge's 1,368 registers, skid buffers included, in
a region over the west 60% of the east strip. Global placement kept them
there (x from 376.8 to 389.9 um), and setup at placement was +46.4 ps.
Three problems followed:

* The legalizer keeps every cell outside a region's group out of it. After
  the tree, 62 hold buffers in the halo between bank 2 and the region found
  no free row within 27 um, and legalization failed (DPL-0036).
* With such buffers joining the group, the legalizer moved 1,208 cells, and
  the clock latency reached 982 ps with -563 ps of setup.
* With the region removed after global placement, the tree stage came out
  at -34.5 ps of setup and +12.7 ps of hold, but global routing left 5,245
  gcells over capacity, mostly horizontal wires over the east banks outside
  their M6 bands, and a mean clock latency of 1,153 ps.

The region was taken out of the floorplan. The top goes on with r14's
placement, whose global route left 43 gcells over capacity, and its merge
nets stay an open setup item.
