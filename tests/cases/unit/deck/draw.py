# Tiny layouts for the deck tests

import sys
from pathlib import Path

import klayout.db as db

TOP = "deck_tiny"
DBU = 0.00025
M1, V1, M2, OUTLINE = 19, 21, 20, 100
DRAWN, PIN = 0, 251

# Wires are 50 nm wide, so that every edge counts as long for the spacing rules. The planted pair
# stands 10 nm apart, where the deck asks for 18 nm (M2.S.1).
PLANTED_MARKER = (1.485, 1.05, 2.515, 1.06)
# On a 25 um die the windows are 8.333 um wide, and this marker crosses the edge of the first.
STRADDLING_MARKER = (7.985, 1.05, 9.015, 1.06)


def box(cell, layout, layer, datatype, x0, y0, x1, y1):
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))


def draw(path, planted=True, pin_gap=False, wide=False):
    """A clean pair of M2 wires, with the planted gap and a pin shape too close to a wire where asked,
    and on a die of 25 um with a gap across a window's edge where wide."""
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(TOP)

    # pair 50 nm apart
    box(top, layout, M2, DRAWN, 1.0, 3.0, 3.0, 3.05)
    box(top, layout, M2, DRAWN, 1.0, 3.1, 3.0, 3.15)

    # lower pair, too close where planted
    box(top, layout, M2, DRAWN, 1.0, 1.0, 3.0, 1.05)
    upper = 1.06 if planted else 1.1
    box(top, layout, M2, DRAWN, 1.5, upper, 2.5, upper + 0.05)

    # pin shape 10 nm from a drawn wire, which only counts once pins are metal
    if pin_gap:
        box(top, layout, M2, DRAWN, 1.0, 5.0, 3.0, 5.05)
        box(top, layout, M2, PIN, 1.5, 5.06, 2.5, 5.11)

    # second planted pair across the first window's edge, on a die of several windows
    if wide:
        box(top, layout, OUTLINE, DRAWN, 0.0, 0.0, 25.0, 25.0)
        box(top, layout, M2, DRAWN, 7.0, 1.0, 10.0, 1.05)
        box(top, layout, M2, DRAWN, 8.0, 1.06, 9.0, 1.11)

    layout.write(str(path))
    return Path(path)


if __name__ == "__main__":
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    folder.mkdir(parents=True, exist_ok=True)
    draw(folder / "planted.gds")
    draw(folder / "clean.gds", planted=False)
    draw(folder / "pin.gds", planted=False, pin_gap=True)
    draw(folder / "wide.gds", wide=True)
    print(f"draw: planted.gds, clean.gds, pin.gds and wide.gds in {folder}")
