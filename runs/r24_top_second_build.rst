r24: the top rebuilt through make on the partitions' final views
================================================================

The top was built again from synthesis to GDS by ``make
build/ipe_top/6_final.gds THREADS=8`` on the partitions' views of r23, after
an RTL change to its result merge, a taller die, and two changes to its clock
tree. Four trial runs led there, each taken to the clock tree or the first
global route in a scratch copy at four threads; none of them is kept.

The result merge
----------------

r20 missed setup by 461 ps where the merge's select, in the channel between
the bank rows, fed the result register 90 um away in the east strip. Each
bank's word now passes a plain stage register into a three-entry buffer whose
head is a register, and the ready toward the bank is registered and counts
the word in the stage register, so one bank keeps the full rate (bench result
rate 0.9996). Latency goes from 19 to 20 cycles of the 22 allowed.

The first trial, on the r17 and r22 views, showed two things at the tree:

* ``res_ready`` reached the buffers' clock-gate enables through the pick, and
  with half a cycle of input budget from the mean arrival against a gate
  clocked early on the tree it missed by 214 ps (``_13263_/ENA``). The pick
  now runs while a spare register beside the result register is empty, which
  is a register, and ``res_ready`` loads only the result register and the
  spare. A word picked while ``res_ready`` is low waits in the spare and goes
  out next, so the port loses no word and latency stays 20.
* Hold at the stage register missed by 185 ps, and repair stopped at its
  buffer limit (RSZ-0060, 5,472 buffers, -25 ps left). The tree builder had
  left the partitions' clock pins 254 to 389 ps after the edge at SS while
  the top's registers were at 659 ps on average, so bank 3's registers stood
  about 110 ps before the top's.

Clock tree
----------

* The clock-tree stage now brings each partition's pin, by buffers ahead of
  the one beside it, to the top registers' mean less the middle of the view's
  insertion range at SS (``view_insertion_ps`` reads ``min_clock_tree_path``
  and ``max_clock_tree_path`` from the view). In the next trial the tree came
  out at +4.4 ps of setup and +8.0 ps of hold with 584 hold buffers.
* That trial's first global route put the registers up to 748 ps at SS (653
  after the tree) and hold at -161 ps; repair left -88 ps after 20 minutes.
  One leaf fed three clock gates in the east strip and one, ``_14210_``, 150 um
  west in the channel between the bank columns, whose output took 258 ps at
  FF. With ``split_clock_gates`` set at the top, a clock gate on a leaf is
  grouped with the registers by location and gets its own buffer. The next
  trial's first global route read hold -28.1 ps and a latency of at most
  690 ps.

Floorplan
---------

The die is two rows taller (423.36 x 211.68 um): ``place_macro`` moves the
decoder 0.02 um north onto the track grid, and in r20 that stood it over the
core's north edge, cut off from the grid. The layout check on the tree
database passes: outline 2:1, every channel 10.8 um, the decoder 0.52 um
under the north core edge.

A view change that was taken back
---------------------------------

The first build through ``make`` used partition views whose obstructions also
covered the 0.5 um band at the edge, except for a window at each pin, meant
to stop the top's wires from meeting the partitions' own wires there (31 LVS
shorts in r22). Its first global route took 10 minutes and ended with 67
gcells over capacity at the east mouth of the channel between the east banks
(x 368 to 375 um, y 97 to 107 um), where the merge's nets from the west
column pass, and a clock wire there detoured: registers up to 1,309 ps late,
setup -628 ps, hold -806 ps. The run was stopped and the views went back to
the band left free.

This build
----------

RESULTS
