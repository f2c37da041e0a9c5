# ============================================================================
# cases.py  Layouts that scripts/antenna_gds.sh must pass or fail
# ============================================================================
# Run as: klayout -b -r tests/antenna/cases.py -rd library=STDCELL.gds -rd output=FOLDER
# Each case is an sg13g2_inv_1 whose input pin A has a 200 um Metal1 wire,
# about 830 times its gate area:
#   long_wire         no diode                                  fails
#   diode_on_metal1   an sg13g2_antennanp on the wire itself    passes
#   diode_on_metal2   the diode joined through Metal2 only      fails, since a
#                     diode protects a gate only from the layer on which it
#                     joins the gate's net, and the wire is on Metal1

import os
import pya

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

library = globals()["library"]
output = globals()["output"]


def case(name, diode):
    layout = pya.Layout()
    layout.read(library)
    top = layout.create_cell(name)
    inverter = layout.cell("sg13g2_inv_1")
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0, 0)))
    metal1 = layout.layer(*METAL1)
    # The stub over pin A (0.31..0.625, 1.52..1.85), clear of the supply
    # straps, then the wire west of the cell
    top.shapes(metal1).insert(pya.DBox(-0.1, 1.52, 0.625, 1.85))
    top.shapes(metal1).insert(pya.DBox(-200.0, 1.2, -0.1, 2.2))
    antenna = layout.cell("sg13g2_antennanp")
    if diode == "metal1":
        # Pin A's upright bar (0.38..0.63, 1.13..2.68) lies on the wire
        top.insert(pya.DCellInstArray(antenna.cell_index(), pya.DTrans(-100.0, 0.0)))
    elif diode == "metal2":
        # The diode 20 um south of the wire, its pin joined to the wire's
        # end by Metal2 between two Via1 cuts
        top.insert(pya.DCellInstArray(antenna.cell_index(), pya.DTrans(-200.0, -20.0)))
        via1 = layout.layer(*VIA1)
        metal2 = layout.layer(*METAL2)
        top.shapes(via1).insert(pya.DBox(-199.6, 1.6, -199.4, 1.8))
        top.shapes(via1).insert(pya.DBox(-199.6, -18.2, -199.4, -18.0))
        top.shapes(metal2).insert(pya.DBox(-199.7, -18.3, -199.3, 1.9))
    layout.write(os.path.join(output, name + ".gds"))


os.makedirs(output, exist_ok=True)
case("long_wire", None)
case("diode_on_metal1", "metal1")
case("diode_on_metal2", "metal2")
