r13: spares, chain reordering and the first full route of the partitions
=========================================================================

Both partitions were rebuilt from synthesis with spares, the chain
reordering and the open band of r12, and taken to GDS with ``make
bank-final`` at eight threads and ``make decoder-final`` at six.

Spares and the bank's core
--------------------------

Spares go in after the rough placement, 3.4% of the cells at that point, in
a grid of eleven-cell clusters and one 41-cell cluster a lane. With them the
bank placed at 53.5% against its 52% target::

    cells 30909  std 4388.1 um2  taps 69.9 um2  macros 2046.5 um2  utilization 53.5%

Placement grew the synthesised cell area by 1.01, against the 0.97 that
sized the first core, so the core now sizes for 1.01 and is 3.7 um wider
(134.568 um). The bank then placed at 52.0% with +13.2 ps of setup at SS.
The decoder placed at 54.4%, inside its target.

Chains reordered by leaf
------------------------

At the tree, most of the bank's hold repair sat on scan inputs, where two
neighbours in a chain hung on different leaves. Reordering each chain leaf by
leaf after the tree gave:

=============  ============================  ==================
Level          Hold endpoints before repair  Hold buffers added
=============  ============================  ==================
bank, before   5,451                         8,651
bank, after    2,017                         3,757
decoder, after n/a                           2,475 (6,316 before)
=============  ============================  ==================

What failed on the way
----------------------

* ``repair_design`` crashed (signal 11 in ``dbNetwork::net``) on the decoder
  right after the tree, in the session that had built it and reordered the
  chains. The repair now reads the tree's database in a session of its own.
* The incremental global router crashed (signal 11 in ``endIncremental``) on
  the bank after setup and hold repair. The stage now repairs on the first
  route and routes again from scratch. The second route disturbed the
  repaired paths: the bank went from +6.7 ps of setup and +11.4 ps of hold
  (incremental, an earlier tree) to -29.6 ps and -16.4 ps.
* The first detailed route of the bank spent about 25 minutes on each of its
  first two passes at eight threads, with M2 at 46% and M3 at 51% of their
  global-route capacity and the layers above at 15 to 25%. Global routing
  now leaves half of M2 and 40% of M3 to the pins (M2 53%, M3 62%, M4 32%, M5
  32% of the reduced capacity), which cut the first pass to about 13 minutes
  on the decoder.
* A trial sign-off run on the decoder's global-route database stopped in
  Yosys: the spare tie cells and their output nets share names, which a
  Verilog netlist cannot hold. The final stage renames such nets.

Figures
-------

=========================  ========  ========  ===============  ===============  ==========
Global route, repaired     SS setup  FF hold   Mean latency     Port registers   Clock slew
=========================  ========  ========  ===============  ===============  ==========
bank                       -29.6 ps  -16.4     302 / 178 ps     29.3 / 16.0 ps   53.7 ps
decoder                    +4.5 ps   +10.9     286 / 168 ps     40.3 / 39.7 ps   43.6 ps
=========================  ========  ========  ===============  ===============  ==========

The decoder's port registers are 2,020 flops spread along its whole height
(the channel beat registers on the west edge and the entry register on the
east), and their arrivals lie up to 40 ps from the mean, against 30.

Detailed route
--------------

The decoder routed in 76 minutes at six threads, from 10,024 violations after
the first pass to none after the tenth. Its sign-off run is r15.

The bank's route, at eight threads, went from 19,119 violations after the
first pass (30 minutes) to 4,826, 4,239, 539, 81 and 37, and stood at 30 in
its ninth pass, a stubborn-tiles pass, when the build was closed, after about
two and a half hours. After the third pass most of what was left was M3
(2,154 shorts and 504 spacing violations of 4,239). The bank therefore has no
final database, GDS or sign-off run in this build. Its passes took two to
three times as long as the decoder's at a similar cell count. The report of
the fifth pass holds 81 markers, 52 of them M3 spacing, most in the west
logic between x = 10 and 50 um and y = 20 and 50 um, where the update
pipeline and dispatch sit beside the pins. We have not found the cause yet.
