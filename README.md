# Hurunui-IPE

Hurunui-IPE is the implied-price engine of a futures feed handler ASIC. It
takes book-refresh messages for futures outrights and spreads on four 64-bit
AXI4-Stream channels, keeps the top of book of 512 instruments in four banks,
and publishes implied outright prices on one 192-bit result port, with a
four-phase register port on its own clock. It is built in ASAP7 at 937.5 MHz
in three levels: the top `ipe_top`, the decoder partition `ipe_decoder` and
four copies of the bank partition `ipe_bank`.

![Routed top](runs/images/ipe_top_final.png)

## Targets and results

Figures come from the build of commit `d1ba426` through `make` (the
partitions of r23, the top of r24) and from the runs named in the last
column, whose records are in `runs/`. Sign-off figures are from `signoff run`
on extracted parasitics (SS and FF with 5% OCV, 32 ps of setup and 8 ps of
hold uncertainty). SRAM timing and power rest on typical-only views and are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk | 937.5 MHz (1.0667 ns) at SS, hold at FF | sign-off: bank setup and hold met; decoder setup met, hold -1.0 ps (1 endpoint); top setup -20.4 ps (11 endpoints), hold -5.0 ps (2); flat: -20.8 ps and -20.9 ps | r23, r24 |
| Latency, last beat to first result | at most 22 cycles | 20 cycles | bench `latency` |
| Entry rate through the merge | at least 0.98 per cycle | 1.000 | bench `workload` |
| Result rate | at least 0.98 per cycle | 0.9996 | bench `workload` |
| Lane rate | at least 0.98 per lane per cycle | 1.000 | bench `lanes` |
| Cells (planned 122,000) | bank 23,000, decoder 19,000, top 11,000 | routed, without fill: bank 34,045, decoder 33,002, top 18,940; engine 188,122 | r23, r24 |
| SLVT share | at most 28% of cells at each level | bank 2.4%, decoder 11.0%, top 11.5% | r23, r24 |
| Utilization | bank 52%, decoder 54% | after placement with spares: bank 52.5%, decoder 54.7% | r23 |
| Spares | at least 2% of each level's cells, on clock and scan | bank 965 (2.83%), decoder 957 (2.90%), top 427 (2.25%), flops on the tree and in the chains | r23, r24 |
| Static IR drop | 1.5% per level (3% in all) | bank and decoder pass; top not judged while the decoder is cut off from its grid | r23, r24 |
| Clock tree | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | port registers at SS: bank 24.2 ps, decoder 66.8 ps, top 79.4 ps; clock-pin slew 49.8, 44.5 and 138.6 ps | r23, r24 |
| Mutants | 26 of 30, 14 of 20 | passes at every level | r23, r24 |
| Scan shift | every chain, near 1,000 flops, one clock | final netlists flushed: bank 7 chains of 969 to 975, decoder 5 of 1,042; the top's chain 0 forks after 842 flops at a spare flop's output, and the trace stops | r24 |
| Reset | no control output unknown after reset | none in the four-state RTL simulation | r24 |
| Coverage | 90% of lines and branches | passes at every level | r23, r24 |
| Outline | top 2:1, channels at most 12 um | top 423.36 x 211.68 um, channels 10.8 um; bank 136.73 x 95.04, decoder 63.94 x 208.98 | r23, r24 |
| Macros | 40 at two lanes | 32 at one lane (7 a bank, 4 in the decoder) | r01 |

## What is closed and what is open

Closed: the specification and interface, the review table, the RTL of every
unit at full size, the self-checking testbench with ten runs, the constraints
of both modes at every level, scan with chains reordered by clock leaf and a
buffer tree on `scan_en`, spares at every level, every level routed to GDS
through `make` with a timing ECO of Vt swaps, a whole sign-off run of each
level (r23, r24) and flat timing of the hierarchy (r24). Every level was built
through the Makefile's stage targets in this build; `make signoff` as one
command from a clean checkout (about five hours) was not run. The bank passes
25 checks, setup, hold and slew among them; the decoder 25, setup and slew
among them; the top 20, among them bench, equivalence, gate-level simulation,
routing and mutants. The top's result merge now has a stage register and a
spare beside the result register, and the top meets setup in the flow (+17.6
ps after the ECO) where r20 missed by 461 ps. The own checks pass on the
bank's and the decoder's final databases, and the top's layout and spare
checks pass. `make ci` passed on a clean clone of `a2db4e8` in 17 minutes (9
steps).

RTL freeze: the RTL is frozen at commit `f2ca4fa`. The top's last setup miss,
20 ps from `res_ready` into the word counter, is left to placement and the
timing ECO. Later RTL changes name the report, review or failing test that
asks for them.

Open, each with its figure in `signoff/pending`:

- The bank's detailed route ends after its eighth pass with 31 violations,
  M3 wires against the supply vias, which give 12 shorts in its routing check
  and 2 in LVS.
- The decoder misses hold by 1.0 ps on one scan path, and its port registers
  lie 66.8 ps from the mean on one leaf with a long input wire.
- The top's grid is in two pieces: the M7 straps over the decoder join only
  its own M6 pins, and the top's M6 straps start east of its column, so the
  decoder's supplies, and with them IR drop at the top, stay open. This needs
  a floorplan change.
- The top misses setup by 20.4 ps and hold by 5.0 ps, slew on 59 pins,
  clock-pin slew on 3 and port skew on 2; flat timing reads -20.8 ps of setup
  and -20.9 ps of hold. The top's scan flush stops where its chain 0 forks.
- The top's GDS has M4 and M5 bend, spacing and width markers in a strip
  0.3 um wide at x 379.3 to 379.6 um, where the merge's nets leave the
  channel between the east banks; the detailed router reported none.
- The free 0.5 um band at each partition's edge lets the top route over the
  partitions' own wires there; obstructing it cost the top 67 overflowing
  gcells (r24), so the merged GDS's one LVS short (31 in r22) stays open.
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
