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

Every figure here comes from r32, release 1.0, with its record in
`runs/r32_release.rst`: one `make -j3 signoff-all SIGNOFF_FLAGS=--release`
of commit `8adb7c6` in a fresh clone with an empty build folder, which built
both revisions of every level, made each level's whole `signoff run` with
the release bars, flat timing and the own checks. Its final databases are
byte-identical to r31's (record `runs/r31_views_derate.rst`), whose
`--record` runs wrote `runs/signoff.csv`; each release run's record check
found its figures within 2% of that file (they are equal). Sign-off figures
are from `signoff run` on its own extraction (SS and FF with 5% OCV, 32 ps
of setup and 8 ps of hold uncertainty). SRAM timing and power rest on
typical-only views and are estimates.

| Target | Required | Revision A (r32) | Revision B (r32) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | release runs PASS at every level: bank and decoder (29 checks each), top (30 checks) | release runs PASS: bank (30 checks); decoder as A; top (31 checks) |
| core_clk | 937.5 MHz (1.0667 ns) at SS, hold at FF | bank +18.4 / +9.0 ps, decoder +9.2 / +5.9 ps, top +18.1 / +5.0 ps; flat: setup +11.3 ps at SS, hold +15.2 ps at SS and +5.0 ps at FF, both modes | bank +17.6 / +9.0 ps, top +18.2 / +5.0 ps; flat the same as A (setup +11.3 ps, hold +5.0 ps at FF) |
| Metal only | no cell added, removed, resized or moved; base layers as A | n/a | bank 0, 0, 0, 0, 50 nets rerouted (goal 82); top 0, 0, 0, 0, 37 nets rerouted (goal 64); no layer below M1 differs at any level |
| Latency, last beat to first result | at most 22 cycles | 20 cycles | 20 cycles |
| Entry rate through the merge | at least 0.98 per cycle | 1.000 | 1.000 |
| Result rate | at least 0.98 per cycle | 0.9996 | 0.9996 |
| Lane rate | at least 0.98 per lane per cycle | 1.000 | 1.000 |
| Cells (planned 122,000) | bank 23,000, decoder 19,000, top 11,000 | placed, without taps and fill: bank 33,925, decoder 32,797, top 16,304 (the specification's final size gives each kind, from r29) | as A |
| SLVT share | at most 28% of cells at each level | bank 2.4%, decoder 11.1%, top 13.6% | as A |
| Utilization | bank 52%, decoder 54% | after placement with spares: bank 52.5%, decoder 54.7% | as A |
| Spares | at least 2% of each level's cells, on clock and scan | bank 965 (2.84%), decoder 957 (2.92%), top 427 (2.62%) | left: bank 957 (2.82%), decoder 957 (2.92%), top 413 (2.53%) |
| Static IR drop | 1.5% per level (3% in all) | bank 0.75%, decoder 0.24%, top 1.11% | bank 0.75%, top 1.11% |
| Clock tree | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | port registers: bank 26.9 ps, decoder 48.1 ps, top 36.2 ps; clock-pin slew at TT: bank 24.6, decoder 33.3, top 36.3 ps | port registers: bank 27.5 ps, top 35.3 ps |
| Outline | top 2:1, channels at most 12 um; die area at most bank 13,120, decoder 13,500, top 90,500 um2 | top 423.36 x 211.68 um (89,617 um2), channels 10.8 um; bank 136.73 x 95.04 (12,995 um2), decoder 63.94 x 208.98 (13,361 um2) | as A (frozen outline) |
| Mutants | 26 of 30, 14 of 20 | passes at every level | passes |
| Scan shift | every chain, near 1,000 flops, one clock | final netlists flushed: bank 7 chains of 969 to 975, decoder 5 of 1,042, top 3 (1,566, 93 on `reg_clk`, 1,566) | not run on revision B |
| Reset | no control output unknown after reset | none in the four-state RTL simulation | not run on revision B's RTL |
| Coverage | 90% of lines and branches | passes at every level | passes |
| Macros | 40 at two lanes | 32 at one lane (7 a bank, 4 in the decoder) | as A |

## Release

Release 1.0 is commit `8adb7c6`, tagged `v1.0`. Run r32 built it from a
fresh clone with an empty build folder in one make (see above), with each
level's `signoff run` made with `--release`:

| Level | Release verdict (r32) |
|---|---|
| `ipe_bank` | SIGNOFF PASS, 29 checks passed |
| `ipe_decoder` | SIGNOFF PASS, 29 checks passed |
| `ipe_top` | SIGNOFF PASS, 30 checks passed (levels 2 of 2) |
| `ipe_bank_revb` | SIGNOFF PASS, 30 checks passed (frozen 7 of 7) |
| `ipe_top_revb` | SIGNOFF PASS, 31 checks passed (frozen 7 of 7, levels 2 of 2) |

Flat timing passes in both modes and both revisions, and the own checks
pass but one: check-spares fails on the bank's lane spare cluster (10.1 um
from its anchors against the check's 10 um), so the make ended with
`make signoff-all failed: check-spares`. Release 1.0 goes out with that
miss listed (see Open). The hand-off views of r32 are listed in
`runs/handoff_manifest.rst`. The commits after `v1.0` add this record,
the manifest, the layer tables and documents, and then changes that are
not in release 1.0: the bank's spare-cluster fit (`flow/spares.tcl`), the
bank's last-violation route (`flow/ipe_bank/hooks/fix_last.tcl`) and two
fixes of the ECO route (see Open and record r33).

## What is closed and what is open

Closed: the specification and interface, the review table (with the reviews
of the top's clock, the bank's grid and revision B), the RTL of every unit at
full size (frozen, see below), the self-checking testbench (ten runs for
revision A, twelve for revision B), the constraints of both modes at every
level, scan with chains reordered by clock leaf and a buffer tree on
`scan_en`, spares at every level, and release 1.0: one build of both
revisions by make from an empty build folder (r32, commit `8adb7c6`), with
a whole sign-off run of each level made with the release bars, flat timing
of the hierarchy and the own checks.

Revision A is signed off at every level in r32: SIGNOFF PASS (release) at the bank,
the decoder and the top, and flat timing over every level's netlist and
parasitics meets setup and hold in both modes. The partitions' timing views
give each clock-to-output arc one table from the partition's late analysis,
so the top read hold from the partitions 15 to 26 ps better than flat timing
did (r30: +5.3 ps against -9.2 ps); the top's constraints now derate the
views early to 0.87 (decoder) and 0.84 (banks), the derates at which the two
agree path by path. The top's last repairs run on its routed database
(`flow/ipe_top/hooks/fix_edits.tcl`): port registers move onto nets of their
own clock gate's tree nearer the mean, at most 16 loads a net, slew and
capacitance are repaired with 25% margins, cells are sized for setup and
hold buffers added, and the whole top is routed again. A last hold pass
(`fix_last.tcl`) then repairs what that route left with a route of its
changed nets only, and a last setup pass (`flow/ipe_top/setup_last.tcl`)
gives SLVT twins, which have the same layout, to the cells of paths within
12 ps of setup (19 cells in r31 and r32, on `res_ready`'s paths into the result
registers, which flat timing missed by 6.2 ps before it).

Revision B is built in spare cells and metal only. Each change is a script
on revision A's final database (`eco/bank_zero_quantity.tcl`,
`eco/top_result_wait.tcl`), proved equal to the patched RTL by the sign-off
equivalence check, and routed by the ECO route of `scripts/eco_route.sh`:
the changed nets are routed in a session where every other net is held as
special wiring, spliced into the patched DEF, and checked with the router's
own rules; each net of a violation is routed again with the held net it
meets, except that the top's change first sends back only its own net, with
a keep-out over the violation for the next rounds. The top's change takes a
spare buffer at the source end of each new wire longer than 60 um. Revision
B is signed off at both changed levels with the release bars (r32): the
bank (SIGNOFF PASS, 30 checks, 0 cells added, removed, resized or moved, 50
nets rerouted against the goal of 82) and the top (SIGNOFF PASS, 31 checks,
setup +18.2 ps, hold +5.0 ps, 0 cells added, removed, resized or moved, 37
nets rerouted in 3 rounds against the goal of 64). The layer comparison (`make compare-layers`, tables
in `runs/layers_*.rst`) finds no change below M1 at any level (11 layers
from M1 up differ in the bank, 13 at the top, none in the decoder) and fails
on a bank with one cell moved and one resized (`make compare-layers-bad`).
Hand-off views of every level and revision are built by `make handoff` with
a manifest in `runs/` (r32), and the integration notes are in
`doc/integration.rst`.

