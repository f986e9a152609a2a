"""Floorplan picture of a database from floorplan_image.tcl's facts: the die,
the standard-cell area, the SRAM macros with their names, and each port
group's pins on the die edge in a colour of its own, with the group's name
beside it. Run with klayout -zz -r; CCC_IMAGE_FACTS names the facts and
CCC_IMAGE the PNG. Every line of the facts must parse."""
import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

# Port groups by name prefix, each with its colour
GROUPS = [
    ("event", 0xD62728), ("rate", 0xFF7F0E), ("miss", 0x9467BD), ("fill", 0x2CA02C),
    ("ring", 0x17BECF), ("scan", 0x8C564B), ("clocks and resets", 0x000000), ("tap", 0xE377C2),
]


def fail(message):
    """KLayout ends a script on SystemExit with status 0, so stop the process."""
    sys.stderr.write(f"floorplan_image: {message}\n")
    sys.stderr.flush()
    os._exit(1)


def group_of(port):
    base = port.split("[")[0]
    if base in ("clk", "ring_clk", "tck", "rst_n", "ring_rst_n", "trst_n"):
        return "clocks and resets"
    if base in ("tms", "tdi", "tdo"):
        return "tap"
    for name, _ in GROUPS:
        if base.startswith(name):
            return name
    fail(f"port {port} belongs to no group")


def read_facts(path):
    facts = {"macro": [], "pin": []}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind in ("die", "core") and len(fields) == 5:
                facts[kind] = [float(v) for v in fields[1:]]
            elif kind == "macro" and len(fields) == 7:
                facts["macro"].append((fields[1], fields[2], [float(v) for v in fields[3:]]))
            elif kind == "pin" and len(fields) == 7:
                facts["pin"].append((fields[1], fields[2], [float(v) for v in fields[3:]]))
            elif kind == "cells" and len(fields) == 2:
                facts["cells"] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("die", "core", "cells"):
        if key not in facts:
            fail(f"{path} has no {key} line")
    return facts


def main():
    facts = read_facts(os.environ["CCC_IMAGE_FACTS"])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    um = lambda v: int(round(v / layout.dbu))
    box = lambda b: db.Box(um(b[0]), um(b[1]), um(b[2]), um(b[3]))

    die_layer = layout.layer(1, 0)
    cell_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    text_layer = layout.layer(10, 0)
    pin_layers = {name: layout.layer(20 + i, 0) for i, (name, _) in enumerate(GROUPS)}

    die, core = facts["die"], facts["core"]
    top.shapes(die_layer).insert(box(die))
    cells = db.Region(box(core))
    for name, master, b in facts["macro"]:
        top.shapes(macro_layer).insert(box(b))
        cells -= db.Region(box(b))
        label = re.sub(r"^u_(\w+?)(_ram)?(_(\d+))?\.u_mem$", lambda m: f"{m.group(1)}{' ' + m.group(4) if m.group(4) else ''}", name)
        size = master.split("_")[-1]
        text = db.Text(f"{label}\n{size}", db.Trans(db.Vector(um((b[0] + b[2]) / 2), um((b[1] + b[3]) / 2))))
        text.halign = db.HAlign.HAlignCenter
        top.shapes(text_layer).insert(text)
    top.shapes(cell_layer).insert(cells)
    top.shapes(text_layer).insert(db.Text(f"standard cells ({facts['cells']:,})\nSRAM macros fakeram_256x128, fakeram_256x64", db.Trans(db.Vector(um(core[0] + 0.7 * (core[2] - core[0])), um(core[1] + 0.62 * (core[3] - core[1]))))))

    # Each pin is drawn 3 um deep into the die and at least 0.6 um wide, so
    # that it shows at this scale; each group is named at its pins' centre.
    centres = {}
    for port, _, b in facts["pin"]:
        group = group_of(port)
        x0, y0, x1, y1 = b
        if y0 <= die[1] + 0.5 or y1 >= die[3] - 0.5:
            cx = (x0 + x1) / 2
            y0, y1 = (die[1], die[1] + 3) if y0 <= die[1] + 0.5 else (die[3] - 3, die[3])
            x0, x1 = cx - 0.3, cx + 0.3
        else:
            cy = (y0 + y1) / 2
            x0, x1 = (die[0], die[0] + 3) if x0 <= die[0] + 0.5 else (die[2] - 3, die[2])
            y0, y1 = cy - 0.3, cy + 0.3
        top.shapes(pin_layers[group]).insert(box([x0, y0, x1, y1]))
        centres.setdefault(group, []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    # Labels on one edge are staggered inwards in the order of their centres
    placed = {}
    for group, points in sorted(centres.items(), key=lambda item: sum(p[0] for p in item[1]) / len(item[1])):
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        edge = "bottom" if y < (die[1] + die[3]) / 2 else "top"
        step = placed.get(edge, 0)
        placed[edge] = step + 1
        x = min(max(x, die[0] + 12), die[2] - 12)
        y = die[1] + 5 + 4 * (step % 3) if edge == "bottom" else die[3] - 7 - 4 * (step % 3)
        text = db.Text(f"{group} ({len(points)})", db.Trans(db.Vector(um(x), um(y))))
        text.halign = db.HAlign.HAlignCenter
        top.shapes(text_layer).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "3")
    view.set_config("text-color", "#000000")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "floorplan"

    def show(layer, fill, frame, pattern=0, width=1):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        props.width = width
        view.insert_layer(view.end_layers(), props)

    show(cell_layer, 0xCFE8CF, 0x6FA86F)
    show(macro_layer, 0x9EC5E8, 0x1F4E79)
    show(die_layer, 0xFFFFFF, 0x000000, 1, 2)
    for name, colour in GROUPS:
        show(pin_layers[name], colour, colour)
    show(text_layer, 0x000000, 0x000000)
    view.max_hier()
    view.zoom_fit()
    view.save_image(os.environ["CCC_IMAGE"], 1400, 1060)


main()
