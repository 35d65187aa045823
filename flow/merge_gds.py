# ============================================================================
# merge_gds.py    One GDS of the kit's cells, each cell once
# ============================================================================
#
# usage: klayout -zz -rd in_files="A.gds B.gds" -rd out_file=OUT.gds -r flow/merge_gds.py

import pya

# The SRAMs' files share up to 76 cells, and KLayout adds up the shapes of a
# cell that it reads twice, so each cell is taken from the first file only.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell

layout = pya.Layout()
for path in in_files.split():
    layout.read(path, options)
layout.write(out_file)
