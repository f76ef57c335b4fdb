"""DEF and LEF reading and a KLayout canvas shared by the layout pictures."""

import os
import re

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = ("asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a", "fakeregfile_128x64",
             "fakeregfile_64x64")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def master_sizes():
    """Width and height in um of every cell and register file of the kit."""
    sizes = {}
    for name in LEF_FILES:
        master = None
        for line in open(os.path.join(PLATFORM, "lef", name + ".lef")):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def master_pins():
    """Direction of every pin of every cell and register file of the kit, by master and pin."""
    pins = {}
    for name in LEF_FILES:
        master, pin = None, None
        for line in open(os.path.join(PLATFORM, "lef", name + ".lef")):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, pin = words[1], None
                pins[master] = {}
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                pins[master][pin] = words[1]
    return pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die box, placed components (name, master, x, y, orientation) and signal pins (name, x, y), in um."""
    die, components, pins = None, [], []
    section, pin, scale = None, None, 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(word) / scale for word in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith(("COMPONENTS", "PINS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orientation = match.groups()
                components.append((unescape(name), master, int(x) / scale, int(y) / scale, orientation))
        elif section == "PINS":
            if line.lstrip().startswith("- "):
                pin = None if "USE POWER" in line or "USE GROUND" in line else unescape(line.split()[1])
            match = PIN_PLACED.search(line)
            if match and pin:
                pins.append((pin, int(match.group(1)) / scale, int(match.group(2)) / scale))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, components, pins


def ramp(anchors, count):
    """count colours spread evenly over a piecewise linear ramp through the anchor colours."""
    colours = []
    for index in range(count):
        position = index / (count - 1) * (len(anchors) - 1)
        low = min(int(position), len(anchors) - 2)
        fraction = position - low
        mixed = 0
        for shift in (16, 8, 0):
            first = (anchors[low] >> shift) & 0xff
            second = (anchors[low + 1] >> shift) & 0xff
            mixed |= int(round(first + (second - first) * fraction)) << shift
        colours.append(mixed)
    return colours


class Canvas:
    """Boxes, outlines and text on layers of their own colour, saved as a PNG by KLayout's view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, colour, filled=True, width=1):
        """A new layer, drawn above every layer made before it."""
        number = len(self.styles) + 1
        self.styles.append((number, colour, filled, width))
        return self.layout.layer(number, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, size, align="left", vertical=False):
        """Text size um high with its baseline at y, aligned left, centre or right on x."""
        halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[align]
        rotation = db.DTrans.R90 if vertical else db.DTrans.R0
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)), size, -1)
        text.halign = halign
        self.cell.shapes(layer).insert(text)

    def save(self, path, frame, width_px):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()

        for number, colour, filled, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0 if filled else 1
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        box = db.DBox(*frame)
        height_px = int(round(width_px * box.height() / box.width()))
        view.save_image_with_options(path, width_px, height_px, 0, 1, 0, box, False)


ROUTE_TOKEN = re.compile(r"\([^)]*\)|\S+")


def route_segments(text, scale):
    """Wire segments (layer, x0, y0, x1, y1) in um of a net's routed part: every two points in a row of one
    path, without vias, patches and the jumps to virtual points."""
    segments = []
    layer, last, routed, skip_next = None, None, False, False
    tokens = ROUTE_TOKEN.findall(text)
    for index, token in enumerate(tokens):
        if token == "+":
            routed = index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            layer, last = None, None
        elif not routed or token in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        elif token == "NEW":
            layer, last = None, None
        elif layer is None:
            layer = token
        elif token in ("RECT", "VIRTUAL"):
            skip_next = token == "RECT"
            last = None if token == "VIRTUAL" else last
        elif token.startswith("("):
            fields = token[1:-1].split()
            if skip_next:
                skip_next = False
                continue
            if len(fields) not in (2, 3):
                continue
            x = last[0] if fields[0] == "*" else int(fields[0]) / scale
            y = last[1] if fields[1] == "*" else int(fields[1]) / scale
            if last is not None and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
    return segments


def read_nets(path):
    """Each signal net's pins (instance, pin) and its routed wire segments in um, by net name."""
    nets = {}
    inside, scale, statement = False, 1000.0, []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                head, _, rest = text.partition(" + ")
                pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                        if instance != "PIN"]
                nets[unescape(head.split()[1])] = (pins, route_segments("+ " + rest, scale))
    return nets
