# Layout stream of a routed level

import sys

import pya


def main():
    top = TOP
    lefs = LEFS.split()
    libraries = GDS.split()

    # Read the routed DEF with the kit's and the macros' LEF, layers by the kit's map
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = MAP
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    layout = pya.Layout()
    layout.read(DEF, options)
    design = layout.cell(top)
    if design is None:
        sys.exit("gds: %s holds no cell %s" % (DEF, top))
    print("gds: read %s, %d cells" % (DEF, layout.cells()))

    # Place each block by the DEF's location and orientation and its LEF size. The DEF reader
    # places a turned cell by what its view holds, which for a block's abstract is not its size,
    # so a mirrored lane landed a lane's height away from its place.
    sizes = lef_blocks(lefs)
    turns = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True)}
    expected = {}
    for name, master, x, y, orient in def_components(DEF, sizes):
        width, height = (int(round(value / layout.dbu)) for value in sizes[master])
        rot, mirror = turns[orient]
        turn = pya.Trans(rot, mirror, 0, 0)
        place = pya.Point(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
        shift = place - (turn * pya.Box(0, 0, width, height)).p1
        expected.setdefault(master, []).append((place, pya.Trans(rot, mirror, shift)))
    moved = 0
    for inst in list(design.each_inst()):
        name = inst.cell.name
        for place, trans in expected.get(name, []):
            if inst.trans.rot == trans.rot and inst.trans.is_mirror() == trans.is_mirror() and inst.trans.disp in (place, trans.disp):
                if inst.trans != trans:
                    inst.trans = trans
                    moved += 1
                break
    print("gds: %d blocks placed again by their DEF place and LEF size" % moved)

    # Empty the cells that stand for LEF views, keeping vias, so the libraries' layouts replace them
    views = []
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
            views.append(cell.name)
            cell.clear()
    for path in libraries:
        layout.read(path)
        print("gds: merged %s" % path)

    # Copy the design and what it places into a layout of its own
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top)
    merged_top.copy_tree(design)

    # Each placed cell must have a layout, and nothing may stand apart from the design
    faults = []
    for cell in merged.each_cell():
        if cell.name in views and cell.is_empty():
            faults.append("%s has no layout" % cell.name)
        if cell.name != top and cell.parent_cells() == 0:
            faults.append("%s stands apart from %s" % (cell.name, top))

    # Count the pin shapes and labels on each pin layer
    pins = {}
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype in (2, 25):
            count = merged_top.shapes(index).size()
            if count:
                pins["%d/%d" % (info.layer, info.datatype)] = count
    print("gds: top-level pin shapes and labels by layer: %s" % " ".join("%s:%d" % item for item in sorted(pins.items())))
    if not pins:
        faults.append("the design has no pin shapes")

    for fault in faults:
        print("gds: %s" % fault)
    if faults:
        sys.exit("gds: %d faults" % len(faults))
    merged.write(OUT)
    print("gds: wrote %s" % OUT)


def lef_blocks(paths):
    """Width and height in microns of each block macro in the LEF files."""
    sizes = {}
    for path in paths:
        name, block = None, False
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, block = words[1], False
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif name and block and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path, masters):
    """Name, master, place in microns and orientation of the DEF's components of these masters."""
    found = []
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.replace("(", " ").replace(")", " ").split()
            if len(words) >= 3 and words[0] == "-" and words[2] in masters:
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED"):
                        found.append((words[1], words[2], float(words[index + 1]) / units,
                                      float(words[index + 2]) / units, words[index + 3]))
                        break
    return found


# Variables given by KLayout's -rd options
TOP = globals().get("top")
DEF = globals().get("routed")
LEFS = globals().get("lefs")
GDS = globals().get("libraries")
MAP = globals().get("layer_map")
OUT = globals().get("output")
main()
