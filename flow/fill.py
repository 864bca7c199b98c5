# Fill preparation and merge

import sys

import pya

# Kit layers: the seal ring whose inside the filler fills, and each filled layer with
# its no-fill layer and how far its fill keeps from a macro that is left out
SEAL = (39, 0)
BOUNDARY = (189, 4)
FILLED = {
    "Activ": ((1, 0), (1, 23), 1.5),
    "GatPoly": ((5, 0), (5, 23), 1.5),
    "Metal1": ((8, 0), (8, 23), 1.5),
    "Metal2": ((10, 0), (10, 23), 1.5),
    "Metal3": ((30, 0), (30, 23), 1.5),
    "Metal4": ((50, 0), (50, 23), 1.5),
    "Metal5": ((67, 0), (67, 23), 1.5),
    "TopMetal1": ((126, 0), (126, 23), 3.5),
    "TopMetal2": ((134, 0), (134, 23), 3.5),
}
DEVICE = ["Activ", "GatPoly"]

# Fill to metal (MFil.c, TM1Fil.c, TM2Fil.c)
METAL_FILL_SPACING = 0.42
TOPMETAL_FILL_SPACING = 3.0
FILL_LAYERS = [(number, 22) for (number, _), _, _ in FILLED.values()]

step = globals().get("step", "")
source = globals().get("source", "")
target = globals().get("target", "")
if step not in ("prepare", "finish") or not source or not target:
    print("usage: klayout -b -r flow/fill.py -rd step=prepare -rd source=GDS -rd target=GDS [-rd macros=CELLS] [-rd margin=UM] [-rd overhead=LIST] [-rd abstract=LEF]")
    print("       klayout -b -r flow/fill.py -rd step=finish -rd source=GDS -rd filled=GDS -rd target=GDS")
    sys.exit(2)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"Error: {path} has {len(tops)} top cells")
        sys.exit(1)
    return layout, tops[0]


