import time

import pya

started = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
pya.Region.threads = int(threads) if "threads" in globals() else 8


def um(value):
    return int(round(value / dbu))


def snap(value):
    grid = um(0.005)
    return int(round(value / grid)) * grid


def layer(number, datatype):
    return layout.layer(number, datatype)


def shapes(number, datatype, skip=()):
    iterator = top.begin_shapes_rec(layer(number, datatype))
    if skip:
        iterator.unselect_cells([cell.cell_index() for cell in skip])
    region = pya.Region(iterator)
    region.merge()
    return region


def boxes(instances, margin):
    region = pya.Region()
    for instance in instances:
        region.insert(instance.bbox())
    region.merge()
    return region.sized(um(margin))


# instances by kind
pad_ring = []
macros = []
cells = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        macros.append(instance)
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pad_ring.append(instance)
    elif name != "sealring":
        cells.append(instance)
macro_cells = {instance.cell for instance in macros}
pad_cells = {instance.cell for instance in pad_ring}

# area inside the seal ring
# Activ keeps 4.9 um from the ring, so every fill stays 6 um inside it.
seal = shapes(39, 0)
inside = seal.holes().sized(-um(6.0))
# KLayout ends with status 0 on SystemExit with a message, so the error is raised
if inside.is_empty():
    raise RuntimeError("no seal ring in " + input)
print("area inside the seal ring %.0f um2" % (inside.area() * dbu * dbu))

macro_keepout = boxes(macros, 1.0)
trans = shapes(26, 0)


def fill(name, tile, pattern, region, aligned=True):
    cell = layout.create_cell(name)
    for (number, datatype), box in pattern:
        cell.shapes(layer(number, datatype)).insert(pya.Box(*[um(value) for value in box]))
    footprint = pya.Box(0, 0, um(tile[0]), um(tile[1]))
    remaining = pya.Region()
    origin = pya.Point(0, 0) if aligned else None
    top.fill_region(region, cell.cell_index(), footprint, origin, remaining, pya.Vector(0, 0))
    # Tiles aligned to each piece of the region start off the 5 nm drawing
    # grid. Snapping moves them by 2.5 nm at most, within every spacing kept.
    count = 0
    for instance in list(top.each_inst()):
        if instance.cell_index != cell.cell_index():
            continue
        displacement = instance.trans.disp
        shift = pya.Vector(snap(displacement.x) - displacement.x, snap(displacement.y) - displacement.y)
        if shift != pya.Vector(0, 0):
            instance.transform(pya.Trans(shift))
        count += instance.size()
    box = pattern[0][1]
    print("%s: %d tiles, %.0f um2" % (name, count, count * (box[2] - box[0]) * (box[3] - box[1])))
    return remaining


# Activ and GatPoly fill
# Only outside every cell, since no device layer may lie over one: the rows
# are full of fill cells, which carry their own Activ and GatPoly. A tile
# holds an Activ square over a GatPoly bar, 1.1 um apart, and keeps 1.6 um
# from the cells (2 um from the pads), whose wells reach past their outlines.
feol_keepout = boxes(cells + macros, 1.6) + boxes(pad_ring, 2.0) + trans.sized(um(1.1))
fill("ocala_fill_feol", (4.3, 7.0),
     [((1, 22), (0.45, 0.55, 3.85, 3.95)), ((5, 22), (0.45, 5.05, 3.85, 6.45))],
     inside - feol_keepout, aligned=False)

# metal fill
# Squares of 3 um on a 4.2 um pitch, then bars of 1 x 2 um along the layer's
# direction in the gaps that the squares leave, each 0.45 um clear of other
# metal. The bars bring the routed spine above the local minimum of 25%,
# and the squares alone keep open areas, such as Metal5 over the SRAMs,
# under the local maximum of 75%. The SRAMs keep Metal1 to Metal4 to
# themselves.
for number, horizontal in ((8, True), (10, False), (30, True), (50, False), (67, True)):
    drawn = shapes(number, 0, macro_cells) + shapes(number, 2, macro_cells)
    keepout = drawn.sized(um(0.45)) + trans.sized(um(1.0))
    if number != 67:
        keepout += macro_keepout
    remaining = fill("ocala_fill_m%d" % number, (4.2, 4.2),
                     [((number, 22), (0.6, 0.6, 3.6, 3.6))], inside - keepout)
    bar = (2.45, 1.45) if horizontal else (1.45, 2.45)
    fill("ocala_fill_m%d_bar" % number, bar,
         [((number, 22), (0.225, 0.225, bar[0] - 0.225, bar[1] - 0.225))],
         remaining, aligned=False)

# top metal fill
for number in (126, 134):
    drawn = shapes(number, 0) + shapes(number, 2)
    keepout = drawn.sized(um(3.2)) + trans.sized(um(5.0))
    fill("ocala_fill_tm%d" % number, (9.0, 9.0), [((number, 22), (1.5, 1.5, 7.5, 7.5))],
         inside - keepout)

# zero dates in the library and structure headers, so that a rebuild writes
# the same file
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
print("fill done in %.0f s" % (time.time() - started))
