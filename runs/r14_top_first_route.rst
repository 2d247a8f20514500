r14: first full run of the top
==============================

The top was placed, given its tree and routed on views of the partitions
written from their global-route databases (placement parasitics), because
the bank's detailed route took most of the session. Its sign-off run reads
the views of the routed partitions. Both views have the same outline and
pins, and differ in their timing.

What a trial top run showed first
---------------------------------

A trial of the top on earlier views (not kept) showed four faults of the flow,
each fixed before this run:

* ``core_clk`` reached the decoder's clock pin on its west edge, which faces
  only the channel port strip. Global routing had no way round the decoder
  (111 gcells over capacity). The decoder's clock pin is now on its east edge.
* Placement repair buffered the clock net where it crosses the top, and the
  tree builder took those buffers as sinks of its macro tree. The clock stage
  now removes them before the tree is built.
* A partition's clock pin hung on a leaf buffer up to 100 um away (160 ps of
  slew at the pin). A buffer now stands beside each partition's clock pin.
* Lone spare flops in the channels each took a clock branch of their own
  (190 ps of slew). The top's grid clusters hold no flop now. Its spare flops
  are those of the status and result clusters.
* Global routing failed with GRT-0183 (heap underflow) on a clock net that
  had the tree's double-spacing rule. The top routes its clocks with the
  default rule.

Results
-------

==========================  ==========  =========  ===============  ===============  ==========
Stage                       SS setup    FF hold    Mean latency     Port registers   Clock slew
==========================  ==========  =========  ===============  ===============  ==========
Placement                   +16.3 ps    -28.1      ideal            n/a              n/a
Clock tree, repaired        -61.3 ps    +13.6      510 / 308 ps     83.8 / 70.5 ps   34.5 ps
Global route, before repair -503.9 ps   -30.8      n/a              n/a              n/a
Global route, repaired      -483.8 ps   +1.0       536 / 327 ps     59.1 / 53.3 ps   35.8 ps
==========================  ==========  =========  ===============  ===============  ==========

Global routing ended with 29 gcells over capacity by one or two tracks, at
the corners where the east strip meets the bank columns, and the top routes on
with them (``-allow_congestion``), leaving them to the detailed router.

Cause of the setup miss
-----------------------

The worst path runs from a skid buffer's valid flop through the merge's select
tree to a result register in the east strip::

    place2736/Y (BUFx5_ASAP7_75t_SL)       54  51.5 fF   89.5   990.9
    _7103_/Y (OA222x2_ASAP7_75t_R)                      154.8  1145.7
    wire5183/Y (BUFx12f_ASAP7_75t_R)        1  72.1 fF   54.5  1269.6
    wire5182/Y (BUFx12f_ASAP7_75t_R)        1  12.2 fF  702.1  1971.7

The net from ``wire5183`` (284.7, 98.5 um, in the channel between the bank
rows) to ``wire5182`` (377.6, 53.2 um, in the east strip) has 250 um of
guides on M2 and 233 um on M3, at 46 and 36 ohm/um, so its wire alone takes
650 ps. The merge sits in the channel between the bank rows, and global
routing keeps long top nets on the two lowest layers. The next run should
route the top with ``-resistance_aware`` and less room on M2 and M3, and pull
the merge's select tree into the east strip, next to the result register.

The port registers lie 59 ps from the mean at SS. The top's tree balances the
partitions' clock pins against its own registers by the insertion delay in the
partitions' views (about 280 ps at SS), so its own registers sit at a mean of
536 ps, and the result registers in the east strip are on the long branches.

Detailed routing
----------------

The first detailed route of the top stopped in its first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net u_decoder_clock3576 in worker of routeBox ( 79800 103740 ) ( 83790 107730 ).

Before it, the router had printed DRT-0418 for over a thousand partition
pins, for example ``Term u_bank2/res_price[11] has no pins on routing grid``.
The floorplan had placed the partitions by plain coordinates, and a bank's y
origin of 1.08 um is 22.5 M4 pitches, so every horizontal pin stood half a
track off the top's grid. The top floorplan now places the partitions with
``place_macro``, as the partitions place their SRAMs, and the top was started
again from its floorplan. Global routing then began with no overflow (43
gcells over after repair, from 29), and the DRT-0418 lines were gone.

The second detailed route stopped in pin access::

    [ERROR DRT-0073] No access point for u_decoder/core_clk (ipe_decoder).

The decoder's view, written from its routed database, carries the decoder's
own wires within 0.5 um of its edge as obstructions. At the clock pin those
include a rectangle that overlaps the pin itself and a 0.35 um wide M4 block
beside it, from the clock root's wide wire::

    PIN core_clk  LAYER M4  RECT 63.912 104.496 63.936 104.52
    OBS           LAYER M4  RECT 63.785 100.656 63.900 108.888
                            RECT 63.900 104.496 63.924 104.520

No other pin of either partition failed pin access. The views must leave out
the partition's own shapes that touch a pin, or the clock root must reach its
pin on an ordinary wire, and the top must then be routed again. The top
therefore has no routed database, GDS or sign-off run in this build.

Figures at global route in the second run: SS setup -635.4 ps, FF setup
-173.6 ps, FF hold -6.0 ps, registers 505 to 646 ps at SS with the port
registers 58.5 ps from the mean, and 165 ps of clock-pin slew, on views of
the bank's global-route database.
