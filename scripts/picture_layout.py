#!/usr/bin/env python3
# Pictures of a placed or routed layout for the documents, drawn with KLayout from DEF and LEF

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

DEFAULT_PICTURES = ("placement", "clock_tree", "spares", "routed", "vt")
PICTURES = DEFAULT_PICTURES + ("congestion",)

# Every macro gets a short label, and a macro that matches none of these
# stops the picture, so that a new or renamed SRAM is never drawn unnamed.
MACRO_LABELS = (
    (r"u_tracker/u_store/g_sig\[(\d+)\]\.u_sig/g_ram\.u_ram", "store {}"),
    (r"u_segbuf/u_seg(\d+)/u_ram", "segment {}"),
    (r"u_stage(\d+)/u_sram", "staging {}"),
)

# Kelly's colours of maximum contrast, largest unit first
UNIT_COLOURS = (
    0xF3C300, 0x0067A5, 0xBE0032, 0x008856, 0xF38400, 0x875692, 0xA1CAF1, 0xE68FAC,
    0x8DB600, 0x882D17, 0xC2B280, 0x604E97, 0xF99379, 0x2B3D26, 0xDCD300, 0x654522,
)
TOP_COLOUR = 0x848482
FAINT = 0xDCDCDC
BLACK = 0x000000
WHITE = 0xFFFFFF
MACRO_FILL = 0xF4F4F4
TRUNK_COLOUR = 0x0B2A5C
LEAF_COLOUR = 0x4F86C6
GATED_COLOUR = 0xE07000
GATE_COLOUR = 0xD000D0
OTHER_GATE_COLOUR = 0x7A3DB8
SINK_COLOUR = 0xC8E6C0
GRID_COLOUR = 0xA0A0A0
SPARE_COLOUR = 0xD62728
SPARE_FLOP_COLOUR = 0x1F77B4
ISLAND_COLOUR = 0xFFE680
LAYER_COLOURS = {"M5": 0x2060C0, "M6": 0x20A040, "M7": 0xD03020}
VT_COLOURS = {"R": 0xC8C8C8, "L": 0x2060C0, "SL": 0xD03020}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REGION_COLOUR = 0x000000
BAND_COLOUR = 0x505050
# overflow of 1, 2, 3 and 4 or more tracks, light to dark
OVERFLOW_COLOURS = (0xF7B500, 0xF06A00, 0xC81E1E, 0x5C0010)
DASHED = 2

PIXELS_PER_UM = 7.0
TEXT_HEIGHT = 2.6


class PictureError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.kind = ""
        self.pins = {}


def read_lef(paths):
    macros = {}
    widths = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif key == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif key == "WIDTH" and layer is not None and macro is None:
                    widths.setdefault(layer, float(words[1]))
                elif macro is None:
                    if key == "END" and len(words) == 2 and words[1] == layer:
                        layer = None
                elif key == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INPUT"
                elif key == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif key == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    if not macros:
        raise PictureError("no MACRO in the LEF files")
    return macros, widths


# DEF

class Component:
    __slots__ = ("name", "master", "box", "unit")

    def __init__(self, name, master, box):
        self.name = name
        self.master = master
        self.box = box
        self.unit = name.split("/", 1)[0] if "/" in name else ""


class Net:
    __slots__ = ("name", "pins", "use", "wires")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.wires = []


def unescape(name):
    return name.replace("\\", "")


def statements(handle, end):
    """Statements of a DEF section, each as its list of words, up to END <section>."""
    words = []
    for line in handle:
        parts = line.split()
        if not parts:
            continue
        if not words and parts[0] == "END":
            if parts[1:2] != [end]:
                raise PictureError(f"section {end} closed by '{line.strip()}'")
            return
        words.extend(parts)
        if words[-1] == ";":
            yield words
            words = []
    raise PictureError(f"layout ends inside section {end}")


