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

The figures come from r35 to r40, with their records in
`runs/r35_record.rst` to `runs/r40_record.rst`. r38 built every level from
an empty build folder on the current RTL, whose register port takes an
acknowledge only while `reg_req` is high (commit `e13f1a0`, see below), and
laid out the top on it with the flow of commit `7108b57`; r39 and r40 built
the same flow again from an empty folder and repeated r38 figure for figure
to the top's final database (318,817 um of wire by the sign-off run's
record item). A build of that flow reported from two other machines gave a
top with worse figures (see Open, below). The bank, the
decoder and revision B's bank are signed off on the current RTL (r37 and
r38, the same figures as r35: their RTL did not change). The top of the
current RTL is laid out (r38) but not signed off: its sign-off run fails on
the slew of 12 pins and on the clock skew of one port register (see Open,
below), and flat timing misses setup by 7.9 ps. Revision B's top is not
built on it: its change script now runs on the new netlist (its edit step
alone, r40), and the top has not been built. The last signed-off
top is r36's, of commit `5ff4ab3` and the RTL of commit `8b6f20d`, before
the register port's fix; its databases are not kept. Sign-off figures are
from `signoff run` on its own extraction (SS and FF with 5% OCV, 32 ps of
setup and 8 ps of hold uncertainty). SRAM timing and power rest on
typical-only views and are estimates.

