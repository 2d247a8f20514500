r28: revision B in spare cells, the ECO route, the top's fix on its routed database
==================================================================================

r28 built on r27's databases. Revision A's bank and decoder are r27's, and so
is revision A's top (its final database was restored byte for byte after the
fix trial below). Revision B's bank and top were made from them by the ECO
stages of ``eco/revb.mk``, each followed by a whole ``signoff run --record``.
The top's fix on its routed database was tried twice and is not in
revision A's top yet.

Route of the changed nets only
------------------------------

A reroute of 21 nets in a fresh session had rerouted the whole bank (r26).
The ECO stage now routes the changed nets in a session of its own, read from
the patched DEF, in which every other routed net is turned into special
wiring with its wires as special boxes. Both routers take special wiring as
fixed metal and route only the changed nets. Their wiring is then spliced
into the patched DEF, which is read back into the final database.

On the bank, with 21 nets picked at random, the splice read back with no net
moved but those (frozen check: 16 nets rerouted, the rest equal). The
sign-off routing check then found 10 corner-spacing violations, each between
a new wire and a held one. The router does not check corner spacing or
end-of-line rules against special wiring. Three other ways of holding the
nets were tried on the same 21 nets:

=========================================  ========================================
Held nets as                               Result
=========================================  ========================================
special wiring, signal                     router clean, 10 corner-spacing
                                           violations at sign-off
special wiring, typed as supply            the same 10
regular nets with their wires as special   123 violations at sign-off (spacing,
boxes, no guides                           end of line, cut shorts): the router
                                           ignored the held wires
regular nets with their wires, wire type   first pass of the whole bank (156
FIXED, no guides                           violations at 30% after 20 minutes),
                                           stopped
=========================================  ========================================

So the stage checks the router's rules around the nets it routed, on the
spliced database (``drt::check_drc``, as the sign-off check runs it), and
routes again every net of a violation that touches a changed net, the held
net it meets too, until none is left. Keep-outs over the violations were
tried first and failed: stacked on one pin, they left the router 81
violations.

Revision B
----------

The bank's change took eight spares of its lane cluster (a NAND4 and four
NAND5 over the QN outputs of ``sum_qty``, a NOR5, an inverter and an AO22 as
the AND into ``result_publish``'s D input), 4 to 19 um from their anchors.
The top's took twelve beside the status and result registers, two of them
flops. Both changes were proved equal to the patched RTL by the sign-off
equivalence check.

=============================  =====================  =====================
                               Bank                   Top
=============================  =====================  =====================
Nets reconnected               41                     28
Route rounds (violations)      4 (10, 8, 2, 0)        7 (15, 21, 6, 2, 3,
                                                      5, 0)
Nets routed in all             54                     48
Frozen check: cells added,     0, 0, 0, 0             0, 0, 0, 0
removed, resized, moved
Nets rerouted (goal)           50 (82)                48 (56)
Spares used, left              8, 957 (2.82%)         12, 415 (2.64%)
Sign-off                       SIGNOFF PASS, 29       SIGNOFF OPEN, 27
                               checks                 passed
Setup / hold                   +17.6 / +9.0 ps        -4.8 / -29.4 ps
Static drop                    0.75%                  1.11%
=============================  =====================  =====================

Revision B's top was made on r27's top, before the fix below, and keeps its
misses: setup -4.8 ps at SS (9 endpoints, ``res_ready`` into the result
registers), hold -29.4 ps at FF (9 endpoints, the skid buffers' scan
inputs) and two port registers past the bar (80.9 ps at SS). Its own change
put 9 pins over the slew limit, worst ``spare_status_9/A1`` at 0.370 ns: the
wires from the wait flop beside the result register and from
``access_wdata[1]`` run up to 160 um to the status cluster with no repeater.
A spare buffer on each would mend them, and is not yet in the script. The
routing, DRC, LVS, equivalence, frozen and goals checks pass.

=============================  =====================  =====================
Flat timing, revision B        setup at SS            hold at SS / FF
=============================  =====================  =====================
func                           +5.5 ps                -9.2 / -22.3 ps
=============================  =====================  =====================

The top's first rounds ran with a fault in the check's parse: it read the
report's escaped bus names as a Tcl list, lost the backslashes, and did not
find held nets such as ``bank_ent_time[48]``, so their violations came back
in the next round (21 after 15). From the third round the names were read
whole. The bank's rounds checked one box about each changed net; the stage
now checks one box about the latest round's nets, because each box cost the
router's whole setup (53 boxes took 8 minutes at the top).

The layer comparison finds no shape changed below M1 at any level (tables
``layers_ipe_bank.rst``, ``layers_ipe_decoder.rst`` and
``layers_ipe_top.rst``), and 11 layers from M1 to M6 changed in the bank, 13
from M1 to M7 at the top.