def wire_segments(words, start, keep_layer):
    """Segments of a ROUTED statement as (layer, x0, y0, x1, y1), and the index after it."""
    segments = []
    index = start
    layer = None
    previous = None
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            break
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(":
            x_word, y_word = words[index + 1], words[index + 2]
            index += 3
            while words[index] != ")":
                index += 1
            index += 1
            x = previous[0] if x_word == "*" else int(x_word)
            y = previous[1] if y_word == "*" else int(y_word)
            if previous is not None and keep_layer(layer) and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            continue
        # a via name or a mask number ends nothing
        index += 1
    return segments, index


class Layout:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.core = None
        self.components = {}
        self.nets = {}
        self.port_nets = {}
        self.ports = {}
        self.regions = {}


def read_def(path, macros, wire_layers):
    layout = Layout()
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                layout.dbu = int(words[3])
            elif key == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = points[0::2], points[1::2]
                layout.die = db.Box(min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                rows.append((int(words[3]), int(words[4])))
            elif key == "REGIONS":
                for words in statements(handle, "REGIONS"):
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(points) < 4 or len(points) % 4:
                        raise PictureError(f"region {words[1]}: no rectangles in '{' '.join(words)}'")
                    layout.regions[unescape(words[1])] = [db.Box(*points[index:index + 4])
                                                          for index in range(0, len(points), 4)]
            elif key == "COMPONENTS":
                read_components(handle, layout, macros)
            elif key == "NETS":
                read_nets(handle, layout, wire_layers)
            elif key == "PINS":
                for words in statements(handle, "PINS"):
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER"):
                            layout.ports[unescape(words[1])] = (int(words[index + 2]), int(words[index + 3]))
    if layout.die is None:
        raise PictureError(f"{path}: no DIEAREA")
    if not layout.components:
        raise PictureError(f"{path}: no COMPONENTS")
    if not layout.nets:
        raise PictureError(f"{path}: no NETS")
    if rows:
        layout.core = (min(x for x, _ in rows), min(y for _, y in rows))
    else:
        layout.core = (layout.die.left, layout.die.bottom)
    return layout


def read_components(handle, layout, macros):
    scale = layout.dbu
    for words in statements(handle, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        if master not in macros:
            raise PictureError(f"component {name}: master {master} is in no LEF given")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        else:
            continue
        width, height = (round(size * scale) for size in macros[master].size)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layout.components[name] = Component(name, master, db.Box(x, y, x + width, y + height))


def read_nets(handle, layout, wire_layers):
    for words in statements(handle, "NETS"):
        net = Net(unescape(words[1]))
        index = 2
        while index < len(words) and words[index] == "(":
            inst, pin = words[index + 1], words[index + 2]
            if inst == "PIN":
                layout.port_nets[unescape(pin)] = net.name
            elif unescape(inst) in layout.components:
                net.pins.append((unescape(inst), pin))
            else:
                raise PictureError(f"net {net.name} names {unescape(inst)}, which is no placed component")
            index += 4
        routing = []
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "USE":
                net.use = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing.append(index + 1)
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    index += 1
            else:
                index += 1
        # Clock nets keep the wires of every layer for the tree picture, other nets those of the wire layers.
        keep = (lambda layer: True) if net.use == "CLOCK" else (lambda layer: layer in wire_layers)
        for start in routing:
            net.wires.extend(wire_segments(words, start, keep)[0])
        layout.nets[net.name] = net


# drawing

class Canvas:
    def __init__(self, layout):
        self.layout = layout
        self.cell_layout = db.Layout()
        self.cell_layout.dbu = 1.0 / layout.dbu
        self.top = self.cell_layout.create_cell("PICTURE")
        self.layers = []
        self.generator = db.TextGenerator.default_generator()
        die = layout.die
        self.legend_x = die.right + round(6 * layout.dbu)
        self.legend_y = die.top - round(2 * layout.dbu)

    def layer(self, fill, frame=None, width=0, hollow=False, style=0):
        """A new drawing layer. Layers drawn later lie on top."""
        index = self.cell_layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, width, hollow, style))
        return self.top.shapes(index)

    def um(self, value):
        return round(value * self.layout.dbu)

    def text(self, shapes, string, x, y, height=TEXT_HEIGHT, rotate=False, centre=False):
        region = self.generator.text(string.upper(), self.cell_layout.dbu, height / 0.7)
        box = region.bbox()
        if centre:
            shift = db.Trans(-box.center().x, -box.center().y)
            region = region.transformed(shift)
        if rotate:
            region = region.transformed(db.Trans(db.Trans.R90, 0, 0))
        region = region.transformed(db.Trans(x, y))
        shapes.insert(region)
        return region

    def legend(self, colour, string, frame=None, hollow=False, width=1, style=0):
        swatch = self.layer(colour, frame, width, hollow, style)
        x, y = self.legend_x, self.legend_y
        swatch.insert(db.Box(x, y - self.um(TEXT_HEIGHT), x + self.um(4.0), y))
        words = self.layer(BLACK)
        self.text(words, string, x + self.um(5.5), y - self.um(TEXT_HEIGHT))
        self.legend_y -= self.um(TEXT_HEIGHT * 1.75)

    def legend_text(self, string):
        self.text(self.layer(BLACK), string, self.legend_x, self.legend_y - self.um(TEXT_HEIGHT))
        self.legend_y -= self.um(TEXT_HEIGHT * 1.75)

    def legend_gap(self):
        self.legend_y -= self.um(TEXT_HEIGHT)

    def save(self, path, source):
        view = lay.LayoutView()
        for key, value in {
            "background-color": "#ffffff", "grid-visible": "false", "grid-show-ruler": "false",
            "text-visible": "false", "drawing-workers": "1",
        }.items():
            view.set_config(key, value)
        view.show_layout(self.cell_layout, False)
        view.clear_layers()
        for index, fill, frame, width, hollow, style in self.layers:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.fill_color = fill
            node.frame_color = frame
            node.width = width
            node.dither_pattern = 1 if hollow else 0
            if style:
                node.line_style = style
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        # the die and the legend, and whatever lies outside the die
        margin = self.um(2.0)
        area = (self.top.bbox() + self.layout.die).enlarged(margin, margin)
        scale = self.cell_layout.dbu
        width = round(area.width() * scale * PIXELS_PER_UM)
        height = round(area.height() * scale * PIXELS_PER_UM)
        partial = path + ".part"
        if os.path.exists(partial):
            os.remove(partial)
        view.save_image_with_options(partial, width, height, 0, 0, 0, area.to_dtype(scale), False)
        if not os.path.exists(partial):
            raise PictureError(f"KLayout wrote no picture to {partial}")
        mark_generated(partial, f"Generated by scripts/picture_layout.py from {os.path.basename(source)}")
        os.replace(partial, path)
        print(f"picture: {path}, {width} x {height} pixels, {os.path.getsize(path)} bytes")


def mark_generated(path, text):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise PictureError(f"{path} is not a PNG")
    body = b"tEXt" + b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as handle:
        handle.write(data[:33] + chunk + data[33:])


def physical(macros, component):
    kind = macros[component.master].kind
    return kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER") or kind.startswith("ENDCAP")


def block(macros, component):
    return macros[component.master].kind.startswith("BLOCK")


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = re.fullmatch(pattern, name)
        if match:
            return label.format(*match.groups())
    raise PictureError(f"macro {name} has no short label in MACRO_LABELS")


def draw_macros(canvas, macros, fill=None):
    """Outlines of the macros, hollow where wires may cross them."""
    shapes = canvas.layer(WHITE if fill is None else fill, BLACK, 2, hollow=fill is None)
    names = []
    for component in canvas.layout.components.values():
        if block(macros, component):
            shapes.insert(component.box)
            names.append((macro_label(component.name), component))
    return sorted(names, key=lambda item: item[0])


def label_macros(canvas, labels, height=3.4):
    """Short labels of the macros on white plates, over everything drawn before."""
    layout = canvas.layout
    plates = canvas.layer(WHITE)
    words = canvas.layer(BLACK)
    for label, component in labels:
        box = component.box
        width, length = box.width() / layout.dbu, box.height() / layout.dbu
        rotate = length > width
        if rotate:
            width, length = length, width
        size = min(height, 0.6 * length, 0.8 * width / len(label) / 0.6 * 0.7)
        text = canvas.text(words, label, box.center().x, box.center().y, size, rotate, centre=True)
        plates.insert(text.bbox().enlarged(canvas.um(0.5), canvas.um(0.5)))


def draw_die(canvas):
    canvas.layer(WHITE, BLACK, 1, hollow=True).insert(canvas.layout.die)


def count(number):
    return f"{number:,}"


def fabric_band(layout, stage_regions):
    """The rows that the fabric stages' fences span, across the die, or None without the fences."""
    present = [name for name in stage_regions if name in layout.regions]
    if not present:
        return None
    if len(present) < len(stage_regions):
        missing = ", ".join(name for name in stage_regions if name not in present)
        raise PictureError(f"the layout has fences for {', '.join(present)} but none for {missing}")
    boxes = [box for name in stage_regions for box in layout.regions[name]]
    return db.Box(layout.die.left, min(box.bottom for box in boxes), layout.die.right, max(box.top for box in boxes))


def draw_regions(canvas, stage_regions):
    """The fabric band dashed and the module regions as frames, named above, with their legend.
    Returns their names for the caption."""
    layout = canvas.layout
    if not layout.regions:
        return []
    band = fabric_band(layout, stage_regions)
    if band is not None:
        canvas.layer(WHITE, BAND_COLOUR, 2, hollow=True, style=DASHED).insert(band)
    frames = canvas.layer(WHITE, REGION_COLOUR, 3, hollow=True)
    for boxes in layout.regions.values():
        for box in boxes:
            frames.insert(box)

    # names above the top rectangle of each region
    plates = canvas.layer(WHITE)
    words = canvas.layer(BLACK)
    for name, boxes in layout.regions.items():
        box = max(boxes, key=lambda box: box.top)
        text = canvas.text(words, name.split("/")[-1], box.left + canvas.um(0.4), box.top + canvas.um(1.0), 2.0)
        plates.insert(text.bbox().enlarged(canvas.um(0.4), canvas.um(0.4)))

    canvas.legend_gap()
    canvas.legend(WHITE, f"fences {len(layout.regions)}", REGION_COLOUR, hollow=True, width=3)
    fences = [f"the {len(layout.regions)} module fences"]
    if band is None:
        return fences
    height = band.height() / layout.dbu
    canvas.legend(WHITE, f"fabric band {height:g} um", BAND_COLOUR, hollow=True, width=2, style=DASHED)
    return fences + [f"the {height:g}-um fabric band (dashed)"]


def listed(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def logic_cells(layout, macros):
    return [component for component in layout.components.values()
            if not physical(macros, component) and not block(macros, component)]


def unit_group(unit):
    return re.sub(r"\d+$", "", unit)


def picture_placement(layout, macros, path, source, spare_prefix, stage_regions):
    cells = logic_cells(layout, macros)
    spares = [cell for cell in cells if cell.name.startswith(spare_prefix)]
    cells = [cell for cell in cells if not cell.name.startswith(spare_prefix)]
    groups = {}
    members = {}
    for cell in cells:
        group = unit_group(cell.unit) if cell.unit else ""
        groups.setdefault(group, []).append(cell)
        if cell.unit:
            members.setdefault(group, set()).add(cell.unit)
    named = sorted((group for group in groups if group), key=lambda group: (-len(groups[group]), group))
    if len(named) > len(UNIT_COLOURS):
        raise PictureError(f"{len(named)} units and {len(UNIT_COLOURS)} colours")

    canvas = Canvas(layout)
    draw_die(canvas)
    for group, colour in zip(named + [""], UNIT_COLOURS[:len(named)] + (TOP_COLOUR,)):
        if group not in groups:
            continue
        shapes = canvas.layer(colour)
        for cell in groups[group]:
            shapes.insert(cell.box)
        units = sorted(members.get(group, ()))
        if len(units) > 1:
            digits = sorted(int(unit[len(group):]) for unit in units)
            name = f"{group}{digits[0]}-{digits[-1]}"
        else:
            name = units[0] if units else "top level"
        canvas.legend(colour, f"{name} {count(len(groups[group]))}")
    if spares:
        shapes = canvas.layer(BLACK)
        for cell in spares:
            shapes.insert(cell.box)
        canvas.legend(BLACK, f"spare cells {count(len(spares))}")
    labels = draw_macros(canvas, macros, MACRO_FILL)
    label_macros(canvas, labels)
    canvas.legend_gap()
    canvas.legend(MACRO_FILL, f"SRAM {len(labels)}", BLACK)
    fences = draw_regions(canvas, stage_regions)
    canvas.save(path, source)
    spare_note = f" and {count(len(spares))} spare cells in black" if spares else ""
    outlined = listed([f"the {len(labels)} SRAMs"] + fences)
    return (f"Placement of {count(len(cells))} cells coloured by unit{spare_note}, with {outlined} "
            f"outlined (top level: buffers, inverters and delay cells that the layout flow added)")


def trace_clock(layout, macros, port):
    """Nets and cells of the tree that a port drives, through buffers, inverters,
    other combinational cells and clock gates, up to the registers and macros."""
    if port not in layout.port_nets:
        raise PictureError(f"no net on port {port}")
    pins_of = {}
    for net in layout.nets.values():
        for inst, pin in net.pins:
            pins_of.setdefault(inst, {})[pin] = net.name
    tree_nets = {}
    trunk = set()
    tree_cells = set()
    gates = set()
    sinks = set()
    work = [(layout.port_nets[port], False)]
    while work:
        name, gated = work.pop()
        if name in tree_nets and (tree_nets[name] or not gated):
            continue
        tree_nets[name] = gated
        for inst, pin in layout.nets[name].pins:
            master = macros[layout.components[inst].master]
            if master.pins.get(pin) == "OUTPUT":
                continue
            if master.name.startswith("ICG"):
                if pin != "CLK":
                    continue
                gates.add(inst)
                follow_gated = True
            elif block(macros, layout.components[inst]) or "CLK" in master.pins:
                sinks.add(inst)
                continue
            else:
                tree_cells.add(inst)
                follow_gated = gated
            trunk.add(name)
            for out_pin, net_name in pins_of[inst].items():
                if master.pins.get(out_pin) == "OUTPUT":
                    work.append((net_name, follow_gated))
    return tree_nets, trunk, tree_cells, gates, sinks


def draw_wires(canvas, segments, widths, shapes, scale=1.0):
    layout = canvas.layout
    for layer, x0, y0, x1, y1 in segments:
        width = max(1, round(widths.get(layer, 0.02) * layout.dbu * scale))
        shapes.insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], width))


