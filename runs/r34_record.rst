r34: every level built and signed off from an empty build folder
================================================================

r34 builds both revisions of every level from commit ``fe0460c`` (main
after release 1.0: the bank's spare-cluster fit, the bank's last-violation
route and the ECO route's fixes of r33) in a fresh clone whose build folder
was empty at the start, and signs every level off. It is one make command
started twice in the same folder on the same commit. Times are the
machine's clock on 2026-12-28 and 2026-12-29.

=====  ==============================================================  ===========================================
Start  Command                                                         What it made
=====  ==============================================================  ===========================================
1      ``make -j3 signoff-all SIGNOFF_FLAGS="--record --release"      22:25 to 01:28. Every stage of both revisions,
       SIGNOFF_JOBS=5``                                                the own checks (all passed) and the layer
                                                                       comparison. Each ``signoff run`` stopped at once:
                                                                       the command takes ``--record`` and ``--release``
                                                                       only in runs of their own ("CI and releases
                                                                       compare figures with the record").
2      ``make -j3 signoff-all SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``  01:29 to 02:43. No stage was out of date, so it
                                                                       made only the runs and checks: every level's
                                                                       ``signoff run`` with ``--record`` (they wrote
                                                                       ``runs/signoff.csv``), flat timing and the own
                                                                       checks again.
=====  ==============================================================  ===========================================

The second start ended with ``make signoff-all failed: signoff-ipe_top_revb``:
every run and check passed but revision B's top (see below).

The partitions: the same files as r33
-------------------------------------

The bank's and the decoder's databases came out byte-identical to r33's
(``md5sum`` of ``5_1_grt.odb`` and ``6_final.odb``, and of the bank's LEF
and slow Liberty view): the bank's route again ended with one violation and
its last-violation route cleared it in one round; revision B's bank routed
its change in 2 rounds. Sign-off (second start, ``--record``):

================  ========  ======  ==========  ======  ==========================
Level             Verdict   Checks  Setup (SS)  Hold    Other
                                                (FF)
================  ========  ======  ==========  ======  ==========================
ipe_bank          PASS      28      +11.8 ps    +9.6    33,888 cells, cell area
                                                        5,039 um2, 58.6 mW
ipe_decoder       PASS      28      +9.2 ps     +5.9    32,797 cells, 23.6 mW
ipe_bank_revb     PASS      29      +11.8 ps    +9.6    frozen 7/7: 0 cells added,
                                                        removed, resized or moved,
                                                        43 nets rerouted (goal 82)
================  ========  ======  ==========  ======  ==========================

The bank's setup (+11.8 ps against release 1.0's +18.4 ps) was traced in
the two sign-off runs' SS reports: the worst path is of the same kind in
both, from the dispatch's ``u_dispatch.queue_head[0]`` through two
placement buffers and the select logic into lane 0's read registers
(``read_time[9]`` here, ``read_record[20]`` in release 1.0). The second
buffer, ``place2320`` (BUFx3, 39 loads), is LVT here and SLVT in release
1.0, and takes 134.2 ps against 102.2; the repairs chose it on a placement
that the new spare cluster had moved. Neither bank's timing ECO swapped a
cell.

The top: not the same as r33
----------------------------

The top's synthesised netlist, floorplan, placement and clock tree
(``4_1_tree.odb``) are byte-identical to r33's; the database after the tree's
repair (``4_cts.odb``) is not. Its log differs from r33's in two lines: the
detailed placement mirrored 4,736 cells against 4,735, and the wire length
after it is 0.3 um longer. Nothing else in that stage's inputs differed, so
that step does not repeat exactly at the pinned thread count. From there on
the top differs from r33's:

==========================  ====================  ====================
Stage (the flow's figures)  r34                   r33
==========================  ====================  ====================
global route                +1.5 ps / +3.6 ps     -13.5 ps / +12.4 ps
timing ECO (Vt swaps)       131 swaps             70 swaps
fix: changed nets           332, whole route 0    150, whole route 0
                            violations, 0 nets    violations, 0 nets
                            unrouted              unrouted
last pass (``fix_last``)    18 nets, 2 rounds,    118 nets, stopped
                            0 violations left     after 8 rounds
last setup pass             -1.6 ps, then 9       n/a
                            SLVT swaps: +27.7 ps
==========================  ====================  ====================

Setup at SS / hold at FF. The fix's edit step reported no net without a
wire that it had not otherwise changed. r33's state also went through the
new ECO route, on a copy in a separate folder (its fix output and the last
pass's script at ``fe0460c``): 119 changed nets, ``_00632_`` among them,
and seven rounds with 12, 13, 6, 3, 4, 5 and 0 violations on the changed
nets; the last round left the four repeated same-net items of
``clknet_4_3_0__08060_`` to sign-off. That database was not taken further.

Revision B's top routed its change (31 changed nets) in 4 rounds.

Sign-off of the top (second start, ``--record``):

================  ========  ======  ==========  ======  ==========================
Level             Verdict   Checks  Setup (SS)  Hold    Other
                                                (FF)
================  ========  ======  ==========  ======  ==========================
ipe_top           PASS      29      +27.7 ps    +5.6    16,408 cells, 262.0 mW,
                                                        drop 1.11%, port registers
                                                        38.3 ps, clock-pin slew
                                                        44.3 ps at TT
ipe_top_revb      FAIL      29      +27.2 ps    +5.5    frozen 7/7: 0 cells added,
                                                        removed, resized or moved,
                                                        37 nets rerouted (goal 64);
                                                        ``electrical`` failed
================  ========  ======  ==========  ======  ==========================

The top's worst setup path at SS runs from ``u_bank2`` (its ``cfg_rdata``)
into ``u_register_port.read_data[22]``, the path that r33's global route had
missed by 13.5 ps; its worst hold path at FF is inside the result merge's
skid buffer (``g_skid[1]``, ``stage_data[41]`` to ``entry[320]``).

Revision B's top fails ``electrical`` on one pin: ``spare_status_8/A1``
reads 0.449 ns of slew at SS (0.384 at TT, 0.355 at FF) against 0.32 ns.
The change's edit log gives the cause: the wire from the wait flop's output
(``spare_result_9``, in the result cluster) to that gate in the status
cluster is 185.2 um, and one spare buffer, ``spare_result_8`` (BUFx2)
beside the flop, drives all of it. In release 1.0 (r32) the same connection
was 164.6 um, went to ``spare_status_9`` and passed. The script's rule gave
one buffer to any wire over 60 um, whatever its length. Since r34 it cuts a
wire longer than 120 um into equal parts, each driven by the free spare
buffer nearest the part's start on the straight line to the load (here
``spare_result_8`` and ``spare_grid6_5`` in the channel between the bank
rows, parts of about 79 and 107 um).

With that change (commit ``ea53620``), ``make revb-top`` in the same folder
built revision B's top again (its ECO, views and GDS; nothing else was out
of date): 33 changed nets, routed in 4 rounds (19, 4, 2 and 0 violations on
the changed nets). Its sign-off run (``signoff run
signoff/ipe_top_revb.toml -j 10 --record``, by hand, the make's command at
10 cores) passed: SIGNOFF PASS, 30 checks, setup +27.3 ps at SS, hold
+5.5 ps at FF, frozen 7/7 (0 cells added, removed, resized or moved, 39 nets
rerouted against the goal of 64); ``electrical`` passed every item, its
worst slew a pin of revision A's (``wire6356/A``, 0.291 ns at SS). Spares
left, the layer comparison and revision B's flat timing were made again
(``make spares-left compare-layers flat-timing-revb``) and passed: top
spares left 412 (2.51%), nothing differs below M1, func hold +5.0 ps at FF
and shift +5.5 ps.

Flat timing and the own checks
------------------------------

Flat timing over every level's netlist and parasitics (first start; the
second made the same): func setup +11.2 ps at SS, hold +15.2 ps at SS and
+3.8 ps at FF; shift hold +15.2 ps at SS and +5.6 ps at FF, no untimed
endpoint; revision B's flat timing passed too (it does not check slew). The own checks passed:
the reset simulation, the scan flush of the final netlists, the layout
check, and the spares check at every level, the bank's lane cluster 6.7 um
from its 49 anchors (centre 66.6, 29.9 um; at most 10 um), so no item of it
fails on main; spares left after revision B and the layer comparison
passed. ``make compare-layers`` wrote the three layer tables again with the
new GDS checksums.

Cells by kind on the final databases (``scripts/cell_kinds.tcl``): bank
33,888 placed without taps (hold buffers 3,622, repeaters 1,514), decoder
32,797 (as r27), top 16,408 (hold buffers 3,475, clock tree 809).

The top's port registers lie 38.3 ps from the mean (sign-off's figure),
against 36.2 ps in r31 and r32; its pending row carries the new figure.

Not run in r34: the release runs (their bars compare each run's figures
with ``runs/signoff.csv``, which these runs wrote, so they come after this
record is committed) and the hand-off views. Release 1.0 (r32) stays the
released design until then. One early run of the top's sign-off was made
by hand in a separate folder during the first start, without ``--record``;
its figures equal those above.