def region_of(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


def um(layout, value):
    return int(round(value / layout.dbu))


# Prepare: a seal ring on the die's edge and no-fill shapes over the cells.
# The filler fills only inside a seal ring, and the sign-off decks take no device
# layer over a cell, so the outline of every cell with a boundary keeps Activ and
# GatPoly fill out. Vias are instances too, but have no boundary.
# Macros named in macros are emptied and keep out the fill of every layer that they
# draw, so the filler neither reads nor flattens their contents.
if step == "prepare":
    layout, top = read(source)
    print(f"Read {source}, top cell {top.name}")
    if region_of(layout, top, SEAL).count():
        print(f"Error: {source} already has shapes on the seal ring layer {SEAL[0]}/{SEAL[1]}")
        sys.exit(1)
    macro_names = globals().get("macros", "").split()
    die = top.bbox()
    margin = um(layout, float(globals().get("margin", "1.0")))

    # Draw the ring around the die, its inside the die less the margin
    ring = pya.Region(die.enlarged(um(layout, 10.0), um(layout, 10.0))) - pya.Region(die.enlarged(-margin, -margin))
    top.shapes(layout.layer(*SEAL)).insert(ring)

    # Collect the keep-out shapes per layer
    keep_out = {name: pya.Region() for name in FILLED}
    boundary = layout.find_layer(*BOUNDARY)
    bounded = {cell.cell_index() for cell in layout.each_cell()
               if boundary is not None and not cell.bbox_per_layer(boundary).empty()}
    cells = 0
    for instance in top.each_inst():
        if instance.cell_index in bounded:
            cells += instance.cell_inst.size()
            for name in DEVICE:
                keep_out[name].insert(instance.bbox())
    print(f"Activ and GatPoly fill kept out of {cells} cells")
    for macro_name in macro_names:
        macro = layout.cell(macro_name)
        if macro is None:
            print(f"Error: no macro cell {macro_name} in {source}")
            sys.exit(1)
        drawn = [name for name, (layer, _, _) in FILLED.items()
                 if not region_of(layout, macro, layer).is_empty() or not region_of(layout, macro, (layer[0], 22)).is_empty()]
        count = 0
        for instance in top.each_inst():
            if instance.cell_index != macro.cell_index():
                continue
            count += 1
            for name in drawn:
                spacing = um(layout, FILLED[name][2])
                keep_out[name].insert(instance.bbox().enlarged(spacing, spacing))
        print(f"Macro {macro_name}: {count} instances, fill kept out on {', '.join(drawn)}")
        macro.prune_subcells()
        macro.clear_shapes()

    # Keep TopMetal fill off the straps and vias that the level above draws over
    # every placed instance of this cell. The list holds the instances of this cell and
    # the TopMetal and TopVia shapes of the level above, in its own coordinates.
    overhead = globals().get("overhead", "")
    if overhead:
        orients = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
                   "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True)}
        covered = {"TopMetal1": ("TopMetal1", "TopVia1", "TopVia2"), "TopMetal2": ("TopMetal2", "TopVia2")}
        scale = 1.0
        placements = []
        shapes = {}
        with open(overhead) as listing:
            for line in listing:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "units":
                    scale = 1.0 / (int(fields[1]) * layout.dbu)
                elif fields[0] == "instance" and fields[2] == top.name:
                    rotation, mirror = orients[fields[3]]
                    x, y = (round(int(value) * scale) for value in fields[4:6])
                    placements.append(pya.ICplxTrans(1.0, 90.0 * rotation, mirror, x, y))
                elif fields[0] == "shape" and fields[1].startswith("Top"):
                    shapes.setdefault(fields[1], pya.Region()).insert(pya.Box(*[round(int(value) * scale) for value in fields[2:6]]))
        if not placements or not shapes:
            print(f"Error: {overhead} has {len(placements)} instances of {top.name} and shapes on {sorted(shapes)}")
            sys.exit(1)
        cell_area = pya.Region(die)
        for name, layers in covered.items():
            drawn = pya.Region()
            for layer in layers:
                drawn += shapes.get(layer, pya.Region())
            spacing = um(layout, TOPMETAL_FILL_SPACING)
            region = pya.Region()
            for placement in placements:
                region += drawn.transformed(placement.inverted()) & pya.Region(die.enlarged(spacing, spacing))
            region = region.merged().sized(spacing) & cell_area
            keep_out[name] += region
            print(f"{name} fill kept {TOPMETAL_FILL_SPACING} um off the level above over {len(placements)} instances, "
                  f"{100.0 * region.area() / cell_area.area():.1f}% of the cell")

    # Keep metal fill out of the margin that the cell's abstract leaves open, because
    # the level above may route there
    abstract = globals().get("abstract", "")
    if abstract:
        obstructions = {}
        layer_name = None
        with open(abstract) as lef:
            inside = False
            for line in lef:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "OBS":
                    inside = True
                elif inside and fields[0] == "END":
                    inside = False
                elif inside and fields[0] == "LAYER":
                    layer_name = fields[1]
                elif inside and fields[0] == "RECT":
                    box = pya.DBox(*[float(value) for value in fields[1:5]]).to_itype(layout.dbu)
                    obstructions.setdefault(layer_name, pya.Region()).insert(box)
        metals = [name for name in FILLED if name.startswith("Metal")]
        if not all(name in obstructions for name in metals):
            print(f"Error: {abstract} has no obstruction on {[name for name in metals if name not in obstructions]}")
            sys.exit(1)
        spacing = um(layout, METAL_FILL_SPACING)
        for name in metals:
            region = (pya.Region(die) - obstructions[name]).sized(spacing) & pya.Region(die)
            keep_out[name] += region
        print(f"Metal fill kept {METAL_FILL_SPACING} um off the open margin of {abstract}, {100.0 * region.area() / die.area():.1f}% of the cell")

    for name, region in keep_out.items():
        if not region.is_empty():
            top.shapes(layout.layer(*FILLED[name][1])).insert(region.merged())

    layout.write(target)
    print(f"Wrote {target} for the filler")

# Finish: copy the fill that the filler placed in the top cell into the source layout.
# The prepared copy's helper shapes and emptied macros stay behind. Each fill cell takes
# the level's name in front of the kit's, so that the top's fill and the tile's fill
# that it merges stay apart.
else:
    filled_path = globals().get("filled", "")
    layout, top = read(source)
    filled, filled_top = read(filled_path)
    if top.name != filled_top.name:
        print(f"Error: top cells {top.name} and {filled_top.name} differ")
        sys.exit(1)
    fill_indexes = {filled.find_layer(*layer) for layer in FILL_LAYERS} - {None}
    copied = {}
    for instance in filled_top.each_inst():
        pattern = filled.cell(instance.cell_index)
        if not pattern.name.endswith("_FILL_CELL"):
            continue
        if pattern.name not in copied:
            own_name = f"{top.name}_{pattern.name}"
            if layout.cell(own_name) is not None:
                print(f"Error: {source} already has a cell {own_name}")
                sys.exit(1)
            own = layout.create_cell(own_name)
            own.copy_shapes(pattern)
            copied[pattern.name] = [own.cell_index(), 0]
        cell_index, count = copied[pattern.name]
        array = instance.cell_inst.dup()
        array.cell_index = cell_index
        top.insert(array)
        copied[pattern.name][1] = count + instance.cell_inst.size()
    for name, (_, count) in sorted(copied.items()):
        print(f"Fill {name}: {count}")

    # Refuse fill shapes outside the fill cells
    loose = [filled.get_info(index).to_s() for index in fill_indexes if not filled_top.shapes(index).is_empty()]
    if loose or not copied:
        print(f"Error: fill shapes in the top cell on {loose}, fill cells {sorted(copied)}")
        sys.exit(1)

    layout.write(target)
    print(f"Wrote {target} with {sum(count for _, count in copied.values())} fill cells")