def square(canvas, shapes, point, half):
    size = canvas.um(half)
    shapes.insert(db.Box(point.x - size, point.y - size, point.x + size, point.y + size))


def net_flylines(layout, macros, name):
    centres = {}
    driver = None
    for inst, pin in layout.nets[name].pins:
        component = layout.components[inst]
        centres[inst] = component.box.center()
        if macros[component.master].pins.get(pin) == "OUTPUT":
            driver = centres[inst]
    if driver is None and name in layout.port_nets.values():
        port = next(port for port, net in layout.port_nets.items() if net == name)
        driver = db.Point(*layout.ports[port])
    if driver is None:
        return []
    return [("", driver.x, driver.y, point.x, point.y) for point in centres.values() if point != driver]


def picture_clock_tree(layout, macros, widths, path, source, port):
    tree_nets, trunk, tree_cells, gates, sinks = trace_clock(layout, macros, port)
    all_gates = {component.name for component in layout.components.values() if component.master.startswith("ICG")}
    other_gates = all_gates - gates
    # A layout before routing gets lines from each driver to its loads. One
    # that is routed in part is refused, since its picture would mix the two.
    bare = [name for name in tree_nets if not layout.nets[name].wires]
    flylines = len(bare) == len(tree_nets)
    if bare and not flylines:
        raise PictureError(f"{len(bare)} nets of the {port} tree have no wires in the layout, first {bare[0]}")

    canvas = Canvas(layout)
    draw_die(canvas)
    faint = canvas.layer(FAINT)
    sink_shapes = canvas.layer(SINK_COLOUR)
    for cell in logic_cells(layout, macros):
        if cell.name in sinks:
            sink_shapes.insert(cell.box)
        elif cell.name not in tree_cells and cell.name not in all_gates:
            faint.insert(cell.box)
    labels = draw_macros(canvas, macros)

    # leaves under the trunk, gated nets over both
    leaf_wires = canvas.layer(LEAF_COLOUR, width=1)
    trunk_wires = canvas.layer(TRUNK_COLOUR, width=2)
    gated_wires = canvas.layer(GATED_COLOUR, width=1)
    for name, gated in tree_nets.items():
        if gated:
            shapes = gated_wires
        else:
            shapes = trunk_wires if name in trunk else leaf_wires
        if flylines:
            draw_wires(canvas, net_flylines(layout, macros, name), widths, shapes)
        else:
            draw_wires(canvas, layout.nets[name].wires, widths, shapes, 2.0)
    buffers = canvas.layer(TRUNK_COLOUR)
    for name in tree_cells:
        square(canvas, buffers, layout.components[name].box.center(), 0.6)
    other_shapes = canvas.layer(WHITE, OTHER_GATE_COLOUR, 2, hollow=True)
    for name in other_gates:
        square(canvas, other_shapes, layout.components[name].box.center(), 1.6)
    gate_shapes = canvas.layer(GATE_COLOUR, BLACK, 1)
    for name in gates:
        square(canvas, gate_shapes, layout.components[name].box.center(), 1.0)
    label_macros(canvas, labels, 2.6)
    if port in layout.ports:
        x, y = layout.ports[port]
        plate = canvas.layer(WHITE)
        root = canvas.layer(BLACK)
        square(canvas, root, db.Point(x, y), 1.2)
        text = canvas.text(root, port, x + canvas.um(2.0), y + canvas.um(1.0))
        plate.insert(text.bbox().enlarged(canvas.um(0.5), canvas.um(0.5)))

    gated_count = sum(1 for gated in tree_nets.values() if gated)
    trunk_count = len([name for name in trunk if not tree_nets[name]])
    canvas.legend(TRUNK_COLOUR, f"trunk nets {count(trunk_count)}")
    canvas.legend(LEAF_COLOUR, f"leaf nets {count(len(tree_nets) - gated_count - trunk_count)}")
    canvas.legend(GATED_COLOUR, f"gated nets {count(gated_count)}")
    canvas.legend(TRUNK_COLOUR, f"tree cells {count(len(tree_cells))}")
    canvas.legend(GATE_COLOUR, f"gates on {port} {count(len(gates))}", BLACK)
    canvas.legend(WHITE, f"other gates {count(len(other_gates))}", OTHER_GATE_COLOUR, hollow=True)
    canvas.legend(SINK_COLOUR, f"{port} sinks {count(len(sinks))}")
    canvas.legend(FAINT, "other cells")
    if flylines:
        canvas.legend_gap()
        canvas.legend_text("not routed: lines")
        canvas.legend_text("from driver to loads")
    canvas.save(path, source)
    unrouted = ", not routed, so each net is drawn as lines from its driver to its loads" if flylines else ""
    return (f"The {port} tree from its port: {count(len(tree_nets))} nets and {count(len(tree_cells))} buffers, "
            f"inverters and muxes to {count(len(sinks))} registers and SRAMs, "
            f"with {count(len(gates))} clock gates on {port} and {count(len(other_gates))} on other clocks{unrouted}")


