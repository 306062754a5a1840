# Pin shapes stream to the pin datatype alone, where the router's wire may
# cover only part of them. They are drawn on the metal datatype too, so that
# the wires of the level above meet the block's metal wherever its abstract
# puts the pin.
import pya

PIN_DATATYPE = 251
METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
for metal in METALS:
    pin = layout.find_layer(metal, PIN_DATATYPE)
    if pin is None:
        continue
    drawn = layout.layer(metal, 0)
    top.shapes(drawn).insert(pya.Region(top.shapes(pin)))
layout.write(gds)
