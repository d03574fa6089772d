#!/usr/bin/env python3
# Manufacturability rule report

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mfg_rules  # noqa: E402
from mfg_rules import RuleError, fail  # noqa: E402

SHOWN = 10
ORIENTS = {"N": "N", "S": "S", "E": "E", "W": "W", "FN": "FN", "FS": "FS", "FE": "FE", "FW": "FW",
           "R0": "N", "R180": "S", "R90": "W", "R270": "E", "MY": "FN", "MX": "FS",
           "MXR90": "FW", "MYR90": "FE"}


# DEF reading

DEF_TOKEN = re.compile(r'"[^"]*"|#.*$|[^\s"#]+')


def def_statements(path):
    """Yield (line, tokens) for every statement of a DEF file, split at semicolons."""
    tokens = []
    first_line = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for token in DEF_TOKEN.findall(line):
                if token.startswith("#"):
                    break
                parts = [token] if token.startswith('"') else re.split(r"(;)", token)
                for part in parts:
                    if not part:
                        continue
                    if part == ";":
                        yield first_line or number, tokens
                        tokens = []
                        first_line = None
                        continue
                    if first_line is None:
                        first_line = number
                    tokens.append(part)
            # Section headers and END lines carry no semicolon
            if tokens and tokens[0] == "END" and len(tokens) == 2:
                yield first_line, tokens
                tokens = []
                first_line = None
    if tokens:
        if tokens == ["END", "DESIGN"] or tokens[:1] == ["END"]:
            yield first_line, tokens
        else:
            fail("%s:%d: statement without a closing semicolon" % (path, first_line))


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.ndrs = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_nets = {}
        self.nets = {}
        self.statements = 0
        self.ended = False


def point_list(tokens, line, path):
    """Read ( x y ) groups into integer pairs; '*' repeats the previous value."""
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            fail("%s:%d: expected '(' but found %s" % (path, line, tokens[index]))
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        previous = points[-1] if points else (None, None)
        coordinates = []
        for position, value in enumerate(values[:2]):
            coordinates.append(previous[position] if value == "*" else int(float(value)))
        points.append(tuple(coordinates))
        index = close + 1
    return points


def rect_of(points):
    (x1, y1), (x2, y2) = points
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def options(tokens, line, path):
    """Split a statement tail into '+ KEYWORD values' groups."""
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif not groups:
            fail("%s:%d: expected '+' before %s" % (path, line, token))
        else:
            groups[-1].append(token)
    for group in groups:
        if not group:
            fail("%s:%d: empty '+' option" % (path, line))
    return groups


def transform(local_rect, orient, size, origin):
    """Place a rectangle given in master coordinates, DEF orientation and lower-left origin."""
    width, height = size
    x1, y1, x2, y2 = local_rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "FW":
            corners.append((y, x))
        elif orient == "FE":
            corners.append((height - y, width - x))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx) + origin[0], min(ay, by) + origin[1], max(ax, bx) + origin[0], max(ay, by) + origin[1])


