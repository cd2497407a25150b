"""XOR of every layer below M1 between the A0 and A1 GDS of one level."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers below M1, by their names in the platform's layer properties
FRONT_END = ["well", "P_SUB", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
             "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "BOUNDARY", "LIG", "LISD", "V0"]


def read_layer_properties(path):
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)", name)
        number = re.match(r"(\d+)/(\d+)", source)
        if label and number:
            layers.setdefault(label.group(1), []).append(
                (label.group(2).strip(), int(number.group(1)), int(number.group(2))))
    return layers


def fail(message):
    print(f"layer_xor: {message}")
    print("LAYER XOR FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a0")
    parser.add_argument("a1")
    parser.add_argument("top")
    default_lyp = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    parser.add_argument("--lyp", default=default_lyp)
    args = parser.parse_args()

    for path in (args.lyp, args.a0, args.a1):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    properties = read_layer_properties(args.lyp)
    missing = [name for name in FRONT_END if name not in properties]
    if missing:
        fail(f"{args.lyp} has no layer named {', '.join(missing)}")
    compared = [(name, purpose, layer, datatype)
                for name in FRONT_END for purpose, layer, datatype in properties[name]]
    print("layers below M1: " + ", ".join(f"{name} {layer}/{datatype}" for name, _, layer, datatype in compared))

    # Load
    layouts = []
    for path in (args.a0, args.a1):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        if not layout.has_cell(args.top):
            fail(f"{path} has no cell {args.top}")
        layouts.append(layout)
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        fail(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")

    # A layer number that the layer properties do not name could still hold
    # front-end shapes, so it is compared as well.
    named = {(layer, datatype) for entries in properties.values() for _, layer, datatype in entries}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if key not in named:
                named.add(key)
                compared.append(("unnamed", "", info.layer, info.datatype))

    # Labels are kept as boxes of 2 dbu, so a moved or lost label shows up.
    store = db.DeepShapeStore()
    store.threads = 1
    store.text_enlargement = 1

    def region(layout, layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return None
        top = layout.cell(args.top)
        return db.Region(layout.begin_shapes(top, index), store)

    differences = 0
    shapes_a0 = 0
    print(f"{'layer':<18} {'number':>8} {'A0 shapes':>12} {'A1 shapes':>12}  XOR")
    for name, purpose, layer, datatype in compared:
        regions = [region(layout, layer, datatype) for layout in layouts]
        label = f"{name} {purpose}".strip()
        number = f"{layer}/{datatype}"
        if regions[0] is None and regions[1] is None:
            print(f"{label:<18} {number:>8} {'-':>12} {'-':>12}  absent in both")
            continue
        if regions[0] is None or regions[1] is None:
            side = "A0" if regions[0] is None else "A1"
            counts = ["-" if item is None else str(item.count()) for item in regions]
            print(f"{label:<18} {number:>8} {counts[0]:>12} {counts[1]:>12}  missing in {side}")
            differences += 1
            continue
        counts = [item.count() for item in regions]
        shapes_a0 += counts[0]
        xor = regions[0] ^ regions[1]
        if xor.is_empty():
            outcome = "0"
        else:
            differences += 1
            box = xor.bbox().to_dtype(layouts[0].dbu)
            outcome = (f"{xor.count()} polygons, {xor.area() * layouts[0].dbu ** 2:.6f} um2 "
                       f"within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        print(f"{label:<18} {number:>8} {counts[0]:>12} {counts[1]:>12}  {outcome}")

    # Two files without front-end shapes would compare equal, and that proves
    # nothing, so it fails like a missing file.
    if shapes_a0 == 0:
        fail(f"no shape below M1 under {args.top} in {args.a0}")
    if differences:
        print(f"LAYER XOR FAIL: {differences} layers differ below M1")
        sys.exit(1)
    print(f"LAYER XOR PASS: {len(compared)} layers below M1 equal")


if __name__ == "__main__":
    main()
