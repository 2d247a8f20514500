r01: trial synthesis and the number of lanes
============================================

The first full RTL of every level was synthesized with the project flow
(``make bank-synth decoder-synth top-synth``, Yosys with read_slang, the
three Vt flavours at the slow corner, clock gates inferred, before the scan
swap). The bank was also synthesized with ``LANES`` at 1 and 3, from copies of
the RTL that differed only in the package parameter.

=========  ===========  =====  ===========  =======  ====================
Level      ``LANES``    Cells  Flops        Macros   Cell area (um2)
=========  ===========  =====  ===========  =======  ====================
ipe_bank   1            27,939 6,733        7        3,824
ipe_bank   2            37,903 7,541        9        4,934
ipe_bank   3            48,149 not read     11       5,980
decoder    n/a          26,309 5,110        4        3,452
top (own)  n/a          5,864  1,933        0        917
=========  ===========  =====  ===========  =======  ====================

The engine totals are 143,929 cells at one lane, 183,785 at two and 224,769
at three, against the planned 122,000. One lane comes nearest, so ``LANES`` is
1 and the engine has 32 macros instead of 40. The bank is 21% over its plan
and the decoder 38% over, mostly in flops: the bank's input FIFO, recompute
queue and result FIFO carry the 64-bit timestamp, and the decoder's channel
rings and merge FIFOs hold whole beats and entries. The top's own logic is
about half its plan.

The same synthesis gave the flop counts that set the scan chains: 3 at the top
(two of core_clk flops and one of reg_clk flops), 5 in the decoder and 7 in
each bank, so each chain holds near 1,000 flops.

Not checked here: timing, which waits for placement.
