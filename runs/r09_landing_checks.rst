r09: landing checks from a clean checkout
=========================================

``bash .ci/run`` ran on a fresh clone with an empty build folder and an empty
HOME. It took 17 minutes at eight threads and ended with::

    9 passed, 0 failed

The steps were the lock comparison, ``signoff run --only
lock,design,bench,mutants`` at the three levels, the bank through placement
with its constraint and floorplan checks, synthesis of the decoder and the
top, and ``signoff run --early`` at each level (the bank on its placed
database, the others on their netlists). The clone had no sign-off lock folder
beside it, so the lock step printed N/A there.

The floorplan check holds the placed bank to its targets: utilization within 3
points of 52%, top routing layer M6 with no pin above it, every macro fixed,
inside the core, on the manufacturing grid and clear of rows, pin edges
(``ent_`` and ``cfg_`` west, ``res_`` east, ``core_clk`` at the middle of the
west edge), supply pins on M6, one orientation per column, bid above ask, and
at least 1 um of M5 per supply net over every macro column. With a wrong
utilization target and top layer given on the command line it fails as it
should::

    $ TARGET_UTILIZATION=60 MAX_LAYER=M7 BLOCK=ipe_bank openroad -no_init -exit scripts/check_floorplan.tcl
    FAIL  utilization 52.5% within 3 points of 60%
    FAIL  top routing layer M7
    2 failed

Not run in CI: coverage (from RTL freeze on), the decoder's and the top's
placement, layout pictures and the drop estimates.
