import argparse
import fnmatch
import sys

import klayout.db as db
import klayout.lay as lay

# CELL GROUPS
# Checked in this order, the first match wins. Drawn in reverse, so the data flow lies on top.
GROUPS = [
    ("clamps", "Clamps", 0xD55E00, ["*u_clamp_*"]),
    ("link_source", "Link source stages", 0x0072B2, ["g_link*u_source_stage*"]),
    ("link_target", "Link target stages", 0x56B4E9, ["g_link*u_target_stage*"]),
    ("ingress", "Ingress edge registers", 0x009E73, ["g_edge*u_cl_req*", "g_edge*u_sl_rsp*"]),
    ("egress", "Egress edge registers", 0xCC79A7, ["g_edge*u_sl_req*", "g_edge*u_cl_rsp*"]),
    ("clock", "Clock tree", 0x000000, ["clkbuf*"]),
    ("other", "Other cells", 0xB0B0B0, ["*"]),
]
OPTIONAL_GROUPS = {"clock", "other"}  # a placed block has no clock tree yet
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

TILE_FILL = 0xF3EFE4
TILE_FRAME = 0x6E6A60
DIE_FRAME = 0x202020
TEXT_COLOR = 0x202020
BACKGROUND = 0xFFFFFF
TEXT_FONT = 2  # the view's scalable sans font
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | SWAPPED


class InputError(Exception):
    pass


def statements(lines):
    pending = []
    for line in lines:
        pending.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(pending).split()
            pending = []
    if pending:
        raise InputError("statement without its closing ';': " + " ".join(pending)[:120])


def read_lef(path, macros):
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"size": None, "class": ""}
            elif macro and words[0] == "CLASS" and not macros[macro]["class"]:
                macros[macro]["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif macro and words[0] == "SIZE" and macros[macro]["size"] is None:
                try:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError("%s: bad SIZE of %s: %s" % (path, macro, line.strip()))
            elif macro and words == ["END", macro]:
                if macros[macro]["size"] is None:
                    raise InputError("%s: macro %s has no SIZE" % (path, macro))
                macro = None


def read_def(path):
    design = None
    units = None
    die = None
    expected = None
    components = []
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise InputError("bad DIEAREA: " + line.strip())
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                body = []
                for line in lines:
                    if line.split()[:2] == ["END", "COMPONENTS"]:
                        break
                    body.append(line)
                else:
                    raise InputError("COMPONENTS has no END")
                components = [component(words) for words in statements(body)]
                break

    # The sections after the cells are not read, so only the closing line shows that the file is whole.
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - 200))
        if b"END DESIGN" not in handle.read():
            raise InputError("%s: no END DESIGN, the file is cut short" % path)
    if units is None or die is None or expected is None:
        raise InputError("%s: no UNITS, DIEAREA or COMPONENTS section" % path)
    if len(components) != expected:
        raise InputError("%s: COMPONENTS gives %d, read %d" % (path, expected, len(components)))
    scale = 1.0 / units
    die = db.DBox(*(value * scale for value in die))
    components = [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in components]
    return design, die, components


def component(words):
    if len(words) < 3 or words[0] != "-":
        raise InputError("bad component: " + " ".join(words)[:120])
    name = words[1].replace("\\", "")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
            except (IndexError, ValueError):
                break
            if words[index + 1] != "(" or words[index + 4] != ")" or orient not in ORIENTATIONS:
                break
            return name, words[2], x, y, orient
    raise InputError("component without a placement: " + " ".join(words)[:120])


def group_of(name):
    for key, _, _, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return key


def text(shapes, string, x, y, height, stroke, align=db.HAlign.HAlignLeft):
    # The view draws scaled text with one-pixel strokes, which fade when the picture is shown
    # smaller, so every label is drawn again a pixel off in each direction.
    for dx in (-stroke, 0, stroke):
        for dy in (-stroke, 0, stroke):
            label = db.DText(string, db.DTrans(db.DVector(x + dx, y + dy)))
            label.size = height
            label.font = TEXT_FONT
            label.halign = align
            label.valign = db.VAlign.VAlignCenter
            shapes.insert(label)


