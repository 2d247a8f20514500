r23: the partitions' third pass
===============================

Both partitions were built again through ``make`` from their clock-tree
databases of r17 (``make bank-abstract THREADS=8``, ``make decoder-abstract
THREADS=6``), with two changes to the global-route stage:

* After the from-scratch route that follows repair, setup and hold are
  repaired again on the new routes and the design routed once more, up to two
  rounds. In r22 the bank's FF hold went from +15 ps after repair to -29.6 ps
  after that route, and stayed there through the detailed route.
* ``repair_design`` there uses a slew margin of 20% (10% before), for the long
  nets that met the slew limit on the estimate and missed it after extraction
  (31 pins in the bank, 3 in the decoder, r19 and r22).

The flow's own reports, at SS for setup and FF for hold::

    bank     round 1: setup wns -22.4 ps, hold wns -3.6 ps
             round 2: setup wns 22.2 ps, hold wns 0.8 ps
    decoder  round 1: setup wns -9.0 ps, hold wns -3.5 ps
             round 2: setup wns 7.2 ps, hold wns 1.1 ps

==========================  ===============  ===============  ====================
Stage                       bank             decoder          port registers (SS)
==========================  ===============  ===============  ====================
Clock tree, repaired        +54.0 / +12.4    +11.4 / +12.2    18.8 / 36.8 ps
Global route, after rounds  +22.2 / +0.8     +7.2 / +1.1      24.0 / 64.7 ps
Detailed route, extracted   +29.3 / +4.8     -4.7 / -1.0      n/a
Timing ECO                  +29.3 / +4.8     +13.1 / -1.0     24.2 / 66.8 ps
==========================  ===============  ===============  ====================

(setup at SS / hold at FF, in ps.)

The bank's detailed route ended after its eighth pass with 31 violations
(1 h 49 min at eight threads); the decoder's ended clean after its sixth,
stubborn-tiles pass (about 1 h 20 min at six threads). The decoder's ECO
swapped 17 cells to SLVT for setup. Neither found a hold swap: the bank's one
endpoint under the 5 ps guard and the decoder's one miss are scan paths from
a register's QN straight to the next SI, where only the launching register
could change, and setup through it keeps less than twice its guard.

Routed, without fill (``5_2_eco.summary``): bank 34,045 logic cells, SLVT
2.4%; decoder 33,002, SLVT 11.0%.

Sign-off runs
-------------

``signoff run signoff/ipe_decoder.toml --record -j 3`` (1,301 s)::

    SIGNOFF OPEN ipe_decoder (not signed off): 25 passed; open: slack, clocks

* The three slew pins of r19 pass, and the decoder passes electrical.
* Hold at FF: -0.96 ps on one of 10,698 endpoints,
  ``u_merge.slot[1][74]`` QN to ``u_merge.slot[0][375]`` SI.
* Port skew: 0.0668 ns against a bar of 0.0533 ns, 44 of 2,019 port
  registers, worst ``u_lookup.ram_enable[0]`` at 0.3545 ns against a mean of
  0.2877 ns. The late registers hang on ``clkbuf_leaf_49_core_clk``, whose
  input wire from its branch buffer takes 135 ps at SS: the repair rounds
  moved the clock wires, and the port registers went from 36.8 ps after the
  tree to 64.7 ps after global routing.
* A first run of the same database failed gatesim: the result buffer's
  overflow check at the top fired before the first reset in the runs that
  start registers at ones. The check now waits for a reset, and gatesim
  passes (20 of 20, a run of that group alone).

``signoff run signoff/ipe_bank.toml -j 4`` (1,233 s), before its pending
rows were brought up to date::

    SIGNOFF FAIL ipe_bank (not signed off): 23 passed; failed: routing,
    slack, electrical, record; open: lvs

* slack and electrical failed only on their pending rows, under which
  nothing fails now: hold and slew pass, and the rows were removed.
* routing: 12 shorts and 31 rule violations on M3 (18 spacing, 13 shorts),
  signal wires against the M2 to M5 supply vias, most of them west of the
  update column. lvs: 2 shorts at the same spots (3 in r22).
* record: the bench latency is now 20 (the top's result stage register).

A whole run with ``--record`` followed; its verdict is in the README.
