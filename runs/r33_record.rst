r33: the bank with the new spare fit, every level built again (not finished)
===========================================================================

r33 builds both revisions of every level with the named clusters' fit of
``flow/spares.tcl`` (commit ``781fefb``, after release 1.0), signing every
level off with ``--record``. It ran in a fresh clone whose build folder was
empty at the start, as one make command started three times in the same
folder, each time on the next commit::

    make -j3 signoff-all SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5

Each start keeps the stages whose inputs' content has not changed and
builds the rest. Times are the machine's clock on 2026-12-28.

=====  ===========  =====================================================
Part   Commit       What it built and found
=====  ===========  =====================================================
1      ``9f43811``  16:09. Synthesis of every level and of revision B; the
                    bank and the decoder to GDS and sign-off; revision B's
                    bank. The bank's detailed route ended its 40 iterations
                    with one violation, and the bank's run failed
                    ``routing`` on it (27 checks passed); revision B's bank
                    failed the same way. The decoder passed. Stopped at
                    18:13 with the top in its detailed route.
2      ``cf4d27f``  18:13. The bank's last-violation route; the bank, its
                    revision B and the decoder signed off; the top built
                    from its floorplan on (the bank's views changed). The
                    top's last pass on its routed database stopped after
                    eight rounds with violations left (the make failed at
                    19:58).
3      ``ef58915``  20:38. The ECO route's two fixes below; the bank again
                    from its timing ECO, the top from its timing ECO.
                    Stopped at 21:42 in the top's fix (see Part 3).
=====  ===========  =====================================================

The bank
--------

The lane cluster now stands west of the update's ask copy macro: 6.7 um
from its 49 anchors (centre 66.6, 29.9 um) on the final bank of part 2,
against the spares check's 10 um and release 1.0's 10.1 um
(``scripts/check_spares.tcl`` on the final bank, every item passed, spares
965 in 85 clusters, 2.85% of 33,888 cells). At global route the bank read
setup +9.5 ps and hold +11.2 ps, as in r32's trial.

The bank's detailed route ended with one M3 spacing violation between
``net2485``, a branch of the scan enable's buffer tree (its loads are
the SE pins of lane flops), and VSS at (128.2, 7.5 um). The route's last
iterations do not clear it, and the stock flow has no step after them.
Commit ``cf4d27f`` gives the bank a last pass on its routed database
(``flow/ipe_bank/hooks/fix_last.tcl``), run only when the route's report
lists a violation: each signal net that a violation names is routed again
in a session where every other net (33,215) is held as special wiring. The
one net routed with no violation in one round.

Sign-off of part 2 (the runs' own logs, ``--record``):

================  ========  ======  ==========  ======  =====================
Level             Verdict   Checks  Setup (SS)  Hold    Other
                                                (FF)
================  ========  ======  ==========  ======  =====================
ipe_bank          PASS      28      +11.8 ps    +9.6    drop 0.75%, 33,888
                                                        cells, port
                                                        registers 25.0 ps
ipe_decoder       PASS      28      +9.2 ps     +5.9    same files as r32
ipe_bank_revb     PASS      29      +11.8 ps    +9.6    frozen 7/7: 0 cells
                                                        added, removed,
                                                        resized or moved,
                                                        43 nets rerouted
                                                        (goal 82)
================  ========  ======  ==========  ======  =====================

The bank's setup is 6.6 ps less than r32's (+18.4 ps); the spare cells'
new places change the whole placement from there on, and no path of it was
traced.

The top
-------

The top was built again from its floorplan on the bank's new views. At
global route, after its repair rounds, it read setup -13.5 ps at SS (r32:
+18.3 ps) on the path from ``u_bank2/cfg_rdata[18]`` into
``u_register_port.read_data[18]``: the bank's new view gives that output
526.8 ps from its clock pin on this path, and at the smallest load 516.0 ps
against release 1.0's 505.5 ps. After the detailed route (no violation) and
the timing ECO of Vt swaps it read setup +5.9 ps (r32: +11.8 ps) and hold
-15.3 ps at FF (r32: -16.4 ps), and at the end of its fix (the whole route
again, no violation) setup +7.0 ps and hold +10.1 ps, the flow's estimates.

Its last pass (``fix_last.tcl``, 118 nets changed) stopped after eight
rounds of routes of the changed nets, with 12, 13, 6, 3, 4, 5, 4 and 4
violations on them. The last four rounds found the same four items on one
net, ``clknet_4_3_0__08060_``, at the access of a flop's clock pin (258.18,
103.76 um): Metal Spacing and end-of-line keep-out on M2 between the M2
enclosures of a VIA12 and a VIA23, 8 nm apart and joined by the net's own M2
wire. Read on copies of that state:

