r40: r39's clean build finished, and trials of a fix for the long clock wires
==============================================================================

r40 finishes r39's build of commit ``a28f01a`` on the project's build
machine, to see whether a clean build here parts from r38 anywhere, and
tries, in second checkouts, repairs of the clock gates' long tree wires on
the top's routed database. Times are the machine's clock on 2027-01-02.

=====  ======================================================================  ============================================
Start  Command                                                                 What it made
=====  ======================================================================  ============================================
03:42  ``make -j3 build/ipe_top/6_final.gds`` in the r39 build folder          The top's timing ECO and fix; its make was
                                                                               stopped in the fix's route and the rest of
                                                                               the recipe and stages run by hand (below)
03:50  probes of the long clock nets on the timing ECO's database              Slews and arrivals with repeaters
04:04  the top from its timing ECO in a second checkout (trial A)              Repeaters on long clock nets, 8 threads
04:10  ``flow/cts_repair.tcl`` three times at 10 threads on r39's tree         The tree's repair, for repeatability
04:31  ``make signoff-ipe_bank``, ``make signoff-ipe_decoder`` (``--record``)  The partitions' runs, trial A's folder
05:37  the top from its timing ECO in a third checkout (trial B)               Repeaters at both ends of a macro crossing
05:58  ``signoff run signoff/ipe_top.toml --only routing,record``              The routing check of r39's final top
06:47  the top's last clock pass in a fourth checkout (trial C)                SLVT clock buffers for late port registers
09:55  ``signoff run ... --only slack,clocks,electrical,record``               r39's final top, the top's open items,
                                                                               before and after the pending rows' update
=====  ======================================================================  ============================================

A clean build here repeats r38 to the end
-----------------------------------------

r39's make was stopped by the end of its session in the fix's whole route,
and the next make took the timing ECO's output, which the fix's route had
not yet replaced, for the stage's finished database and went on to the last
setup pass. That make was stopped at once and the database deleted. The
flow now writes the stage's database under another name and moves it into
place only after its last step (``Makefile``, commit ``fe421df``).

From there every stage of the top read r38's figures:

=============================  ==================  ==================
Stage (the flow's figures)     r38                 r39, finished here
=============================  ==================  ==================
fix, whole route (extracted)   -29.3 / -1.4 ps     -29.3 / -1.4 ps
last hold pass                 3 rounds, +5.5 ps   3 rounds, +5.5 ps
last setup pass                no swap             no swap
last clock pass: violations    25 10 8 6 3 9 3 0   25 10 8 6 3 9 3 0
by round
finishing: setup / hold        +23.1 / +3.1 ps     +23.1 / +3.1 ps
finishing: port registers      96.4 ps (SS)        96.4 ps (SS)
finishing: clock-pin slew      52.0 ps             52.0 ps
sign-off wire length           318,817 um          3.1882e+05 um
=============================  ==================  ==================

The sign-off run's routing check of r39's final top passed (6 items), and
its record item read 3.1882e+05 um of wire, r38's figure. The tree's repair
(``flow/cts_repair.tcl``, whose detailed placement mirrored one cell more
in r34 than in r33) was run three times at 10 threads on r39's tree: each
run mirrored 4,656 cells and wrote a database byte-identical to r39's. So a
clean build of one commit on this kind of machine gives the same top as
r38, and the build reported from two other machines (309,860 um of wire,
-65.2 ps of setup) parts from it for a cause outside the flow's files. The
tool versions here are OpenROAD 26Q2, Yosys 0.69+post, OpenSTA 3.1.0 and
signoff 1.6d, on 15 cores of an Intel Xeon at 2.0 GHz with no GPU.

The sign-off run of 09:55 on r39's final top (slack, clocks, electrical and
record groups only, 12 jobs) read r38's figures: setup +23.1 ps and hold
+3.1 ps (0.023054 and 0.003055 ns), 12 pins over the slew limit at SS
(worst ``g_skid[0].u_skid.entry[0]/D`` at 430.4 ps, ``clkbuf_2_3_0__08029_/A``
at 379.6 ps) and ``access_wdata[18]`` 96.4 ps from the mean at SS, 91.8 ps
at TT and 90.1 ps at FF. The pending rows of setup, clock-pin slew and the
record, written in r39 for the other machines' build, then failed as rows
under which nothing fails, since this build passes those items; they are
removed, and the rows of the slew and port-skew items stay with these
figures.

