r35: every level built again on the register-port change, from an empty build folder
=====================================================================================

r35 builds both revisions of every level from commit ``8d4574c`` (main with
the register-port change of commit ``8b6f20d``: the decoder's HASH staging
register keeps no reset, and ``reg_ack``'s gate is the reg_clk flop
``engine_settled[1]`` alone) in a work clone whose build folder was empty at
the start, and signs the levels off with ``--record``. Times are the
machine's clock on 2026-12-29 and 2026-12-30.

=====  ======================================================================  ============================================
Start  Command                                                                 What it made
=====  ======================================================================  ============================================
21:22  ``make -j3 build/ipe_bank/6_final.gds build/ipe_decoder/6_final.gds     Every stage of both revisions.
       build/ipe_top/6_final.gds revb-bank revb-top``
00:26  ``make build/status/signoff-ipe_bank SIGNOFF_FLAGS=--record             The bank's run, beside the top's stages.
       SIGNOFF_JOBS=5``
00:59  the same for ``signoff-ipe_decoder`` and then ``signoff-ipe_bank_revb``  The decoder's run, then revision B's bank.
03:50  (after the fix below, commit ``af66659``) ``make -j3                   The top's last setup pass and finishing,
       build/ipe_top/6_final.gds revb-top``                                    then revision B's stages (the top's failed).
03:58  ``make signoff-ipe_top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``          The top's run.
04:00  ``make -j2 build/status/flat-timing build/status/check-layout            Flat timing and the own checks.
       build/status/check-spares build/status/check-scan-final``
=====  ======================================================================  ============================================

The partitions
--------------

The bank's RTL did not change, and its sign-off figures are r34's to the
last digit (setup, hold, cells, power, port registers, drop). The
decoder's synthesis gives 27,901 cells against 27,830 in r34, and its
database differs from r34's from there on. Sign-off (``--record``):

================  ========  ======  ==========  ======  ==========================
Level             Verdict   Checks  Setup (SS)  Hold    Other
                                                (FF)
================  ========  ======  ==========  ======  ==========================
ipe_bank          PASS      28      +11.8 ps    +9.6    33,888 cells, 58.6 mW,
                                                        drop 0.75%, port registers
                                                        25.0 ps
ipe_decoder       PASS      28      +6.6 ps     +9.0    33,761 cells, 23.6 mW,
                                                        drop 0.24%, port registers
                                                        49.5 ps at SS, clock-pin
                                                        slew 28.1 ps at TT
ipe_bank_revb     PASS      29      +11.8 ps    +9.6    frozen 7/7: 0 cells added,
                                                        removed, resized or moved,
                                                        43 nets rerouted (goal 82)
================  ========  ======  ==========  ======  ==========================

The decoder's flow figures at global route were +6.4 ps of setup and
+11.7 ps of hold; its detailed route ended with 0 violations. Its worst
setup at SS is the output budget from ``core_rst_n`` to ``cfg_ack``
(+6.6 ps); the worst register-to-register path, from the merge's read
pointer into the lookup's RAM address, has +20.0 ps. Its worst hold at FF
is +9.0 ps. By ``scripts/cell_kinds.tcl`` it holds 20,615 logic cells, 5,123
flops, 1,086 clock-tree cells, 1,762 repeaters, 3,957 hold buffers and 1,218
spares and ties (33,761 placed without taps, against 32,797 in r34: 1,001
more hold buffers). Its bench, gate simulations, coverage (99.6% of lines,
97.6% of branches) and mutants (28 of 30, 19 of 20) passed; the new cases
of the register port run in the top's bench, not the decoder's.

The top
-------

The top's flow figures: global route -8.0 ps of setup and +12.5 ps of hold
after its repair rounds (r34: +1.5 ps); the first detailed route ended with
0 violations; the fix's edits (102 changed nets) and its whole route again
ended with 0 violations and no net unrouted.

