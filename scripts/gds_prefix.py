# Copy of a partition's GDS in which every cell of its own (its vias above
# all) carries the partition's name as a prefix, so that merging the GDS into
# a parent does not add its cells' shapes to the parent's cells of the same
# name. Both levels name their generated vias alike (VIA_VIA45_1_2_58_58 and
# the like) with different enclosures; merged by name, the top's vias took the
# bank's larger M4 pads (M4 spacing markers and a VDD-VSS short in the top's
# merged GDS, r24). The partition's top cell and the library cells keep their
# names, and so do the cells matching keep_pattern (the SRAMs, whose layout
# the merge leaves empty by that name).
#
# klayout -zz -rd in_file=A.gds -rd out_file=B.gds -rd top=NAME -rd libraries="L1.gds L2.gds" \
#   -rd keep_pattern='fake.*' -r gds_prefix.py
import re

import pya

keep = set()
for library in libraries.split():  # noqa: F821
    lib = pya.Layout()
    lib.read(library)
    keep.update(cell.name for cell in lib.each_cell())

layout = pya.Layout()
layout.read(in_file)  # noqa: F821
if layout.cell(top) is None:  # noqa: F821
    raise SystemExit(f"{in_file}: no cell {top}")  # noqa: F821
renamed = 0
for cell in layout.each_cell():
    if cell.name == top or cell.name in keep or re.fullmatch(keep_pattern, cell.name):  # noqa: F821
        continue
    cell.name = f"{top}__{cell.name}"  # noqa: F821
    renamed += 1
if renamed == 0:
    raise SystemExit(f"{in_file}: no cell of its own to rename")  # noqa: F821
layout.write(out_file)  # noqa: F821
print(f"{in_file}: {renamed} cells renamed with the prefix {top}__")  # noqa: F821
