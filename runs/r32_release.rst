r32: release 1.0, one make of one commit from an empty build folder
===================================================================

r32 built both revisions of every level from commit ``8adb7c6`` in a fresh
clone of the project whose build folder was empty, and signed every level
off with the release bars, in one make::

    make -j3 signoff-all SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5

Each level's whole ``signoff run`` in this make was its release run
(``signoff run signoff/NAME.toml -j 5 --release``), which allows nothing
open and compares the run's main figures with ``runs/signoff.csv`` (r31's
``--record`` runs) within 2%. No file of the checkout was written by the
runs; ``make compare-layers`` rewrote the three layer tables with the new
GDS checksums (committed after the run), and ``make handoff RUN=r32`` the
hand-off manifest.

Times (the machine's clock, 2026-12-28): make started 11:00; the bank's GDS
12:34, the decoder's 12:58, revision B's bank 12:50; the top's GDS 14:13,
revision B's top 14:25; the last sign-off run (revision B's top) ended
15:18, and the make at about 15:20. Each top's run took about 53 minutes
at 5 cores, its DRC deck on 190 windows ending last.

The same files as r31
---------------------

Every stage's output that was compared came out byte-identical to r31's
(``cmp`` against r31's build folder): the synthesised netlists of every
level and of revision B, the bank's and the decoder's databases from the
floorplan to global routing, and the final databases ``6_final.odb`` of the
bank, the decoder, the top, revision B's bank and revision B's top, and the
top's last setup stage ``5_3_setup.odb``. The GDS files differ only in the
date that each stream writes into its header. r31 had not been one make of
one commit (its top was rebuilt by make on r30's partitions, and its runs
were started one by one); r32 shows that the committed flow at the pinned
thread counts makes those files again from nothing.

Verdicts
--------

==================  ==========  =======  ==========  ======  ======  ===========  =======
Level               Verdict     Checks   Setup (SS)  Hold    Record  Frozen       Levels
                    (release)   passed               (FF)
==================  ==========  =======  ==========  ======  ======  ===========  =======
ipe_bank            PASS        29       +18.4 ps    +9.0    21/21   n/a          n/a
ipe_decoder         PASS        29       +9.2 ps     +5.9    21/21   n/a          n/a
ipe_top             PASS        30       +18.1 ps    +5.0    22/22   n/a          2/2
ipe_bank_revb       PASS        30       +17.6 ps    +9.0    21/21   7/7          n/a
ipe_top_revb        PASS        31       +18.2 ps    +5.0    22/22   7/7          2/2
==================  ==========  =======  ==========  ======  ======  ===========  =======

Not applicable at every level: ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no rebuilt view is listed), ``faults`` (no fault is listed);
``frozen`` at revision A's levels, ``levels`` at the partitions.

Other figures of the release runs, equal to r31's: static drop bank 0.75%,
decoder 0.24%, top 1.11% (both revisions); power 58.6 mW, 23.6 mW and
262.0 mW; placed cells 33,925, 32,797 and 16,304; port registers 26.9 ps
(bank), 48.1 ps (decoder), 36.2 ps (top), 27.5 ps and 35.3 ps in revision
B; clock-pin slew at TT 24.6, 33.3 and 36.3 ps; revision B's frozen check
0 cells added, removed, resized or moved at both levels, 50 nets rerouted
in the bank (goal 82) and 37 at the top (goal 64).

Own checks and flat timing
--------------------------

From the same make (logs in the build folder's ``status``):

===================  ======  ==================================================
Check                Result  Figures
===================  ======  ==================================================
check-reset-x        pass    no control output unknown after reset
check-scan-final     pass    bank 7 chains of 969 to 975 flops, decoder 5 of
                             1,042, top 1,566, 93 (``reg_clk``) and 1,566
check-layout         pass    utilization, pins by edge, band, layers, Vt mix
check-spares         FAIL    one line: the bank's lane cluster centre 10.1 um
                             from its 49 anchors, at most 10 um
flat-timing          pass    func SS setup +11.3, hold +15.2; FF hold +5.0;
                             shift FF hold +5.0 ps
flat-timing-revb     pass    func SS setup +11.3, hold +15.2; FF hold +5.0 ps
spares-left          pass    bank 957 (2.82%), decoder 957 (2.92%), top 413
                             (2.53%)
compare-layers       pass    nothing below M1 differs; bank 11 layers from M1
                             up, top 13, decoder none
===================  ======  ==================================================

``make signoff-all`` therefore ended with ``failed: check-spares``; every
sign-off run passed.

The bank's spare cluster
------------------------

Read on the final bank (a query of the anchor registers and the macros on
its ``6_final.odb``, the same file in r31 and r32): the lane cluster's 49 anchors (the quantity fields of the
two source records and ``result_publish``) spread from x 35.9 to 92.2 um and
y 16.9 to 42.8 um, and their centre (73.2, 29.5) lies on the update's ask
copy macro (69.4 to 77.8 by 3.0 to 36.6 um). The placement of the named
clusters (``spare_fit``) fills rows outward from the centre's y and widens
its window only along the rows, so the cluster went to the first free rows
above the macro: 10.7 um from the anchors at insertion, 10.0 um after the
cluster was placed again on the timing-driven placement, and 10.1 um at the
end, after repair and detailed placement moved the anchors.

A trial at placement, in a separate clone on r32's floorplan (not in
release 1.0): the window's centre tried on rings round
the anchors' centre, every micron out to 12 um in 16 directions, and the
plan whose cells lie nearest the anchors' centre on average kept. With the
window free to widen the chosen plan straddled the macro in one row, cells
from x 63.5 to 82.9 um, and its centre fell on the macro (3.1 um): that
plan only moves the check's centre, and was rejected. With the window
widened at most once, the cluster stands west of the macro, x 66.1 to 67.5
um and y 27.7 to 39.0 um, 6.8 um from the anchors at placement. The same
trial taken through the tree and global routing (the flow's stages at 8
threads) left it 6.6 um from its anchors:

=======================  ================  ================
Bank at global route     r32 (release)     Trial
=======================  ================  ================
Cluster from anchors     10.1 um (final)   6.6 um
Setup at SS              +29.2 ps          +9.5 ps
Hold at FF               +9.3 ps           +11.2 ps
Overflow                 0                 0
Wire length              300,597 um        300,505 um
Clock-pin slew           54.0 ps           54.0 ps
=======================  ================  ================

The 19.7 ps of setup lost at global route is not traced: moving 41 spare
cells changes the whole global placement, and the release bank's own
setup went from +29.2 ps here to +18.4 ps at sign-off. The fit was
committed after release 1.0 (``flow/spares.tcl``, the named clusters'
placement after the timing-driven placement); it moves spare cells of the
base layers, so it needs a new build of every level and both revisions,
which has not been made.

Hand-off
--------

``make -j4 handoff RUN=r32`` built the views of the five sets from r32's
files (manifest in ``runs/handoff_manifest.rst``).
