# Layout without its M5 pin labels

import os

import pya

layout = pya.Layout()
layout.read(os.environ["CHECK_GDS_IN"])
top = layout.cell("window_buffer")
labels = layout.find_layer(50, 2)
removed = top.shapes(labels).size() if labels is not None else 0
if labels is not None:
    top.shapes(labels).clear()
layout.write(os.environ["CHECK_GDS_OUT"])
print(f"damage_gds: removed {removed} labels on 50/2 (M5.LABEL)")
