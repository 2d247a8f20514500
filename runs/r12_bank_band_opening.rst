r12: bank clock tree detoured around the update column, band opened on M4
==========================================================================

The clock tree of r11 met its targets at placement and lost them at global
routing. We read the worst clock path at global route (``estimate_parasitics
-global_routing`` on the routed guides) and the guides of the nets on it::

    clkbuf_2_3_0__25813_/Y (BUFx12f_ASAP7_75t_L)   39.4   1401.9
    clkbuf_4_12__f__25813__split/Y                108.2   1510.1
    g_lane[0].u_lane.sum_time[45]$_DFFE_PP_/CLK    76.2   1586.3

    NET clknet_2_3_0__25813_  guides M4 191 M5 182 M6 57 (um)
    NET clknet_4_12__leaf__25813__split  guides M2 97 M3 129 (um)

The gated branch fans out to lane registers on both sides of the update
column, which stood from y = 3.3 to 92.4 um in a core of 93 um. Inside the
band (y = 31.6 to 63.5 um) the bank has no M6, and M4 is blocked by the
macros, so a wire that crosses the column there has to climb out of the band
and back. A four-register leaf took 226 um of guides for a box of 17 by 10 um.

Changes
-------

* Each macro column now stands its ask copy at the south edge of the core and
  its bid copy at the north edge. The band's middle, from y = 36.6 to 58.3 um,
  is open across every column on M4. The definitions stand west of the update
  column's bid copy, since three macros stacked would close the band again.
* The M5 straps run the full height over the macros (0.312 um at a pitch of
  2.16 um). The former macro grid's own M5 straps ended at each macro, so the
  straps between two copies reached no M6 and pdngen failed with PDN-0179.
  The macros' M4 pins now join the passing straps, which gives each column
  about 1.2 um of M5 a net.
* The tree builder runs with ``-obstruction_aware`` and a sink cluster
  diameter of 20 um. A leaf with registers on both sides of a macro column gets
  a second buffer for the far side, and a register that the builder hung above
  the leaves moves to the nearest leaf of its own gated branch.
* The scan chains are reordered after the tree, leaf by leaf, before hold
  repair, so that neighbours in a chain share a leaf.

Results
-------

Latencies at the slow and fast corners, from ``make bank-grt`` at eight
threads, without spares. The first two rows kept the old floorplan.

================================  ========  ========  ============  ============  ===============  ==========
Global route, before repair       SS setup  FF hold   Mean latency  Spread (SS)   Port registers   Clock slew
================================  ========  ========  ============  ============  ===============  ==========
Diameter 20, leaves split         -68.0 ps  -191.6    356 / 219     310-560       93.0 / 72.7      257 ps
Obstruction-aware, column split   n/a       n/a       376 / 236     314-546       110.0 / 87.4     53 ps
Band open on M4                   +12.2 ps  -4.3      295 / 175     266-341       40.9 / 35.8      55 ps
================================  ========  ========  ============  ============  ===============  ==========

After repair at global route the last run stood at -4.1 ps of setup (one
endpoint) and +15.0 ps of hold at FF, with the port registers within 28.7 ps
of the mean and 54.4 ps of clock-pin slew at the worst corner. The first run
of the old floorplan stopped in global routing after hold repair (GRT-0116),
since its 8,400 hold buffers crowded the lanes.

The hold repair at the tree still inserted about 8,600 buffers, mostly on scan
inputs. That is what the chain reordering is for, and its effect shows in the
next full run.
