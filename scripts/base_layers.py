import sys
import time

import pya

# layers that a metal-only change may touch: Metal1 to TopMetal2 and their
# vias, each with its drawing, pin, text and fill datatypes
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}

started = time.time()
base_path = globals().get("base")
changed_path = globals().get("changed")
if not base_path or not changed_path:
    print("base layers: FAIL (give -rd base=GDS -rd changed=GDS)")
    sys.exit(1)

layouts = []
for path in (base_path, changed_path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"base layers: FAIL (cannot read {path}: {error})")
        sys.exit(1)
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        print(f"base layers: FAIL ({path} has no single top cell)")
        sys.exit(1)
    layouts.append(layout)

def layer_set(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}

base_layout, changed_layout = layouts
all_layers = sorted(layer_set(base_layout) | layer_set(changed_layout))

# flat in tiles, in threads, with the two layouts as separate inputs
threads = int(globals().get("threads", "4"))

base_changes = []
metal_changes = []
print(f"base layers: {base_path} against {changed_path}")
for number, datatype in all_layers:
    processor = pya.TilingProcessor()
    for name, layout in zip(("base", "changed"), layouts):
        index = layout.find_layer(number, datatype)
        if index is None:
            processor.input(name, pya.Region())
        else:
            processor.input(name, layout.top_cell().begin_shapes_rec(index))
    difference = pya.Region()
    processor.output("difference", difference)
    processor.tile_size(250.0, 250.0)
    processor.dbu = base_layout.dbu
    processor.threads = threads
    processor.queue("_output(difference, base ^ changed)")
    processor.execute(f"layer {number}/{datatype}")
    if difference.is_empty():
        continue
    count = difference.count()
    area = difference.area() * base_layout.dbu * base_layout.dbu
    kind = "metal" if number in METAL_LAYERS else "base"
    print(f"  {number}/{datatype} {kind}: {count} shapes differ, {area:.2f} um2")
    (metal_changes if kind == "metal" else base_changes).append(f"{number}/{datatype}")

print(f"layers compared: {len(all_layers)}, metal layers changed: {' '.join(metal_changes) or 'none'}")
print(f"run time: {time.time() - started:.0f} s")
if base_changes:
    print(f"base layers: FAIL ({len(base_changes)} base layers differ: {' '.join(base_changes)})")
    sys.exit(1)
print("base layers: PASS (only metal and via layers differ)")
