"""Tiny A0 and A1 GDS pairs for eco/layer_xor.py, written into one folder."""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "eco"))
from layer_xor import read_layer_properties

lyp = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
properties = read_layer_properties(lyp)
work = sys.argv[1]


def number(name, purpose="drawing"):
    return next((layer, datatype) for entry_purpose, layer, datatype in properties[name]
                if entry_purpose == purpose)


# Two cells of 0.25 nm units, 54 nm wide on a 270 nm row
def build(change=None):
    layout = db.Layout()
    layout.dbu = 0.00025

    def layer(name, purpose="drawing"):
        return layout.layer(*number(name, purpose))

    inverter = layout.create_cell("INVx1_test")
    nand = layout.create_cell("NAND2x1_test")
    for cell, width in ((inverter, 648), (nand, 864)):
        cell.shapes(layer("BOUNDARY")).insert(db.Box(0, 0, width, 1080))
        cell.shapes(layer("well")).insert(db.Box(0, 540, width, 1080))
        cell.shapes(layer("Active")).insert(db.Box(100, 160, width - 100, 380))
        cell.shapes(layer("Active")).insert(db.Box(100, 700, width - 100, 920))
        cell.shapes(layer("Gate")).insert(db.Box(width // 2 - 40, 80, width // 2 + 40, 1000))
        cell.shapes(layer("LISD")).insert(db.Box(120, 200, 200, 880))
        cell.shapes(layer("V0")).insert(db.Box(130, 500, 190, 560))
        cell.shapes(layer("M1")).insert(db.Box(120, 480, 200, 580))
        cell.shapes(layer("M1", "label")).insert(db.Text("Y", db.Trans(160, 530)))
        cell.shapes(layer("LISD", "label")).insert(db.Text("S", db.Trans(160, 300)))

    top = layout.create_cell("level_top")
    for row in range(4):
        for column in range(10):
            child = inverter if (row + column) % 2 else nand
            top.insert(db.CellInstArray(child.cell_index(), db.Trans(column * 1000, row * 1080)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 5000),
                                db.Vector(1000, 0), db.Vector(0, 1080), 3, 2))
    top.shapes(layer("M2")).insert(db.Box(0, 200, 10000, 272))

    if change == "cell_moved":
        instance = next(item for item in top.each_inst() if item.trans.disp == db.Vector(3000, 1080))
        instance.transform(db.Trans(1, 0))
    elif change == "m2_changed":
        top.shapes(layer("M2")).insert(db.Box(2000, 600, 2072, 3000))
        top.shapes(layer("V1")).insert(db.Box(2000, 600, 2072, 672))
    elif change == "v0_added":
        top.shapes(layer("V0")).insert(db.Box(4400, 1580, 4460, 1640))
    elif change == "active_added":
        nand.shapes(layer("Active")).insert(db.Box(300, 420, 360, 460))
    elif change == "slvt_added":
        inverter.shapes(layer("SLVT")).insert(db.Box(0, 0, 648, 1080))
    elif change == "no_front_end":
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in (number("M1")[0], number("M2")[0]):
                layout.clear_layer(index)
    elif change == "label_moved":
        inverter.clear(layer("M1", "label"))
        inverter.shapes(layer("M1", "label")).insert(db.Text("Y", db.Trans(170, 530)))
    elif change == "lisd_label_moved":
        inverter.clear(layer("LISD", "label"))
        inverter.shapes(layer("LISD", "label")).insert(db.Text("S", db.Trans(170, 300)))
    return layout


os.makedirs(work, exist_ok=True)
build().write(os.path.join(work, "a0.gds"))
for change in (None, "cell_moved", "m2_changed", "v0_added", "active_added", "slvt_added", "label_moved",
               "lisd_label_moved", "no_front_end"):
    build(change).write(os.path.join(work, f"a1_{change or 'equal'}.gds"))
