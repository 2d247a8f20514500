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

The second build through ``make`` took 83 minutes from the floorplan to the
GDS: placement 6, the tree and its repair 8, global routing with its rounds
28, the detailed route 38 (clean after its fourth guides pass), and the ECO,
fill and streaming the rest. The flow's reports, SS setup and FF hold, in ps:

==========================  ==========  =========  ====================
Stage                       SS setup    FF hold    Port registers (SS)
==========================  ==========  =========  ====================
Placement                   +138.2      -35.6      ideal
Clock tree, repaired        +18.9       +11.7      59.9 ps
Global route, first         -129.0      -33.4      51.9 ps
Global route, round 1       -51.4       -4.7       n/a
Global route, round 2       -28.8       -5.8       n/a
Global route, after rounds  -65.8       +1.1       73.9 ps
Detailed route, extracted   -48.7       -14.9      n/a
Timing ECO                  +17.6       -12.5      79.4 ps
==========================  ==========  =========  ====================

The partitions' pins were brought to 271.9 to 286.4 ps at SS with one to three
buffers each, and hold repair after the tree took 3,687 buffers. The repair
rounds after global routing added 339 and 169 hold buffers. The ECO swapped
14 cells to SLVT for setup and 302 to slower twins for hold; 295 endpoints
stayed under its 5 ps guard. Routed, without fill: 18,940 logic cells, SLVT
11.5%.

Sign-off run
------------

``signoff run signoff/ipe_top.toml --record -j 12`` on this build, with the
pending rows of r22, which this build had outgrown:

    SIGNOFF FAIL ipe_top (not signed off): 20 passed; failed: clocks,
    electrical; open: macros, grid, ir, drc, lvs, slack, levels

clocks and electrical failed on items that r22's rows did not name (clock-pin
slew, capacitance). The rows were then written for this build, and a run of
``--only slack,electrical,clocks,grid,macros,ir`` found each of those groups
OPEN under them.

* slack: setup -20.4 ps at SS on 11 of 7,588 endpoints, ``res_ready`` into
  ``u_result_merge.result_count[31]``; hold -5.0 ps at FF on 2 scan paths in
  the merge. r20 read -461.4 ps and -30.4 ps.
* electrical: slew on 59 pins at SS (worst ``_09380_/B`` at 0.972 ns, 111 pins
  and 1.885 ns in r20) and capacitance on one pin (23.6 fF against 23.04).
* clocks: port skew 0.0794 ns on 2 of 217 port registers (110 of 801 in r20);
  clock-pin slew 131.2 ps on 3 pins at TT.
* grid, macros, ir: the decoder is still cut off. Counted in 10 um bins of
  x, the top's M6 to M7 vias on VDD are 39 in each bin over the decoder (its
  M6 pins) and none between x 70 and 90 um; the top's own M6 straps start at
  x 82.5 um, east of the decoder's column, so the M7 straps over the decoder
  join nothing else. Rows of the channel east of the decoder are reported
  open too (PSM-0039 at x 82.78 um). The 0.02 um of r20 was not the cause;
  the fix is a floorplan change for the next build.
* lvs: 1 short (31 in r22), VDD to VSS to ``_00028_`` to ``_00051_`` on M4 at
  (1.380, 105.810) um, where the database has no metal.
* drc: M4 and M5 bend, spacing and width markers (M4.W.3 10,193, M5.AUX.3
  21,257, M4.S.1 2,479, M4.AUX.3 1,076, M4.S.2 554 in the 190 windows drawn),
  all in a strip about 0.3 um wide at x 379.3 to 379.6 um, y 96.6 to
  105.0 um, where the merge's nets leave the channel between the east banks
  for the east strip. The detailed router reported no violation there.
* levels: the partitions' runs say OPEN.
* bench, equivalence, gate-level simulation, routing, crossings, structure,
  coverage, mutants, power and goals pass.

Flat timing
-----------

``make flat-timing`` over the final netlists and parasitics of every level::

    mode   corner     setup WNS     setup TNS      hold WNS      hold TNS  untimed
    func   slow           -20.8         -86.6          11.1           0.0        0
    func   fast           176.1           0.0         -20.9        -910.5        0
    shift  slow          4245.6           0.0          11.1           0.0        0
    shift  fast          5047.4           0.0         -20.9        -910.5        0

The worst hold runs from ``u_bank2/u_result_fifo.res_time[6]`` to the top's
stage register: the bank's own clock reaches that register later than its
view tells the top. The worst setup is the top's ``res_ready`` path.

Own checks
----------

On the final databases: the top's layout check passes (outline 2:1, every
channel 10.8 um, pins on their sides, no signal wire above M7, SLVT 11.5%),
and so do its spares (427, 2.25% of 18,940 cells, the status and result
clusters in place). The scan flush passes on the bank (7 chains) and the
decoder (5 chains) and fails on the top: its trace of chain 0 stops after 842
flops, and 725 of the top's 3,225 scan flops are then reported on no chain
(chains 1 and 2 trace, 93 and 1,566 flops). A trace of that chain on the final
database found the fork: ``spare_result_9_qn``, the output of a spare flop in
the result cluster, reaches ``result_count[0]`` SI directly and
``result_valid`` SI through five repair buffers (``wire3208`` to
``wire3210``, ``place3156``, ``place3157``). How the second branch came to
stay on that net was not traced back through the stages in this build. The
four-state reset simulation passes on the RTL, and its bad input (the result
buffer's fill count without reset) fails it.
