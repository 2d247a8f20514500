r39: a clean build of commit a28f01a on the project's build machine, and a trial of repeaters on the tree's long wires
======================================================================================================================

A build of commit ``a28f01a`` from a clean checkout, reported for two
machines other than the project's build machine, failed the top's sign-off
run on items that r38's run of the same commit had passed or read
otherwise: setup -65.2 ps at SS (17 of 7,587 endpoints; worst
``u_result_merge.g_skid[1].u_skid.stage_valid`` into
``g_skid[1].u_skid.entry[51]``), 11 pins over the 320 ps slew limit at SS
(worst ``clkbuf_2_0_0__08012_/A`` at 628.5 ps), port skew 197.4 ps at SS
(``u_register_port.access_write``), 124.4 ps of clock-pin slew at TT
(``u_register_port.read_data[0]``), and the record (setup -0.065199 ns
against r38's 0.023054 ns, 309,860 um of wire against 318,817 um). r39
builds every level again from an empty build folder on the project's build
machine (a new one of the same kind as r38's), at commit ``a28f01a``, to
find where the two builds part, and tries repeaters on the long wires of
the clock gates' trees. Times are the machine's clock on 2027-01-01 and
2027-01-02.

=====  ======================================================================  ============================================
Start  Command                                                                 What it made
=====  ======================================================================  ============================================
22:05  ``make -j3 bank-abstract decoder-abstract build/ipe_top/6_final.gds``   The partitions' stages and views, then the
                                                                               top's stages in turn (stopped with the
                                                                               session, see below)
01:12  the top's tree and global-route stages in a second checkout, with       A trial of repeaters on the tree's long
       the repeater rule in the tree stage (its first start stopped on a       wires (see below)
       missing reports folder and was made again at 01:30)
=====  ======================================================================  ============================================

This machine took about twice r38's time: the partitions' detailed routes
alone ran from 22:40 to 00:40 (r38 made the partitions' stages and views in
1.5 hours).

The partitions and the top up to its global route
---------------------------------------------------

The partitions' final databases read the same figures as r35, r37 and r38
by the flow's own report (``build/LEVEL/reports/6_final.summary``): the
bank +11.8 ps of setup at SS and +9.6 ps of hold at FF, the decoder +6.6 and
+9.0 ps. Their sign-off runs were not made in r39.

The top repeated r38 at each stage that r39 reached, up to the fix's edits: after the tree stage
+23.6 ps of setup at SS and +13.1 ps of hold at FF, port registers within
49.9 ps of the mean at SS; before the global route's repair -49.2 ps (TNS
-436.5 ps); after the first repair round -443.9 ps, the second -101.9 ps,
and after the rounds -58.7 ps of setup and +6.3 ps of hold, 12 slew or
capacitance violations, as r37 and r38. The detailed route read -145.5 ps
of setup at SS and -22.8 ps of hold at FF (0 violations), the timing ECO
applied 233 swaps, and the fix's edits (``build/ipe_top/fix/edit.log``)
moved 36 port registers, centred ``wire3503`` at (219.8, 191.0) um and
changed 173 nets, reading +9.0 ps of setup and +10.1 ps of hold on
estimated wires: each as r38. The fix's whole route was running when this
record was written. So on this kind of machine the
flow gives the same top from the same commit as far as r39 went, and the build reported from
the other two machines parts from it at a stage that r39 has not reached, or
for a cause outside the flow's files; which of the two is not yet found.
The top's database is already known not to repeat exactly in every build:
from the same placed tree, r34's detailed placement mirrored 4,736 cells
and r33's 4,735 (record r34). The tree stage already holds the long clock
wires of the report: a probe of the tree stage's database
(``build/ipe_top/4_1_tree.odb``, the placement estimate with the clock's
wire on M5) found that
``clknet_0__08029_`` (``clkbuf_0__08029_``, a BUFx12f at (174.2, 104.2) um)
reaches 150.2 um to its farthest load and reads 283.0 ps of slew at SS at
``clkbuf_2_3_0__08029_/A``; ``clknet_0__08012_`` reaches 153.9 um, 177.3 ps;
16 of the 615 clock nets reach more than 60 um from their driver, and 6
read over 100 ps.

A trial of repeaters on the tree's long wires
---------------------------------------------

A second checkout ran the tree and global-route stages with a rule in the
tree stage's hook (after the leaf moves): the loads of a net of a gate's
tree that lie more than 60 um from its driver go, in clusters within 60 um
of the farthest, behind a chain of repeaters (the driver's buffer) from the
driver to the cluster's centre, at most 60 um apart. It put 47 repeaters on
13 nets; the estimate of the tree stage then read at most 77.3 ps of slew on
a clock net (none over 100 ps), where the flow's tree read 283.0 ps.

================================  ===================  ===================
Figure                            flow (r39, as r38)   trial
================================  ===================  ===================
tree stage: setup / hold          +23.6 / +13.1 ps     +15.9 / +12.9 ps
tree stage: registers' mean, SS   469.7 ps             536.7 ps
tree stage: port registers        49.9 ps              82.9 ps
buffers delaying the top's tree   7                    11
global route, before repair       -49.2 ps (TNS        -52.5 ps (TNS
                                  -436.5), hold        -55.0), hold
                                  -29.1 ps (TNS        -25.4 ps (TNS
                                  -4,067.9) at FF      -53.4) at FF
global route, before repair:      61.6 ps              103.8 ps
port registers
global route, first repair round  -443.9 ps            -1,447.3 ps, hold
                                                       -315.3 ps at FF
global route, after the rounds    -58.7 / +6.3 ps      not read (stopped)
================================  ===================  ===================

The repeaters take the slew off the long wires and most of the hold misses
before the repair, but each adds its delay to the far loads that the tree
builder had balanced with the estimate's fast M5 wire: the access registers
behind ``_14134_`` came later still (``access_wdata[17]`` at 668.1 ps
against a mean of 536.7 ps after the tree), the registers' mean rose by
67 ps and the top's tree took four more delay buffers to keep the
partitions' pins on time. After the global route's first repair round
the trial read -1,447.3 ps of setup at SS and -315.3 ps of hold at FF,
against the flow's -443.9 ps and -1.7 ps at the same point. It was stopped
in its second round, to give the cores to the landing checks, so its
figures after the rounds were not read. The rule is not in the flow.

Not run in r39
--------------

The fix's whole route and every stage of the top after it, its sign-off run, flat
timing, the own checks on final databases, revision B's top, the
partitions' sign-off runs, the layer comparison and the release runs: the
fix's whole route was still running when this record was written. A rule for the last hold
pass that puts a repeater halfway along a single-load net near the slew
limit (the two 85 um nets of r38) was written in the trial's checkout and
not run.