- The route session's own check of a box round the pin found nothing; the
  check of the spliced and reloaded database found the four items.
- A database finished from the last round, given ``signoff run
  signoff/ipe_top.toml --only routing``: the rules item passed, and the
  opens item failed on one net, ``_00632_`` (``hold4394/A`` does not reach
  ``_09743_/A``). That net had no wire in the last pass's start (its
  database after the edits) and was not among its 118 changed nets, so no
  round routed it. The fix's own output was deleted with the failed stage,
  and the cause was first taken to be the fix's whole route (see part 3).
- Sending back, with a net that repeats a violation of its own, the held
  nets of the cells within 0.5 um of it: the clock net's items went, but the
  rounds then grew (13, 8, 2, 1, 2, 1, 7, 7, 23 and 46 violations in rounds
  9 to 18, with 492 nets to route again), and this was not kept.

Commit ``ef58915`` therefore changes the ECO route in two places. A whole
route's nets left without a wire are listed and go to rounds of changed
nets of their own (on the copy, ``_00632_`` routed with no violation in one
round; part 3 showed that the whole route had not left it, see below). A
violation between shapes of one changed net alone, with nothing
else named, that the round before found the same (type, net and box) is
left to the sign-off checks and no longer sent back, since the same input
gives the same wires (on the copy, the four items were left and the round
ended with no violation). Both fixes reach every level whose ECO stages use
the route: the bank's last pass, the top's fix and last pass, and both
changes of revision B.

Part 3
------

Part 3 started at 20:38. The bank's timing ECO and last pass ran again and
gave the same database as part 2, so its finish, GDS and views were kept
(byte-identical); the sign-off runs of the bank, the decoder and revision
B's bank ran again and passed as in part 2 (28, 28 and 29 checks), and so
did the reset check. The top's timing ECO and fix
ran again: the fix's whole route ended with no violation and listed no net
without a wire, and ``_00632_`` has its wire in that output. So the net
lost its wire in the last pass's edits, not in the whole route. Then the
new list of unrouted nets, written as one empty line, was read as a list
that was not empty, and the fix went on into rounds of changed nets with
no net; the make was stopped at 21:42, before the top's last pass.

The fix after r33 (``scripts/eco_route.sh``) reads an empty list as empty,
and the ECO's edit step (``flow/eco_edit.tcl``) adds to the changed nets
every net with pins to join and no wire after the edits, whatever changed
it. On a copy of part 3's fix output, the edit step with the last pass's
script (extraction and edits only, no route) found one net without a wire
that had not otherwise changed, ``_00632_``, and counted 119 changed nets
against the 118 of part 2. Neither change has been taken through a route.

Not run or not finished in r33: the top's last pass, its last setup pass
and finish, the top's and revision B's top's sign-off runs, flat timing of
either revision, the own checks that read the final databases (scan flush,
layout, spares of every level, spares left), the layer comparison and the
hand-off views. ``runs/signoff.csv``
still holds r31's figures, those of release 1.0: the rows that r33's
``--record`` runs wrote for the bank, the decoder and revision B's bank are
not committed, since the top's have not been written.
