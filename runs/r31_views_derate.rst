r31: the partitions' views at the top, and a setup pass
=======================================================

r31 found why the top's sign-off run met hold where flat timing did not
(r30), corrected the top's constraints for it, rebuilt the top on r30's
partitions, added a last setup pass to the top, and signed both revisions
off again.

Why the top saw better hold than flat timing
--------------------------------------------

On r30's databases the top's sign-off run read hold at FF at +5.3 ps and
flat timing at -9.2 ps. On the worst flat endpoint the two runs were read
side by side (the sign-off run's script with a report of that endpoint;
the flat check's script with every endpoint within 30 ps listed):

=========================================  ==============  ==============
``u_decoder/u_lookup.head[56]`` to         Top (decoder's  Flat (decoder's
``u_distributor.bank_ent_price[29]``, FF   view)           netlist)
=========================================  ==============  ==============
Clock at the decoder's pin                 124.8 ps        121.5 ps
Pin to ``ent_price[29]`` (arc)             201.3 ps        189.2 ps
Capture clock, hold buffers                the same        the same
Slack                                      +7.2 ps         -9.2 ps
=========================================  ==============  ==============

The decoder's fast view gives the arc from ``core_clk`` to
``ent_price[29]`` one table (206.7 to 312.0 ps over the load), and the
top derates it by the early 0.95. The decoder alone, timed on its own
netlist at FF with the same constraints, reaches the port at 196.0 ps
early and 226.6 ps late (about 216 ps without the derate): the view's table is the
late analysis, so its early arc is about 4% slow, and the rest of the gap
comes from the port's load and the clock pin's arrival. Writing the view
from constraints without ``set_timing_derate`` gave a byte-identical
table, so the writer takes no derate.

With the views as they are, the top's hold repair could not see these
paths. Each top endpoint within 30 ps of hold (4,873 in the top's run,
5,146 in flat timing) was timed in the top's run again with an early
derate of 0.90 and of 0.85 on the partitions' cells, and the derate at
which the top's slack equals flat timing's was interpolated:

