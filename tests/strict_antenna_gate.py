# A GDS of one transistor gate and a Metal2 wire on it, for the strict antenna
# check's test: run as klayout -b -r tests/strict_antenna_gate.py
# -rd wire_um=LENGTH -rd diode=0|1|2 -rd out=GDS. The gate is 0.2 x 0.5 um,
# so each 100 um of the 0.2 um wide wire adds a ratio of 200 on Metal2. With
# diode=1, an N+ diffusion of 1 um2 joins the wire through Metal1 at the far
# end; with diode=2 it joins it only through Metal3, as a driver that the
# router reaches from above.
import pya

length = float(wire_um)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x0, y0, x1, y1))


ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, VIA2, METAL3 = 1, 5, 6, 8, 10, 19, 29, 30
box(ACTIV, 0, 0, 1, 0.5)
box(GATPOLY, 0.4, -0.2, 0.6, 1.1)
box(GATPOLY, 0.3, 0.7, 0.7, 1.1)
box(CONT, 0.42, 0.82, 0.58, 0.98)
box(METAL1, 0.3, 0.75, 0.7, 1.05)
box(VIA1, 0.405, 0.805, 0.595, 0.995)
box(METAL2, 0.3, 0.8, 0.3 + length, 1.0)
end = 0.3 + length
if diode == "1":
    box(ACTIV, end - 1, 2, end, 3)
    box(CONT, end - 0.58, 2.42, end - 0.42, 2.58)
    box(METAL1, end - 0.7, 0.75, end - 0.3, 2.7)
    box(VIA1, end - 0.595, 0.805, end - 0.405, 0.995)
elif diode == "2":
    box(ACTIV, end - 1, 3, end, 4)
    box(CONT, end - 0.58, 3.42, end - 0.42, 3.58)
    box(METAL1, end - 0.7, 3.3, end - 0.3, 3.7)
    box(VIA1, end - 0.595, 3.405, end - 0.405, 3.595)
    box(METAL2, end - 0.7, 2.0, end - 0.3, 3.7)
    box(VIA2, end - 0.595, 2.105, end - 0.405, 2.295)
    box(METAL3, end - 0.7, 0.75, end - 0.3, 2.4)
    box(VIA2, end - 0.595, 0.805, end - 0.405, 0.995)
layout.write(out)