| Target | Required | Revision A (partitions r37 and r38; top r38, not signed off) | Revision B (bank r37 and r38; top not signed off since r34) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS: bank and decoder (28 checks each, r37 and r38); top (r38): electrical and clocks fail (see Open); last PASS r36 (29 checks) on the RTL before `e13f1a0` | PASS: bank (29 checks, r37 and r38); decoder as A; top: not built on the current RTL, not signed off on the RTL of `8b6f20d` or later |
| core_clk | 937.5 MHz (1.0667 ns) at SS, hold at FF | bank +11.8 / +9.6 ps, decoder +6.6 / +9.0 ps (r37, r38); top (r38) +23.1 / +3.1 ps; flat (r38): setup -7.9 ps at SS (FAIL, func), hold +8.7 ps at SS and +2.4 ps at FF (func), +3.1 ps (shift) | bank +11.8 / +9.6 ps (r38); flat not run on the current RTL (r36: hold -3.9 ps at FF, FAIL) |
| Metal only | no cell added, removed, resized or moved; base layers as A | n/a | bank 0, 0, 0, 0, 43 nets rerouted (goal 82); top: 33 changed nets routed in 3 rounds (r36), its frozen check not yet read; layer comparison (r36): nothing differs below M1 at any level |
| Latency, last beat to first result | at most 22 cycles | 20 cycles | 20 cycles |
| Entry rate through the merge | at least 0.98 per cycle | 1.000 | 1.000 |
| Result rate | at least 0.98 per cycle | 0.9996 | 0.9996 |
| Lane rate | at least 0.98 per lane per cycle | 1.000 | 1.000 |
| Cells (planned 122,000) | bank 23,000, decoder 19,000, top 11,000 | placed, without taps and fill: bank 33,888, decoder 33,761, top 17,028 (the specification's final size gives each kind) | as A |
| SLVT share | at most 28% of cells at each level | bank 2.4%, decoder 10.3%, top 6.6% | as A |
| Utilization | bank 52%, decoder 54% | after placement with spares: bank 52.5%, decoder 54.6% | as A |
| Spares | at least 2% of each level's cells, on clock and scan | bank 965 (2.85%), decoder 957 (2.83%), top 421 (2.37%, r38); the bank's lane cluster 6.7 um from its anchors | left after the changes (r36): bank 957 (2.82%), top 412 (2.42%) |
| Static IR drop | 1.5% per level (3% in all) | bank 0.75%, decoder 0.24%, top 1.11% | bank 0.75% |
| Clock tree | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | port registers: bank 25.0 ps, decoder 49.5 ps (r35 and r37), top 96.4 ps (r38, FAIL at the sign-off bar of 53.3 ps; one register, the last of scan chain 0) (both misses listed in `signoff/pending`); clock-pin slew at TT: bank 24.9, decoder 28.1 ps; top at SS 52.0 ps by the flow (r38) | port registers: bank 25.0 ps |
| Outline | top 2:1, channels at most 12 um; die area at most bank 13,120, decoder 13,500, top 90,500 um2 | top 423.36 x 211.68 um (89,617 um2), channels 10.8 um; bank 136.73 x 95.04 (12,995 um2), decoder 63.94 x 208.98 (13,361 um2) | as A (frozen outline) |
| Mutants | 26 of 30, 14 of 20 | passes at every level (decoder 28 of 30 and 19 of 20) | bank passes |
| Scan shift | every chain, near 1,000 flops, one clock | final netlists flushed (r38): bank 7 chains of 969 to 975, decoder 5 of 1,042, top 3 (1,566, 93 on `reg_clk`, 1,566) | not run on revision B |
| Reset | no control output unknown after reset | none in the four-state RTL simulation (r37, current RTL) | not run on revision B's RTL |
| Coverage | 90% of lines and branches | passes at every level | bank passes |
| Macros | 40 at two lanes | 32 at one lane (7 a bank, 4 in the decoder) | as A |

## Release

Release 1.0 is commit `8adb7c6`, tagged `v1.0`. Run r32 built it from a
fresh clone with an empty build folder in one make, with each level's
`signoff run` made with `--release` (record `runs/r32_release.rst`): SIGNOFF
PASS at the bank (29 checks), the decoder (29), the top (30), revision B's
bank (30) and revision B's top (31). Flat timing passed in both modes and
both revisions; of the own checks, check-spares failed on the bank's lane
spare cluster (10.1 um from its anchors against the check's 10 um), and
release 1.0 went out with that miss listed. The hand-off views of r32 are
listed in `runs/handoff_manifest.rst`.

Main after `v1.0` adds the bank's spare-cluster fit (`flow/spares.tcl`), the
bank's last-violation route (`flow/ipe_bank/hooks/fix_last.tcl`) and fixes
of the ECO route. r34 built it and signed every level off with `--record`,
and every own check passed (see above). Its release runs, which compare
each run's figures with the record that r34 wrote, and its hand-off views
have not been made, so no release holds these changes yet.

## What is closed and what is open

Closed: the specification and interface, the review table (with the reviews
of the top's clock, the bank's grid and revision B), the RTL of every unit at
full size (frozen, see below), the self-checking testbench (ten runs for
revision A, twelve for revision B), the constraints of both modes at every
level, scan with chains reordered by clock leaf and a buffer tree on
`scan_en`, spares at every level, release 1.0 (r32, commit `8adb7c6`, with
the release bars), and main's build r34 (commit `fe0460c`, the RTL before
the register-port change): both revisions built by make from an empty build
folder, a whole sign-off run of each level made with `--record`, flat timing
of the hierarchy and every own check passed. On the current RTL the bank,
the decoder and revision B's bank are signed off (r37, r38), and the bench,
its coverage and mutants and the four-state reset simulation pass (r37,
r38). The top of the current RTL is laid out but not signed off (r38, see
Open, below).

On the RTL before commit `8b6f20d`, revision A was signed off at every level in r34: SIGNOFF PASS at the bank,
the decoder and the top, and flat timing over every level's netlist and
parasitics meets setup and hold in both modes. The partitions' timing views
give each clock-to-output arc one table from the partition's late analysis,
so the top read hold from the partitions 15 to 26 ps better than flat timing
did (r30: +5.3 ps against -9.2 ps); the top's constraints now derate the
views early to 0.87 (decoder) and 0.84 (banks), the derates at which the two
agree path by path. The top's last repairs run on its routed database
(`flow/ipe_top/hooks/fix_edits.tcl`): port registers move onto nets of their
own clock gate's tree nearer the mean, at most 16 loads a net, a register
whose clock pin reads over 45 ps of slew moves to a net of its own clock
within 40 um; with none there, a net whose loads' box reaches no farther
than 30 um from its centre has its buffer moved to that centre, and a
register on a longer wire gets a repeater halfway along it; slew and
capacitance are repaired with 25% margins, cells are sized for setup and
hold buffers added, and the whole top is routed again. A last hold pass
(`fix_last.tcl`) then repairs what that route left with a route of its
changed nets only; in it, a buffer-driven net whose pins come within 20 ps
of the 320 ps slew limit on the extracted wires gets a twin buffer for its
farther half of loads. A last setup pass (`flow/ipe_top/setup_last.tcl`)
gives SLVT twins, which have the same layout, to the cells of paths within
12 ps of setup (19 cells in r31 and r32, on `res_ready`'s paths into the result
registers, which flat timing missed by 6.2 ps before it; 9 in r34, which
took the top from -1.6 to +27.7 ps; 40 in r35, from -20.7 to +36.5 ps by
the flow's figures; 34 in r36, from -39.0 to +13.1 ps); a swap after which a pin of a net into the cell reads
within 20 ps of the slew limit is undone, as one that leaves under 5 ps of
hold is. A last clock pass (`flow/ipe_top/clock_last.tcl`) moves the
input of each repeater that the fix gave a register up its branch toward
the mean, puts buffers ahead of the clock pin of a clock gate whose enable
misses setup at SS until the enable has 10 ps (at most four, and only while
the paths from the gate's own registers keep 10 ps), and repairs hold with
the decoder's view derated early to 0.80. A hold or setup pass that
changes no net leaves the database as it is.

Revision B is built in spare cells and metal only. Each change is a script
on revision A's final database (`eco/bank_zero_quantity.tcl`,
`eco/top_result_wait.tcl`), proved equal to the patched RTL by the sign-off
equivalence check, and routed by the ECO route of `scripts/eco_route.sh`:
the changed nets are routed in a session where every other net is held as
special wiring, spliced into the patched DEF, and checked with the router's
own rules; each net of a violation is routed again with the held net it
meets, except that the top's change first sends back only its own net, with
a keep-out over the violation for the next rounds. The top's change takes a
spare buffer at the source end of each new wire longer than 60 um, and cuts
a wire longer than 120 um into equal parts, each driven by the free spare
buffer nearest its start. On the current RTL revision B's bank is signed
off in r37 (SIGNOFF PASS, 29 checks, 0 cells added, removed, resized or
moved, 43 nets rerouted against the goal of 82); its top waits for revision
A's top. On the RTL of commit `8b6f20d` revision B's top was built in r36
(33 changed nets, routed in 3 rounds), and its sign-off run never ended. On
the RTL before `8b6f20d`, revision B was signed off at both changed levels in r34: the bank (SIGNOFF PASS, 29 checks, 0 cells added, removed, resized
or moved, 43 nets rerouted against the goal of 82) and the top (SIGNOFF
PASS, 30 checks, setup +27.3 ps, hold +5.5 ps, 0 cells added, removed,
resized or moved, 39 nets rerouted in 4 rounds against the goal of 64),
the top after its change was built again with the second repeater (see
record r34: the make's run had failed one pin's slew). Both were signed off
with the release bars in release 1.0 (r32). The layer comparison (`make compare-layers`, tables
in `runs/layers_*.rst`) finds no change below M1 at any level (11 layers
from M1 up differ in the bank and 11 at the top in r36, none in the decoder) and fails
on a bank with one cell moved and one resized (`make compare-layers-bad`).
Hand-off views of every level and revision are built by `make handoff` with
a manifest in `runs/` (r32, release 1.0; not yet made for r34), and the integration notes are in
`doc/integration.rst`.

RTL freeze: the RTL is frozen at commit `f2ca4fa`. Later RTL changes name the
report, review or failing test that asks for them.

RTL after r34: commit `8b6f20d` changes the register port across a core
reset. The testbench cases "R7 HASH core reset sweep" (a HASH half-1 write
that a core reset interrupts stored a zero low half when executed again) and
"reg_ack across a core reset" (`reg_ack` fell at the instant `core_rst_n`
fell, between reg_clk edges), and the S2 case's exact half-0 read, fail on
the RTL before it. The decoder's HASH staging register now keeps no reset,
and `reg_ack`'s gate is the reg_clk flop `engine_settled[1]` alone, which
either reset clears at the next reg_clk edge. r35 laid every level out
again on it; the top's sign-off run passed its bench with these cases (14
runs) and its gate simulations.

Commit `e13f1a0` changes the register port again: `reg_ack` rises, and the
reg side takes read data, only at an edge where `reg_req` is high. Before
it, a requester that had its acknowledge before a core reset and dropped
`reg_req` just as the replay's acknowledge crossed saw `reg_ack` rise for one
cycle after the drop, and its next access took that acknowledge and the
replay's read data: an ID read returned the SCRATCH value, and a write was
acknowledged and never done. The testbench case "ack after a dropped
replay" in the resets run sweeps the drop over every reg_clk cycle around
the replay of a SCRATCH read and of a DEFINITION read, with an ID read and
a SCRATCH write next in both orders, and the bench's monitor reports any
`reg_ack` that rises while `reg_req` is low. On the RTL before `e13f1a0` the
resets run fails with 12 errors in both revisions; on `e13f1a0` the bench
passes in both (record r37).

Register access across both resets: the core side takes no request during a
core reset and until the 20th core_clk edge after its release, so an access
whose request is withdrawn in that time, by `reg_req` falling or by a
register reset, can be lost. This is a limit of the design, stated in the
interface (Core reset, Register reset and the outcomes table), the
specification (Register-port crossing) and the integration notes (Resets).

Open:

- A build of commit `a28f01a` from a clean checkout, reported for two
  machines other than the project's build machine, gave a top that fails
  its sign-off run on more than r38's items: setup -65.2 ps at SS (worst
  `u_result_merge.g_skid[1].u_skid.stage_valid` into
  `g_skid[1].u_skid.entry[51]`), 11 pins over the 320 ps slew limit at SS
  (worst `clkbuf_2_0_0__08012_/A`, 628.5 ps), port skew 197.4 ps at SS
  (`u_register_port.access_write`), 124.4 ps of clock-pin slew at TT
  (`u_register_port.read_data[0]`), and 309,860 um of wire against r38's
  318,817 um. On the project's build machine a clean build of the same
  commit (r39, finished in r40) repeats r38 at every stage to the final
  top, with the same wire length, and the tree's repair, whose mirroring
  did not repeat in r34, gave one database in three runs. So the two
  builds part for a cause outside the flow's files, which is not found;
  the tools here are OpenROAD 26Q2, Yosys 0.69+post, OpenSTA 3.1.0 and
  signoff 1.6d. The items that the other build fails and r38's passes
  have no pending row, so such a build's run ends SIGNOFF FAIL. Both
  builds share the cause of the worst of them: the clock gates' trees
  reach from mid-die to the north edge over bank 1 (`clknet_0__08029_`,
  150 um, 435.4 ps of slew at SS on the routed wires before the fix).
  Three repairs on the routed top were tried in r40 (repeaters on the
  long nets, repeaters at both ends of a bank crossing, SLVT clock buffers
  for late port registers) and none gave a better top (record r40, rule in
  `runs/r40_fix_trial.patch`); an earlier trial of repeaters in the tree
  stage (r39) was worse at global route. None is in the flow.
