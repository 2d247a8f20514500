r25: the top's third build: one grid, vias of its own, whole scan chains
=========================================================================

The top was built again from its floorplan to GDS through ``make`` at eight
threads on the partitions' views of r23, after five changes that r24's
sign-off run and own checks asked for. Three settings were tried on the way
and taken back, and a fourth trial became a step of the tree stage; each is
described below with the report lines that decided it.

What r24 asked for, and the change made
---------------------------------------

* **Grid in pieces** (r24 grid, macros, ir). The power-grid check's error
  file, read with the M1 to M4 shapes taken out of a copy of the database,
  showed the pieces: of the M7 straps only the two over the west strip were
  reached from the check's source, so the decoder, the channels and the east
  strip were each cut off. The decoder spans the core's full height, so no M6
  strap of the top crosses it, and its M7 straps join nothing but its own
  pins. The top now has a core ring of M6 and M7 in the 1.08 um margin, its
  M7 straps run to the ring, and the decoder's grid halo is 0.1 um at its
  south and north edges so that the ring's M6 sides pass it (the full halo cut
  them there). The check at the floorplan stage (``check_power_grid
  -floorplanning``) now reads every VDD and VSS shape connected.
* **DRC markers at x 379.3 um and the LVS short** (r24 drc, lvs). Both levels
  name their generated vias alike (``VIA_VIA45_1_2_58_58`` and the like) with
  different enclosures. The GDS merge reads the partitions' layouts into the
  top's by cell name, so the top's via cells took the bank's shapes as well:
  in r24's GDS, ``VIA_VIA45_1_2_58_58`` holds two M5 boxes (0.120 and 0.136
  um wide) and two M4 boxes (0.104 x 0.024 and 0.136 x 0.096 um), the larger
  being the bank's. Beside the M5 supply straps at x 379.38 and 379.57 um,
  where the merge's M4 wires pass on every track, the larger pad came within
  0.012 um of a signal wire. The stream now renames each partition's own
  cells with the partition's name as prefix before the merge
  (``scripts/gds_prefix.py``).
* **Scan fork at a spare flop** (r24 scan flush). The restitch after the tree
  traced each chain through at most five buffers. On the placed database the
  chain from ``spare_result_9`` to ``result_valid`` ran through five repair
  buffers, so the trace stopped there after 989 flops, the flops behind it
  kept their old scan inputs, and the restitch gave the spare flop's output a
  second scan load. The tracer now follows any number of buffers, the restitch
  stops with an error when a trace ends short of the chain's ``scan_out``, and
  unloaded buffer chains are removed. Seen on the top's placed database: the
  old tracer with the new guard stops with "chain 0: the trace stops at
  spare_result_9 after 989 flops, short of scan_out[0]"; the new tracer
  restitches three chains with no fork.
* **Clock-pin slew of 131 ps at TT** (r24 clocks). A register-port leaf had
  registers at y 104 and y 205 um on one buffer: the leaf split cut once by
  count. It now cuts at the widest gap, and again until each part spans at
  most ``leaf_span``, three cuts at most (45 leaf buffers added at the top).
* **Slew on 59 pins** (r24 electrical). Where a level sets
  ``round_repair_design`` (the top), each global-route round repairs slew and
  capacitance again and counts them in its exit test.

Trials that were taken back
---------------------------

* A setup floor of 30 ps in hold repair (to keep hold buffers off
  ``res_ready``'s shared wire) let hold repair after the tree place 7 buffers
  where r24 placed 3,687. The cause was not traced; a likely one is that a
  launching register's QN also carries its functional paths, whose setup
  slack the floor holds against a buffer on the scan load. The first
  global route read hold -251.6 ps at FF.
* With the narrow grid halo at every partition (and the other changes of
  that trial), a clock wire from the tree's channel buffer ``clkbuf_3_5_0``
  to the east strip went round the die's south margin (its guides run along
  y 0.6 um from x 237 to 376 um): bank 2's stage registers up to 926 ps
  against a mean of 582 ps. The banks got their full halo back; the next
  item shows that the halo was not what sent the wire round.
