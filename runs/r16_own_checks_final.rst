r16: own checks on the final databases
=======================================

The requirements list targets that the sign-off command does not measure.
Each has a short script, a make target on the final databases and a ``-bad``
target that breaks its input at run time and passes only if the check fails.

=====================  ===============================  ===================================================
Check                  Target                           Bad input
=====================  ===============================  ===================================================
layout targets         ``make check-layout``            east bank column moved so a channel is 20 um wide;
                                                        a bank wire on M6 in the band and on M7
spares                 ``make check-spares``            eight faults planted in the bank (a gate off its
                                                        tie, a tie off VDD, a flop off the tree, a flop
                                                        off its chain, the lane cluster without NAND5 and
                                                        moved, half the grid removed)
scan flush             ``make check-scan-final``        one scan connection of the placed bank broken
                                                        (``make check-scan-bad``)
four-state reset       ``make check-reset-x``           the result skid's valid flop without its reset
                                                        (``make check-reset-x-bad``)
flat timing            ``make flat-timing``             a bank SPEF with 200 nets cut, and the decoder's
                                                        netlist left out
=====================  ===============================  ===================================================

The bad targets of the layout, spare and flat-timing checks were run on the
placed and global-route databases of this build and on a scratch route of the
bank, and each caught its faults (layout: both defects, spares: 8 planted and
8 failed, flat timing: 200 unannotated drivers in each bank copy and the
missing decoder netlist). The scan and reset bad targets were run in r10.

Results on this build
---------------------

Only the decoder has a final database, so only its checks ran there::

    pass  utilization after placement 54.4% (target 54% within 1 point)
    pass  31133 routed signal nets: 872518 shapes with 42265 patches, highest M6, 0 above M6
    pass  SLVT 3585 of 32494 standard cells, 11.0% (at most 28%), LVT 8324, RVT 20585
    pass  spares 957 (870 gates, 87 flops) in 87 clusters, 2.95% of 32494 cells, at least 2%
    pass  spare flops in scan chains (87 flops)
    pass  chain 0, 1042 flops, not inverting      (and chains 1 to 4 alike)
    CHECK PASS

The four-state reset simulation of the RTL passed again. The bank's checks ran
at placement and global route (utilization 52.0%, spares 2.80% at global
route, SLVT 2.9%). The top's layout check ran at placement: outline
422.28 x 211.14 um (2:1), the decoder west of the banks, the banks 2x2, all
six channels 10.80 um, every pin on its edge. Flat timing did not run, since
it needs the top's final netlist and parasitics.

Flat timing holds the scan enable at the scan flops' SE pins in shift mode,
not at the port. With ``scan_en`` at 1 on the port OpenSTA passes no rising
edge through a clock gate, and 44,024 endpoints went untimed in a trial on the
placed netlists.