The last hold pass (``fix_last.tcl``) then found hold met (+7.8 ps at FF by
the flow's figures, setup -20.7 ps at SS) and changed no net. The ECO route
went on to route an empty list, the router stopped on it ("Guide loading
failed", no guides), and make deleted the stage's output. Commit
``af66659`` makes an ECO whose edits change no net write its edited
database as the output and route nothing. The fix route's output was put
back by hand from the hold pass's edited database (``fix_last/patched.odb``,
written after its edit step changed nothing), the stage's content hash
brought up to date with ``make build/ipe_top/eco.sum`` and the database's
date set after it, so that make took the stage as done; that make also ran
the bank's ECO stage again (its hash holds the same script), whose output
left the bank's final files as they were, and revision B's bank's ECO,
whose DEF and netlist came out byte-identical to those of its sign-off run
(``md5sum``; the SPEF and GDS carry dates). The last setup pass gave 40
cells their SLVT twins (13 endpoints within 12 ps), and the flow read
+36.5 ps of setup at SS and +7.8 ps of hold at FF.

Sign-off of the top (``--record``). The run had not ended when this record
was committed (04:55): every group up to ``lvs`` had reported, and
``gatesim``, ``rtl``, ``drc`` and ``levels`` had not, so it wrote no row to
``runs/signoff.csv``. Setup and hold below are read from its SS and FF
reports (the worst setup path, +34.0 ps, from ``res_ready`` into
``u_result_merge.result_count[30]``), the drop from its IR logs (1.11%):

================  ========  ======  ==========  ======  ==========================
Level             Verdict   Checks  Setup (SS)  Hold    Other
                                                (FF)
================  ========  ======  ==========  ======  ==========================
ipe_top           FAIL      n/a     +34.0 ps    +7.8    ``electrical`` and ``clocks``
                                                        failed; 16,978 cells
================  ========  ======  ==========  ======  ==========================

``electrical`` fails slew at FF (func and shift) on 19 pins, worst
``_12430_/B`` and ``_12424_/B`` at 0.335 ns against 0.32 ns. Both are loads
of ``net2513``, which one BUFx12f placement buffer (``place2519``) drives to
90 loads; the last setup pass had given both NAND2 gates their SLVT twins,
and it checks hold, not slew. ``clocks`` fails the clock-pin slew at TT on
one pin: ``u_reset.decoder_rst_n``'s flop reads 139.8 ps against 60 ps. Its
clock net ``net3365``, driven by a repeater that the repairs put on the
clock (``wire3371``, BUFx16f), also drives ten leaf buffers of the
register tree; the flow's clock-pin slew after global route already read
152.5 ps at its worst corner, and the fix's edits left the flop where it was
("no nearer leaf"). Both are open; neither was traced further in r35.

Revision B's top stopped in its ECO's edit step: "0 read mux inputs on
place2366 that a STATUS read passes to D". ``eco/top_result_wait.tcl``
takes the driver of ``read_data[1]``'s D net as the register read gate; in
r35's top that driver is a BUFx3 placement buffer (``place2366``), so the
script finds no input of the gate that follows a STATUS read. Revision B's
top, its sign-off run, spares left, revision B's flat timing and the layer
comparison were not made.

Flat timing and the own checks
------------------------------

Flat timing over every level's netlist and parasitics (revision A): func
setup +12.6 ps at SS, hold +24.9 ps at SS and +1.4 ps at FF; shift hold
+24.9 ps at SS and +1.4 ps at FF, no untimed endpoint. The own checks
passed: the layout check (utilization after placement: bank 52.5%, decoder
54.6%; channels 10.8 um; SLVT bank 2.4%, decoder 10.3%, top 6.7%), the
spares check (bank 965, 2.85%, the lane cluster 6.7 um from its anchors;
decoder 957, 2.83%; top 427, 2.52%) and the scan flush of the final
netlists (bank 7 chains of 969 to 975 flops, decoder 5 of 1,042, top 1,566,
93 and 1,566).

Cells by kind on the top's final database: 5,513 logic, 3,228 flops, 800
clock-tree cells, 3,461 repeaters, 3,408 hold buffers, 568 spares and ties
(16,978 placed without taps, against 16,408 in r34).

Not run in r35: revision B's top and the checks after it (above), the
release runs and the hand-off views.

The four-state reset simulation (``make check-reset-x``) passed on the new
RTL.