RTL freeze: the RTL is frozen at commit `f2ca4fa`. Later RTL changes name the
report, review or failing test that asks for them.

Open:

- The top's port registers lie 36.2 ps from the mean against the
  specification's 30 ps (r32, as r31; 33.3 ps in r30), and the decoder's
  48.1 ps; the sign-off bar of 53.3 ps passes at both. Each has its attempts
  in `signoff/pending`.
- The bank's lane spare cluster of release 1.0 stands 10.1 um from its
  anchors against the own check's 10 um (check-spares fails on that line
  alone, r32). The anchors' centre lies on the update's ask copy macro, and
  the cluster's fit filled the rows above it first. Since release 1.0,
  `flow/spares.tcl` also tries the window's centre on rings round the
  anchors' centre. r33 built main with it (record `runs/r33_record.rst`):
  the bank's cluster stands 6.7 um from its anchors, every item of the
  spares check passes on that bank, and the bank (SIGNOFF PASS, 28 checks,
  setup +11.8 ps, hold +9.6 ps), its revision B (PASS, 29 checks, frozen
  7/7, 43 nets rerouted) and the decoder (PASS, unchanged) are signed off
  with `--record`. The top on the new bank is not: its last pass on the
  routed database stopped after eight rounds (a same-net item at one clock
  pin's access, repeated), and a database finished from that state had one
  open, a net that the pass's edits had left without a wire and no round
  routed. The ECO route now leaves a repeated same-net item to sign-off and
  routes every net left without a wire; r33's third part stopped in the
  top's fix on a fault of that change (an empty list read as not empty),
  fixed since, and the top on the new bank has not reached its sign-off
  run (see the record). So main after `v1.0` has no build of every level
  that signs off, and release 1.0 (r32) stays the signed-off design.
- The bank's setup on main is +11.8 ps against release 1.0's +18.4 ps
  (r33); the paths were not traced. The top read -13.5 ps at global route
  on the new bank's views (r32: +18.3 ps), on `cfg_rdata` from a bank into
  the register port, whose clock-to-output in the bank's view is 10.5 ps
  longer; it read +7.0 ps at the end of its fix (the flow's estimate).
- A partition's GDS carries the date of its stream, so a finishing stage
  run again writes new GDS bytes, and the top's sign-off run then fails its
  `levels` check until the partitions' runs have judged them again (one
  make runs them in that order).

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`common`, `decoder`, `bank`, `top`) |
| `tb/` | engine testbench, reference model, and our models of the macros |
| `constraints/` | SDC for each level in the modes `func` and `shift` |
| `flow/` | Tcl flow over Yosys and OpenROAD, with setup, clock and floorplan files per level and the top's own clock steps in `flow/ipe_top/hooks`, with the last passes on the routed database of the top and the bank in `flow/LEVEL/hooks` |
| `scripts/` | own checks (floorplan and layout targets, spares, constraint setup, IR estimate, reset simulation, scan flush, flat timing, layout pictures, cells by kind, CI) |
| `eco/` | revision B's RTL patches, its ECO scripts and the make rules that apply and build them |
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
    make -j3 signoff                          # every level to GDS, signoff run at each level and the own checks
    make signoff-revb                         # revision B: ECO stages, signoff run of its bank and top, flat timing, spares left, layer comparison
    make signoff-all SIGNOFF_FLAGS=--record   # both revisions, each run recorded in runs/signoff.csv
    make -j3 signoff-all SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5   # the release build (r32): every run with the release bars
    make check-layout check-spares check-scan-final flat-timing   # own checks on the final databases
    make check-reset-x                        # four-state reset simulation
    make images images-final                  # layout pictures
    make revb-rtl                             # revision B's RTL: the patches of eco/revb on a copy in build/revb
    make revb                                 # revision B's bank and top: synthesis of the patched RTL, ECO stages, views and GDS
    signoff run signoff/ipe_bank_revb.toml    # revision B's sign-off (also ipe_top_revb)
    make compare-layers compare-layers-bad    # layer comparison of the two revisions, and its bad input
    make spares-left spares-left-bad          # spares that revision B took and those left
    make handoff RUN=r32                      # hand-off views of every level and revision, and their manifest
    BLOCK=ipe_bank openroad -exit scripts/cell_kinds.tcl   # a level's final cells by kind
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
level. It ends with a line of passed and failed steps. Each level's stages
run at a pinned thread count (the Makefile says which), since the detailed
route depends on it; `THREADS` on the command line overrides them all (CI
uses 8). A stage reruns when the
content of its inputs changes.
