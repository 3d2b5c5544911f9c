#!/usr/bin/env python3
"""Draw a small SG13G2 layout that the strict antenna check must fail.

Two NMOS gates (GatPoly over Activ, 1.0 um wide, 0.13 um long, 0.13 um2 of gate) are drawn:

  open_gate   The gate's poly pad takes a contact and Metal1, and a Via1 to a Metal2 wire
              of 0.4 um x 400 um, which a Via2 joins to a Metal3 wire of the same size. No
              diffusion is on the net: its Metal2 ratio alone is about 1230, against the
              deck's limit of 200.
  late_diode  The same gate, in a cell of its own placed at (0, 40), with a Metal2 wire
              of 0.4 um x 100 um (a Metal2 ratio of about 310) and an N+ diffusion of
              1 um2 that joins the net only through a Metal3 strap. The kit's deck counts that diffusion as a diode at every level and
              passes the gate; the strict check does not count it below Metal3.

Usage: antenna_bad_gds.py OUTPUT.gds
"""
import sys

import klayout.db as db

TOP = "antenna_bad"

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}

# Expected centres of the two gates (um), for the check that reads the report.
GATES = {"open_gate": (0.515, 0.5), "late_diode": (0.515, 40.5)}


def main(argv):
    if len(argv) != 2:
        sys.stderr.write(__doc__)
        return 2
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    index = {name: layout.layer(*spec) for name, spec in LAYERS.items()}

    def box(cell, name, x1, y1, x2, y2):
        cell.shapes(index[name]).insert(db.DBox(x1, y1, x2, y2))

    def gate(cell, wire_length):
        """A gate at the cell's origin whose poly pad reaches Metal2 at y = 1.7."""
        box(cell, "Activ", 0.0, 0.0, 1.03, 1.0)
        box(cell, "GatPoly", 0.45, -0.18, 0.58, 1.5)
        box(cell, "GatPoly", 0.315, 1.5, 0.715, 1.9)
        box(cell, "Cont", 0.435, 1.62, 0.595, 1.78)
        box(cell, "Metal1", 0.315, 1.5, 0.715, 1.9)
        box(cell, "Via1", 0.42, 1.605, 0.61, 1.795)
        box(cell, "Metal2", 0.315, 1.5, 0.315 + wire_length, 1.9)

    def via2(cell, x, y):
        box(cell, "Via2", x - 0.095, y - 0.095, x + 0.095, y + 0.095)

    # open_gate, drawn in the top cell: Metal2 and Metal3 wires, no diffusion on the net.
    gate(top, 400.0)
    via2(top, 400.0, 1.7)
    box(top, "Metal3", 0.315, 1.5, 400.315, 1.9)

    # late_diode, a cell placed at (0, 40): a Metal2 wire, and a diffusion that only a
    # Metal3 strap joins to it.
    late = layout.create_cell("late_diode")
    gate(late, 100.0)
    x = 110.0
    box(late, "Activ", x - 0.5, 1.2, x + 0.5, 2.2)
    box(late, "Cont", x - 0.08, 1.62, x + 0.08, 1.78)
    box(late, "Metal1", x - 0.2, 1.5, x + 0.2, 1.9)
    box(late, "Via1", x - 0.095, 1.605, x + 0.095, 1.795)
    box(late, "Metal2", x - 0.2, 1.5, x + 0.2, 1.9)
    via2(late, x, 1.7)
    via2(late, 100.0, 1.7)
    box(late, "Metal3", 99.8, 1.5, x + 0.2, 1.9)
    top.insert(db.DCellInstArray(late.cell_index(), db.DTrans(0.0, 40.0)))

    layout.write(argv[1])
    print(f"wrote {argv[1]}: top cell {TOP}, gates " +
          ", ".join(f"{name} at ({x:.3f}, {y:.3f})" for name, (x, y) in GATES.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
