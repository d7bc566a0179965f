import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]

# MACRO KINDS AND PIN INTERFACES
macro_kinds = {
    "fakeram_256x128": ("descriptor SRAM", "#4a7fb5"),
    "fakeregfile_128x64": ("launch-table bank", "#e8913a"),
    "fakeram_256x64": ("seam queue SRAM", "#7b5ea7"),
}
pin_interfaces = [
    ("descriptor link", r"desc_", "desc_*", "#1b3a5c"),
    ("register port", r"cfg_", "cfg_*", "#9b59d0"),
    ("power control", r"pwr_", "pwr_*", "#d62828"),
    ("test", r"scan_", "scan_*", "#7f8c8d"),
    ("launch", r"launch_", "launch_*", "#2d8a4e"),
    ("completions", r"cpl[01]_", "cpl0_*, cpl1_*", "#d4a017"),
    ("flit channels", r"d2d_", "d2d_*", "#0096c7"),
    ("clocks and resets", r"(clk|rst)_", "clk_*, rst_*", "#000000"),
]
supplies = {"VDD", "VDD_SEAM", "VSS"}
seam_colour = "#d5efe9"
slice_colour = "#f3a5a5"
clamp_colour = "#b3001b"


def load_options():
    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = [os.path.join(kit, name) for name in lefs]
    options.lefdef_config.read_lef_with_def = False
    return options


# METAL LAYERS
def layer_picture(def_path, png_path):
    view = lay.LayoutView()
    view.load_layout(def_path, load_options(), True)
    view.max_hier()
    # PNG_LAYERS (for example "OUTLINE M4.OBS M6 M7") keeps only those layers in view, each named as in the layout
    # or by its base name (M4 for M4, M4.PIN and M4.OBS): on a routed and filled layout all layers at once cover
    # the core.
    keep = os.environ.get("PNG_LAYERS", "").split()
    if keep:
        layout = view.cellview(0).layout()
        layer = view.begin_layers()
        while not layer.at_end():
            props = layer.current()
            index = props.layer_index()
            name = layout.get_info(index).name if index >= 0 else ""
            props.visible = name in keep or name.split(".")[0] in keep
            view.set_layer_properties(layer, props)
            layer.next()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.save_image(png_path, 1200, 360)


