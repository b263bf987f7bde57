# failing input for the strict antenna deck: one transistor gate whose only
# connection is a long Metal2 run, with no diode and no driver on the net
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)


def layer(number):
    return layout.layer(number, 0)


def box(number, x0, y0, x1, y1):
    top.shapes(layer(number)).insert(db.DBox(x0, y0, x1, y1))


activ, gatpoly, cont, metal1, metal2, via1 = 1, 5, 6, 8, 10, 19

# gate of 0.13 x 1.0 um
box(activ, 0.0, 0.0, 1.0, 1.0)
box(gatpoly, 0.435, -0.5, 0.565, 2.0)

# poly contact, Metal1 landing and the via up to Metal2
box(gatpoly, 0.25, 1.5, 0.75, 2.0)
box(cont, 0.41, 1.66, 0.59, 1.84)
box(metal1, 0.2, 1.45, 0.8, 2.05)
box(via1, 0.405, 1.655, 0.595, 1.845)

# 400 um of Metal2, a ratio far above 200
box(metal2, 0.2, 1.45, 400.0, 2.05)

layout.write(out_file)
