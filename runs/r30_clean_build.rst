r30: via resistance through the ECO route, keep-outs, a clean build
===================================================================

r30 read why revision B's flat hold missed on r29's databases, tried a route
of revision B's changed nets that sends back fewer held nets, pinned the
thread count of each level, and started one clean build of both revisions
from an empty build folder.

Via resistance lost through the DEF
-----------------------------------

Revision B's flat run of r29 missed hold at FF by 0.6 ps on
``u_bank0/u_result_fifo.res_time[6]`` into the top's
``u_result_merge.g_skid[0].u_skid.stage_data[85]``. The same path timed on
revision A's netlists and parasitics (the flat check's script with a report
of that endpoint added, func at FF) meets hold by 6.1 ps. The capture clock
is the same in both (312.7 and 312.6 ps at the top's register); the launch
clock inside bank 0 is not: of the nine stages of the bank's tree on the
path, eight are 0.3 to 2.2 ps faster in revision B and one 0.7 ps slower,
with the same capacitance on every net, and the launch register's clock pin
is reached at 266.3 ps against 272.9 ps.

Revision B's bank differs from revision A's in 50 rerouted nets, none of
them on the clock. Its database, though, is read back from the spliced DEF
by the ECO route's load step, and a DEF does not carry the layers'
resistance and capacitance that the flow's stages set in the database's
technology from the platform's RC script, the via cuts' among them. The
flow's extraction takes each via's resistance from its cut layer, and a
database read from LEF and DEF has none.

Shown on revision A's bank (r27's final database), extracted once directly
and once after a ``write_def`` and a read back into LEF:

========================================  ==========================
Bank, 33,253 nets                         DEF read back, against direct
========================================  ==========================
Capacitance                               equal on every net
Resistance, mean per net                  174.8 ohm less
``clknet_leaf_64_core_clk_regs``          157.8 ohm against 424.2 ohm
                                          (each via stack to a clock
                                          pin 1.1 ohm against 34.4 ohm)
After the fix (load step sets the         equal on every net, resistance
layers' RC again)                         and capacitance
========================================  ==========================

The sign-off tool sets the cut layers' resistance itself before its
extraction (its parasitics script), so no sign-off figure of r29 is
affected. The flow's own parasitics of every database made by an ECO route
are: r29's top (its last repair pass read it back from its DEF), revision
B's bank and top. From them come the flat timing of r29 (both revisions),
revision B's bank models that revision B's top run reads, and the hand-off
SPEF and Liberty of those levels in r29's manifest. The ECO's edit step now
lists each layer's resistance and capacitance, and the load step sets them
again and fails on an unparsed line or on a V1 cut without resistance
(commit ``387c3fc``).

Keep-outs in the route of changed nets
--------------------------------------

Revision B's top sent back 41 held nets in r29's 15 check rounds, almost all
over corner spacing between a new wire and a held one, which the router
does not see against special wiring; each held net is one more net rerouted,
and the change's goal allows 64. With ``ECO_KEEPOUT_ROUNDS=10`` the check
sends back only the changed net of such a violation in the first ten
rounds, and the next rounds' route gets an obstruction over the violation,
0.03 um wider than its marker on each side. A keep-out that would touch a
pin of the changed net is not made, and the held net is sent back as
before.

The trial ran the top's change with the stage's scripts at 4 threads on
r29's top and r29's revision B bank:

===================================  =====================  =====================
Revision B's top, route of changed   r29 (both nets sent    r30 trial (keep-outs)
nets                                 back)
===================================  =====================  =====================
Check rounds, violations             15: 7, 8, 4, 8, 6, 5,  5: 7, 3, 1, 1, 0
                                     4, 7, 5, 5, 7, 7, 9,
                                     4, 0
Keep-outs made                       none                   6 (3, 2, 0, 1)
Held nets sent back                  41                     4
Nets routed                          74                     36
===================================  =====================  =====================

The trial's database was not signed off (it stands on r29's top, whose
technology had lost its via resistance). The top's revision B stage now
runs with keep-outs (commit ``7445678``), and the pending row on its goal
was taken out; the clean build's run decides it.

Thread counts
-------------

The logs of the closing runs give each level's route a different count:
the bank's detailed route ran at 8 threads, the decoder's at 4 and the
top's stages at 10 (r27), the top's timing-ECO stage and revision B's ECO
stages at 4 (r29). The clean build was first started at 4 threads for every
level; since the detailed route depends on the count, the bank's route was
stopped after an hour. Up to global routing the bank's and the decoder's
files of that start were byte-identical to r27's (``1_synth.v`` to
``5_1_grt.odb``). The Makefile now sets each level's count (commit
``c05e26f``), and a ``THREADS`` on the command line overrides them all.

Clean build
-----------

The clean build ran by make in a clone of the project with an empty build
folder. It was started at ``e63ea7b`` at 4 threads for every level; the
checkout then moved to ``387c3fc``, ``7445678`` and ``0548d19`` while the
partitions were still in their routes (those commits touch the ECO route's
scripts, revision B's make rules and the pending list, which no partition
stage reads), the bank's route at 4 threads was stopped, the decoder's was
left to end (its count, 4, is the pinned one), and with the thread counts
pinned (``c05e26f``) make built the bank at 8 threads and finished the
decoder. ``make -j3 signoff-all SIGNOFF_FLAGS=--record`` then ran at
``b6def47`` (which adds only the one-make ``signoff-all`` of ``35f3505`` and
documents) from the partitions' views to the end of both revisions. Every
stage's hash was taken from the files of that commit.

