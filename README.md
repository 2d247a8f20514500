# Hurunui-IPE

Hurunui-IPE is the implied-price engine of a futures feed handler ASIC. It
takes book-refresh messages for futures outrights and spreads on four 64-bit
AXI4-Stream channels, keeps the top of book of 512 instruments in four banks,
and publishes implied outright prices on one 192-bit result port, with a
four-phase register port on its own clock. It is built in ASAP7 at 937.5 MHz
in three levels: the top `ipe_top`, the decoder partition `ipe_decoder` and
four copies of the bank partition `ipe_bank`.

![Placed top level](runs/images/ipe_top_place.png)

## Targets and results

Figures come from the build of commit `fa56f0f` (RTL, flow and bench as
there) and the runs named in the last column, whose records are in `runs/`. Timing is at placement, before the clock tree, at the
slow corner with 5% OCV and 32 ps of setup uncertainty.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk | 937.5 MHz (1.0667 ns) at SS | placed WNS: bank +15.1 ps, decoder +10.7 ps, top +24.9 ps | r05, r06, r07 |
| Latency, last beat to first result | at most 22 cycles | 19 cycles | bench `latency` |
| Entry rate through the merge | at least 0.98 per cycle | 1.000 | bench `workload` |
| Result rate | at least 0.98 per cycle | 0.9996 | bench `workload` |
| Lane rate | at least 0.98 per lane per cycle | 1.000 | bench `lanes` |
| Cells (planned 122,000) | bank 23,000, decoder 19,000, top 11,000 | trial: bank 27,939, decoder 26,309, top 5,864, engine 143,929 at one lane; placed: bank 27,198, decoder 27,434, top 7,126 | r01, r05 to r07 |
| SLVT share | at most 28% of cells at each level | placed: bank 3.1%, decoder 12.4%, top 9.6% | r05 to r07 |
| Utilization | bank 52%, decoder 54% | bank 52.5%, decoder 53.6% | r05, r06 |
| Static IR drop | 1.5% per level (3% in all) | estimates at placement: bank 1.35% VDD, 1.20% VSS; decoder 1.23%, 1.32%; top not run | r05, r06 |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30, 18 of 20; bank and decoder 29 of 30, 19 of 20 | r08 |
| Clock tree (bank) | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | at global route: 40.3 ps, 165 ps (not met); insertion 332 ps at SS; hold +5.8 ps at FF (commit `1c4996c`) | r11 |
| Scan shift | every chain, near 1,000 flops, one clock | flushed on the placed netlists: bank 7 chains of 961 to 962, decoder 5 of 1,023 to 1,025, top 918, 917 and 93 (reg_clk) | r10 |
| Reset | no control output unknown after reset | none in the four-state RTL simulation | r10 |
| Coverage | 90% of lines and branches | lines 99.5%, branches 98.8% at the top; bank 100%, 100%; decoder 99.6%, 97.6% | r08 |
| Outline | top 2:1, channels at most 12 um | top 422.28 x 211.14 um, channels 10.8 um; bank 133.06 x 95.04, decoder 63.94 x 208.98 | r05 to r07 |
| Macros | 40 at two lanes | 32 at one lane (7 a bank, 4 in the decoder) | r01 |

## What is closed and what is open

Closed: the specification and interface, the review table, the RTL of every
unit at full size, the self-checking testbench with ten runs, the constraints
of both modes at every level, and placement of every level with timing met at
the slow corner before the clock tree. `signoff run --only
lock,design,bench,coverage,mutants` passes at every level, and the early constraint
check passes at every level.

Open: spares, clock trees (the bank's is built but misses its slew and
port-register targets), detailed routing (the bank's first run was stopped
in its second pass), GDS, the whole sign-off run of each level, flat timing, and the two metal-only changes of
revision B. Hold at the fast corner is not repaired before the clock tree
(about -10 ps in the partitions). The top's global-route estimate still
overflows by 447, and its power-grid check only reports, because it sees the
partitions' M6 pins as unconnected, so no drop was run at the top. Mutants
that survive are listed with their reasons in the record r08. Nothing is
signed off.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`common`, `decoder`, `bank`, `top`) |
| `tb/` | engine testbench, reference model, and our models of the macros |
| `constraints/` | SDC for each level in the modes `func` and `shift` |
| `flow/` | Tcl flow over Yosys and OpenROAD, with setup and floorplan files per level |
| `scripts/` | own checks (floorplan targets, constraint setup, IR estimate, reset simulation, scan flush, layout pictures, CI) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `runs/` | table of runs, a record of each run that decided something, layout pictures |

## Tools

The project needs the machine's `signoff` command (sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only SIGNOFF PASS counts as signed off.

## Running

    make bank-place decoder-place top-place   # synthesis, floorplan and placement of each level
    make bank-cts bank-grt bank-route         # clock tree, global and detailed routing of the bank
    make check-reset-x check-scan             # four-state reset simulation, scan flush of every chain
    make images                                 # layout pictures
    make ci                                     # the test command: the landing checks

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at every level,
takes the bank through placement and fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an open supply, holds the
placed bank to its floorplan targets, and runs `signoff run --early` at every
level. It ends with a line of passed and failed steps. `THREADS` sets the
thread count of the flow (default 4, CI uses 8).
