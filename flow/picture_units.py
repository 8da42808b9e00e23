"""Picture of a placed layout with the cells of each unit in a colour of their own."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colours by unit, in the order of the legend
COLOURS = {
    "window": 0xE6194B,
    "tracker": 0xF58231,
    "ingress": 0x3CB44B,
    "hold": 0x4363D8,
    "release": 0x42D4F4,
    "requester": 0x911EB4,
    "host": 0xBFEF45,
    "egress": 0xF032E6,
    "digest": 0x9A6324,
    "crc": 0xFFE119,
    "resets": 0x000075,
    "top": 0x808000,
    "none": 0xA9A9A9,
    "logic": 0xC8C8C8,
    "spare": 0xFF0000,
}
MACRO_COLOUR = 0x202020
PICTURE_WIDTH = 900


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name is not None:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    """Die box in microns and the placed components as (name, master, x, y)."""
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", content).groups()]
    section = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
    components = []
    for statement in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            name, master, x, y = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return die, components


def read_units(path):
    units = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            name, unit = line.split()
            units[name.replace("\\", "")] = unit
    return units


def main():
    lef_files = os.environ["PICTURE_LEFS"].split()
    die, components = read_def(os.environ["PICTURE_DEF"])
    units = read_units(os.environ["PICTURE_UNITS"])
    sizes = cell_sizes(lef_files)
    title = os.environ.get("PICTURE_TITLE", os.path.basename(os.environ["PICTURE_DEF"]))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(COLOURS)}
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    # Cells and macros
    # Physical cells (taps, fill) have no unit and are left out.
    counts = dict.fromkeys(COLOURS, 0)
    for name, master, x, y in components:
        width, height = sizes.get(master, (0.0, 0.0))
        box = db.DBox(x, y, x + width, y + height)
        if width > 5 and height > 5:
            top.shapes(macro_layer).insert(box)
        elif name in units:
            unit = units[name] if units[name] in COLOURS else "none"
            counts[unit] += 1
            top.shapes(layers[unit]).insert(box)
    top.shapes(macro_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))
    if sum(counts.values()) == 0:
        sys.exit(f"no cell of {os.environ['PICTURE_DEF']} is in the unit map")

    # Legend
    # Text is drawn as polygons, so that its size follows the picture's scale.
    generator = db.TextGenerator.default_generator()
    text_height = 4.0
    legend_x = die[2] + 8
    legend_y = die[3] - 8
    for unit, colour in COLOURS.items():
        if counts[unit] == 0:
            continue
        top.shapes(layers[unit]).insert(db.DBox(legend_x, legend_y, legend_x + 5, legend_y + 4))
        label = generator.text(f"{unit} {counts[unit]}", layout.dbu, text_height / generator.dheight())
        top.shapes(text_layer).insert(label.moved(db.DVector(legend_x + 7, legend_y).to_itype(layout.dbu)))
        legend_y -= 7.5
    heading = generator.text(title, layout.dbu, text_height / generator.dheight())
    top.shapes(text_layer).insert(heading.moved(db.DVector(die[0], die[3] + 4).to_itype(layout.dbu)))

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for unit, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(unit) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source, colour, pattern in (("100/0", MACRO_COLOUR, 1), ("101/0", 0x000000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 2 if source == "100/0" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    extent = top.dbbox()
    height = int(PICTURE_WIDTH * extent.height() / extent.width()) + 20
    view.save_image(os.environ["PICTURE_PNG"], PICTURE_WIDTH, height)
    print(f"wrote {os.environ['PICTURE_PNG']}: " + ", ".join(f"{unit} {count}" for unit, count in counts.items() if count))


if __name__ == "__main__":
    sys.exit(main())
