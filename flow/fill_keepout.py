# Keep-out layout for the kit's fill. Its fill scripts flatten every layer of
# every cell first, which did not finish on this die in a quarter of an hour.
# Here a cell's outline, grown by the layer's fill spacing, stands in for its
# contents as a no-fill shape: on Activ and GatPoly for every cell, and on a
# metal for the cells that draw on it, so that the routing layers are filled
# over the standard cells. The wires, vias and grid of the top cell are kept
# as they are, with the seal ring that bounds the fill.
import klayout.db as db

DEVICES = [1, 5]  # Activ, GatPoly
METALS = [8, 10, 30, 50, 67, 126, 134]  # Metal1 to Metal5, TopMetal1, TopMetal2
PIN = 2
NO_FILL = 23
SPACING_UM = {1: 1.5, 5: 1.5, 8: 0.5, 10: 0.5, 30: 0.5, 50: 0.5, 67: 0.5, 126: 3.1, 134: 3.1}

layout = db.Layout()
layout.read(input)
top = layout.top_cell()


def drawn_layers(cell):
    found = set()
    for number in METALS:
        for datatype in (0, PIN):
            index = layout.find_layer(number, datatype)
            if index is not None and not cell.begin_shapes_rec(index).at_end():
                found.add(number)
    return found


# Cells drawn by the flow itself: the top cell and the vias of its wires
wiring = [top.cell_index()]
outlines = {number: db.Region() for number in DEVICES + METALS}
masters = {}
seal = None
cells = 0
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    if cell.name.startswith("sealring"):
        seal = instance
        continue
    if cell.cell_index() not in masters:
        masters[cell.cell_index()] = drawn_layers(cell)
    box = instance.bbox()
    for number in DEVICES + sorted(masters[cell.cell_index()]):
        outlines[number].insert(box)
    cells += 1
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        wiring.append(cell.cell_index())
if seal is None:
    raise RuntimeError("no seal ring in " + input)

# A ring drawn across the chip would pass unseen into the fill and the decks
chip = db.Box()
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring"):
        continue
    chip += instance.bbox()
if seal.bbox() + chip != seal.bbox():
    raise RuntimeError(f"seal ring {seal.bbox()} does not enclose the chip {chip}")

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)

# Every layer of the ring, not only EdgeSeal, so that the fill keeps its
# spacing to the ring's Activ, pSD and metals
for index in layout.layer_indexes():
    shapes = db.Region(seal.cell.begin_shapes_rec(index))
    if shapes.is_empty():
        continue
    info = layout.get_info(index)
    result_top.shapes(result.layer(info.layer, info.datatype)).insert(shapes.transformed(seal.cplx_trans))

for number in METALS:
    drawn = db.Region()
    for datatype in (0, PIN):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(wiring)
        drawn.insert(db.Region(shapes))
    result_top.shapes(result.layer(number, 0)).insert(drawn.merged())

for number, spacing in SPACING_UM.items():
    grown = outlines[number].merged().sized(int(round(spacing / layout.dbu)))
    result_top.shapes(result.layer(number, NO_FILL)).insert(grown)
    print(f"fill keep-out on {number}: {grown.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

result.write(output)
print(f"fill keep-out: {cells} cells")