def picture_spares(layout, macros, path, source, prefix, pitch):
    spares = [component for component in layout.components.values() if component.name.startswith(prefix)]
    if not spares:
        raise PictureError(f"no spare cells ({prefix}*) in the layout, so spares.png is not drawn")
    flops = {spare.name for spare in spares if "CLK" in macros[spare.master].pins}

    canvas = Canvas(layout)
    islands = db.Region([spare.box for spare in spares]).sized(canvas.um(1.5)).merged()
    draw_die(canvas)
    faint = canvas.layer(FAINT)
    for cell in logic_cells(layout, macros):
        if not cell.name.startswith(prefix):
            faint.insert(cell.box)
    grid = canvas.layer(GRID_COLOUR)
    die = layout.die
    step = canvas.um(pitch)
    line = canvas.um(0.12)
    x = layout.core[0]
    while x <= die.right:
        grid.insert(db.Box(x - line, die.bottom, x + line, die.top))
        x += step
    y = layout.core[1]
    while y <= die.top:
        grid.insert(db.Box(die.left, y - line, die.right, y + line))
        y += step
    labels = draw_macros(canvas, macros)

    # An island is a few um across, so it is drawn on a plate at least 6 um wide.
    outline = canvas.layer(ISLAND_COLOUR, BLACK, 2)
    least = canvas.um(3.0)
    for polygon in islands.each():
        box = polygon.bbox()
        centre = box.center()
        outline.insert(box + db.Box(centre.x - least, centre.y - least, centre.x + least, centre.y + least))
    gate_shapes = canvas.layer(SPARE_COLOUR)
    flop_shapes = canvas.layer(SPARE_FLOP_COLOUR)
    grow = canvas.um(0.15)
    for spare in spares:
        (flop_shapes if spare.name in flops else gate_shapes).insert(spare.box.enlarged(grow, grow))
    label_macros(canvas, labels, 2.6)

    canvas.legend(SPARE_COLOUR, f"spare gates {count(len(spares) - len(flops))}")
    canvas.legend(SPARE_FLOP_COLOUR, f"spare flops {count(len(flops))}")
    # Islands are counted by name; one that wraps round an SRAM shows as
    # several plates.
    named = len({"_".join(spare.name.split("_")[:3]) for spare in spares})
    canvas.legend(ISLAND_COLOUR, f"islands {count(named)}", BLACK)
    canvas.legend(GRID_COLOUR, f"{pitch:g} um grid")
    canvas.legend(FAINT, "other cells")
    canvas.save(path, source)
    return (f"{count(len(spares))} spare cells ({count(len(flops))} flops) in {count(named)} islands "
            f"({count(islands.count())} plates), "
            f"over a {pitch:g} um grid from the core origin")