def parse_via(design, tokens, line):
    name = tokens[1]
    groups = options(tokens[2:], line, design.path)
    shapes = []
    rule = {}
    for group in groups:
        keyword = group[0]
        if keyword == "RECT":
            shapes.append((group[1], rect_of(point_list(group[2:], line, design.path))))
        elif keyword == "POLYGON":
            points = point_list([value for value in group[2:] if value not in ("MASK",)], line, design.path)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shapes.append((group[1], (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("VIARULE", "PATTERN"):
            rule[keyword] = group[1]
        elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
            rule[keyword] = [int(float(value)) for value in group[1:3]]
        elif keyword in ("ENCLOSURE", "OFFSET"):
            rule[keyword] = [int(float(value)) for value in group[1:5]]
        elif keyword == "LAYERS":
            rule[keyword] = group[1:4]
        else:
            fail("%s:%d: unknown via option %s" % (design.path, line, keyword))
    if "VIARULE" in rule:
        for needed in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if needed not in rule:
                fail("%s:%d: generated via %s has no %s" % (design.path, line, name, needed))
        rows, columns = rule.get("ROWCOL", [1, 1])
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        origin_x, origin_y = rule.get("ORIGIN", [0, 0])
        offset = rule.get("OFFSET", [0, 0, 0, 0])
        bottom, cut, top = rule["LAYERS"]
        enclosure = rule["ENCLOSURE"]
        for layer, (enclosure_x, enclosure_y), (offset_x, offset_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            center_x = origin_x + offset_x
            center_y = origin_y + offset_y
            shapes.append((layer, (center_x - width // 2 - enclosure_x, center_y - height // 2 - enclosure_y,
                                   center_x + width - width // 2 + enclosure_x,
                                   center_y + height - height // 2 + enclosure_y)))
        shapes.append((cut, (origin_x - width // 2, origin_y - height // 2,
                             origin_x + width - width // 2, origin_y + height - height // 2)))
    design.vias[name] = shapes


def parse_ndr(design, tokens, line):
    name = tokens[1]
    widths = {}
    for group in options(tokens[2:], line, design.path):
        if group[0] == "LAYER":
            layer = group[1]
            index = 2
            while index < len(group):
                if group[index] == "WIDTH":
                    widths[layer] = int(float(group[index + 1]))
                index += 2
        elif group[0] not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
            fail("%s:%d: unknown nondefault rule option %s" % (design.path, line, group[0]))
    design.ndrs[name] = widths


def parse_component(design, tokens, line):
    if len(tokens) < 3:
        fail("%s:%d: short component statement" % (design.path, line))
    component = {"name": tokens[1], "master": tokens[2], "status": "UNPLACED",
                 "location": None, "orient": "N", "halo": None, "source": None}
    for group in options(tokens[3:], line, design.path):
        keyword = group[0]
        if keyword in ("PLACED", "FIXED", "COVER", "FIRM"):
            component["status"] = keyword
            component["location"] = point_list(group[1:5], line, design.path)[0]
            component["orient"] = ORIENTS[group[5]]
        elif keyword == "UNPLACED":
            component["status"] = keyword
        elif keyword == "HALO":
            values = [value for value in group[1:] if value != "SOFT"]
            component["halo"] = [int(float(value)) for value in values[:4]]
        elif keyword == "SOURCE":
            component["source"] = group[1]
        elif keyword in ("WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "ROUTEHALO",
                         "PROPERTY", "GENERATE", "FOREIGN"):
            continue
        else:
            fail("%s:%d: unknown component option %s" % (design.path, line, keyword))
    design.components[component["name"]] = component


def parse_pin(design, tokens, line):
    pin = {"name": tokens[1], "net": None, "direction": None, "use": None, "special": False,
           "ports": []}
    port = None
    for group in options(tokens[2:], line, design.path):
        keyword = group[0]
        if keyword == "NET":
            pin["net"] = group[1]
        elif keyword == "DIRECTION":
            pin["direction"] = group[1]
        elif keyword == "USE":
            pin["use"] = group[1]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED",
                                                                  "FIXED", "COVER")):
            port = {"shapes": [], "location": None, "orient": "N", "status": None}
            pin["ports"].append(port)
            if keyword != "PORT":
                parse_pin_port(design, port, group, line)
        elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            parse_pin_port(design, port, group, line)
        elif keyword in ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                         "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                         "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                         "ANTENNAPINMAXCUTCAR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                         "MUSTJOIN", "NETEXPR"):
            continue
        else:
            fail("%s:%d: unknown pin option %s" % (design.path, line, keyword))
    design.pins[pin["name"]] = pin


def parse_pin_port(design, port, group, line):
    keyword = group[0]
    if keyword == "LAYER":
        index = 2
        while group[index] != "(":
            index += 2
        port["shapes"].append((group[1], rect_of(point_list(group[index:], line, design.path))))
    elif keyword == "POLYGON":
        index = 2
        while group[index] != "(":
            index += 2
        points = point_list(group[index:], line, design.path)
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        port["shapes"].append((group[1], (min(xs), min(ys), max(xs), max(ys))))
    elif keyword == "VIA":
        port["shapes"].append(("VIA:" + group[1], point_list(group[-4:], line, design.path)[0]))
    else:
        port["status"] = keyword
        port["location"] = point_list(group[1:5], line, design.path)[0]
        port["orient"] = ORIENTS[group[5]]


def pin_shapes(design, pin):
    """Absolute (layer, rect) shapes of a DEF pin."""
    shapes = []
    for port in pin["ports"]:
        if port["location"] is None:
            continue
        for layer, shape in port["shapes"]:
            if layer.startswith("VIA:"):
                for via_layer, rect in via_shapes(design, layer[4:], shape):
                    shapes.append((via_layer, rect))
                continue
            placed = transform(shape, port["orient"], (0, 0), (0, 0))
            x, y = port["location"]
            shapes.append((layer, (placed[0] + x, placed[1] + y, placed[2] + x, placed[3] + y)))
    return shapes


def parse_blockage(design, tokens, line):
    design.blockages.append({"kind": tokens[1], "tokens": tokens[2:]})
    if tokens[1] not in ("LAYER", "PLACEMENT"):
        fail("%s:%d: unknown blockage kind %s" % (design.path, line, tokens[1]))


def via_shapes(design, name, point, orient="N"):
    if name in design.vias:
        shapes = design.vias[name]
    elif name in design.library_vias:
        shapes = design.library_vias[name]
    else:
        fail("%s: via %s is defined neither in the DEF nor in the LEF" % (design.path, name))
    placed = []
    for layer, rect in shapes:
        if orient != "N":
            rect = transform(rect, orient, (0, 0), (0, 0))
        placed.append((layer, (rect[0] + point[0], rect[1] + point[1], rect[2] + point[0], rect[3] + point[1])))
    return placed


def parse_routing(design, net, tokens, line, special):
    """Turn a routing statement into shapes: (layer, rect, kind, points)."""
    index = 0
    shapes = net["shapes"]
    while index < len(tokens):
        layer = tokens[index]
        index += 1
        width = None
        if special:
            width = int(float(tokens[index]))
            index += 1
        current = None
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "+" and special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = current[0] if values[0] == "*" else int(float(values[0]))
                y = current[1] if values[1] == "*" else int(float(values[1]))
                extension = int(float(values[2])) if len(values) > 2 else None
                point = (x, y, extension)
                if current is not None:
                    shapes.append(wire_shape(design, net, layer, width, current, point, special))
                current = point
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index + 4)
                values = [int(float(value)) for value in tokens[index + 1:close + 1] if value not in ("(", ")")]
                rect = (current[0] + values[0], current[1] + values[1], current[0] + values[2], current[1] + values[3])
                shapes.append((layer, rect, "patch", (current[:2],)))
                index = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                current = (int(float(values[0])), int(float(values[1])), None)
                index = close + 1
            elif token == "DO":
                index += 6
            elif token == "+":
                fail("%s:%d: unexpected '+ %s' in routing" % (design.path, line, tokens[index + 1]))
            else:
                if current is None:
                    fail("%s:%d: via %s without a point" % (design.path, line, token))
                orient = "N"
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                    orient = ORIENTS[tokens[index + 1]]
                    index += 1
                for via_layer, rect in via_shapes(design, token, current[:2], orient):
                    shapes.append((via_layer, rect, "via:" + token, (current[:2],)))
                index += 1
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1


def wire_shape(design, net, layer, width, start, end, special):
    if width is None:
        width = design.ndrs.get(net.get("ndr"), {}).get(layer)
        if width is None:
            lef_layer = design.library.layers.get(layer)
            if lef_layer is None or lef_layer["width"] is None:
                fail("%s: no width for layer %s of net %s" % (design.path, layer, net["name"]))
            width = int(round(lef_layer["width"] * design.dbu))
    half = width // 2
    default = 0 if special else half
    start_extension = default if start[2] is None else start[2]
    end_extension = default if end[2] is None else end[2]
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if y1 == y2:
        low, high = (start_extension, end_extension) if x1 <= x2 else (end_extension, start_extension)
        rect = (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)
    elif x1 == x2:
        low, high = (start_extension, end_extension) if y1 <= y2 else (end_extension, start_extension)
        rect = (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
    else:
        fail("%s: diagonal segment on net %s" % (design.path, net["name"]))
    return (layer, rect, "wire", ((x1, y1), (x2, y2)))


def parse_net(design, tokens, line, special):
    net = {"name": tokens[1], "connections": [], "use": None, "ndr": None, "shapes": [],
           "special": special}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) < 2:
            fail("%s:%d: short connection in net %s" % (design.path, line, net["name"]))
        net["connections"].append((values[0], values[1]))
        index = close + 1
    groups = []
    for token in tokens[index:]:
        if token == "+":
            groups.append([])
        elif not groups:
            fail("%s:%d: expected '+' in net %s before %s" % (design.path, line, net["name"], token))
        else:
            groups[-1].append(token)

    # Keep SHAPE, STYLE and MASK of special routing inside their routing group
    merged = []
    for group in groups:
        if special and merged and merged[-1][0] in ("ROUTED", "FIXED", "COVER", "SHIELD") \
                and group and group[0] in ("SHAPE", "STYLE", "MASK"):
            merged[-1].extend(["+"] + group)
        else:
            merged.append(group)
    for group in merged:
        if not group:
            fail("%s:%d: empty option in net %s" % (design.path, line, net["name"]))
        keyword = group[0]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            parse_routing(design, net, group[1:], line, special)
        elif keyword == "SHIELD":
            parse_routing(design, net, group[2:], line, special)
        elif keyword == "USE":
            net["use"] = group[1]
        elif keyword == "NONDEFAULTRULE":
            net["ndr"] = group[1]
        elif keyword in ("RECT", "POLYGON") and special:
            points = point_list(group[group.index("("):], line, design.path)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            net["shapes"].append((group[1], (min(xs), min(ys), max(xs), max(ys)), "rect", ()))
        elif keyword == "VIA" and special:
            orient = ORIENTS.get(group[2], "N")
            for point in point_list(group[group.index("("):], line, design.path):
                for via_layer, rect in via_shapes(design, group[1], point, orient):
                    net["shapes"].append((via_layer, rect, "via:" + group[1], (point,)))
        elif keyword in ("SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                         "FREQUENCY", "VOLTAGE", "XTALK", "SHIELDNET", "VPIN", "SUBNET"):
            continue
        else:
            fail("%s:%d: unknown net option %s in %s" % (design.path, line, keyword, net["name"]))
    if special:
        design.special_nets[net["name"]] = net
    else:
        design.nets[net["name"]] = net


HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
            "NETS", "SCANCHAINS", "GROUPS", "STYLES", "BEGINEXT"}
RAW_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "PINPROPERTIES", "SLOTS", "FILLS", "SCANCHAINS",
                "GROUPS", "STYLES", "BEGINEXT"}


def read_def(path, library):
    if not os.path.isfile(path):
        fail("DEF file missing: %s" % path)
    design = Design(path)
    design.library = library
    design.library_vias = {}
    section = None
    for line, tokens in def_statements(path):
        design.statements += 1
        keyword = tokens[0]
        if design.ended:
            fail("%s:%d: text after END DESIGN" % (path, line))
        if section:
            if tokens == ["END", section]:
                section = None
                continue
            if section in RAW_SECTIONS:
                if section == "PROPERTYDEFINITIONS" or keyword in ("-", "+") or section == "BEGINEXT":
                    continue
                fail("%s:%d: cannot read '%s' in %s" % (path, line, " ".join(tokens[:4]), section))
            if keyword != "-":
                fail("%s:%d: cannot read '%s' in %s" % (path, line, " ".join(tokens[:4]), section))
            if section == "VIAS":
                parse_via(design, tokens, line)
            elif section == "NONDEFAULTRULES":
                parse_ndr(design, tokens, line)
            elif section == "COMPONENTS":
                parse_component(design, tokens, line)
            elif section == "PINS":
                parse_pin(design, tokens, line)
            elif section == "BLOCKAGES":
                parse_blockage(design, tokens, line)
            elif section == "SPECIALNETS":
                parse_net(design, tokens, line, True)
            elif section == "NETS":
                parse_net(design, tokens, line, False)
            elif section == "COMPONENTMASKSHIFT":
                continue
            continue
        if keyword in HEADER:
            continue
        if keyword == "DESIGN":
            design.name = tokens[1]
        elif keyword == "UNITS":
            if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                fail("%s:%d: cannot read units" % (path, line))
            design.dbu = int(float(tokens[3]))
            prepare_library_vias(design)
        elif keyword == "DIEAREA":
            points = point_list(tokens[1:], line, path)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            row = {"name": tokens[1], "site": tokens[2], "x": int(float(tokens[3])), "y": int(float(tokens[4])),
                   "orient": ORIENTS[tokens[5]], "count_x": 1, "count_y": 1, "step_x": 0, "step_y": 0}
            if len(tokens) > 6 and tokens[6] == "DO":
                row["count_x"] = int(tokens[7])
                row["count_y"] = int(tokens[9])
                if len(tokens) > 10 and tokens[10] == "STEP":
                    row["step_x"] = int(float(tokens[11]))
                    row["step_y"] = int(float(tokens[12]))
            if row["count_x"] > 1 and row["count_y"] > 1:
                fail("%s:%d: a row repeats in one direction only" % (path, line))
            design.rows.append(row)
        elif keyword == "TRACKS":
            if "LAYER" not in tokens:
                fail("%s:%d: tracks without a layer" % (path, line))
            layers = tokens[tokens.index("LAYER") + 1:]
            design.tracks.append({"axis": tokens[1], "start": int(float(tokens[2])), "count": int(tokens[4]),
                                  "step": int(float(tokens[6])), "layers": layers})
        elif keyword == "GCELLGRID":
            continue
        elif keyword in SECTIONS:
            section = keyword
        elif keyword == "PROPERTY":
            continue
        elif tokens == ["END", "DESIGN"]:
            design.ended = True
        else:
            fail("%s:%d: cannot read '%s'" % (path, line, " ".join(tokens[:4])))
    if section:
        fail("%s: section %s has no END" % (path, section))
    if not design.ended:
        fail("%s: no END DESIGN, so the file is cut short" % path)
    if design.dbu is None or design.die is None:
        fail("%s: no UNITS or DIEAREA" % path)
    return design


def prepare_library_vias(design):
    scale = design.dbu
    for name, shapes in design.library.vias.items():
        design.library_vias[name] = [(layer, tuple(int(round(value * scale)) for value in rect))
                                     for layer, rect in shapes]


# Geometry

def master_of(design, component):
    macro = design.library.macros.get(component["master"])
    if macro is None:
        fail("%s: master %s of %s is in no LEF that was read" % (design.path, component["master"], component["name"]))
    return macro


def component_box(design, component):
    macro = master_of(design, component)
    width = int(round(macro["size"][0] * design.dbu))
    height = int(round(macro["size"][1] * design.dbu))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def component_pin_shapes(design, component, pin_name):
    macro = master_of(design, component)
    pin = macro["pins"].get(pin_name)
    if pin is None:
        fail("%s: master %s has no pin %s" % (design.path, macro["name"], pin_name))
    if component["location"] is None:
        return []
    scale = design.dbu
    size = (int(round(macro["size"][0] * scale)), int(round(macro["size"][1] * scale)))
    origin_x = int(round(macro["origin"][0] * scale))
    origin_y = int(round(macro["origin"][1] * scale))
    shapes = []
    for layer, rect in pin["shapes"]:
        local = (int(round(rect[0] * scale)) + origin_x, int(round(rect[1] * scale)) + origin_y,
                 int(round(rect[2] * scale)) + origin_x, int(round(rect[3] * scale)) + origin_y)
        shapes.append((layer, transform(local, component["orient"], size, component["location"])))
    return shapes


def grow(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def inside(rect, window):
    return rect[0] >= window[0] and rect[1] >= window[1] and rect[2] <= window[2] and rect[3] <= window[3]


def microns(design, value):
    return "%.3f" % (value / design.dbu)


def where(design, rect):
    return "(%s %s)-(%s %s)" % tuple(microns(design, value) for value in rect)


# Cell classes from the kit's sequential Liberty

def read_sequential_classes(paths):
    classes = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    for path in paths:
        if not os.path.isfile(path):
            fail("Liberty file missing: %s" % path)
        current = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    current = {"kind": None, "async": False}
                    classes[match.group(1)] = current
                    continue
                if current is None:
                    continue
                stripped = line.strip()
                if stripped.startswith("ff (") or stripped.startswith("ff("):
                    current["kind"] = "flop"
                elif (stripped.startswith("latch (") or stripped.startswith("latch(")) and current["kind"] is None:
                    current["kind"] = "latch"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    current["kind"] = "gate"
                elif (stripped.startswith("clear ") or stripped.startswith("preset ")) and ":" in stripped:
                    current["async"] = True
    return classes


def pin_directions(macro):
    inputs = [pin["name"] for pin in macro["pins"].values()
              if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == "INPUT"]
    outputs = [pin["name"] for pin in macro["pins"].values()
               if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == "OUTPUT"]
    return inputs, outputs


def tree_cell(macro, classes):
    """Return (input pin, output pin) when the master passes a clock on, else None."""
    if not mfg_rules.is_standard_cell(macro):
        return None
    inputs, outputs = pin_directions(macro)
    kind = classes.get(macro["name"], {}).get("kind")
    if kind == "gate" and len(outputs) == 1:
        clock_inputs = [name for name in inputs if macro["pins"][name]["use"] == "CLOCK"]
        if len(clock_inputs) == 1:
            return clock_inputs[0], outputs[0]
    if kind is None and len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


class Connectivity:
    def __init__(self, design, classes):
        self.design = design
        self.classes = classes
        self.net_of = {}
        for net in design.nets.values():
            for component, pin in net["connections"]:
                self.net_of[(component, pin)] = net["name"]

    def driven_tree_cells(self, net):
        """Tree cells whose clock input is on this net, as (component, output net)."""
        found = []
        for component_name, pin in net["connections"]:
            if component_name == "PIN":
                continue
            component = self.design.components.get(component_name)
            if component is None:
                fail("%s: net %s names a missing component %s" % (self.design.path, net["name"], component_name))
            passing = tree_cell(master_of(self.design, component), self.classes)
            if passing and passing[0] == pin:
                found.append((component_name, self.net_of.get((component_name, passing[1]))))
        return found


def clock_network(design, connectivity, clock_ports, partitions):
    """Clock nets reached from the clock ports through buffers, inverters and clock gates."""
    roots = []
    for port in clock_ports:
        pin = design.pins.get(port)
        if pin is None or pin["net"] not in design.nets:
            fail("%s: clock port %s or its net is missing" % (design.path, port))
        roots.append((pin["net"], port))
    for net in design.nets.values():
        if net["use"] == "CLOCK":
            roots.append((net["name"], None))
    domain = {}
    trunk = set()
    queue = list(roots)
    while queue:
        name, root = queue.pop()
        if name in domain and (domain[name] is not None or root is None):
            continue
        domain[name] = root if root is not None else domain.get(name)
        net = design.nets[name]
        # A tree cell with no load on its output is a dummy load, so a sink
        for component_name, output in connectivity.driven_tree_cells(net):
            if output is None or len(design.nets[output]["connections"]) < 2:
                continue
            trunk.add(name)
            queue.append((output, domain[name]))
        for component_name, pin in net["connections"]:
            component = design.components.get(component_name)
            if component is not None and component["master"] in partitions and pin in partitions[component["master"]]:
                trunk.add(name)
    return domain, trunk


# Rules

def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def low_pieces(design, net, lowest):
    """Connected pieces of a net's metal below the trunk layers, with their wire length and trunk vias."""
    library = design.library
    items = {}
    for index, (layer, rect, kind, points) in enumerate(net["shapes"]):
        info = library.layers.get(layer)
        if info is None or info["type"] != "ROUTING":
            continue
        key = (kind, points[0]) if kind.startswith("via:") else index
        item = items.setdefault(key, {"shapes": [], "exits": 0, "length": 0})
        if library.layer_index(layer) >= lowest:
            item["exits"] = 1
            continue
        item["shapes"].append((layer, rect, kind))
        if kind == "wire":
            (x1, y1), (x2, y2) = points
            item["length"] += abs(x2 - x1) + abs(y2 - y1)
    items = [item for item in items.values() if item["shapes"]]

    # Join items whose shapes touch on one layer
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, item in enumerate(items):
        for layer, rect, _ in item["shapes"]:
            by_layer.setdefault(layer, []).append((rect, index))
    for shapes in by_layer.values():
        shapes.sort()
        for position, (rect, index) in enumerate(shapes):
            for next_position in range(position + 1, len(shapes)):
                other_rect, other = shapes[next_position]
                if other_rect[0] > rect[2]:
                    break
                if touches(rect, other_rect):
                    parent[root(other)] = root(index)
    pieces = {}
    for index, item in enumerate(items):
        piece = pieces.setdefault(root(index), {"shapes": [], "exits": 0, "length": 0})
        piece["shapes"].extend(item["shapes"])
        piece["exits"] += item["exits"]
        piece["length"] += item["length"]
    return list(pieces.values())


def net_pins(design, net):
    """Each pin of a net with its shapes and the outline that its access may grow from."""
    pins = []
    for component_name, pin in net["connections"]:
        if component_name == "PIN":
            shapes = pin_shapes(design, design.pins[pin]) if pin in design.pins else []
            label = "port %s" % pin
            outline = None
        else:
            component = design.components[component_name]
            shapes = component_pin_shapes(design, component, pin)
            label = "%s/%s" % (component_name, pin)
            outline = None
            if mfg_rules.is_standard_cell(master_of(design, component)) and component["location"] is not None:
                outline = component_box(design, component)
        if not shapes:
            continue
        if outline is None:
            outline = (min(rect[0] for _, rect in shapes), min(rect[1] for _, rect in shapes),
                       max(rect[2] for _, rect in shapes), max(rect[3] for _, rect in shapes))
        pins.append({"label": label, "shapes": shapes, "outline": outline})
    return pins


def beyond(rect, outline):
    return max(outline[0] - rect[0], rect[2] - outline[2], outline[1] - rect[1], rect[3] - outline[3], 0)


def trunk_violations(design, level, connectivity):
    library = design.library
    lowest = library.layer_index(level["trunk_layers"][0])
    margin_um = mfg_rules.pin_access_margin(library, level)
    margin = int(round(margin_um * design.dbu))
    partitions = {name: settings["clocks"] for name, settings in mfg_rules.LEVELS.items()
                  if name != design.name}
    domain, trunk = clock_network(design, connectivity, level["clocks"], partitions)
    violations = []
    routed = 0
    accesses = 0
    longest = 0
    for name in sorted(trunk):
        net = design.nets[name]
        if net["shapes"]:
            routed += 1
        pieces = low_pieces(design, net, lowest)
        if not pieces:
            continue
        pins = net_pins(design, net)
        for piece in pieces:
            reached = [pin for pin in pins
                       if any(layer == pin_layer and touches(rect, pin_rect)
                              for layer, rect, _ in piece["shapes"] for pin_layer, pin_rect in pin["shapes"])]

            # Anything but one pin reached from one trunk via is trunk routing on a low layer
            if len(reached) != 1 or piece["exits"] > 1:
                if not reached:
                    reason = "reaches no pin"
                elif len(reached) > 1:
                    reason = "joins %s" % ", ".join(pin["label"] for pin in reached)
                else:
                    reason = "leaves the trunk layers %d times" % piece["exits"]
                for layer, rect, kind in piece["shapes"]:
                    violations.append("%s %s %s %s %s" % (name, layer, kind, where(design, rect), reason))
                continue

            # Pin access stays near its cell and takes no detour
            accesses += 1
            pin = reached[0]
            window = grow(pin["outline"], margin)
            outside = 0
            for layer, rect, kind in piece["shapes"]:
                distance = beyond(rect, pin["outline"])
                longest = max(longest, distance)
                if not inside(rect, window):
                    outside += 1
                    violations.append("%s %s %s %s is %s um outside %s" % (
                        name, layer, kind, where(design, rect), microns(design, distance), pin["label"]))
            bound = (window[2] - window[0]) + (window[3] - window[1])
            if not outside and piece["length"] > bound:
                violations.append("%s access to %s has %s um of wire below %s, more than the %s um across its "
                                  "window" % (name, pin["label"], microns(design, piece["length"]),
                                              level["trunk_layers"][0], microns(design, bound)))
    summary = ("%d clock nets, %d trunk nets (%d routed), lowest trunk layer %s, %d pin accesses "
               "reaching up to %s um outside their cells, margin %.3f um") % (
        len(domain), len(trunk), routed, level["trunk_layers"][0], accesses, microns(design, longest), margin_um)
    return violations, summary


def padding_violations(design, fill_cells):
    padded = set(mfg_rules.padded_masters(design.library))
    site_width = None
    for row in design.rows:
        size = design.library.sites.get(row["site"])
        if size is None:
            fail("%s: row site %s is in no LEF that was read" % (design.path, row["site"]))
        site_width = int(round(size[0] * design.dbu))
    if site_width is None:
        fail("%s: no rows, so the site width is unknown" % design.path)
    rows = {}
    padded_count = 0
    for component in design.components.values():
        macro = master_of(design, component)
        if not mfg_rules.is_standard_cell(macro) or component["location"] is None:
            continue
        if macro["class"] == "CORE SPACER" or component["master"] in fill_cells:
            continue
        box = component_box(design, component)
        rows.setdefault(box[1], []).append((box[0], box[2], component["name"], component["master"] in padded))
    violations = []
    for y, cells in rows.items():
        cells.sort()
        for index, (left, right, name, is_padded) in enumerate(cells):
            if not is_padded:
                continue
            padded_count += 1
            if index > 0 and left - cells[index - 1][1] < site_width:
                violations.append("%s left gap %s um to %s" % (name, microns(design, left - cells[index - 1][1]),
                                                               cells[index - 1][2]))
            if index + 1 < len(cells) and cells[index + 1][0] - right < site_width:
                violations.append("%s right gap %s um to %s" % (name, microns(design, cells[index + 1][0] - right),
                                                                cells[index + 1][2]))
    summary = "%d padded cells placed, site %s um" % (padded_count, microns(design, site_width))
    return violations, summary


def reserved_tracks(design, layer_name):
    layer = design.library.layers[layer_name]
    axis = "Y" if layer["direction"] == "HORIZONTAL" else "X"
    coordinates = set()
    for tracks in design.tracks:
        if tracks["axis"] == axis and layer_name in tracks["layers"]:
            coordinates.update(tracks["start"] + index * tracks["step"] for index in range(tracks["count"]))
    if not coordinates:
        fail("%s: no TRACKS %s for %s, so the reserved tracks are unknown" % (design.path, axis, layer_name))
    ordered = sorted(coordinates)
    return ordered[::mfg_rules.RESERVED_EVERY], axis


def reserved_violations(design, level):
    layer_name = level["reserved_layer"]
    layer = design.library.layers[layer_name]
    tracks, axis = reserved_tracks(design, layer_name)
    half = int(round(layer["width"] * design.dbu)) // 2
    width = 2 * half
    shapes = []
    for net in list(design.nets.values()) + list(design.special_nets.values()):
        for shape_layer, rect, kind, _ in net["shapes"]:
            if shape_layer == layer_name:
                shapes.append((net["name"], kind, rect))
    for pin in design.pins.values():
        for shape_layer, rect in pin_shapes(design, pin):
            if shape_layer == layer_name:
                shapes.append((pin["name"], "pin", rect))
    covering = []
    crowding = []
    for name, kind, rect in shapes:
        low, high = (rect[1], rect[3]) if axis == "Y" else (rect[0], rect[2])
        across = high - low
        along = (rect[2] - rect[0]) if axis == "Y" else (rect[3] - rect[1])
        needed = int(round(mfg_rules.spacing_for(layer, max(min(across, along), width) / design.dbu) * design.dbu))
        position = bisect_left(tracks, low - half - needed)
        while position < len(tracks) and tracks[position] < high + half + needed:
            track = tracks[position]
            if low < track + half and high > track - half:
                covering.append("%s %s %s covers the track at %s" % (name, kind, where(design, rect),
                                                                      microns(design, track)))
            else:
                gap = low - (track + half) if low >= track + half else (track - half) - high
                if gap >= needed:
                    position += 1
                    continue
                crowding.append("%s %s %s is %s um from the track at %s, %s um needed" % (
                    name, kind, where(design, rect), microns(design, gap), microns(design, track),
                    microns(design, needed)))
            position += 1
    summary = "%d reserved %s tracks every %s um, %d %s shapes checked" % (
        len(tracks), layer_name, microns(design, tracks[1] - tracks[0]) if len(tracks) > 1 else "-",
        len(shapes), layer_name)
    return covering, crowding, summary


def bisect_left(values, target):
    low, high = 0, len(values)
    while low < high:
        middle = (low + high) // 2
        if values[middle] < target:
            low = middle + 1
        else:
            high = middle
    return low


def report(title, violations, summary):
    print("rule_report: %-36s %6d  (%s)" % (title, len(violations), summary))
    for violation in violations[:SHOWN]:
        print("rule_report:   %s" % violation)
    if len(violations) > SHOWN:
        print("rule_report:   ... %d more" % (len(violations) - SHOWN))


def load(level_name, def_path, lef_paths):
    level = mfg_rules.level_settings(level_name)
    files = mfg_rules.kit_files()
    library = mfg_rules.read_kit(files, lef_paths)
    classes = read_sequential_classes(files["seq_libs"])
    print("rule_report: reading %s" % def_path)
    design = read_def(def_path, library)
    print("rule_report: %s, %d statements, %d components, %d nets, %d special nets" % (
        design.name, design.statements, len(design.components), len(design.nets), len(design.special_nets)))
    if design.name != level_name:
        fail("%s holds design %s, not %s" % (def_path, design.name, level_name))
    return level, files, library, classes, design


DESCRIPTION = """\
Report the manufacturability rules on a DEF of the partition (fft_engine) or
the top (masvingo_fft): clock trunk segments below the trunk layers, padding
of cells with five or more signal pins, and shapes on or beside the reserved
tracks. The exit status is 0 with no violation, 1 with violations and 2 when
the report cannot run.
"""

EPILOG = """\
Pin access. A clock trunk net may leave its trunk layers only to reach a pin.
Each connected piece of its metal below the trunk layers must touch exactly
one pin, connect to the trunk layers through at most one via, lie inside the
outline of that pin's cell grown by one track pitch of every routing layer
from M1 up to the lowest trunk layer, and hold no more wire than the width
plus the height of that grown outline. For a port or a macro pin the outline
is the pin's own shapes. With the installed kit the margin is 0.204 um in the
partition (M1 to M5) and 0.268 um at the top (M1 to M6). Every other shape of
a trunk net below the trunk layers is a trunk segment.
"""


def main(arguments):
    parser = argparse.ArgumentParser(prog="rule_report.py", description=DESCRIPTION, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", metavar="LEVEL", help="fft_engine or masvingo_fft")
    parser.add_argument("def_path", metavar="DEF", help="placed or routed layout")
    parser.add_argument("lef_paths", metavar="LEF", nargs="*", help="macro or partition LEF beyond the kit's")
    options = parser.parse_args(arguments)
    try:
        level, files, library, classes, design = load(options.level, options.def_path, options.lef_paths)
        connectivity = Connectivity(design, classes)
        trunk, trunk_summary = trunk_violations(design, level, connectivity)
        padding, padding_summary = padding_violations(design, set(files["fill_cells"]))
        covering, crowding, reserved_summary = reserved_violations(design, level)
    except RuleError as error:
        print("rule_report: FAIL %s" % error, file=sys.stderr)
        return 2
    report("trunk segments below the trunk layers", trunk, trunk_summary)
    report("padding violations", padding, padding_summary)
    report("shapes on reserved tracks", covering, reserved_summary)
    report("shapes within spacing of reserved tracks", crowding, "kit spacing table by shape width")
    total = len(trunk) + len(padding) + len(covering) + len(crowding)
    print("rule_report: %s %d violations" % ("FAIL" if total else "PASS", total))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
