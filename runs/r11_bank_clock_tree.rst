r11: first clock tree and global route of the bank
==================================================

The bank was taken through its clock tree (``make bank-cts``), global
routing (``make bank-grt``) and into detailed routing at eight threads. The
tree hangs each SRAM's clock pin on its own buffer beside its pins after the
register tree is built, splits register leaves that spread over more than 30
um and moves each leaf buffer next to its registers, then reads the SDC again
with the tree built and repairs setup (10 ps margin) and hold (15 ps margin)
at both corners.

=========================  ===========  ========  ========  =======  ==============  ============  ===============  ===========
Stage                      SS setup     SS hold   FF hold   Util.    Mean latency    Spread (SS)   Port registers   Clock slew
=========================  ===========  ========  ========  =======  ==============  ============  ===============  ===========
Placement                  +16.5 ps     +11.3     -10.9     52.5%    ideal           n/a           n/a              n/a
Clock tree, repaired       +13.1 ps     +20.3     +12.5     59.8%    297 / 175 ps    242-335 ps    34.1 / 26.5 ps   84.7 ps
Global route, repaired     +13.7 ps     +28.7     +5.8      61.2%    332 / 201 ps    297-454 ps    40.3 / 27.8 ps   165 ps
=========================  ===========  ========  ========  =======  ==============  ============  ===============  ===========

Latencies are at the slow and fast corners. Global routing used 32.5% of
its capacity with no overflow and 290 mm of wire.

What failed
-----------

The first detailed route stopped in its first pass with nine DRT-0255 lines,
for example::

    [ERROR DRT-0255] Maze Route cannot find path of net net1179 in worker of routeBox ( 87780 63840 ) ( 91770 67830 ).

All nine were pin-access routes to the west-edge M4 pins of the lane column's
macros at x = 89.37 um, which stood half a track off the M4 grid. The
floorplan now places every macro with ``place_macro``, which puts its pins on
the tracks. The next detailed route passed that point and ended its first
pass with 13,609 violations, most of them on M2 (end-of-line keep-out 3,207,
shorts 1,069) and M3 (spacing 955, shorts 744). It was stopped in its second
pass, so no final database, GDS or sign-off run of the bank exists yet.

Open
----

- The clock targets are not met on global-route parasitics: clock-pin slew
  165 ps against 60, port registers 40 ps from the mean against 30. Leaf
  wiring of the gated branches still runs long on M2 and M3.
- Hold repair added 8,476 buffers, most on scan-input paths, for 7 points of
  utilization. The hold-buffer cells were never picked.
- The decoder and the top have no tree yet, and the decoder's macros are not
  yet placed with ``place_macro``.
