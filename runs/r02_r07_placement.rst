r02 to r07: first placement of every level
==========================================

Each level was taken through synthesis, floorplan, power grid and placement
with ``make bank-place decoder-place top-place`` at eight threads, with ideal
clocks, the scan swap done and the chains stitched by location. A full
rebuild of the three levels takes about 11 minutes and repeats exactly.

r02: bank at two lanes
----------------------

The first bank, at ``LANES`` = 2, met placement at -37.3 ps (TNS -129.5 ps),
utilization 49.2%, with no overflow. The worst paths came from the input
ports, which had no buffer. Before the next run the trial synthesis (r01) set
one lane, and the flow put a buffer on every switching port.

r03: bank at one lane
---------------------

Setup met at +12.7 ps. The static drop estimate at the floorplan, with 3 mW
for each 1R1W macro and 2 mW for the definition macro at the typical corner,
read 2.37% on VDD and 2.30% on VSS against the partition's 1.5%. The M5
straps over the macro columns were too sparse for the current that the band
forces onto M5. The grid became M5 straps of 0.216 um every 2.7 um plus two
0.504 um straps per net over every macro, which gives 1.13 to 2.14 um of M5
for each supply net over each column, and M6 straps of 0.544 um outside the
band.

r04: decoder, first placement
-----------------------------

Setup missed by 307 ps. The decoder gates ``ent_valid``, ``chanN_tready`` and
``cfg_ack`` with its ``core_rst_n`` input, so the reset port fed outputs
through the whole partition, and its budget was the general input budget of
450 ps. The reset budget became 100 ps, with the pin on the east edge beside
the ``ent_`` pins, so the top places the decoder's reset register next to it.

r05 and r06: bank and decoder as kept
-------------------------------------

======================  ====================  ====================
Figure                  ipe_bank              ipe_decoder
======================  ====================  ====================
Outline (um)            133.056 x 95.040      63.936 x 208.980
Utilization             52.5%                 53.6%
Setup WNS, SS           +15.1 ps              +10.7 ps
Hold WNS, FF (ideal)    -10.3 ps              -10.4 ps
Overflow                0 (21.8% used)        0 (26.2% used)
SLVT share              3.1%                  12.4%
IR estimate VDD, VSS    1.35%, 1.20%          1.23%, 1.32%
======================  ====================  ====================

The bank's height is set by its update column (ask, bid and definitions,
88.8 um with halos), so its width shrinks to keep 52%. The decoder's height
is the top's core height, two bank rows and a channel, and its width follows
from 54%. The worst bank path runs from ``res_ready`` through the carry chain
of the 32-bit RESULTS counter::

    400.0  400.0 ^ input external delay
     38.6  442.4 ^ input186/Y (BUFx2_ASAP7_75t_SL)
     ...   (13 OR gates of the counter's carry)
     20.5  996.2 v _46851_/Y (AND2x2_ASAP7_75t_SL)
          1011.3   data required time

Registering the "result taken" event ahead of the counter would free it. The
hold misses at the fast corner are before the clock tree, where no hold
repair is run.

r07: top
--------

The top is 422.28 x 211.14 um, exactly 2:1, with channels of 10.8 um, the
decoder on the west and the banks 2x2 east of it. Setup met at +24.9 ps. The
first run overflowed by 1,485 in global routing, all at the decoder's pins on
the north die margin, so the decoder's configuration and scan pins moved to
its east edge. The run as kept overflows by 447: 111 on the unbuffered
``core_clk`` net to the decoder's clock pin, which the clock tree will buffer,
and about 330 on three nets from placement buffers in the row channel to the
north strip, whose cause is not found yet.

Open after these runs
---------------------

- The top's overflow of 447.
- The top's power-grid check reports the partitions' M6 pins as unconnected
  although M6 to M7 vias sit on their straps, so it only reports there, and
  no drop was run at the top.
- ``check_setup`` in shift mode reports registers behind clock gates as
  unclocked, because OpenSTA passes no edge through a gate whose SE is held
  at 1. Sign-off times them. CI checks func mode only.
- Hold repair, the clock trees and routing were not run.