# FLOORPLAN FOR INTEGRATION
# The DEF reader gives regions no names, so they are read from the DEF text.
def def_regions(def_path):
    regions = {}
    microns = None
    with open(def_path) as text:
        inside = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                microns = int(line.split()[3])
            elif line.startswith("REGIONS"):
                inside = True
            elif line.startswith("END REGIONS") or line.startswith("COMPONENTS"):
                break
            elif inside:
                fields = re.match(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if fields:
                    corners = [int(value) / microns for value in fields.groups()[1:]]
                    regions[fields.group(1)] = db.DBox(*corners)
    return regions


def macro_label(name):
    path = name.split(".")
    for position, part in enumerate(path):
        index = re.search(r"\[(\d+)\]$", part)
        if index and position > 0:
            return path[position - 1].removeprefix("u_").replace("_", " ") + " " + index.group(1)
    return path[-1]


def interface_of(pin):
    for number, (_, pattern, _, _) in enumerate(pin_interfaces):
        if re.match(pattern, pin):
            return number
    raise SystemExit(f"layout_png: pin {pin} belongs to no interface of the legend")


def placed_instances(def_path):
    """Name, master and box of every placed instance of a DEF, without its routing."""
    options = load_options()
    options.lefdef_config.produce_routing = False
    options.lefdef_config.instance_property_name = 1
    layout = db.Layout()
    layout.read(def_path, options)
    instances = {}
    for inst in layout.top_cell().each_inst():
        # The reader places the DEF's vias as unnamed instances too.
        if inst.property(1) is not None:
            instances[str(inst.property(1))] = (inst.cell.name, inst.dbbox())
    if not instances:
        raise SystemExit(f"layout_png: no instances in {def_path}")
    return instances


# ECO MARKS
# With --eco, the cells that an ECO added (in the new DEF only), swapped (another master under the same name) or
# removed (in the old DEF only) are drawn over the floorplan picture as squares of 2.4 um around each cell's centre,
# since a cell is about one pixel high at the picture's scale. Fillers, tap cells and decaps are left out.
def eco_marks(old_def, new_def):
    skip = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    old = {name: item for name, item in placed_instances(old_def).items() if not skip.match(item[0])}
    new = {name: item for name, item in placed_instances(new_def).items() if not skip.match(item[0])}
    marks = {"added": [box for name, (_, box) in new.items() if name not in old],
             "swapped": [box for name, (master, box) in new.items() if name in old and old[name][0] != master],
             "removed": [box for name, (_, box) in old.items() if name not in new]}
    if not any(marks.values()):
        raise SystemExit(f"layout_png: {new_def} adds, swaps and removes no cell against {old_def}")
    return marks


def floorplan_picture(def_path, png_path, marks=None):
    options = load_options()
    options.lefdef_config.produce_routing = False
    options.lefdef_config.instance_property_name = 1
    source = db.Layout()
    source.read(def_path, options)
    top = source.top_cell()

    die = None
    for layer in source.layer_indexes():
        if source.get_info(layer).name == "OUTLINE":
            die = top.bbox_per_layer(layer).to_dtype(source.dbu)
    if die is None or die.empty():
        raise SystemExit(f"layout_png: no die area in {def_path}")

    regions = def_regions(def_path)
    for name in ("seam", "slice"):
        if name not in regions:
            raise SystemExit(f"layout_png: no region {name} in {def_path}")

    macros = []
    clamps = []
    for inst in top.each_inst():
        master = inst.cell.name
        if master in macro_kinds:
            macros.append((master, inst.property(1), inst.dbbox()))
        elif str(inst.property(1)).startswith("u_clamp_"):
            clamps.append(inst.dbbox())
    if not macros:
        raise SystemExit(f"layout_png: no macros in {def_path}")

    pins = []
    for layer in source.layer_indexes():
        if not source.get_info(layer).name.endswith(".LABEL"):
            continue
        for shape in top.shapes(layer).each():
            if shape.is_text() and shape.text_string not in supplies:
                position = shape.text_dpos
                pins.append((interface_of(shape.text_string), position.x, position.y))
    if not pins:
        raise SystemExit(f"layout_png: no signal pins in {def_path}")

    # Drawing layers, each drawn over the ones before it
    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell(top.name)
    view = lay.LayoutView()
    view.show_layout(picture, False)
    layers = {}

    def add_layer(key, fill, frame, pattern=0, width=1):
        index = picture.layer(len(layers) + 1, 0)
        props = lay.LayerProperties()
        props.source = f"{len(layers) + 1}/0@1"
        props.fill_color = int(fill.lstrip("#"), 16)
        props.frame_color = int(frame.lstrip("#"), 16)
        props.dither_pattern = pattern
        props.width = width
        view.insert_layer(view.end_layers(), props)
        layers[key] = cell.shapes(index)

    add_layer("die", "#ffffff", "#000000", 1, 2)
    add_layer("seam", seam_colour, "#2a8f7f", 0, 2)
    add_layer("slice", slice_colour, clamp_colour)
    for master, (_, colour) in macro_kinds.items():
        add_layer(master, colour, "#202020", 0, 1)
    for number, (_, _, _, colour) in enumerate(pin_interfaces):
        add_layer(("pins", number), colour, colour)
    add_layer("clamps", clamp_colour, clamp_colour)
    eco_colours = {"added": "#00a650", "swapped": "#ff7f00", "removed": "#000000"}
    if marks:
        for kind, colour in eco_colours.items():
            add_layer(("eco", kind), colour, colour, 0 if kind != "removed" else 1, 1 if kind != "removed" else 2)
    add_layer("text", "#000000", "#000000")

    def label(text, x, y, size, rotate=False, halign=db.DText.HAlignLeft):
        trans = db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y))
        item = db.DText(text, trans)
        item.size = size
        item.halign = halign
        item.valign = db.DText.VAlignCenter
        layers["text"].insert(item)

    # Die, regions and macros
    size = 3.6
    layers["die"].insert(die)
    for name in ("seam", "slice"):
        layers[name].insert(regions[name])
    for clamp in clamps:
        layers["clamps"].insert(clamp)
    for master, name, box in macros:
        layers[master].insert(box)
        label(macro_label(name), box.center().x, box.center().y, size, True, db.DText.HAlignCenter)

    mark = 1.2
    for kind, boxes in (marks or {}).items():
        for box in boxes:
            centre = box.center()
            layers[("eco", kind)].insert(db.DBox(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))

    seam_box = regions["seam"]
    for text, x, y in (("PD_SEAM", seam_box.right - 17.0, seam_box.center().y + size),
                       ("VDD_SEAM", seam_box.right - 17.0, seam_box.center().y - size),
                       ("PD_AON", die.center().x - 20.0, die.center().y + size),
                       ("VDD", die.center().x - 20.0, die.center().y - size)):
        label(text, x, y, size, False, db.DText.HAlignCenter)

    # Pins as ticks out of their edge
    tick = 4.0
    half = 0.4
    for number, x, y in pins:
        if abs(y - die.top) < 1.0:
            box = db.DBox(x - half, die.top, x + half, die.top + tick)
        elif abs(y - die.bottom) < 1.0:
            box = db.DBox(x - half, die.bottom - tick, x + half, die.bottom)
        elif abs(x - die.right) < 1.0:
            box = db.DBox(die.right, y - half, die.right + tick, y + half)
        elif abs(x - die.left) < 1.0:
            box = db.DBox(die.left - tick, y - half, die.left, y + half)
        else:
            raise SystemExit(f"layout_png: a pin at ({x:.2f}, {y:.2f}) um is off the die edge")
        layers[("pins", number)].insert(box)

    # Title and scale
    stage = os.path.splitext(os.path.basename(def_path))[0]
    title = f"{top.name} ({stage}{', ECO cells marked' if marks else ''}), die {die.width():g} x {die.height():g} um"
    label(title, die.left, die.top + 9.0, 4.5)
    for x in range(0, int(die.right) + 1, 50):
        label(f"{x}", die.left + x, die.bottom - 8.0, 3.0, False, db.DText.HAlignCenter)
    label("um", die.right + 6.0, die.bottom - 8.0, 3.0)

    # Legend
    swatch = 3.6
    line = 7.0
    blocks = [(master, f"{kind} ({master}, {sum(1 for item in macros if item[0] == master)})")
              for master, (kind, _) in macro_kinds.items()]
    domains = [("seam", "seam region, power domain PD_SEAM"),
               ("slice", f"isolation slice, {len(clamps)} clamps (u_clamp_*)")]
    counts = [sum(1 for pin in pins if pin[0] == number) for number in range(len(pin_interfaces))]
    interfaces = [(("pins", number), f"{ports} {name} ({counts[number]})")
                  for number, (name, _, ports, _) in enumerate(pin_interfaces) if counts[number]]
    rows = [(blocks, 3), (domains, 3), (interfaces[:4], 4), (interfaces[4:], 4)]
    if marks:
        rows.append(([(("eco", kind), f"ECO: {len(boxes)} cells {kind}") for kind, boxes in marks.items()], 3))
    for row, (items, columns) in enumerate(rows):
        y = die.bottom - 18.0 - line * row
        for column, (key, text) in enumerate(items):
            x = die.left + column * die.width() / columns
            layers[key].insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
            if key == "slice":
                layers["clamps"].insert(db.DBox(x + 1.4, y - swatch / 2, x + 2.2, y + swatch / 2))
            label(text, x + swatch + 1.5, y, size)

    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    box = db.DBox(die.left - 6.0, die.bottom - 18.0 - line * len(rows), die.right + 14.0, die.top + 14.0)
    width = 1400
    view.save_image_with_options(png_path, width, round(width * box.height() / box.width()), 0, 2, 0, box, False)


if len(sys.argv) == 4 and sys.argv[1] == "--floorplan":
    floorplan_picture(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 5 and sys.argv[1] == "--eco":
    floorplan_picture(sys.argv[3], sys.argv[4], eco_marks(sys.argv[2], sys.argv[3]))
elif len(sys.argv) == 3:
    layer_picture(sys.argv[1], sys.argv[2])
else:
    raise SystemExit("usage: layout_png.py [--floorplan] DEF PNG, or layout_png.py --eco OLD_DEF NEW_DEF PNG")