- The top of the current RTL is laid out (r38) but not signed off. Its
  sign-off run (r38) fails two checks, and r40's run of the timing, clock,
  electrical and record groups on the clean build of the same flow read
  the same figures. Electrical: 12 pins over the
  Liberty's 320 ps of slew at SS, the worst two single-load data nets of
  85 um from wire buffers into the result merge's skid
  (`g_skid[0].u_skid.entry[0]`, 430.4 ps, and `entry[128]`, 368.9 ps),
  which the last hold pass leaves since a net of one load has no farther
  half to split, and ten clock nets of the trees of clock gates `_08029_`
  and `_08012_` (`clkbuf_0__08029_` drives 127 um from mid-die to the
  north edge; up to 379.6 ps). Clocks: the port-skew bar (see the next
  item). Setup, hold, routing, IR, LVS, DRC and the function groups pass
  (27 checks), and `runs/signoff.csv` holds that failing run's figures for
  the top. Flat timing
  (r38) meets hold at FF in both modes (+2.4 ps func, +3.1 ps shift, with
  the last clock pass's hold repair on the decoder's view derated to 0.80)
  but misses setup at SS by 7.9 ps (one endpoint, func) from
  `u_distributor.bank_ent_index[6]` into
  `u_bank2/u_input_fifo.input_entry[137]`; on the fix's output the top's
  timing on the bank's view read that input with 35.4 ps to spare.