::

  OPEN  electrical   7 of 13 items passed, 90 s
  FAIL  slack        36 of 37 items passed, 90 s
          fail pending/setup/*: nothing fails under the pending row ipe_top:slack:setup/*: remove the row
  FAIL  clocks       13 of 17 items passed, 228 s
          fail pending/slew/*: nothing fails under the pending row ipe_top:clocks:slew/*: remove the row
  FAIL  record       4 of 5 items passed, 0 s
          fail pending/*: nothing fails under the pending row ipe_top:record:*: remove the row

With the three rows removed, the same groups read again (``--out`` of its
own, 09:58)::

  PASS  slack        36 of 36 items passed, 88 s
  OPEN  electrical   7 of 13 items passed, 88 s
  OPEN  clocks       13 of 16 items passed, 231 s
  PASS  record       4 of 4 items passed, 0 s

Trial A: repeaters on the long clock nets in the fix
----------------------------------------------------

On the timing ECO's extracted wires the longest clock nets of the top read
435.4 ps of slew at SS (``clknet_0__08029_``, 150 um from
``clkbuf_0__08029_`` at (174.2, 104.2) um to the register port's read-data
registers on the north edge), 279.4 ps (``clknet_1_0_0_core_clk_regs_rest_1_regs``)
and 264.7 ps (``clknet_0__08012_``), against the Liberty's 320 ps. The fix's
edits took a rule that puts the loads of a clock net lying more than 80 um
from its driver, in clusters of 40 um, behind evenly spaced BUFx12f
repeaters, and merged the wire model's parasitics of the changed nets with
the extracted ones for the rest of the fix (the rule is
``runs/r40_fix_trial.patch``, with the fix at 8 threads). It put 14
repeaters on 7 nets, and the fix's edits read +8.3 ps of setup and +10.1 ps
of hold (the flow: +9.0 / +10.1 ps). A repeater meant for the middle of a
wire that crosses a bank was legalised to one end of it, since no cell can
stand over a bank: after the fix's whole route ``clknet_0__08029_`` still
read 281.1 ps and the first repeater's net 270.7 ps. The last hold pass
split three nets at the slew limit, one of them the single-load net of
r38's worst data pin (``net6121``, 97.5 um, a repeater halfway), in 6
rounds. Its last setup pass left the result merge's ``result_sequence``
leaf of gate ``_08016_`` at +56.4 ps from the mean at SS and
``access_wdata[18]`` at +55.3 ps, over the sign-off bar of 53.3 ps. Its
last clock pass (the flow's own) did not converge: 85 violations on its
changed nets in the 22nd of 24 rounds, after 4 in the 12th. It was stopped.

Trial B: repeaters at both ends of a macro crossing
---------------------------------------------------

Where both L-shaped paths from the driver to a cluster cross a macro, a
third checkout put one repeater beside the driver and one at the cluster,
so that the crossing is a single-load net. After the fix's whole route that
net still read 274.1 ps over 152 um (``clkbuf_0__08029__reach2_1``), the
port registers lay up to 78.5 ps from the mean at SS, and setup read
-24.4 ps and hold -31.0 ps at FF before the last hold pass. It was stopped.

Trial C: SLVT clock buffers for late port registers
---------------------------------------------------

On trial A's last setup pass, a fourth checkout ran a last clock pass that
also gives the SLVT twin, of the same layout, to each buffer between a port
register more than 35 ps after the mean and its gate whose registers all
arrive after the mean. It swapped four buffers (``clkbuf_4_9__f__08016_``,
``clkbuf_2_2_0__08016__reach1_1``, ``clkbuf_2_2_0__08012__split2``,
``clkbuf_0__08012__reach1_1``), and its own report read the port registers
within 44.9 ps at SS and 43.9 ps at FF and 45.7 ps of clock-pin slew. Its
route of 253 changed nets converged in 7 rounds (60, 32, 24, 12, 12, 7, 0),
but the finishing stage's extraction read -9.2 ps of setup at SS, -7.7 ps
of hold at FF, port registers within 64.4 ps at SS and 70.5 ps of
clock-pin slew, all worse than r38's top. No sign-off run was made on it.

None of the three trials is in the flow; r38's top stays the flow's result.
The partitions' runs made in trial A's folder (``--record``, 3 jobs) gave
SIGNOFF PASS at the bank and the decoder (27 checks each; lock not
applicable there, since that checkout has no locked folder beside it), and
``runs/signoff.csv`` came out unchanged.

Revision B's change script
--------------------------

On the top before its fix, the script's edit step now runs to the end (35
changed nets): the read gate before ``read_data[1]`` is an OAI21
(``_08547_``) that takes the top registers' read mux active low, and the
script now keeps the polarity and merges the flag with an AO22 (commit
``c066a22``). A case sweep of the patched database read the read gate's new
input as the mux input ANDed with the inverse of a STATUS read of the flag,
and D as the flag on a STATUS read. Revision B's top was not built, so its
equivalence check, route and run were not made.

Not run in r40
--------------

A whole sign-off run of any top, flat timing and the own checks on r39's
final databases, revision B's top, the layer comparison and the release
runs.