=============================  =========  ============================
Endpoints fed from             Endpoints  Derate matching flat timing
=============================  =========  ============================
the decoder (distributor)      73         0.862 to 0.906, median 0.894
a bank (result merge's skids)  10         0.832 to 0.878, median 0.869
no partition arc on the path   the rest   unchanged by the derate
=============================  =========  ============================

The top's constraints of both modes now give the partitions' views an
early derate of 0.87 (decoder) and 0.84 (banks) (commit ``405ba55``).
With these, the top's run on r30's databases read 8.6 ps below to 1.7 ps
above flat timing on every changed endpoint (mean 4.5 ps below). In flat
timing the partitions are netlists, the lib cells are not found and
nothing is set: flat timing of r30 with the new constraints listed the
same endpoints and slacks as before. The late arcs are left as they are,
since the views' late tables already are the late analysis.

The top, rebuilt
----------------

Only the top's stages read its constraints, so make rebuilt the top from
its floorplan on r30's partitions (their files unchanged) at commit
``16687f9``, at the pinned thread counts. The top's hold repairs added
3,214 hold buffers (2,945 after the tree, 90 at global route, 161 in the
fix on the routed database, 18 in its last pass) against r30's 2,847. The
last hold pass left the top at +1.8 ps of setup at SS and +5.0 ps of hold
at FF by the flow's extraction.

Its sign-off run then met setup by 0.2 ps and hold by 5.0 ps (both
modes), and flat timing met hold (+15.2 ps at SS, +5.0 ps at FF, both
modes) but missed setup at SS by 6.2 ps (TNS -22.9 ps) on ``res_ready``
into ``u_result_merge.result_time[49]`` and 11 more result registers.
Flat timing counts the port budgets from the register nearest the mean
clock arrival of the whole engine (``u_decoder/u_merge.slot[3][94]``),
and the top's run from the top's own; the path carries three hold buffers
(117 ps at SS) while its hold at FF keeps 22.8 ps.

A last setup pass
-----------------

Three forms were tried on this database, in a scratch folder:

==================================================  =========================
Setup pass on the routed top                        Outcome
==================================================  =========================
``repair_timing -setup`` in an ECO session, then    crash: the global
hold, with a route of the changed nets              router's callback on a
                                                    resized cell
the same without Vt swaps; then without buffer      crash in buffer removal;
removal, with the port nets' cells kept             then RSZ-3006 on a
                                                    dont_touch load
SLVT twins on the paths within 12 ps (the timing    19 swaps, setup +18.1 ps,
ECO stage's rule, undone under 5 ps of hold), with  hold +5.0 ps; the route
a route of the 34 nets of the swapped cells         did not converge (8
                                                    rounds, one net's own
                                                    end-of-line spacing on
                                                    M2)
==================================================  =========================

A Vt twin has the same layout, so the pass needs no route. It is now a
stage of the top's own, ``5_3_setup.odb``, between the last hold pass and
the finish (``flow/ipe_top/setup_last.tcl``, commit ``8a464ab``): one
session extracts and chooses, the next applies the swaps to the routed
database. It made the same 19 swaps (12 NAND2x1, the 66-load buffer
``place2528`` and another, the three hold buffers, the input buffer and an
OR2 on ``res_ready``'s paths) and left the flow's figures at +18.1 ps of
setup and +5.0 ps of hold.

The finishing stage reads the database that ``FINISH_FROM`` names, so its
script changed and the partitions' finishing stages ran again: their
databases, netlists and DEF came out byte-identical, their SPEF differs
only in its date line, and their views (LEF, Liberty at three corners)
are byte-identical.

Sign-off
--------

The top's first sign-off run on the finished top with the setup pass
passed 28 checks and failed ``levels``: the partitions' finishing stages
had run again (their script changed), and although their databases were
byte-identical, their GDS were streamed again and carry the stream's date,
so no partition run had judged those bytes. The partitions' runs were made
again (``signoff run --record``, SIGNOFF PASS, the same figures as r30),
then both tops' (``signoff run --record -j 7``), at commit ``d44d610``,
whose flow files are those of ``5b893f4``:

=========================  ===========  ===========  ===========  ===========  ===========
r31, whole sign-off runs   Bank         Decoder      Top          Bank, B      Top, B
=========================  ===========  ===========  ===========  ===========  ===========
Verdict (--record)         PASS, 28     PASS, 28     PASS, 29     PASS, 29     PASS, 30
                                                                  (r30's run)
Setup at SS                +18.4 ps     +9.2 ps      +18.1 ps     +17.6 ps     +18.2 ps
Hold at FF                 +9.0 ps      +5.9 ps      +5.0 ps      +9.0 ps      +5.0 ps
Static drop                0.75%        0.24%        1.11%        0.75%        1.11%
Port registers             26.9 ps      48.1 ps      36.2 ps      27.5 ps      35.3 ps
Clock-pin slew at TT       24.6 ps      33.3 ps      36.3 ps      24.6 ps      36.4 ps
Power                      58.6 mW      23.6 mW      262.0 mW     58.6 mW      262.0 mW
Placed cells               33,925       32,797       16,304       33,925       16,304
Frozen: added, removed,    n/a          n/a          n/a          0, 0, 0, 0   0, 0, 0, 0
resized, moved
Nets rerouted (goal)       n/a          n/a          n/a          50 (82)      37 (64)
Verdict (--release)        not run      not run      not run      not run      not run
=========================  ===========  ===========  ===========  ===========  ===========

Revision B's bank was not built or judged again: its files are r30's, and
its run of the morning of r31 (SIGNOFF PASS, 29 checks) judged them. Revision
B's top was built again on r31's top: the change's route took 3 rounds (19,
3 and 0 violations on the changed nets) and rerouted 37 nets against r30's
36. The top's port registers lie 36.2 ps from the mean against r30's
33.3 ps, with the 367 hold buffers more that the derated views asked for.

No release run was made in r31: the top's runs ended at the hour set for
landing, and a release run of the top takes about as long again.

Flat timing
-----------

``make flat-timing`` and ``make flat-timing-revb`` on r31's final
netlists and parasitics of every level (the partitions' of r30), after the
setup pass:

=============  =============  =====================  ========================
Flat, r31      Setup at SS    Hold at SS / FF        Worst hold path at FF
=============  =============  =====================  ========================
Revision A     +11.3 ps       +15.2 / +5.0 ps        first skid buffer,
                                                     ``stage_data[80]`` into
                                                     ``entry[366]``
Revision B     +11.3 ps       +15.2 / +5.0 ps        the same
=============  =============  =====================  ========================

Shift mode reads the same hold in both revisions. The worst setup path at
SS is now inside the decoder (``g_channel[3].u_channel.message_left[2]``
into a clock gate's enable). The distributor's registers fed from the
decoder, which missed by up to 9.2 ps in r30, read +5.3 ps and more at FF
in the flat run before the setup pass, which read the same worst hold and
-6.2 ps of setup.

Own checks
----------

Own checks on r31's files: the layout check (outlines, pins, grid, Vt mix:
SLVT bank 2.4%, decoder 11.1%, top 13.6% against 28%), the scan flush of
every chain of the final netlists (the top's three chains of 1,566, 93 and
1,566 flops) and the four-state reset simulation pass. The spares check
fails on one line, the bank's lane cluster at 10.1 um from its anchors, as
in r27; the top has 427 spares, 2.62% of its 16,304 cells. After revision B
the spares left are bank 957 (2.82%), decoder 957 (2.92%) and top 413
(2.53%), and the layer comparison finds nothing changed below M1 at any
level (``runs/layers_*.rst``). ``make handoff RUN=r31`` built every view of
both revisions again (``runs/handoff_manifest.rst``): the top's hand-off
SDC first failed its read-back, since ``write_sdc`` named the partitions'
views by the corner's library (``ipe_bank_fast/ipe_bank``); the hand-off
now names the cell in any library (commit ``5b893f4``).