def picture_routed(layout, macros, widths, path, source, wire_layers):
    canvas = Canvas(layout)
    draw_die(canvas)
    labels = draw_macros(canvas, macros)
    totals = {}
    for layer in wire_layers:
        shapes = canvas.layer(LAYER_COLOURS.get(layer, 0x606060))
        segments = [segment for net in layout.nets.values() for segment in net.wires if segment[0] == layer]
        draw_wires(canvas, segments, widths, shapes)
        totals[layer] = sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in segments) / layout.dbu
    if not any(totals.values()):
        raise PictureError(f"no wires on {', '.join(wire_layers)}: the layout is not routed")
    # The outlines are drawn again over the wires, which hide them.
    draw_macros(canvas, macros)
    label_macros(canvas, labels)
    for layer in wire_layers:
        canvas.legend(LAYER_COLOURS.get(layer, 0x606060), f"{layer} {count(round(totals[layer]))} um")
    canvas.legend_gap()
    canvas.legend(WHITE, f"SRAM {len(labels)}", BLACK, hollow=True)
    canvas.save(path, source)
    return (f"Signal and clock wires on {wire_layers[0]} to {wire_layers[-1]} alone "
            f"({count(round(sum(totals.values())))} um), with the {len(labels)} SRAMs outlined")


def picture_vt(layout, macros, path, source):
    cells = logic_cells(layout, macros)
    flavours = {}
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell.master)
        if not match:
            raise PictureError(f"{cell.name}: no threshold voltage in its master {cell.master}")
        flavours.setdefault(match.group(1), []).append(cell)
    canvas = Canvas(layout)
    draw_die(canvas)
    for flavour in ("R", "L", "SL"):
        shapes = canvas.layer(VT_COLOURS[flavour])
        for cell in flavours.get(flavour, ()):
            shapes.insert(cell.box)
        share = 100.0 * len(flavours.get(flavour, ())) / len(cells)
        canvas.legend(VT_COLOURS[flavour], f"{VT_NAMES[flavour]} {count(len(flavours.get(flavour, ())))} ({share:.1f}%)")
    labels = draw_macros(canvas, macros, MACRO_FILL)
    label_macros(canvas, labels)
    canvas.save(path, source)
    parts = ", ".join(f"{VT_NAMES[flavour]} {count(len(flavours.get(flavour, ())))}" for flavour in ("R", "L", "SL"))
    return f"Threshold voltage of the {count(len(cells))} placed cells ({parts}; fill, taps and decaps left out)"


