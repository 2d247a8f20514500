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

Figures come from the builds through `make` named in the last column (the
partitions of r23 at commit `d1ba426`'s flow, the top of r25 at commit
`a19e0db`), whose records are in `runs/`. Sign-off figures are from `signoff run`
on extracted parasitics (SS and FF with 5% OCV, 32 ps of setup and 8 ps of
hold uncertainty). SRAM timing and power rest on typical-only views and are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk | 937.5 MHz (1.0667 ns) at SS, hold at FF | sign-off: bank setup and hold met; decoder setup met, hold -1.0 ps (1 endpoint); top setup -58.7 ps (91 endpoints, `res_ready`), hold -16.1 ps (269); flat: -27.9 ps and -16.1 ps | r23, r25 |
| Latency, last beat to first result | at most 22 cycles | 20 cycles | bench `latency` |
| Entry rate through the merge | at least 0.98 per cycle | 1.000 | bench `workload` |
| Result rate | at least 0.98 per cycle | 0.9996 | bench `workload` |
| Lane rate | at least 0.98 per lane per cycle | 1.000 | bench `lanes` |
| Cells (planned 122,000) | bank 23,000, decoder 19,000, top 11,000 | routed, without fill: bank 34,045, decoder 33,002, top 19,742; engine 188,924 | r23, r25 |
| SLVT share | at most 28% of cells at each level | bank 2.4%, decoder 11.0%, top 9.7% | r23, r25 |
| Utilization | bank 52%, decoder 54% | after placement with spares: bank 52.5%, decoder 54.7% | r23 |
| Spares | at least 2% of each level's cells, on clock and scan | bank 965 (2.83%), decoder 957 (2.90%), top 427 (2.16%), flops on the tree and in the chains | r23, r25 |
| Static IR drop | 1.5% per level (3% in all) | bank 0.22%, decoder passes; top 2.09% (VDD) and 2.15% (VSS) over a bank's band, the grid in one piece | r23, r25 |
| Clock tree | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | port registers at SS: bank 24.2 ps, decoder 66.8 ps, top 67.0 ps; clock-pin slew 49.8, 44.5 and 37.6 ps | r23, r25 |
| Mutants | 26 of 30, 14 of 20 | passes at every level | r23, r24 |
| Scan shift | every chain, near 1,000 flops, one clock | final netlists flushed: bank 7 chains of 969 to 975, decoder 5 of 1,042, top 3 (1,566, 93 on `reg_clk`, 1,566) | r25 |
| Reset | no control output unknown after reset | none in the four-state RTL simulation | r24 |
| Coverage | 90% of lines and branches | passes at every level | r23, r24 |
| Outline | top 2:1, channels at most 12 um | top 423.36 x 211.68 um, channels 10.8 um; bank 136.73 x 95.04, decoder 63.94 x 208.98 | r23, r25 |
| Macros | 40 at two lanes | 32 at one lane (7 a bank, 4 in the decoder) | r01 |

## What is closed and what is open

Closed: the specification and interface, the review table, the RTL of every
unit at full size, the self-checking testbench with ten runs, the constraints
of both modes at every level, scan with chains reordered by clock leaf and a
buffer tree on `scan_en`, spares at every level, every level routed to GDS
through `make` with a timing ECO of Vt swaps, a whole sign-off run of each
level (r25; the partitions' runs repeated on their GDS streamed again, with
r23's figures) and flat timing of the hierarchy (r25). The bank passes 25 checks, setup, hold and slew among them;
the decoder 25, setup and slew among them; the top 23 in r25,
among them grid, macros, LVS, routing, bench, equivalence and gate-level
simulation. The top's grid is in one piece since a core ring joins
the M7 straps over the decoder to the rest (r25), its merged GDS keeps each
partition's vias apart from its own (r24's DRC markers and LVS short came
from cells merged by name), and its scan chains are whole. The own checks
pass on every level's final database: layout, spares, scan flush (r25); the
reset simulation passed in r24, and the RTL has not changed since. `make ci` passed on clean clones of `2e74e47` and `0a54142` (9 steps each);
later commits change only the records, the README and the pending rows.

The partitions' databases are those of r23. Flow changes since then (the
scan restitch, the tree stage's leaf split, the GDS merge) would rebuild them
on the next `make`; their stage hashes were set current by hand for the top's
build. `make signoff` as one command from a clean checkout (about five hours)
was not run.

RTL freeze: the RTL is frozen at commit `f2ca4fa`. Later RTL changes name the
report, review or failing test that asks for them.

Open, each with its figure in `signoff/pending`:

- The bank's detailed route ends after its eighth pass with 31 violations,
  M3 wires against the M2 to M5 supply vias, which give 12 shorts in its
  routing check and 2 in LVS. A trial with M5 straps at three times the pitch
  (the bank's drop is 0.22% of 1.5%) ended its route with 2 (r25); it changes
  the bank's views, so it waits for the next build of both levels.
- The decoder misses hold by 1.0 ps on one scan path, and its port registers
  lie 66.8 ps from the mean on one leaf with a long input wire.
- The top misses setup by 58.7 ps on `res_ready`'s paths (the flow read +10.7
  ps on the same database: the sign-off run counts the port's budget from a
  register at 0.625 ns, 42 ps after the mean in the flow's clock report, and
  four hold buffers stand on the port's wire), and hold by 16.1 ps from the merge's stage registers into its
  buffers; slew on 46 pins (a clock gate's scan enable among them), port skew
  on 2 registers. Flat timing reads -27.9 ps of setup and -16.1 ps of hold.
- The top's static drop is 2.09% on VDD and 2.15% on VSS against 1.5%,
  over the middle of a bank, where the bank's band leaves it no M6 supply
  pins; its M7 straps need more copper or a closer pitch.
- The top's DRC run draws 16 M4 width markers inside the west bank's
  layout, at its own M4 to M5 via pads on an SRAM's supply pin, where the
  bank's own run drew no window.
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
    make -j3 THREADS=7 signoff                # every level to GDS, signoff run at each level and the own checks
    make check-layout check-spares check-scan-final flat-timing   # own checks on the final databases
    make check-reset-x                        # four-state reset simulation
    make images images-final                  # layout pictures
    make ci                                   # the test command: the landing checks

`make signoff` fails if any level's run or any own check fails. Each run and
check leaves its exit status and log in `build/status/`, so that with `-j3` the
partitions build side by side and their sign-off runs go on beside the top's
build (`SIGNOFF_JOBS`, default 4, sets each run's cores). Each own check
has a `-bad` target that runs it on a broken input, where it must fail.
`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at every level,
takes the bank through placement and fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an open supply, holds the
placed bank to its floorplan targets, and runs `signoff run --early` at every
level. It ends with a line of passed and failed steps. `THREADS` sets the
thread count of the flow (default 4, CI uses 8). A stage reruns when the
content of its inputs changes.
