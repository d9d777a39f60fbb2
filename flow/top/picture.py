# Placement picture of the top's DEF, for klayout -zz -r
# The GUI's own image writer fails offscreen on this machine, so KLayout draws
# the picture: one colour for each kind of instance, from the places in the
# DEF and the sizes in the LEF views.
# Environment: PLATFORM_DIR, SLICE_VIEWS, PICTURE_DEF, PICTURE_PNG

import os
import re

import pya

kit = os.environ["PLATFORM_DIR"]
lefs = [f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{kit}/lef/fakeram_256x64.lef", os.environ["SLICE_VIEWS"] + "/cavy_slice.lef"]

# colour of each kind, the first that matches; None is left out
KINDS = [
    ("slices", lambda master, name: master == "cavy_slice", 0xb0b0b0),
    ("SRAMs", lambda master, name: master.startswith("fakeram"), 0x2040a0),
    ("taps", lambda master, name: master.startswith("TAPCELL"), None),
    ("L2 stages and repeaters", lambda master, name: name.startswith(("u_l2_stage", "l2_repeater")), 0xd02020),
    ("lane request registers", lambda master, name: ".u_lane_request" in name, 0xf08000),
    ("bank registers", lambda master, name: ".g_bank" in name, 0x9030c0),
    ("port buffers", lambda master, name: name.startswith("port_buffer"), 0x00a0a0),
    ("other cells", lambda master, name: True, 0x30a040),
]

sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# components and die from the DEF
units = 1000
die = None
places = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(os.environ["PICTURE_DEF"]) as text:
    inside = False
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = component.match(line)
            if found:
                places.append(found.groups())

picture = pya.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("cavy_rf")
canvas.shapes(picture.layer(100, 0)).insert(die)
layers = [picture.layer(index + 1, 0) for index in range(len(KINDS))]
for name, master, x, y, orient in places:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    name = name.replace("\\", "")
    for index, (kind, test, colour) in enumerate(KINDS):
        if test(master, name):
            if colour is not None:
                canvas.shapes(layers[index]).insert(box)
            break

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
slot = view.create_layout(True)
view.cellview(slot).layout().assign(picture)
view.cellview(slot).cell_name = "cavy_rf"
view.clear_layers()
outline = pya.LayerPropertiesNode()
outline.source = "100/0"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
for index, (kind, test, colour) in enumerate(KINDS):
    if colour is None:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.name = kind
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 2400, 1240)
