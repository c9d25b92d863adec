# Compares the metal and cut geometry of two DEFs of one block, layer by layer, in KLayout (batch mode):
#   klayout -zz -rd plain=A.def -rd held=B.def -rd lefs="TECH.lef" -rd report=FILE -r scripts/held_wiring_xor.py
# A is written with every net's own wiring, B with the same nets held as special wiring by the closing ECO
# (flow/scripts/eco_hold.tcl). KLayout draws both kinds of wiring from the DEF itself, so the check does not rest on
# the path iterator that eco_hold.tcl copies from. Standard cells stay empty boxes (no cell LEF is read), so only the
# block's own wiring, vias and pins are compared. Any difference on any layer, a layer present in one DEF only, a DEF
# without wiring or an unreadable DEF ends the run with exit code 1.
import sys

import pya


def load(path):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.macro_resolution_mode = 1
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def regions(layout):
    top = layout.top_cell()
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = pya.Region(top.begin_shapes_rec(index))
        region.merge()
        if not region.is_empty():
            result[(info.layer, info.datatype)] = (str(info), region)
    return result


def main():
    lines = []
    failed = False
    try:
        plain_regions = regions(load(plain))
        held_regions = regions(load(held))
    except Exception as error:  # an unreadable DEF is a failure, not a skip
        print(f"held_wiring_xor: FAIL: {error}")
        sys.exit(1)
    if not plain_regions or not held_regions:
        print("held_wiring_xor: FAIL: a DEF has no geometry")
        sys.exit(1)
    for key in sorted(set(plain_regions) | set(held_regions)):
        if key not in plain_regions or key not in held_regions:
            name = (plain_regions.get(key) or held_regions.get(key))[0]
            lines.append(f"{name}: only in {'plain' if key in plain_regions else 'held'}")
            failed = True
            continue
        name, plain_region = plain_regions[key]
        held_region = held_regions[key][1]
        difference = plain_region ^ held_region
        area = difference.area()
        lines.append(f"{name}: {plain_region.count()} merged shapes, {plain_region.area()} dbu2; "
                     f"difference {difference.count()} shapes, {area} dbu2")
        if not difference.is_empty():
            failed = True
    text = "\n".join(lines) + "\n" + ("held_wiring_xor: FAIL\n" if failed else "held_wiring_xor: PASS\n")
    with open(report, "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


main()
