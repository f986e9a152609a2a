"""Picture of the CD select on a placed database from select_image.tcl's
facts: the macros, the select's own cells, the take flags, each bank's write
buffer entry flops and the up_context flops, each in a colour of its own.
Run with klayout -zz -r; CCC_IMAGE_FACTS names the facts, CCC_IMAGE the PNG
and CCC_IMAGE_TITLE the run. The distances of each bank's entry flops are
printed and written beside the PNG (NAME_distances.txt). The select before
r19 had no take flags, so they may be missing."""
import math
import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

SELECT = ("select", "select cells", 0xF4A6A6)
FLOPS = [("take", "take flags", 0x000000), ("register", "up_context", 0xFF7F0E)]
BANK_COLOURS = [0x1F77B4, 0x2CA02C, 0x9467BD, 0x8C564B, 0xE377C2, 0x17BECF, 0xBCBD22, 0x7F7F7F]


def fail(message):
    """KLayout ends a script on SystemExit with status 0, so stop the process."""
    sys.stderr.write(f"select_image: {message}\n")
    sys.stderr.flush()
    os._exit(1)


def read_facts(path):
    facts = {"macro": [], "cells": {}}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind in ("die", "core") and len(fields) == 5:
                facts[kind] = [float(v) for v in fields[1:]]
            elif kind == "macro" and len(fields) == 7:
                facts["macro"].append((fields[1], [float(v) for v in fields[3:]]))
            elif re.fullmatch(r"select|take|register|entry\d", kind) and len(fields) == 6:
                facts["cells"].setdefault(kind, []).append((fields[1], [float(v) for v in fields[2:]]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("die", "core"):
        if key not in facts:
            fail(f"{path} has no {key} line")
    for kind in ("select", "register", "entry0"):
        if not facts["cells"].get(kind):
            fail(f"{path} has no {kind} cells")
    return facts


def centre(b):
    return ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)


def distances(facts):
    """Mean distance of each bank's entry flops from its own macro (nearest
    point of the macro's box) and from the centroid of the up_context flops,
    and the bounding box of the select cells, in um."""
    registers = [centre(b) for _, b in facts["cells"]["register"]]
    target = (sum(p[0] for p in registers) / len(registers), sum(p[1] for p in registers) / len(registers))
    macros = {}
    for name, b in facts["macro"]:
        found = re.match(r"u_bank_ram_(\d+)\.", name)
        if found:
            macros[int(found.group(1))] = b
    lines = [f"up_context centroid {target[0]:.1f} {target[1]:.1f}"]
    for bank in range(8):
        flops = [centre(b) for _, b in facts["cells"].get(f"entry{bank}", [])]
        if not flops or bank not in macros:
            fail(f"bank {bank} has no entry flops or no macro")
        m = macros[bank]
        to_macro = sum(math.hypot(max(m[0] - x, 0, x - m[2]), max(m[1] - y, 0, y - m[3])) for x, y in flops) / len(flops)
        to_register = sum(math.hypot(x - target[0], y - target[1]) for x, y in flops) / len(flops)
        spread_x = max(x for x, _ in flops) - min(x for x, _ in flops)
        spread_y = max(y for _, y in flops) - min(y for _, y in flops)
        lines.append(f"bank {bank} entries {len(flops)} to_macro {to_macro:.1f} to_up_context {to_register:.1f} spread {spread_x:.1f} x {spread_y:.1f}")
    for kind in ("select", "take", "register"):
        boxes = [b for _, b in facts["cells"].get(kind, [])]
        if not boxes:
            lines.append(f"{kind} cells 0")
            continue
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        lines.append(f"{kind} cells {len(boxes)} area {area:.1f} bbox {min(b[0] for b in boxes):.1f} {min(b[1] for b in boxes):.1f} "
                     f"{max(b[2] for b in boxes):.1f} {max(b[3] for b in boxes):.1f}")
    return lines


def main():
    facts = read_facts(os.environ["CCC_IMAGE_FACTS"])
    image = os.environ["CCC_IMAGE"]
    summary = distances(facts)
    with open(os.path.splitext(image)[0] + "_distances.txt", "w") as out:
        out.write("\n".join(summary) + "\n")
    print("\n".join(summary))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("select")
    um = lambda v: int(round(v / layout.dbu))
    box = lambda b: db.Box(um(b[0]), um(b[1]), um(b[2]), um(b[3]))

    die, core = facts["die"], facts["core"]
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(3, 0)
    text_layer = layout.layer(10, 0)
    top.shapes(die_layer).insert(box(die))
    for name, b in facts["macro"]:
        top.shapes(macro_layer).insert(box(b))
        label = re.sub(r"^u_(\w+?)(_ram)?(_(\d+))?\.u_mem$", lambda m: f"{m.group(1)}{' ' + m.group(4) if m.group(4) else ''}", name)
        text = db.Text(label, db.Trans(db.Vector(um((b[0] + b[2]) / 2), um((b[1] + b[3]) / 2))))
        text.halign = db.HAlign.HAlignCenter
        top.shapes(text_layer).insert(text)

    # Cells are drawn at least 1 um square, so that single cells show at this scale
    def insert(layer, b):
        x, y = centre(b)
        w, h = max(b[2] - b[0], 1.0), max(b[3] - b[1], 1.0)
        top.shapes(layer).insert(box([x - w / 2, y - h / 2, x + w / 2, y + h / 2]))

    # The select is drawn first and pale, so that the flops show over it
    legend = [SELECT] + [(f"entry{bank}", f"bank {bank} entries", colour) for bank, colour in enumerate(BANK_COLOURS)] + FLOPS
    layers = {}
    for index, (kind, _, _) in enumerate(legend):
        layers[kind] = layout.layer(20 + index, 0)
        for _, b in facts["cells"].get(kind, []):
            insert(layers[kind], b)

    # Legend above the die
    step = (die[2] - die[0]) / 6
    for index, (kind, label, _) in enumerate(legend):
        x = die[0] + step * (index % 6)
        y = die[3] + 4 + 6 * (1 - index // 6)
        top.shapes(layers[kind]).insert(box([x, y, x + 3, y + 3]))
        top.shapes(text_layer).insert(db.Text(f"{label} ({len(facts['cells'].get(kind, []))})", db.Trans(db.Vector(um(x + 4), um(y)))))
    title = os.environ.get("CCC_IMAGE_TITLE", "")
    top.shapes(text_layer).insert(db.Text(title, db.Trans(db.Vector(um(die[0]), um(die[3] + 17)))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "3")
    view.set_config("text-color", "#000000")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "select"

    def show(layer, fill, frame, pattern=0, width=1):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        props.width = width
        view.insert_layer(view.end_layers(), props)

    show(die_layer, 0xFFFFFF, 0x000000, 1, 2)
    show(macro_layer, 0xDDE6EE, 0x1F4E79)
    for kind, _, colour in legend:
        show(layers[kind], colour, colour)
    show(text_layer, 0x000000, 0x000000)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1400, 1200)


main()
