# Adds the fill made on the keep-out layout to the chip's top cell as plain
# shapes, on the fill datatype of Activ, GatPoly and every metal.
import klayout.db as db

FILL_LAYERS = [(number, 22) for number in (1, 5, 8, 10, 30, 50, 67, 126, 134)]

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

fill_layout = db.Layout()
fill_layout.read(fill)
fill_top = fill_layout.top_cell()
if fill_top.name != top.name:
    raise RuntimeError(f"fill top cell {fill_top.name} is not {top.name}")

for layer_number, datatype in FILL_LAYERS:
    source = fill_layout.find_layer(layer_number, datatype)
    if source is None:
        raise RuntimeError(f"no fill on {layer_number}/{datatype}")
    shapes = db.Region(fill_top.begin_shapes_rec(source))
    top.shapes(layout.layer(layer_number, datatype)).insert(shapes)
    print(f"fill {layer_number}/{datatype}: {shapes.count()} shapes, {shapes.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

# SECOND METAL PASS
# The kit lays its metal fill on one fixed grid, so most of the free space
# between routed wires stays empty and the 800 um windows over the routed
# core fall under 25%. The space it leaves is cut into tiles of 4 um with
# 0.6 um lanes and added as fill.
METALS = [8, 10, 30, 50, 67]
TILE_UM = 4.0
LANE_UM = 0.6
WIRE_SPACE_UM = 0.42
MIN_WIDTH_UM = 1.0
BLOCK_UM = 460.0  # a whole number of tile pitches, so no tile crosses a block

dbu = fill_layout.dbu
if abs(dbu - layout.dbu) > 1e-9:
    raise RuntimeError("fill and chip layouts differ in database unit")


def to_dbu(value):
    return int(round(value / dbu))


def near(number, datatype, box):
    index = fill_layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(fill_top.begin_shapes_rec_overlapping(index, box))


pitch = TILE_UM + LANE_UM
seal = db.Region(fill_top.begin_shapes_rec(fill_layout.layer(39, 0)))
inside = seal.holes().merged()
if inside.is_empty():
    raise RuntimeError("no seal ring in the fill layout")
frame = inside.bbox()
blocks_x = range(int(frame.left * dbu // BLOCK_UM), int(frame.right * dbu // BLOCK_UM) + 1)
blocks_y = range(int(frame.bottom * dbu // BLOCK_UM), int(frame.top * dbu // BLOCK_UM) + 1)

for number in METALS:
    added_total = db.Region()
    dropped = 0
    for block_x in blocks_x:
        for block_y in blocks_y:
            block = db.Box(to_dbu(block_x * BLOCK_UM), to_dbu(block_y * BLOCK_UM),
                           to_dbu((block_x + 1) * BLOCK_UM), to_dbu((block_y + 1) * BLOCK_UM))
            reach = block.enlarged(to_dbu(2 * TILE_UM), to_dbu(2 * TILE_UM))
            wires = near(number, 0, reach).sized(to_dbu(WIRE_SPACE_UM))
            kit_fill = near(number, 22, reach).sized(to_dbu(LANE_UM))
            blocked = wires + kit_fill + near(number, 23, reach)
            free = (inside & db.Region(block)) - blocked.merged()
            if free.is_empty():
                continue

            lanes = db.Region()
            first_x = int(block.left * dbu // pitch)
            first_y = int(block.bottom * dbu // pitch)
            for k in range(first_x, int(block.right * dbu // pitch) + 2):
                lanes.insert(db.Box(to_dbu(k * pitch - LANE_UM), block.bottom, to_dbu(k * pitch), block.top))
            for k in range(first_y, int(block.top * dbu // pitch) + 2):
                lanes.insert(db.Box(block.left, to_dbu(k * pitch - LANE_UM), block.right, to_dbu(k * pitch)))

            half = to_dbu(MIN_WIDTH_UM / 2)
            tiles = (free - lanes).sized(-half).sized(half) & free

            # Keep only tiles that pass the fill rules on their own
            narrow = tiles.width_check(to_dbu(MIN_WIDTH_UM)).polygons(1)
            close = tiles.space_check(to_dbu(LANE_UM)).polygons(1)
            bad = tiles.interacting(narrow + close)
            dropped += bad.count()
            added_total += tiles - bad
    added_total.merge()
    top.shapes(layout.layer(number, 22)).insert(added_total)
    print(f"second pass {number}/22: {added_total.count()} shapes, "
          f"{added_total.area() * dbu ** 2 / 1e6:.3f} mm2, {dropped} dropped")

layout.write(output)