- Revision B's top is not built on the current RTL: its change script
  (`eco/top_result_wait.tcl`) stops on r38's netlist, first because the
  result register's load enable is formed there as the inverse of a NOR
  (the script now also searches the inverters behind the gates on
  `res_ready`), then on three register-hit terms in `read_data[1]`'s D cone
  where it expects one (a term and two buffered copies of it; the script
  now takes the copy that a logic gate drives), and then on finding no
  input of the read gate before `read_data[1]` that a STATUS read passes
  to D, since that gate (an OAI21) takes the top registers' read mux
  active low. The script now keeps that polarity, and on the top before
  its fix its edit step runs to the end (35 changed nets, r40); it has not
  been run on a final top. Its last signed-off top is r34's.
- The top's port registers lie up to 96.4 ps from the mean at SS (r38),
  against the specification's 30 ps and the sign-off bar of 53.3 ps, which
  fails: one register is over the bar, `u_register_port.access_wdata[18]`,
  the last flop of scan chain 0, behind clock gate `_14134_` whose north
  group of registers arrives late; every other port register lies within
  42.8 ps. The decoder's lie 49.5 ps at SS (r35, r37, r38), within the
  bar. Each is listed as a miss, with its attempts, in `signoff/pending`.
- Main's build r34 has not had its release runs: they compare each run's
  figures with `runs/signoff.csv`, which r34's runs wrote, so they come in a
  make of the commit that holds that file, and revision B's top of r34
  was built after the make, so the release build starts again from an
  empty folder. Release 1.0 (r32) stays the
  released design, with its spares miss (the bank's lane cluster 10.1 um
  from its anchors), which main's fit clears (6.7 um, r33 and r34).
- The top's database after the clock tree's repair does not repeat exactly:
  from the same placed tree, r34's detailed placement mirrored 4,736 cells
  and r33's 4,735, and the top then read +1.5 ps of setup at global route
  against -13.5 ps (record r34). The partitions repeat byte for byte.
- The bank's setup on main is +11.8 ps against release 1.0's +18.4 ps
  (r33, r34): the worst path is of the same kind in both (the dispatch's
  queue head into lane 0's read registers), and one placement buffer on it
  is LVT where release 1.0's is SLVT (134.2 ps against 102.2).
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
    make -j3 signoff-all SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5    # both revisions, each run recorded in runs/signoff.csv (r34)
    make -j3 signoff-all SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5   # the release build (r32): every run with the release bars,
                                                                  # compared with the committed record (a run of its own:
                                                                  # signoff takes --record and --release only apart)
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