The partitions came out byte-identical to r27's: every file of the bank and
the decoder from ``1_synth.v`` to ``6_final.odb``, the netlists, LEF and
Liberty. The top's synthesis, floorplan, placement and tree stage
(``4_1_tree.odb``) are identical to r27's too; its tree-repair stage is not:
the detailed placement mirrored 4,892 cells against r27's 4,893, at the same
10 threads, and from there the top differs from r27's and r29's.

Its top came out with r29's figures all the same (setup, hold, port
registers, wire length to the micron): the top's fix moved the same 34
port registers, removed 4 buffers, added 114 hold buffers on 334 changed
nets, and its last pass added hold buffers on 38 changed nets routed in
three rounds (4, 3 and 0 violations), as in r29.

=========================  ===========  ===========  ===========  ===========  ===========
r30, whole sign-off runs   Bank         Decoder      Top          Bank, B      Top, B
=========================  ===========  ===========  ===========  ===========  ===========
Verdict (--record)         PASS, 28     PASS, 28     PASS, 29     PASS, 29     PASS, 30
Setup at SS                +18.4 ps     +9.2 ps      +8.0 ps      +17.6 ps     +7.4 ps
Hold at FF                 +9.0 ps      +5.9 ps      +5.3 ps      +9.0 ps      +5.2 ps
Static drop                0.75%        0.24%        1.11%        0.75%        1.11%
Port registers at SS       26.9 ps      48.1 ps      33.3 ps      27.5 ps      33.3 ps
Clock-pin slew at TT       24.6 ps      33.3 ps      36.5 ps      24.6 ps      36.5 ps
Power                      58.6 mW      23.6 mW      262.0 mW     58.6 mW      262.0 mW
Frozen: added, removed,    n/a          n/a          n/a          0, 0, 0, 0   0, 0, 0, 0
resized, moved
Nets rerouted (goal)       n/a          n/a          n/a          50 (82)      36 (64)
Verdict (--release)        PASS, 29     PASS, 29     not run      PASS, 30     not run
=========================  ===========  ===========  ===========  ===========  ===========

The release runs (``signoff run NAME.toml --release -j 3 --out
build/release/NAME``) compare every figure with ``runs/signoff.csv`` and
allow nothing open. The top's two were not started: see flat timing below.

Own checks of revision A (``make signoff``): the four-state reset
simulation, the scan flush of every chain of the final netlists (bank 7
chains of 969 to 975 flops, decoder 5 of 1,042, top 1,566, 93 on
``reg_clk`` and 1,566) and the layout check pass. The spares check fails on
one line, the bank's lane cluster at 10.1 um from its anchors (as in r27);
the top's 424 spare gates now keep their dont_touch (the line that failed
in r29 passes).

Flat timing
~~~~~~~~~~~

=============  =============  ==========================  ==============
Flat, r30      Setup at SS    Hold at SS / FF             Endpoints under
=============  =============  ==========================  ==============
Revision A     +11.2 ps       +8.4 / -9.2 ps (TNS         49 at FF
                              -203.2 ps)
Revision B     +11.2 ps         +8.4 / -9.2 ps (TNS
                              -203.8 ps)                      not listed
=============  =============  ==========================  ==============

Revision A's flat run misses hold at FF on 49 endpoints (a run of the flat
check's script that lists every endpoint under 0 ps): 47 are the
distributor's ``bank_ent_price``, ``bank_ent_qty``, ``bank_ent_index`` and
``bank_ent_action`` registers, fed from the decoder's outputs, the worst
``u_decoder/u_lookup.head[56]`` into ``bank_ent_price[29]`` at -9.2 ps
through seven hold buffers, and 2 are the first skid buffer fed from bank 0.
The top's own sign-off run meets hold at +5.3 ps on the same databases, with
the decoder and the banks seen through their Liberty models; r29's flat run
read +0.6 ps only because the top's own parasitics lacked via resistance.
In the flat run the distributor's register takes its clock at 396.4 ps at
FF, and the decoder's launch register at 261.4 ps. Where the 14.5 ps between
the top's run and the flat run comes from was not found in r30; the partition
model's clock-to-output arcs, written at one corner with the constraints'
derates, are the first place to look. The top's hold repair meets its own
timing only, so it did not see these paths.

Revision B's flat run reads the same worst path and nearly the same total
(-203.8 ps). Its r29 miss on bank 0 into the first skid buffer (-0.6 ps)
was the bank's lost via resistance; with it kept, revision B's bank times
as revision A's, and those paths fall under the common miss above.

The comparison of layers passes at every level (no change below M1; 11
layers from M1 up differ in the bank, 13 at the top, none in the decoder),
and spares-left passes (bank 957, 2.82%; decoder 957, 2.92%; top 413,
2.60%). Hand-off views were not built from r30.

The build's last line::

    make signoff-all failed: check-spares flat-timing flat-timing-revb

Every sign-off run of both revisions exited 0 (SIGNOFF PASS), and so did the
reset simulation, the scan flush, the layout check, spares-left and the layer
comparison.
