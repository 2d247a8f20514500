r22: sign-off runs of the bank and the top, and flat timing
============================================================

Whole ``signoff run --record`` runs on the bank of r17 (``-j 6``, 988 s) and
on the top of r20 (``-j 6``), and ``scripts/flat_timing.sh`` on the final
netlists and SPEF of all three levels, all on the flow of ``3010aeb``.

The bank
--------

::

    SIGNOFF FAIL ipe_bank (not signed off): 23 passed; failed: routing, lvs, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup passes at +31.3 ps. The failures all stand in ``signoff/pending``:

* routing: the 33 violations that the capped detailed route leaves (r17),
  for example ``VSS and net2443 at 28.233 50.196 um`` on M3, and LVS's three
  shorts on the same spots.
* slack: hold at FF -21.9 ps, 69 of 14,162 endpoints, all on scan inputs
  whose launching and capturing leaves the second global route moved apart::

      fail hold/func/FF: -0.021934 ns (at least 0), u_config.results[11]$_SDFFE_PN0P_/QN
      to g_lane[0].u_lane.partner_updated_valid$_DFFE_PP_/SI; 69 of 14162 endpoints miss

  The Vt ECO found one cell to slow: the hold buffers are RVT already, and
  the launching register is the path's startpoint, which the ECO leaves out.
* electrical: 31 pins over the slew limit at SS, worst 0.375 ns.

The clock tree passes sign-off's clocks with the port registers 24.9 ps from
the mean. DRC passes (no violation of its own rules, 97,851 markers of the
rules that stock blocks break too), which reads the GDS and so does not see
the router's spacing violations between wires and supply vias.

The top
-------

::

    SIGNOFF FAIL ipe_top (not signed off): 18 passed; failed: structure, crossings, macros, grid,
    ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The run took 3,705 s, most of it in DRC. Bench, equivalence, gate-level
simulation, routing, placement, power and the constraint checks pass. The
run read its configuration before two of its entries were written,
and structure and crossings failed on them:

* 13 constant outputs, ``res_data[191:179]``, which the interface
  specification defines as zero, now under ``[[allow]]``;
* the register port's synchronisers, its held buses and both resets, now
  under ``[[crossing]]``.

With them, ``signoff run --only structure`` and ``--only crossings`` pass (7 of
7 each). The rest is listed in ``signoff/pending``:

* slack: setup -461.4 ps at SS on the merge nets (r20), hold -30.4 ps at FF
  on the top's own flop-to-flop paths;
* electrical: 111 pins over the slew limit, worst 1.885 ns on the same nets;
* clocks: 110 of 801 port registers over the port skew bar;
* grid and macros: the decoder's supply pins do not reach the top's grid::

      fail supply/ipe_decoder: 2 faults: u_decoder/VSS does not reach the grid of VSS,
      u_decoder/VDD does not reach the grid of VDD

  The die is exactly as tall as the decoder and its margins, and
  ``place_macro`` put the decoder 0.02 um over the core's north edge, where
  the grid generator made no vias to it. The rails of the channel east of
  the decoder are cut off with it. The next floorplan needs one more track.
* macros also found that the top was built on the partitions' views before
  their ECO changed the Vt implant obstructions.
* lvs: 31 shorts in the merged GDS, for example::

      fail shorts: 31 shorts: VDD to VSS to _0013_ to _0071_ (the database has no metal
      on M4 at 1.572 105.540 um), bank_res_time[22] to net603 to scan_out[20], ...

  The top was routed on the partitions' earlier views, and the GDS merges
  their final layouts, whose wires near the edges differ. The top must be
  routed again on the final views, as ``make`` would do.
* drc: M4 and M5 bends, spacing and width markers, most of them where the
  top's wires meet the east banks' result pins and in the east strip::

      fail rule/M4.S.1: 2695 of 'Min. vertical spacing between M4 : 24nm' at (374.17, 100.10) ...
      fail rule/M5.AUX.3: 19722 of 'M5 may not bend' at (379.32, 100.96) ...

  They lie where the merge's nets crowd the channel's mouth, on the same
  earlier views, and were not traced further in this build.
* ir: not judged, since VDD and VSS are not in one piece.
* levels: the decoder's own run fails, and no bank run had judged the GDS
  that the top's run read.

Flat timing
-----------

=====  ======  ==========  ==========  ========  ==========  =======
Mode   Corner  Setup WNS   Setup TNS   Hold WNS  Hold TNS    Untimed
=====  ======  ==========  ==========  ========  ==========  =======
func   slow    -461.4      -3,844.2    -6.8      -17.5       0
func   fast    -32.3       -32.3       -30.4     -3,273.1    0
shift  slow    +3,925.2    0           -6.8      -17.5       0
shift  fast    +4,829.5    0           -30.4     -3,184.2    0
=====  ======  ==========  ==========  ========  ==========  =======

Slack in ps, over the top's netlist with every partition's final netlist and
SPEF. The worst path of each mode and corner is one of the top's own paths
of r20, and the bank's hold misses sit inside the flat hold TNS; the paths
across the partition edges were not listed one by one. Outputs that drive nothing (spare gates, the tree's dummy
loads), 6,918 of them, have no parasitics and are counted apart.
