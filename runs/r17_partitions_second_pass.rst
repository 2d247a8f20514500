r17: second pass of the partitions
==================================

Both partitions were built again from placement, the bank from synthesis,
with ``make`` at eight threads for the bank and six for the decoder. Five
changes went in, each asked for by a report of r13 to r15.

* ``scan_en`` gets a buffer tree. Placement repair runs once with the case
  analysis on ``scan_en`` lifted, which gave the bank 138 buffers and the
  decoder 109 in place of one BUFx4 for 5,280 pins (231 ns at sign-off, r15).
  The bank's first detailed route had also spent its last passes on that net
  (``scan_en_buffered373`` against VSS on M3).
* A partition's clock port net routes with the default rule (DRT-0073 at the
  top, r14). The view still covered the decoder's clock pin with the end of
  the pin's own wire, because the pin is 24 nm long and the wire ends 12 nm
  outside it, so the view writer now drops such a rectangle.
* The bank's result counter. At global route the bank missed setup by 25.6
  ps on one path::

      res_ready (in)                          400.0  750.9
      _40240_/Y (OR5x1_ASAP7_75t_SL)                 876.6
      ...                                            (15 more OR gates)
      u_config.results[31]$_SDFFE_PN0P_/D           1318.5   -25.6 slack

  Synthesis had merged the one-bit event into the counter's carry chain.
  The increment is now a kept net that the event only selects, and the path
  is gone (234 ps of slack at synthesis).
* The bank's outline is fixed at 136.728 x 95.040 um, since the counter
  change moved the sized die by one site and the decoder and the top are
  planned on it.
* A timing ECO after detailed routing swaps Vt on the extracted wires:
  faster twins on setup paths, slower ones on hold paths.

The decoder
-----------

==========================  ==========  =========  ====================
Stage                       SS setup    FF hold    Port registers (SS)
==========================  ==========  =========  ====================
Placement                   +56.9 ps    -10.5      ideal
Clock tree, repaired        +11.4 ps    +12.2      36.8 ps
Global route, repaired      -13.6 ps    +4.3       51.7 ps
Detailed route, extracted   -10.3 ps    -3.9       n/a
Timing ECO                  +8.2 ps     +1.8       56.3 ps
==========================  ==========  =========  ====================

The detailed route ended clean in 59 minutes (76 before the tree on
``scan_en``). The ECO swapped 46 cells to SLVT for setup and 6 to slower
twins for hold, and SLVT stays at 11.0% of the cells. Three hold endpoints
stayed under the 5 ps guard, with no cell on their paths that setup could
spare. An earlier build of the ECO also slowed clock buffers, because it
took the clock port at the head of a path's pin list for the path's start;
it showed +15.1 ps and +5.2 ps, with the port registers at 48.6 ps, and was
replaced. A first ECO added seven
hold buffers instead and routed their nets again; the router then stopped on
``u_merge.slot[1][365]$_DFFE_PP_/SE``, a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_merge.slot\[1\]\[365\]$_DFFE_PP_/SE does not have access point

It did so again with the nets of every cell within 1.5 um of a new buffer
routed again and the buffers kept two sites from their neighbours, so hold
is now mended by Vt only.

The bank
--------

==========================  ==========  =========  ====================
Stage                       SS setup    FF hold    Port registers (SS)
==========================  ==========  =========  ====================
Placement                   +18.3 ps    -10.3      ideal
Clock tree, repaired        +54.0 ps    +12.4      18.8 ps
Global route, repaired      +20.1 ps    -29.6      29.3 ps
==========================  ==========  =========  ====================

Global routing after repair moved the clock wires again, and hold at FF fell
from the +15 ps that repair had left to -29.6 ps (805.9 ps in all). The
detailed route went down to 36 violations in eight passes (1 hour 34
minutes), and then its ninth, stubborn-tiles pass ran as in r13 without
ending. The violations were M3 signal wires against VSS and VDD, 30 of them
in x 20 to 38 um and y 47 to 51 um, west of the update column at the middle
of the band, where the M2 to M5 supply vias put an M3 pad every 1.92 um on
every row::

    Viol/Layer          M2     M3     M4
    EOL                  0      1      0
    Metal Spacing        0     13      1
    Short                0     14      1
    eolKeepOut           3      3      0

That route was stopped, and the bank's route now ends after its eighth pass.