* A hold margin of 20 ps (against the 20.9 ps by which flat timing read less
  hold than the views in r24) ran hold repair after the tree into its cap of
  30% buffers (5,554 inserted, RSZ-0060) and stopped the stage.
* With the narrow halo at the decoder only, the same clock wire still detoured
  after the repair rounds (registers up to 857 ps, hold -143 ps). Its repeater
  (``wire3288``) stood in the channel between the east banks; moved to the
  east strip at the driver's height in a trial global route, the registers
  read at most 638 ps (port registers within 45.6 ps of their mean); the new
  route of that wire was not drawn. The tree stage now does this for
  every repeater that the tree builder puts on a clock net, where a level sets
  ``clock_repeaters_at_loads`` (the top: 6 moved).

This build
----------

The build through the top's stage targets (``make build/ipe_top/6_final.odb``
and ``build/ipe_top/6_final.gds`` at ``THREADS=8``, the partitions' files
taken as they stood) took the tree
8 minutes, global routing with its rounds 34, the detailed route 45 (clean
after its fourth optimization pass), the ECO, fill and streaming the rest,
with a bank trial at six threads beside it. The flow's reports, SS setup and
FF hold, in ps:

==========================  ==========  =========  ====================
Stage                       SS setup    FF hold    Port registers (SS)
==========================  ==========  =========  ====================
Clock tree, repaired        +15.3       +12.5      50.9 ps
Global route, first         -291.1      -54.3      52.4 ps
Global route, round 1       -63.7       -4.2       n/a
Global route, round 2       -31.7       -11.0      n/a
Global route, after rounds  -6.1        -24.0      68.4 ps
Detailed route, extracted   +10.6       -15.6      n/a
Timing ECO                  +10.7       -16.1      67.0 ps
==========================  ==========  =========  ====================

Hold repair after the tree took 4,555 buffers. The first global route's
-291.1 ps ran from ``u_bank0/cfg_ready`` over a 61 fF wire into the register
port; the rounds repaired it. Each round left 20 to 26 slew or capacitance
misses on its new routes. The ECO's hold rounds swapped 498 cells and left
420 endpoints under their 5 ps guard. Routed, without fill: 19,742 logic
cells, SLVT 9.7%; clock-pin slew at most 37.6 ps.

Sign-off runs
-------------

The first ``signoff run signoff/ipe_top.toml --record -j 12`` on this build,
with r24's pending rows, read:

    SIGNOFF FAIL ipe_top (not signed off): 20 passed; failed: macros, grid,
    ir, lvs, clocks, electrical; open: drc, slack, levels