# global route congestion

NUMBER = r"(-?\d+(?:\.\d+)?)"
BLOCK_START = re.compile(r"violation type: (Horizontal|Vertical) congestion")
BLOCK_COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
BLOCK_BOX = re.compile(rf"bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer \S+")


def read_congestion(path):
    """Gcell edges over capacity in the router's report, as (direction, overflow, box in um)."""
    edges = []
    block = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            where = f"{path} line {number}"
            start = BLOCK_START.fullmatch(text)
            comment = BLOCK_COMMENT.fullmatch(text)
            box = BLOCK_BOX.fullmatch(text)
            if start:
                if block is not None:
                    raise PictureError(f"{where}: a new block, but the one above has no bbox")
                block = {"direction": start.group(1)}
            elif block is None:
                raise PictureError(f"{where}: '{text[:60]}' outside a block")
            elif text.startswith("srcs:"):
                continue
            elif comment:
                # The router's own overflow, not usage less capacity: the two differ on a few
                # edges, and only the overflow adds up to the total in the router's log.
                block["overflow"] = int(comment.group(3))
            elif box:
                if "overflow" not in block:
                    raise PictureError(f"{where}: a bbox in a block without its comment line")
                if block["overflow"] < 1:
                    raise PictureError(f"{where}: a block with no overflow")
                edges.append((block["direction"], block["overflow"], tuple(float(value) for value in box.groups())))
                block = None
            else:
                raise PictureError(f"{where}: '{text[:60]}' is no line of a congestion block")
    if block is not None:
        raise PictureError(f"{path} ends inside a block, before its bbox")
    if not edges:
        raise PictureError(f"{path} holds no congestion blocks, so there is no map to draw")
    return edges


