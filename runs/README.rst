Runs
====

One row for each run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold), 5% OCV, 10% on the SRAMs and 32 ps of
setup uncertainty, with ideal clocks before the tree, the flow's estimates at
global route, and extracted parasitics in sign-off runs. Overflow is the
global-route estimate after placement, or global routing where that was
reached. DRC is the detailed router's count at the end. Area is the
standard-cell area after placement.

=====  ===========  ==============  ========  ========  ==========  =========  =====  ==========  ==========================
Run    Level        Stage reached   WNS (ps)  TNS (ps)  Hold (ps)   Overflow   DRC    Area (um2)  Decided
=====  ===========  ==============  ========  ========  ==========  =========  =====  ==========  ==========================
r01    all          synthesis       n/a       n/a       n/a         n/a        n/a    see record  ``LANES`` = 1
r02    ipe_bank     placement       -37.3     -129.5    -14.5       0          n/a    n/a         one lane, port buffers
r03    ipe_bank     placement       +12.7     0         -14.7       0          n/a    n/a         denser grid (IR 2.37%)
r04    ipe_decoder  placement       -307      n/a       n/a         n/a        n/a    n/a         reset pin and budget
r05    ipe_bank     placement       +15.1     0         -10.3       0          n/a    4,276       kept
r06    ipe_decoder  placement       +10.7     0         -10.4       0          n/a    3,939       kept
r07    ipe_top      placement       +24.9     0         +0.4        447        n/a    1,173       open: congestion
r08    all          bench, mutants  n/a       n/a       n/a         n/a        n/a    n/a         ten runs, better tests
r09    ipe_bank     placement (CI)  +15.1     0         -10.3       0          n/a    4,276       landing checks pass
r10    all          own checks      n/a       n/a       n/a         n/a        n/a    n/a         reset and scan checks pass
r11    ipe_bank     global route    +13.7     0         +5.8        0          n/a    n/a         macros on tracks
r12    ipe_bank     global route    -4.1      -4.1      +15.0       0          n/a    n/a         band opened on M4
r13    ipe_decoder  GDS             -15.7     -15.7     +3.1        0          0      4,043       spares, chains by leaf
r13    ipe_bank     detailed route  -29.6     -64.1     -16.4       0          30     4,386       route not finished
r14    ipe_top      global route    -635.4    -19181.7  -6.0        43         n/a    1,223       open: pin access
r15    ipe_decoder  sign-off run    -15.7     -15.7     +3.1        0          0      4,464       two items pending
r16    all          own checks      n/a       n/a       n/a         n/a        n/a    n/a         decoder passes
r17    ipe_decoder  GDS             +8.2      0         +1.8        0          0      4,079       scan_en tree, Vt ECO
r17    ipe_bank     detailed route  +20.1     0         -29.6       0          36     4,444       route ends at pass 8
r18    ipe_top      global route    -1103.0   -7637.5   -41.6       808        n/a    n/a         no resistance-aware route
r18    ipe_top      global route    n/a       n/a       n/a         5,245      n/a    n/a         no merge region
r19    ipe_decoder  sign-off run    +8.2      0         +1.8        0          0      4,516       port skew, slew
r20    ipe_top      GDS             -461.4    -22041.1  -30.4       157        0      1,563       merge needs a stage
r21    all          own checks      n/a       n/a       n/a         n/a        n/a    n/a         top: decoder 0.02 um out
r22    ipe_bank     sign-off run    +31.3     0         -21.9       0          33     5,027       route, hold, slew
r22    ipe_top      sign-off run    -461.4    n/a       -30.4       157        0      1,563       grid, timing, clocks
r22    all          flat timing     -461.4    -3844.2   -30.4       n/a        n/a    n/a         top's own paths
r23    ipe_bank     sign-off run    +29.3     0         +4.8        0          31     5,044       hold and slew pass
r23    ipe_decoder  sign-off run    +13.1     0         -1.0        0          0      4,531       port skew 66.8 ps
r24    ipe_top      global route    n/a       n/a       n/a         n/a        n/a    n/a         merge stage, pins, gates
r24    ipe_top      global route    -627.9    -105281   -805.6      67         n/a    n/a         band views taken back
r24    ipe_top      sign-off run    -20.4     -82.2     -5.0        0          0      2,624       grid in two pieces
r24    all          flat timing     -20.8     -86.6     -20.9       n/a        n/a    n/a         bank to stage hold
r25    ipe_top      global route    n/a       n/a       -251.6      0          n/a    n/a         no setup floor in hold repair
r25    ipe_top      global route    n/a       n/a       -143.1      0          n/a    n/a         repeaters beside their loads
r25    ipe_top      sign-off run    -58.7     -1568.0   -16.1       0          0      2,692       grid, LVS, scan pass
r25    ipe_bank     detailed route  +14.2     0         +8.2        0          2      4,444       M5 pitch 5.76 um (trial)
r25    all          flat timing     -27.9     -367.2    -16.1       n/a        n/a    n/a         top's own paths
r26    ipe_decoder  sign-off run    +9.2      0         +5.9        0          0      4,517       signed off
r26    ipe_bank     sign-off run    +38.3     0         +5.1        0          27     5,085       route, pads, LVS
r26    ipe_top      sign-off run    -132.9    -132.9    -46.8       0          0      2,675       long wires at GRT
r26    all          flat timing     -132.9    -4209.2   -32.2       n/a        n/a    n/a         top's own paths
r26    ipe_bank     ECO (trial)     n/a       n/a       n/a         n/a        n/a    n/a         reroute is a full route
r27    ipe_bank     sign-off run    +18.4     0         +9.0        0          0      5,042       signed off, mixed M5 grid
r27    ipe_decoder  sign-off run    +9.2      0         +5.9        0          0      4,517       signed off
r27    ipe_top      global route    -48.5     n/a       +3.4        0          n/a    n/a         full M4-M7 capacity
r27    ipe_top      sign-off run    -8.2      -22.1     -29.3       0          0      2,563       clock by hand
r27    all          flat timing     -16.2     -206.1    -29.3       n/a        n/a    n/a         top's own paths
r27    ipe_top      global route    -84.7     -457.9    +3.5        0          n/a    n/a         west spine not taken
r27    ipe_top      ECO (trial)     n/a       n/a       n/a         n/a        n/a    n/a         DRT-1231, full pass
r28    ipe_bank     ECO (trial)     n/a       n/a       n/a         n/a        10     n/a         held nets as special wiring
r28    ipe_bank     revision B      +17.6     0         +9.0        0          0      5,042       signed off, 50 nets rerouted
r28    ipe_top      fix (trial)     -9.3      -17.4     -8.4        0          0      n/a         wrong gate's leaves, bench fails
r28    ipe_top      revision B      -4.8      -24.9     -29.4       0          0      2,563       on r27's top, 48 nets
r28    all          flat timing B   +5.5      0         -22.3       n/a        n/a    n/a         revision B, top's own paths
r28    ipe_top      sign-off run    +15.8     0         +0.5        0          0      2,573       fix on the routed top
r28    all          flat timing     +11.3     0         -5.6        n/a        n/a    n/a         decoder into distributor
r29    ipe_top      sign-off run    +8.0      0         +5.3        0          0      2,575       signed off, last-violation pass
r29    all          flat timing     +11.5     0         +0.6        n/a        n/a    n/a         both modes pass
r29    ipe_bank     revision B      +17.6     0         +9.0        0          0      5,042       signed off again, same figures
r29    ipe_top      ECO (trial)     n/a       n/a       n/a         n/a        22-37  n/a         repeaters at the middle diverge
r29    ipe_top      ECO (trial)     n/a       n/a       n/a         n/a        30     n/a         held wire ends lengthened: worse
r29    ipe_top      revision B      +11.6     0         +4.2        0          0      2,575       73 nets rerouted, goal missed
r29    all          flat timing B   +11.5     0         -0.6        n/a        n/a    n/a         bank 0 into the first skid
r30    ipe_bank     extraction      n/a       n/a       n/a         n/a        n/a    n/a         DEF read back lost via R
r30    ipe_top      ECO (trial)     n/a       n/a       n/a         n/a        7-0    n/a         keep-outs: 36 nets, 5 rounds
r30    ipe_bank     sign-off run    +18.4     0         +9.0        0          0      5,042       clean build, as r27
r30    ipe_decoder  sign-off run    +9.2      0         +5.9        0          0      4,517       clean build, as r27
r30    ipe_top      sign-off run    +8.0      0         +5.3        0          0      2,575       clean build, as r29
r30    ipe_bank     revision B      +17.6     0         +9.0        0          0      5,042       signed off, release passes
r30    ipe_top      revision B      +7.4      0         +5.2        0          0      2,575       signed off, 36 nets rerouted
r30    all          flat timing     +11.2     0         -9.2        n/a        n/a    n/a         decoder into distributor
r30    all          flat timing B   +11.2     0         -9.2        n/a        n/a    n/a         same paths as revision A
r31    ipe_top      views (trial)   n/a       n/a       +7.2        n/a        n/a    n/a         late arcs: derate 0.87, 0.84
r31    ipe_top      sign-off run    +0.2      0         +5.0        0          n/a    n/a         derated views; run stopped
r31    all          flat timing     -6.2      -22.9     +5.0        n/a        n/a    n/a         res_ready's budget
r31    ipe_top      ECO (trial)     n/a       n/a       n/a         n/a        4      n/a         swaps with a route: no end
r31    ipe_top      sign-off run    +18.1     0         +5.0        0          0      2,603       setup pass; levels: new GDS
r31    all          flat timing     +11.3     0         +5.0        n/a        n/a    n/a         both modes pass
r31    all          flat timing B   +11.3     0         +5.0        n/a        n/a    n/a         both modes pass
r31    ipe_bank     sign-off run    +18.4     0         +9.0        0          0      5,042       judged the new GDS again
r31    ipe_decoder  sign-off run    +9.2      0         +5.9        0          0      4,517       judged the new GDS again
r31    ipe_top      sign-off run    +18.1     0         +5.0        0          0      2,603       signed off, derated views
r31    ipe_top      revision B      +18.2     0         +5.0        0          0      2,603       signed off, 37 nets rerouted
r32    ipe_bank     release run     +18.4     0         +9.0        0          0      5,042       release 1.0, same files
r32    ipe_decoder  release run     +9.2      0         +5.9        0          0      4,517       release 1.0, same files
r32    ipe_top      release run     +18.1     0         +5.0        0          0      2,603       release 1.0, same files
r32    ipe_bank     rev. B release  +17.6     0         +9.0        0          0      5,042       release 1.0, frozen 7/7
r32    ipe_top      rev. B release  +18.2     0         +5.0        0          0      2,603       release 1.0, frozen 7/7
r32    all          flat timing     +11.3     0         +5.0        n/a        n/a    n/a         both revisions pass
r32    ipe_bank     placement (tr)  n/a       n/a       n/a         n/a        n/a    n/a         spare cluster 6.8 um
r33    ipe_bank     global route    +9.5      0         +11.2       0          n/a    n/a         as the r32 trial
r33    ipe_bank     sign-off run    +11.8     0         +9.6        0          1      5,039       M3 spacing to VSS: FAIL
r33    ipe_bank     sign-off run    +11.8     0         +9.6        0          0      5,039       last-violation route
r33    ipe_decoder  sign-off run    +9.2      0         +5.9        0          0      4,517       same files as r32
r33    ipe_bank     revision B      +11.8     0         +9.6        0          0      5,039       frozen 7/7, 43 nets
r33    ipe_top      global route    -13.5     -13.5     +12.4       0          n/a    n/a         bank cfg_rdata 10.5 ps later
r33    ipe_top      last pass       +7.0      0         +10.1       0          4      n/a         eight rounds; ECO route fixed
r33    ipe_top      fix (part 3)    n/a       n/a       n/a         0          0      n/a         no net unrouted; stopped
r34    ipe_bank     sign-off run    +11.8     0         +9.6        0          0      5,039       same files as r33
r34    ipe_decoder  sign-off run    +9.2      0         +5.9        0          0      4,517       same files as r33
r34    ipe_bank     revision B      +11.8     0         +9.6        0          0      5,039       frozen 7/7, 43 nets
r34    ipe_top      global route    +1.5      0         +3.6        0          n/a    n/a         tree repair not repeated
r34    ipe_top      last pass       -1.6      -1.6      +5.6        0          0      n/a         18 nets, 2 rounds
r34    ipe_top      sign-off run    +27.7     0         +5.6        0          0      2,610       signed off, one make
r34    ipe_top      revision B      +27.2     0         +5.5        0          0      2,610       FAIL: slew at one spare
r34    ipe_top      revision B      +27.3     0         +5.5        0          0      2,610       two repeaters, 39 nets
r34    all          flat timing     +11.2     0         +3.8        n/a        n/a    n/a         both modes, both revisions
r34    all          own checks      n/a       n/a       n/a         n/a        n/a    n/a         all pass, spares 6.7 um
r35    ipe_bank     sign-off run    +11.8     0         +9.6        0          0      5,039       same figures as r34
r35    ipe_decoder  global route    +6.4      0         +11.7       0          n/a    n/a         register-port change
r35    ipe_decoder  sign-off run    +6.6      0         +9.0        0          0      4,577       signed off, new RTL
r35    ipe_bank     revision B      +11.8     0         +9.6        0          0      5,039       frozen 7/7, 43 nets
r35    ipe_top      global route    -8.0      n/a       +12.5       0          n/a    n/a         clock pin 152.5 ps slew
r35    ipe_top      last pass       -20.7     -41.2     +7.8        0          0      n/a         no net changed; stopped
r35    ipe_top      sign-off run    +34.0     0         +7.8        0          0      n/a         FAIL: slew, clock slew
r35    ipe_top      revision B      n/a       n/a       n/a         n/a        n/a    n/a         ECO script stopped
r35    all          flat timing     +12.6     0         +1.4        n/a        n/a    n/a         both modes, revision A
r35    all          own checks      n/a       n/a       n/a         n/a        n/a    n/a         all pass
r36    ipe_top      clock pass      +13.1     0         +5.1        0          0      n/a         repeater input moved up
r36    ipe_bank     sign-off run    +11.8     0         +9.6        0          0      5,039       GDS streamed again
r36    ipe_decoder  sign-off run    +6.6      0         +9.0        0          0      4,577       GDS streamed again
r36    ipe_top      sign-off run    +13.1     0         +3.9        0          0      2,761       signed off, new RTL
r36    ipe_top      revision B      n/a       n/a       n/a         n/a        0      n/a         33 nets, 3 rounds; run open
r36    all          flat timing     +12.6     0         -3.8        n/a        n/a    n/a         FAIL: hold, decoder to top
r36    all          own checks      n/a       n/a       n/a         n/a        n/a    n/a         layout, spares, scan pass
r36    all          revision B      +12.6     0         -3.9        n/a        n/a    n/a         flat FAIL; layers, spares pass
r37    ipe_bank     sign-off run    +11.8     0         +9.6        0          0      5,039       same figures as r35
r37    ipe_decoder  sign-off run    +6.6      0         +9.0        0          0      4,577       same figures as r35
r37    ipe_bank     revision B      +11.8     0         +9.6        0          0      5,039       frozen 7/7, 43 nets
r37    ipe_top      global route    -58.7     -124.7    +6.3        0          n/a    n/a         acknowledge fix
r37    ipe_top      detailed route  -145.5    -592.4    -22.8       0          0      n/a         early gated capture clock
r37    ipe_top      fix             -81.8     -163.3    +1.3        0          0      n/a         repeater on access_addr[14]
r37    ipe_top      last hold pass  n/a       n/a       n/a         n/a        62     n/a         ECO route diverged; stopped
r37    ipe_top      clock (trial)   -114.9    n/a       n/a         0          0      n/a         repeater inputs moved: worse
r38    ipe_bank     sign-off run    +11.8     0         +9.6        0          0      5,039       same figures as r35
r38    ipe_decoder  sign-off run    +6.6      0         +9.0        0          0      4,577       same figures as r35
r38    ipe_bank     revision B      +11.8     0         +9.6        0          0      5,039       frozen 7/7, 43 nets
r38    ipe_top      global (trial)  -72.2     -261.7    +4.0        0          n/a    n/a         clock-gate twins: worse
r38    ipe_top      fix             -29.3     -29.3     -1.4        0          0      n/a         wire3503 centred
r38    ipe_top      last hold pass  -29.3     -29.3     +5.5        0          0      n/a         3 rounds with keep-outs
r38    ipe_top      clock pass      +23.1     0         +3.1        0          0      n/a         gate _14151_ delayed
r38    ipe_top      sign-off run    +23.1     0         +3.1        0          0      n/a         FAIL: slew, port skew
r38    all          flat timing     -7.9      -7.9      +2.4        n/a        n/a    n/a         FAIL: setup into bank 2
r38    ipe_top      revision B      n/a       n/a       n/a         n/a        n/a    n/a         ECO script stopped
r39    ipe_bank     final database  +11.8     0         +9.6        0          0      n/a         clean build, as r38
r39    ipe_decoder  final database  +6.6      0         +9.0        0          0      n/a         clean build, as r38
r39    ipe_top      global route    -58.7     -124.7    +6.3        0          n/a    n/a         clean build, as r38
r39    ipe_top      fix (edits)     +9.0      0         +10.1       n/a        n/a    n/a         clean build, as r38
r39    ipe_top      global (trial)  -1447.3   n/a       -315.3      n/a        n/a    n/a         tree repeaters: first round
r40    ipe_top      fix             -29.3     -29.3     -1.4        0          0      n/a         r39 finished, as r38
r40    ipe_top      final database  +23.1     0         +3.1        0          0      n/a         r39 finished, as r38
r40    ipe_top      last setup      -27.7     -30.4     +5.4        0          0      n/a         trial A: clock repeaters
r40    ipe_top      fix, trial B    -24.4     -27.9     -31.0       0          0      n/a         repeaters at both ends
r40    ipe_top      final, trial C  -9.2      -9.2      -7.7        0          0      n/a         SLVT clock buffers: worse
=====  ===========  ==============  ========  ========  ==========  =========  =====  ==========  ==========================

Each run has a record in this folder under its number. ``images`` holds a
picture of each level's final layout (the bank's from r34, the decoder's from r35, the top's from r38, laid out on the current RTL and not signed off) and of the bank and the top at
global route (r13, r14), drawn from each level's DEF by
``scripts/layout_image.py``.
