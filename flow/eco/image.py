# Picture of the ECO bank: added cells in red over the cell and macro outlines
import re
import sys
import klayout.db as db
import klayout.lay as lay

gds, start_def, final_def, png = sys.argv[1:5]
lefs = sys.argv[5:]


def components(def_file):
    units = 1000
    places = {}
    inside = False
    with open(def_file) as f:
        for line in f:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                m = re.match(r'\s*-\s+(\S+)\s+(\S+).*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if m and not re.match(r'(FILLER|DECAP|TAPCELL)', m.group(2)):
                    places[m.group(1)] = (m.group(2), int(m.group(3)) / units, int(m.group(4)) / units)
    return places


# cells of the final layout that the start does not hold, fill aside
start = components(start_def)
final = components(final_def)
marks = [place[1:] for name, place in final.items() if name not in start]

# macro outlines from their LEF sizes
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ['MACRO']:
            macro = words[1]
        elif words[:1] == ['SIZE'] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
macros = [(x, y) + sizes[master] for master, x, y in final.values() if master.startswith('fake') and master in sizes]

view = lay.LayoutView()
view.load_layout(gds)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker = layout.layer(1000, 0)
for x, y in marks:
    top.shapes(marker).insert(db.DBox(x - 1.0, y - 1.0, x + 2.0, y + 2.0))
outline = layout.layer(1001, 0)
for x, y, width, height in macros:
    top.shapes(outline).insert(db.DBox(x, y, x + width, y + height))
view.add_missing_layers()

# cell outlines in grey, macros in blue, the added cells in red, every other layer hidden
styles = {100: (0x404040, 1), 235: (0xb0b0b0, 1), 1000: (0xff2020, 0), 1001: (0x8080c0, 1)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    style = styles.get(props.source_layer) if props.source_datatype == 0 else None
    props.visible = style is not None
    if style:
        props.fill_color = style[0]
        props.frame_color = style[0]
        props.dither_pattern = style[1]
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png, 900, 680)
print(f'{len(marks)} cells marked')