Every failed group failed only on a row under which nothing failed any more
(grid, IR, macros, LVS, clock-pin slew, capacitance), except electrical, whose
slew row named r24's figures. The rows were written again for this build.
That run also found that no run of the partitions' own had judged their GDS,
which this build's ``make`` had streamed again, since the stream script
changed; so it counted the partitions' power from Liberty alone, and its IR
pass said little. The partitions' runs were repeated on those files
(``signoff run signoff/ipe_bank.toml --record -j 6`` and the decoder's alike):

    SIGNOFF OPEN ipe_bank (not signed off): 25 passed; open: routing, lvs
    SIGNOFF OPEN ipe_decoder (not signed off): 25 passed; open: slack, clocks

Then the top's whole run again, ``signoff run signoff/ipe_top.toml --record
-j 10``, with the new rows:

    SIGNOFF FAIL ipe_top (not signed off): 23 passed; failed: ir; open:
    drc, slack, clocks, electrical, levels

* grid, macros: pass. The power-grid check finds every VDD and VSS shape
  connected, and the decoder's supplies reach the grid.
* ir: static drop 2.09% on VDD and 2.15% on VSS against 1.5%, 14.7 and 15.1
  mV over ``u_bank1`` at (159.7, 153.9) um, with each bank counted at the
  58.6 mW of its own run: mid-height of the bank, where its band leaves it
  no M6 supply pins, and the top's M7 straps (0.544 um at a pitch of 10.8 um)
  reach its pins only below and above the band. The first run's IR pass
  counted the partitions from Liberty alone. With its pending row written,
  ``signoff run signoff/ipe_top.toml --only ir -j 8`` found the group OPEN.
* lvs: no short (1 in r24, 31 in r22).
* drc: 16 markers of M4.W.3 in the 190 windows drawn (r24: about 35,000 in
  five M4 and M5 rules), all at x 154.56 to 154.70 um, y 196.8 to 197.6 um,
  inside ``u_bank1``: the bank's own M4-M5 via pads (0.136 x 0.096 um) where
  one of its M5 straps joins an SRAM's M4 supply pin. The bank's own run drew
  no window there.
* clocks: clock-pin slew passes (131.2 ps on 3 pins in r24); port skew
  0.0670 ns on 2 of 216 port registers against 0.0533.
* electrical: capacitance passes; slew on 46 pins at SS (59 in r24), worst
  ``clone_1__14224_/SE`` at 0.634 ns: a clock gate's scan enable that the
  repair after global routing leaves alone, since the SDC holds ``scan_en``
  by case analysis there; placement builds that tree with the case analysis
  lifted, the rounds do not.
* slack: setup -58.7 ps at SS on 91 endpoints, ``res_ready`` into
  ``u_result_merge.result_price[3]``; hold -16.1 ps at FF on 269 endpoints,
  from the merge's stage registers into its buffers' entries (on the worst
  such path in the global-route estimate, the entry's clock came 130 ps
  after the stage register's at FF). The run counts
  ``res_ready``'s budget from ``g_skid[3].entry[184]``, the register nearest
  the mean arrival, at 0.625 ns at SS, 42 ps after the mean of the flow's
  clock report on the final database (0.583 ns), and four hold buffers
  (about 110 ps) stand on the port's shared wire. The flow's ECO read +10.7
  ps on the same database; where the two references part was not traced in
  this build.
* levels: the partitions' runs say OPEN.
* bench, design, size, structure, equivalence, coverage, parasitics,
  placement, corners, crossings, gate-level simulation, RTL, constrained,
  exceptions, SDC, power, routing and mutants pass.

Flat timing
-----------

``make flat-timing`` (run as its recipe, ``scripts/flat_timing.sh``) over
the final netlists and parasitics of every level::

    mode   corner     setup WNS     setup TNS      hold WNS      hold TNS  untimed
    func   slow           -27.9        -367.2           7.2           0.0        0
    func   fast           176.1           0.0         -16.1       -1542.2        0
    shift  slow          4292.6           0.0           7.2           0.0        0
    shift  fast          5091.0           0.0         -16.1       -1542.2        0

The worst setup is ``res_ready`` into the merge's result register, the worst
hold the merge's stage register into its buffer's entry, both the top's own.
r24's worst hold, bank 2's result FIFO into the top's stage register (-20.9
ps), is no longer the worst.

Own checks
----------

On the final databases, each run as its make recipe: the scan flush passes
on every level, the top's three chains whole (1,566, 93 and 1,566 flops;
r24 stopped after 842); the layout check passes at every level (the top's
outline 2:1, channels 10.8 um, pins on their sides, nothing above M7, SLVT
9.7%); the spare check passes at every level (the top's 427 spares are 2.16%
of 19,742 cells). The partitions' databases are r23's. The four-state reset
simulation was not run again: it reads the RTL, which has not changed since
r24.

Trials beside the build
-----------------------

* Bank, M5 straps at three times the pitch (5.76 um, ``-pitch 1.92`` to
  ``5.76``), taken from synthesis through detailed routing in a scratch copy
  at six threads. The bank's static drop was 0.22% of its 1.5% (r23), and
  the M2 to M5 via stacks under every strap at every row were where its M3
  wires met the supplies. The global route's rounds ended at setup +14.2 ps
  and hold +8.2 ps; the detailed route ended with 2 violations (31 in r23):
  one M3 spacing, ``net2459`` to VSS at (24.41, 38.31) um, and one M4 short
  of ``u_result_fifo.store_bid_data[17]`` with the implied-bid macro's pin
  at (116.15, 61.58) um. Not taken into the build: the bank's views would
  change, and the top with them.
* Decoder, with this build's leaf split, taken to global routing: its port
  registers read 62.3 ps from their mean (64.7 in r23). No gain; stopped.