The top's fix
-------------

The fix hook (``flow/ipe_top/hooks/fix_edits.tcl``) reads the top's routed
database with its extracted wires and moves each port register more than
25 ps from the mean onto a leaf nearer it, repairs slew and capacitance,
setup (sizes only) and hold (10-ps margin), and places new and resized cells
with every other cell locked. On r27's top it changed 299 nets: 33 port
registers moved, 13 cells resized, 115 hold buffers. Its estimate read setup
+14.0 ps and hold +10.0 ps.

The route of changed nets only did not converge on the top. The first
round's router ran 64 passes for 56 minutes and left 6 shorts, where held
M2 wires crossed the pins of new hold buffers, and the check's rounds read
63, 69 and 89 violations. The top may change its base layers in revision A,
so the fix now routes the whole top again (``ECO_ROUTE_ALL``): 24 minutes at
8 threads, with no violation.

That first fix moved registers onto leaves of clock gates. The hook chose
leaves by arrival alone, and ``result_count`` and ``bank_ent_side`` went to
leaves of other gated clocks. Its finishing stage read setup -9.3 ps at SS,
hold -8.4 ps at FF and port registers within 50.8 ps, but its sign-off run
failed the bench on the final netlist (``RESULT_COUNT`` read 720d8838 after
start) and was stopped. The hook now moves a register only to a leaf whose
tree starts from the same gate or port through an even number of
inverters. The second trial of the fix, with that rule, is given under
"The fix's second trial" below.

The buffers that the moves leave with no load are removed (three: a leaf
buffer and two of the port registers' delay buffers). Left in, they stopped
the whole route (DRT-0222).

The fix's second trial
----------------------

With the gating rule, the hook on r27's top moved 33 port registers, each
onto a leaf of its own gate or port, removed the three buffers left without
load, sized 3 cells and added 18 buffers for slew and capacitance, sized 13
cells for setup (12 of them Vt swaps) and added 114 hold buffers, 293 nets
in all. The whole top was then routed again (26 minutes at 7 threads, no
violation) and finished.

==============================  ==================  ==================
Top, finishing stage's timing   r27                 r28 fix
==============================  ==================  ==================
Setup at SS                     -8.2 ps (TNS        +15.8 ps
                                -75.4)
Hold at SS / FF                 -14.6 / -29.3 ps    +8.7 / +0.5 ps
Port registers from the mean,   81.0 / 56.7 ps      75.2 / 50.6 ps
SS / FF
Capacitance or slew misses      4 slew pins         1 pin (_09567_/Y,
                                                    26.8 fF against 23.0)
==============================  ==================  ==================

The port register farthest from the mean, ``u_distributor.bank_ent_side``,
hangs on a leaf of the clock gate ``_08066_``, and no leaf of that gate
within 40 um arrives nearer the mean than 70.7 ps after it, so the rule left
it there.

Revision A's top in r28
-----------------------

The second trial's database was taken into the build as the top's
timing-ECO stage and finished by make, and the top had a whole
``signoff run --record``. It meets setup and hold at every corner in both
modes:

=====================  ==================  ==================
Top sign-off           r27                 r28
=====================  ==================  ==================
Setup at SS            -8.2 ps             +15.8 ps
Hold at SS / TT / FF   -14.6 / -22.7 /     +13.3 / +8.0 /
                       -29.3 ps            +0.5 ps
Slew, capacitance      4 slew pins         1 capacitance pin
Port registers at SS   81.0 ps, 2 over     75.2 ps, 1 over
Clock-pin slew         within 60 ps        61.9 ps at TT, 12
                                           pins over
Static drop            1.11%               1.11%
Placed cells           15,723              15,852
Checks passed          26                  26
=====================  ==================  ==================

The run ended SIGNOFF FAIL. At its start the pending list still held r27's
rows for the top's slack and slew, under which nothing failed any more, and
none for the three new misses: ``_09567_/Y`` at 26.8 fF against 23.04 fF
after the whole route, 12 clock pins over 60 ps at TT on the port-register
leaf ``port_register_clock3267``, which took 29 of the moved registers, and
``u_distributor.bank_ent_side`` still 75.2 ps after the mean. The pending
list was renewed after the run. Flat timing of the hierarchy now meets setup
(+11.3 ps) and misses hold by 5.6 ps at FF, from the decoder's
``u_lookup.head[27]`` into the top's ``u_distributor.bank_ent_price[0]``,
a path that the top's own run times through the decoder's view.

The fix for the next build: a load limit on the leaves that take moved
registers, and a slew and capacitance repair after the whole route. Revision
B's top on the fixed top is not yet built.
