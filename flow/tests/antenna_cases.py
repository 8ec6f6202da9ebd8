"""Small layouts for the test of the strict antenna check (flow/antenna.mk).

Each case is one transistor gate (0.13 x 0.5 um, 0.065 um2) whose poly runs to a contact and up a stack of
Metal1 to Metal3 pads, with a Metal3 plate on top, and in some cases an n+ diode (1 x 1 um of Activ). Written to
OUTPUT_DIR as CASE.gds, top cell named after the case:

  over       Metal3 plate for a cumulative ratio of about 6,000 at Metal3, no diode: must fail
  stand      a plate for a cumulative ratio of about 210 (above 200, within 220): passes, listed
  diode_m1   the plate of 'over', with the diode joined on Metal1: passes
  diode_m4   the plate of 'over', with the diode joined only through Metal4: must fail, since the diode counts
             only from the metal that joins it

Run with the Python that has the klayout module: python antenna_cases.py OUTPUT_DIR
"""

import os
import sys

import klayout.db as kdb

LAYERS = {
    "activ": (1, 0),
    "gatpoly": (5, 0),
    "cont": (6, 0),
    "metal1": (8, 0),
    "metal2": (10, 0),
    "via1": (19, 0),
    "via2": (29, 0),
    "metal3": (30, 0),
    "via3": (49, 0),
    "metal4": (50, 0),
}

GATE_AREA = 0.13 * 0.5
# Metal on the gate's net below the plate: Metal1 and Metal2 pads of 0.5 x 0.5 um, and the Metal3 pad under the
# plate is part of the plate
PADS = 0.25 + 0.25


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))


def write_case(name, plate_area, diode, output_dir):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    # Transistor: Activ 1.0 x 0.5 um, poly strip 0.13 um wide across it, out to a pad on the field
    box(cell, layout, "activ", 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, "gatpoly", 0.435, -0.2, 0.565, 1.2)
    box(cell, layout, "gatpoly", 0.25, 1.2, 0.75, 1.7)
    box(cell, layout, "cont", 0.42, 1.37, 0.58, 1.53)
    box(cell, layout, "metal1", 0.25, 1.2, 0.75, 1.7)
    box(cell, layout, "via1", 0.405, 1.355, 0.595, 1.545)
    box(cell, layout, "metal2", 0.25, 1.2, 0.75, 1.7)
    box(cell, layout, "via2", 0.405, 1.355, 0.595, 1.545)
    # Metal3 plate of the given area, 1 um tall, from the pad eastwards
    width = plate_area / 1.0
    box(cell, layout, "metal3", 0.25, 1.2, 0.25 + width, 2.2)
    if diode == "m1":
        # Diode 5 um west, joined to the pad by Metal1
        box(cell, layout, "activ", -5.0, 1.0, -4.0, 2.0)
        box(cell, layout, "cont", -4.58, 1.42, -4.42, 1.58)
        box(cell, layout, "metal1", -4.75, 1.2, 0.75, 1.7)
    elif diode == "m4":
        # Diode 5 um west, with its own Metal1 to Metal3 stack, joined to the plate through Metal4
        box(cell, layout, "activ", -5.0, 1.0, -4.0, 2.0)
        box(cell, layout, "cont", -4.58, 1.42, -4.42, 1.58)
        box(cell, layout, "metal1", -4.75, 1.2, -4.25, 1.7)
        box(cell, layout, "via1", -4.595, 1.355, -4.405, 1.545)
        box(cell, layout, "metal2", -4.75, 1.2, -4.25, 1.7)
        box(cell, layout, "via2", -4.595, 1.355, -4.405, 1.545)
        box(cell, layout, "metal3", -4.75, 1.2, -4.25, 1.7)
        box(cell, layout, "via3", -4.595, 1.355, -4.405, 1.545)
        box(cell, layout, "via3", 1.405, 1.355, 1.595, 1.545)
        box(cell, layout, "metal4", -4.75, 1.2, 1.75, 1.7)
    layout.write(os.path.join(output_dir, name + ".gds"))


def main():
    output_dir = sys.argv[1]
    os.makedirs(output_dir, exist_ok=True)
    over_plate = 400.0
    # Cumulative ratio at Metal3 of about 210
    stand_plate = 210.0 * GATE_AREA - PADS
    write_case("over", over_plate, None, output_dir)
    write_case("stand", stand_plate, None, output_dir)
    write_case("diode_m1", over_plate, "m1", output_dir)
    write_case("diode_m4", over_plate, "m4", output_dir)


if __name__ == "__main__":
    main()
