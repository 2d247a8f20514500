r29: revision A's top signed off, revision B on it
=================================================

r29 built on r27's bank and decoder and on r27's routed top (the top's
stages up to its detailed route are r27's). Make ran the top's timing-ECO
stage again from that route with the fix of commit ``855043d`` at 4 threads,
then the finishing stage, and the top had a whole ``signoff run --record``.
Revision B's bank and top were then made again from the new databases by
``eco/revb.mk``.

The fix, third trial
--------------------

r28's fix left three misses at the top: a capacitance pin after the whole
route, 12 clock pins over 60 ps at TT on the leaf that took 29 moved port
registers, and ``u_distributor.bank_ent_side`` 75.2 ps after the mean, with
no leaf of its clock gate within 40 um nearer. Three changes to the hook
(``flow/ipe_top/hooks/fix_edits.tcl``):

- A net takes moved registers only up to 16 loads, the tree's cluster size.
  The result counter's registers now go to two leaves, 16 and 15 loads.
- A register may also hang on a net higher in its own gate's tree, which
  arrives as its driver's output does. ``bank_ent_side`` hung on a leaf of
  gate ``_14224_`` at +81.0 ps (SS) and now hangs on the tree's first level
  beside it, ``clknet_1_0_0__08066_``, at +20.4 ps. Of 528 candidate nets,
  406 are leaves.
- Slew and capacitance are repaired with 25% margins on the routed wires
  before the whole route (r28: 20% and 10%), since r28's route gave
  ``_09567_``'s wire 26.2 fF where the repair had left it under 20.7 fF.

On r27's top the hook moved 34 port registers, removed 4 buffers left
without load, added 40 buffers on 33 nets and resized 4 cells for slew and
capacitance, resized 13 cells for setup and added 114 hold buffers: 334
changed nets. Its estimate read setup +14.0 ps and hold +10.0 ps. The whole
top was routed again with no violation.

The first finish of that database read setup +8.0 ps and hold -7.7 ps at FF
on one endpoint, ``u_time.time_high[1]`` into
``u_distributor.bank_ent_time[33]``: the fix repairs on the wires of the
route before it, and the whole route moves the clock's wires too. A last
pass, ``flow/ipe_top/hooks/fix_last.tcl``, now repairs what the route left,
on the routed and extracted wires, with the route of the changed nets only:
19 hold buffers, 38 changed nets, three check rounds (4, 3 and 0
violations). The make rule of the timing-ECO stage runs it after the fix.
It was added after make had run the stage's first steps, so it was run by
its recipe's command on that database, and the stage's hash was then set by
make's own rule before make finished the top.

Its first database, read back from the spliced DEF, had no global supply
connections, so the finishing stage's fill and the new buffers stood on no
net: the sign-off grid check found 1,094,334 supply pins on no net. The ECO
stage's load step now adds the global connections and connects them before
it writes the database; the pass was run again and the count is 0.

==============================  ==================  ==================
Top sign-off                    r28                 r29
==============================  ==================  ==================
Verdict                         SIGNOFF FAIL, 26    SIGNOFF PASS, 29
                                passed              passed
Setup at SS                     +15.8 ps            +8.0 ps
Hold at FF                      +0.5 ps             +5.3 ps
Capacitance, slew               1 capacitance pin   none
Port registers at SS            75.2 ps, 1 over     33.3 ps
                                the bar
Clock-pin slew                  61.9 ps at TT       36.5 ps
Static drop                     1.11%               1.11%
Power                           262.0 mW            262.0 mW
Wire length                     284,457 um          284,552 um
==============================  ==================  ==================

The run reads the partitions' verdicts from their r27 runs (levels PASS)
and passes DRC, LVS, routing, grid, IR, equivalence, the bench and the
gate-level simulation on the final netlist, and the mutants. The port
registers at 33.3 ps pass the sign-off bar (53.3 ps) and miss the
specification's 30 ps, which stays a pending row.

Flat timing of the hierarchy (``make flat-timing``, r29's top with r27's
partitions) passes in both modes: func setup +11.5 ps at SS, hold +15.2 ps
at SS and +0.6 ps at FF, from the decoder's ``u_lookup.head[64]`` into the
top's ``u_distributor.bank_ent_price[37]``; shift hold the same.

Revision B on r29's top
-----------------------

Revision B's bank was made again by make from r27's bank (the ECO stage's
load step had changed): its route of the changed nets took the same four
rounds as in r28 (10, 8, 2 and 0 violations), and its whole
``signoff run --record`` read SIGNOFF PASS, 29 checks, with the figures of
r28 (setup +17.6 ps, hold +9.0 ps). It was run three times in r29, on each
rebuild of its database.

Revision B's top takes a spare buffer on each new wire longer than 60 um,
after r28's top read 0.370 ns of slew on the wait flag's unrepeated wires.
Three placements of the two repeaters were tried on r29's top, each as the
ECO stage on the final database:

===================================  ===============================================
Repeaters                            Check rounds of the route of changed nets
===================================  ===============================================
grid spare nearest the wire's        22, 16, 32, 35, 37: diverging, stopped; the
middle                               violations, end-of-line and corner rules
                                     between new and held wires, lay in the channel
                                     between the bank rows (y 100 to 105 um) and in
                                     the vertical channel beside bank 1 (x 232 um)
the same, held wires lengthened      the router left 10 violations and the check
48 nm past their ends in the route   30 in the first round; stopped
(``ECO_HOLD_EXTEND``, not kept)
grid spare nearest the wire's        7, 8, 4, 8, 6, 5, 4, 7, 5, 5, 7, 7, 9, 4, 0:
source end                           converged in 15 rounds (kept; the stage now
                                     allows 24)
===================================  ===============================================

A held net that the check pulls into a round's route may come back with a
violation of its own wiring that the router reports clean: ``_04952_`` read
a spacing and three end-of-line markers on M2 at (232.08, 175.57) um in
every round after it joined, at a via pair whose wiring checks clean in
revision A's database, and read clean only in the last round. The cause was
not found.

The kept stage used 14 spares (12 as in r28, and the buffers
``spare_grid19_5`` and ``spare_grid61_5``, 6.5 and 6.3 um from the wires'
source pins), 74 nets routed in all.

=============================  =====================  =====================
Revision B, r29                Bank                   Top
=============================  =====================  =====================
Nets reconnected               41                     32
Route rounds                   4 (10, 8, 2, 0)        15 (above)
Frozen check: cells added,     0, 0, 0, 0             0, 0, 0, 0
removed, resized, moved
Nets rerouted (goal)           50 (82)                73 (56 in the run;
                                                      64 by the same rule
                                                      with the repeaters)
Spares used, left              8, 957 (2.82%)         14, 413 (2.60%)
Sign-off                       SIGNOFF PASS, 29       SIGNOFF FAIL, 29
                               checks                 passed, goals failed
Setup / hold                   +17.6 / +9.0 ps        +11.6 / +4.2 ps
Static drop                    0.75%                  1.11%
Port registers at SS           27.5 ps                33.2 ps
=============================  =====================  =====================

Revision B's top passes every check but its own goal on rerouted nets: slack
in both modes at every corner, slew and capacitance (the repeaters mend
r28's 9 slew pins), clocks, frozen, routing, DRC, LVS, the bench and the
gate-level simulation of the patched design. The goal's bound counts one
held neighbour for each reconnected net, and the 15 check rounds sent back
41 held nets for 32 reconnected ones. The bound was written for the 28 nets
of the change without repeaters; by the same rule it is now 64, and the
miss stands in the pending list, under which a run of the frozen and goals
groups reads the item open.

=============================  =====================  =====================
Flat timing, r29               setup at SS            hold at SS / FF
=============================  =====================  =====================
Revision A                     +11.5 ps               +15.2 / +0.6 ps
Revision B                     +11.5 ps               +8.7 / -0.6 ps
=============================  =====================  =====================

Revision B's flat run misses hold at FF on two paths from bank 0's
``u_result_fifo.res_time[6]`` and ``[4]`` into the top's
``u_result_merge.g_skid[0].u_skid.stage_data[85]`` and ``[83]`` (-0.6 and
-0.4 ps). Revision A's flat run meets them, and so does revision B's own
top run through the bank's view. The shift mode reads the same.

Own checks and views
--------------------

On revision A's r29 databases the scan flush of every chain and the
four-state reset simulation pass, and the layout check passes at every
level. The spares check fails on two lines: the bank's lane cluster at
10.1 um from its anchors (as in r27), and the top's 424 spare gates without
dont_touch. The top's last ECO read its database back from the spliced DEF,
which carries no dont_touch; the ECO's edit and load steps now keep that
list (commit ``dcd5ca6``), which the top's next build takes. The layer
comparison of the two revisions finds nothing changed below M1 at any
level (13 layers from M1 to M7 differ at the top, 11 in the bank), and the
spares-left check passes at every level. ``make handoff RUN=r29`` rebuilt
the hand-off views that changed, with their manifest.

A clean build of the partitions from an empty build folder of commit
``2cbd469`` was started beside these runs and stopped when the machine ran
out of memory: the kernel killed the bank's detailed route (13 GB) while
the top's sign-off run and flat timing ran.
