# ============================================================================
# band_gds.py    The band's GDS with the kit's cells as references
# ============================================================================
#
# usage: klayout -zz -rd in_file=final.gds -rd out_file=OUT.gds -rd kit_files="A.gds B.gds" -r flow/band_gds.py

import pya

kit = set()
for path in kit_files.split():
    layout = pya.Layout()
    layout.read(path)
    kit.update(cell.name for cell in layout.each_cell())

band = pya.Layout()
band.read(in_file)
top = band.cell("chm_band")
if top is None:
    raise SystemExit("no cell chm_band in " + in_file)

for cell in list(band.each_cell()):
    if cell.name in kit:
        cell.clear()
        cell.ghost_cell = True
    elif cell.cell_index() != top.cell_index():
        cell.name = "chm_band_" + cell.name

for cell in list(band.top_cells()):
    if cell.cell_index() != top.cell_index():
        band.prune_cell(cell.cell_index(), -1)

band.write(out_file)
print("band GDS: %d cells of the kit referenced, %d own cells kept" % (
    sum(1 for cell in band.each_cell() if cell.ghost_cell),
    sum(1 for cell in band.each_cell() if not cell.ghost_cell)))
