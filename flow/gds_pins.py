# ============================================================================
# gds_pins.py  Pin shapes of the top cell drawn as metal
# ============================================================================

import sys

import klayout.db as db

PIN_DATATYPE     = 251
DRAWING_DATATYPE = 0

path   = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()

# The stream writes block pins on the pin datatype alone, which the rule
# decks do not read as metal, so each pin is copied to its drawn layer.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawing = layout.layer(info.layer, DRAWING_DATATYPE)
    for shape in top.shapes(index).each():
        top.shapes(drawing).insert(shape.polygon)
        copied += 1

layout.write(path)
print(f"pin shapes drawn as metal: {copied}")
