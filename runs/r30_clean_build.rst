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

The clean build runs from an empty build folder, by make at commit
``c05e26f``: ``make -j3 signoff-all SIGNOFF_FLAGS=--record`` for both
revisions. Its partitions' routes were started first (the decoder's at
4 threads in the first start, which the later commits do not touch; the
bank's again at 8). Its state at this record's commit is given in the
README.
