"""Count the distinct DRC windows that several sign-off drc runs of one level went over.

Usage: $PYTHON_EXE scripts/drc_windows.py OUT_FOLDER...   (each the --out folder of a run)

Each window that the sign-off drc check cut from the GDS is named by the bounding box of its
short M2 shapes (GDS layer 20, both sides under 5 um), or of its short shapes on every layer where
it has no such M2 shape, rounded to 1 um. Long wires and straps, which the cut keeps whole, are
left out of that box. Two windows with the same box count once, so
the union is a lower bound. This counts windows only; it judges nothing.
"""
import glob
import sys

import klayout.db as db

M2 = (20, 0)


def short_box(layout, layers):
    box = db.DBox()
    for layer in layers:
        shapes = layout.top_cell().begin_shapes_rec(layer)
        while not shapes.at_end():
            one = shapes.shape().dbbox().transformed(shapes.dtrans())
            if one.width() < 5 and one.height() < 5:
                box += one
            shapes.next()
    return box


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    m2 = layout.find_layer(*M2)
    box = short_box(layout, [m2] if m2 is not None else [])
    if box.empty():
        box = short_box(layout, layout.layer_indexes())
    if box.empty():
        raise SystemExit(f"{path}: no short shape, so the window cannot be named")
    return round(box.left), round(box.bottom), round(box.right), round(box.top)


def main(folders):
    if not folders:
        raise SystemExit(__doc__)
    union = set()
    for folder in folders:
        files = glob.glob(f"{folder}/drc/window*.gds")
        if not files:
            raise SystemExit(f"{folder}: no window cut in {folder}/drc")
        boxes = {window_box(path) for path in files}
        print(f"{folder}: {len(files)} windows cut, {len(boxes)} distinct")
        union |= boxes
    print(f"distinct windows in all: {len(union)}")


if __name__ == "__main__":
    main(sys.argv[1:])