def picture_congestion(layout, macros, path, source, report, stage_regions):
    if report is None:
        raise PictureError("no congestion report given (--congestion)")
    edges = read_congestion(report)
    die = layout.die
    worst = {}
    for direction, overflow, (x0, y0, x1, y1) in edges:
        box = db.Box(round(x0 * layout.dbu), round(y0 * layout.dbu), round(x1 * layout.dbu), round(y1 * layout.dbu))
        if not die.contains(box.p1) or not die.contains(box.p2):
            raise PictureError(f"{report}: gcell ({x0}, {y0}) - ({x1}, {y1}) lies outside the die")
        worst[box] = max(worst.get(box, 0), overflow)
    shades = {}
    for box, overflow in worst.items():
        shades.setdefault(min(overflow, len(OVERFLOW_COLOURS)), []).append(box)

    canvas = Canvas(layout)
    draw_die(canvas)
    faint = canvas.layer(FAINT)
    for cell in logic_cells(layout, macros):
        faint.insert(cell.box)
    labels = draw_macros(canvas, macros, MACRO_FILL)
    for shade, colour in enumerate(OVERFLOW_COLOURS, 1):
        shapes = canvas.layer(colour)
        for box in shades.get(shade, ()):
            shapes.insert(box)
    # outlines again, over the gcells
    draw_macros(canvas, macros)
    label_macros(canvas, labels, 2.6)

    canvas.legend_text("gcells over capacity")
    for shade, colour in enumerate(OVERFLOW_COLOURS, 1):
        tracks = f"{shade}+ tracks" if shade == len(OVERFLOW_COLOURS) else f"{shade} track{'s' if shade > 1 else ''}"
        canvas.legend(colour, f"{tracks} {count(len(shades.get(shade, ())))}")
    horizontal = sum(1 for direction, _, _ in edges if direction == "Horizontal")
    canvas.legend_gap()
    canvas.legend_text(f"gcell edges {count(len(edges))}")
    canvas.legend_text(f"H {count(horizontal)}, V {count(len(edges) - horizontal)}")
    canvas.legend_gap()
    canvas.legend(FAINT, "cells")
    canvas.legend(MACRO_FILL, f"SRAM {len(labels)}", BLACK)
    fences = draw_regions(canvas, stage_regions)
    canvas.save(path, source)
    worst_overflow = max(worst.values())
    fence_note = f", with {listed(fences)} outlined" if fences else ""
    return (f"Congestion of the global route ({os.path.basename(report)}): {count(len(worst))} gcells over "
            f"the adjusted capacity on {count(len(edges))} edges ({count(horizontal)} horizontal, "
            f"{count(len(edges) - horizontal)} vertical), "
            f"shaded by the overflow in tracks of the worse direction (at most {worst_overflow}), "
            f"over the cells and SRAMs{fence_note}")


