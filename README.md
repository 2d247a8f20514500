# Hurunui-IPE

Hurunui-IPE is the implied-price engine of a futures feed handler ASIC. It
takes book-refresh messages for futures outrights and spreads on four 64-bit
AXI4-Stream channels, keeps the top of book of 512 instruments in four banks,
and publishes implied outright prices on one 192-bit result port, with a
four-phase register port on its own clock. It is built in ASAP7 at 937.5 MHz
in three levels: the top `ipe_top`, the decoder partition `ipe_decoder` and
four copies of the bank partition `ipe_bank`.

![Routed decoder partition](runs/images/ipe_decoder_final.png)

## Targets and results

Figures come from the build of commit `3010aeb` (the partitions through
`make`, the top stage by stage) and from the runs named in the last column,
whose records are in `runs/`. Sign-off figures
are from `signoff run` on extracted parasitics (SS and FF with 5% OCV, 32 ps
of setup and 8 ps of hold uncertainty). SRAM timing and power rest on
typical-only views and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk | 937.5 MHz (1.0667 ns) at SS, hold at FF | sign-off: decoder setup +8.2 ps, hold +1.8 ps; bank +31.3 ps, hold -21.9 ps (69 endpoints); top -461.4 ps, hold -30.4 ps; flat: -461.4 ps and -30.4 ps | r19, r22 |
| Latency, last beat to first result | at most 22 cycles | 20 cycles | bench `latency` |
| Entry rate through the merge | at least 0.98 per cycle | 1.000 | bench `workload` |
| Result rate | at least 0.98 per cycle | 0.9996 | bench `workload` |
| Lane rate | at least 0.98 per lane per cycle | 1.000 | bench `lanes` |
| Cells (planned 122,000) | bank 23,000, decoder 19,000, top 11,000 | routed, without fill: bank 33,833, decoder 32,817, top 10,433; engine 178,582 | r17, r20 |
| SLVT share | at most 28% of cells at each level | bank 2.4%, decoder 11.0%, top 16.7% | r21 |
| Utilization | bank 52%, decoder 54% | after placement with spares: bank 52.5%, decoder 54.7% | r21 |
| Spares | at least 2% of each level's cells, on clock and scan | bank 965 (2.85%), decoder 957 (2.92%), top 271 (2.60%), flops on the tree and in the chains | r21 |
| Static IR drop | 1.5% per level (3% in all) | decoder 0.24%, bank 0.22%; top not judged while the decoder is cut off from its grid | r19, r22 |
| Clock tree | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | port registers at SS: bank 24.9 ps, decoder 56.3 ps, top 69.4 ps; clock-pin slew 54.3, 44.4 and 35.1 ps | r17, r20 |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30, 18 of 20; bank and decoder 29 of 30, 19 of 20 | r08 |
| Scan shift | every chain, near 1,000 flops, one clock | final netlists flushed: bank 7 chains of 969 to 975, decoder 5 of 1,042; top not run on this build | r21 |
| Reset | no control output unknown after reset | none in the four-state RTL simulation | r21 |
| Coverage | 90% of lines and branches | lines 99.5%, branches 98.8% at the top; bank 100%, 100%; decoder 99.6%, 97.6% | r08 |
| Outline | top 2:1, channels at most 12 um | top 422.28 x 211.14 um, channels 10.8 um, but the decoder stands 0.02 um over the core's north edge; bank 136.73 x 95.04, decoder 63.94 x 208.98 | r20, r21 |
| Macros | 40 at two lanes | 32 at one lane (7 a bank, 4 in the decoder) | r01 |

## What is closed and what is open

Closed: the specification and interface, the review table, the RTL of every
unit at full size, the self-checking testbench with ten runs, the constraints
of both modes at every level, scan with chains reordered by clock leaf and a
buffer tree on `scan_en`, spares at every level, and every level routed to
GDS, with a timing ECO of Vt swaps on each routed database and a whole
sign-off run of each level (r19, r22) and flat timing of the hierarchy (r22).
The decoder passes 25 checks, setup and hold among them, and misses on port
skew (34 port registers over the bar) and the slew of three pins. The bank
passes 23, setup among them, and the top 18, among them bench, equivalence,
gate-level simulation and routing. The own checks pass on the bank's and the
decoder's final databases (r21). `make ci` passed on a clean clone of
`a3942c4` in 23 minutes (9 steps).

Open, each with its figure in `signoff/pending`:

- The bank's detailed route ends after its eighth pass with 33 violations,
  M3 wires against the supply vias west of the update column, which also
  give three shorts in LVS. It misses hold at FF by 21.9 ps on scan paths.
- The top misses setup by 461 ps on its result merge, whose select gates
  stand 90 um from the result registers. The merge needs a register stage
  (r20), an RTL change that is not made yet, so the RTL is not frozen.
- The top's die is exactly as tall as the decoder and its margins, the
  decoder stands 0.02 um over the core's edge, and the grid does not reach
  its supply pins. The next floorplan needs one more track.
- The top misses hold by 30.4 ps and its port registers lie 69 ps from the
  mean (30 asked). It was routed on the partitions' views from before their
  ECO, and its merged GDS has 31 LVS shorts and DRC markers where its wires
  meet the east banks' pins. Its stages were run by hand in this build, not
  through `make`.
- The two metal-only changes of revision B are not started.

Nothing is signed off.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`common`, `decoder`, `bank`, `top`) |
| `tb/` | engine testbench, reference model, and our models of the macros |
| `constraints/` | SDC for each level in the modes `func` and `shift` |
| `flow/` | Tcl flow over Yosys and OpenROAD, with setup and floorplan files per level |
| `scripts/` | own checks (floorplan and layout targets, spares, constraint setup, IR estimate, reset simulation, scan flush, flat timing, layout pictures, CI) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `runs/` | table of runs, a record of each run that decided something, layout pictures |

## Tools

The project needs the machine's `signoff` command (sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only SIGNOFF PASS counts as signed off.

## Running

    make bank-final decoder-final top-final   # each level to GDS: synthesis, floorplan, placement, tree, routes, timing ECO, fill
    make bank-abstract decoder-abstract       # partition views (LEF, Liberty one corner a session)
    make signoff                              # every level to GDS, signoff run at each level and the own checks
    make check-layout check-spares check-scan-final flat-timing   # own checks on the final databases
    make check-reset-x                        # four-state reset simulation
    make images images-final                  # layout pictures
    make ci                                   # the test command: the landing checks

`make signoff` fails if any level's run or any own check fails. Each own check
has a `-bad` target that runs it on a broken input, where it must fail.
`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at every level,
takes the bank through placement and fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an open supply, holds the
placed bank to its floorplan targets, and runs `signoff run --early` at every
level. It ends with a line of passed and failed steps. `THREADS` sets the
thread count of the flow (default 4, CI uses 8). A stage reruns when the
content of its inputs changes.
