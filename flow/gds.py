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


# Variables given by KLayout's -rd options
TOP = globals().get("top")
DEF = globals().get("routed")
LEFS = globals().get("lefs")
GDS = globals().get("libraries")
MAP = globals().get("layer_map")
OUT = globals().get("output")
main()