def frame(shapes, box, width):
    outer = db.Region(db.Box(box.to_itype(0.001)))
    inner = db.Region(db.Box(box.enlarged(-width, -width).to_itype(0.001)))
    shapes.insert(outer - inner)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--min-size", type=float, default=0.7, help="smallest drawn cell side, um")
    args = parser.parse_args()

    # INPUTS
    macros = {}
    try:
        for path in args.lef_files:
            read_lef(path, macros)
        design, die, components = read_def(args.def_file)
    except (OSError, ValueError, InputError) as error:
        sys.exit("data flow picture: %s" % error)

    missing = sorted({master for _, master, _, _, _ in components if master not in macros})
    if missing:
        sys.exit("data flow picture: macros missing from the LEF files: " + " ".join(missing[:20]))

    # SHAPES
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design or "top")
    layers = {key: layout.layer(number, 0) for number, (key, _, _, _) in enumerate(GROUPS, 1)}
    tile_layer = layout.layer(100, 0)
    tile_frame_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    tile_text_layer = layout.layer(103, 0)
    text_layer = layout.layer(104, 0)

    counts = {key: 0 for key in layers}
    tiles = []
    half = args.min_size / 2
    for name, master, x, y, orient in components:
        macro = macros[master]
        if macro["class"] in SKIPPED_CLASSES:
            continue
        width, height = macro["size"]
        if orient in SWAPPED:
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if macro["class"].startswith("BLOCK"):
            tiles.append((name, box))
            continue
        center = box.center()
        box = box + db.DBox(center.x - half, center.y - half, center.x + half, center.y + half)
        key = group_of(name)
        top.shapes(layers[key]).insert(box)
        counts[key] += 1

    empty = [label for key, label, _, _ in GROUPS if counts[key] == 0 and key not in OPTIONAL_GROUPS]
    if not tiles or empty:
        sys.exit("data flow picture: no cells in %s" % ", ".join(empty or ["the tiles"]))

    # TILES AND DIE
    margin = die.width() * 0.015
    stroke = (die.width() + 2 * margin) / args.width
    label_height = min(box.height() for _, box in tiles) * 0.14
    for name, box in tiles:
        top.shapes(tile_layer).insert(box)
        frame(top.shapes(tile_frame_layer), box, 0.6)
        text(top.shapes(tile_text_layer), name, box.center().x, box.center().y, label_height, stroke,
             db.HAlign.HAlignCenter)
    frame(top.shapes(die_layer), die, 0.8)

    # LEGEND
    # Rows of two entries under the die, each a swatch and its label with the cell count
    legend_height = die.height() * 0.024
    pitch = legend_height * 1.9
    column = die.width() / 2.0
    entries = [(key, "%s (%d)" % (label, counts[key])) for key, label, _, _ in GROUPS if counts[key]]
    entries.append(("tile", "Tiles (%d)" % len(tiles)))
    for number, (key, label) in enumerate(entries):
        left = die.left + (number % 2) * column
        middle = die.bottom - pitch * (1 + number // 2)
        swatch = db.DBox(left, middle - legend_height / 2, left + legend_height * 1.6, middle + legend_height / 2)
        top.shapes(tile_layer if key == "tile" else layers[key]).insert(swatch)
        if key == "tile":
            frame(top.shapes(tile_frame_layer), swatch, 0.4)
        text(top.shapes(text_layer), label, swatch.right + legend_height * 0.8, middle, legend_height, stroke)
    caption_middle = die.bottom - pitch * (2 + (len(entries) - 1) // 2)
    caption = "%s, die %.1f x %.1f um" % (design, die.width(), die.height())
    text(top.shapes(text_layer), caption, die.left, caption_middle, legend_height, stroke)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#%06x" % BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "#%06x" % TEXT_COLOR)
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(tile_layer, TILE_FILL, TILE_FRAME)]
    styles += [(layers[key], color, color) for key, _, color, _ in reversed(GROUPS)]
    styles += [(tile_frame_layer, TILE_FRAME, TILE_FRAME), (die_layer, DIE_FRAME, DIE_FRAME)]

    # The view marks every text origin with a dot in the layer's frame colour, so the text layers
    # take their background as frame colour and the text its own colour from the view setting.
    styles += [(tile_text_layer, TILE_FILL, TILE_FILL), (text_layer, BACKGROUND, BACKGROUND)]
    for layer, fill, edge in styles:
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = "%d/%d@1" % (info.layer, info.datatype)
        props.fill_color = fill
        props.frame_color = edge
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()

    canvas = db.DBox(die.left - margin, caption_middle - legend_height - margin, die.right + margin, die.top + margin)
    height = int(round(args.width * canvas.height() / canvas.width()))
    view.save_image_with_options(args.image_file, args.width, height, 0, 1, 0, canvas, False)

    summary = ", ".join("%s %d" % (key, counts[key]) for key, _, _, _ in GROUPS)
    print("wrote %s (%d x %d px): %d tiles, %s" % (args.image_file, args.width, height, len(tiles), summary))


if __name__ == "__main__":
    main()