def main():
    parser = argparse.ArgumentParser(description="pictures of a layout for the documents")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the pictures")
    parser.add_argument("--captions", required=True, help="folder of the caption templates")
    parser.add_argument("--pictures", nargs="+", choices=PICTURES, default=list(DEFAULT_PICTURES))
    parser.add_argument("--clock", default="lclk")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-pitch", type=float, default=30.0)
    parser.add_argument("--wire-layers", nargs="+", default=["M5", "M6", "M7"])
    parser.add_argument("--stage-regions", nargs="+", default=["u_fab_a", "u_fab_b", "u_fab_c"],
                        help="fences that span the fabric band")
    parser.add_argument("--congestion", help="congestion report of the global route")
    parser.add_argument("--stage", help="stage of the layout, for the captions")
    args = parser.parse_args()

    try:
        macros, widths = read_lef(args.lef)
        layout = read_def(args.def_path, macros, set(args.wire_layers))
    except (OSError, PictureError, ValueError, IndexError) as error:
        print(f"picture failed: {error}")
        return 2
    source = os.path.basename(args.def_path)
    print(f"layout: {args.def_path}, {count(len(layout.components))} components, {count(len(layout.nets))} nets")

    failed = []
    for name in args.pictures:
        path = os.path.join(args.out, name + ".png")
        caption_path = os.path.join(args.captions, name + ".caption")
        for stale in (path, caption_path):
            if os.path.exists(stale):
                os.remove(stale)
        try:
            if name == "placement":
                caption = picture_placement(layout, macros, path, source, args.spare_prefix, args.stage_regions)
            elif name == "clock_tree":
                caption = picture_clock_tree(layout, macros, widths, path, source, args.clock)
            elif name == "spares":
                caption = picture_spares(layout, macros, path, source, args.spare_prefix, args.spare_pitch)
            elif name == "vt":
                caption = picture_vt(layout, macros, path, source)
            elif name == "congestion":
                caption = picture_congestion(layout, macros, path, source, args.congestion, args.stage_regions)
            else:
                caption = picture_routed(layout, macros, widths, path, source, args.wire_layers)
        except (OSError, PictureError) as error:
            print(f"picture failed: {name}: {error}")
            failed.append(name)
            continue
        stage = f" ({args.stage})" if args.stage else ""
        with open(caption_path, "w") as handle:
            handle.write(f"{caption}, from {source}{stage} of run @RUN@ at commit @COMMIT@.\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
