r21: own checks on the final databases of this build
=====================================================

The project's own checks ran on each level's final database of r17 and r20,
each script called directly for its level (``scripts/check_layout.tcl``,
``scripts/check_spares.tcl``, ``scripts/scan_flush.sh`` with ``STAGE=6_final``)
and ``scripts/reset_x_check.sh`` on the RTL. ``make check-layout`` and the
other targets would have rebuilt the top through make, whose stages were run
by hand in this build.

=====================  ===========================  ==========================  ==========================
Check                  ipe_bank                     ipe_decoder                 ipe_top
=====================  ===========================  ==========================  ==========================
utilization            52.5% after placement, pass  54.7% after placement, pass  n/a
pin sides, layers      pass, M6 band 33.5% free     pass, to M6                 pass, to M7
SLVT share             2.4%                         11.0%                       16.7%
spares                 965, 2.85%, pass             957, 2.92%, pass            271, 2.60%, pass
scan flush             7 chains of 969 to 975       5 chains of 1,042           not run
channels, outline      n/a                          n/a                         fail: decoder 0.02 um over
                                                                                the north core edge
=====================  ===========================  ==========================  ==========================

The top's layout check fails on one item::

    FAIL  channel between u_decoder and the north core edge -0.02 um (at most 12.0 um)

The die is exactly the decoder's height plus two margins, and ``place_macro``
moved the decoder 0.02 um up onto the M4 track grid. The same offset cuts
the decoder off from the top's supply grid (r22).

The top's scan flush was not run: it needs the partitions' final netlists
of the same build, and the top's stages were run by hand on earlier views.
The four-state reset simulation passed on the RTL with the bank's new
counters (no control output unknown; ``res_data`` holds 179 unknown data bits
and ``reg_rdata`` 32 at the end, which are not control outputs).

The flat timing script was changed once in this build. It counted every
driver without parasitics, and the spare gates' and the tree's dummy loads'
outputs, which drive nothing, made 6,918 of them. It now counts those apart,
and its bad-input run still fails on the bank's SPEF with 200 nets cut out
and on the missing decoder netlist.
