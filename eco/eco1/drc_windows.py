# Design rule windows of ECO 1

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# Put flow/ ahead of this folder, because this script has the module's name
sys.path.insert(0, os.path.join(ROOT, "flow"))
from drc_windows import Grid, Unparsed, fail, read_draw, say  # noqa: E402

ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# Technology and cell views

def read_tech_lef(path):
    widths = {}
    vias = {}
    layer = None
    routing = False
    via = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
            routing = False
        elif words[0] == "TYPE" and layer:
            routing = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and routing and layer not in widths and len(words) >= 3 and words[2] == ";":
            widths[layer] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {"box": None, "layers": []}
        elif via and words[0] == "LAYER":
            vias[via]["layers"].append(words[1])
        elif via and words[0] == "RECT":
            box = [float(value) for value in words[1:5]]
            vias[via]["box"] = union(vias[via]["box"], box)
        elif words[0] == "END" and len(words) == 2:
            if words[1] == via:
                via = None
            elif words[1] == layer:
                layer = None
    if not widths or not vias:
        raise Unparsed(f"{path}: no layer widths or vias")
    return widths, vias


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def union(box, other):
    if box is None:
        return list(other)
    return [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]


# DEF sections

def def_sections(path):
    """Yield each section's name and lines, and the header's lines as HEADER."""
    section = "HEADER"
    lines = []
    with open(path) as handle:
        for line in handle:
            if section == "HEADER":
                match = re.match(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|REGIONS|GROUPS)\s+\d+\s*;", line)
                if match:
                    yield section, lines
                    section, lines = match.group(1), []
                    continue
                if line.startswith("END DESIGN"):
                    break
                lines.append(line)
            elif line.startswith("END " + section):
                yield section, lines
                section, lines = "HEADER", []
            else:
                lines.append(line)
    if section != "HEADER":
        raise Unparsed(f"{path}: section {section} has no END")


def split_records(lines):
    """Group a section's lines into records that begin with '- '."""
    record = None
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("- "):
            if record:
                yield record
            record = [text]
        elif record is None:
            raise Unparsed(f"line outside a record: {text[:60]}")
        else:
            record.append(text)
    if record:
        yield record


def read_def_vias(lines, dbu):
    vias = {}
    for record in split_records(lines):
        words = " ".join(record).replace(";", " ").split()
        name = words[1]
        box = None
        layers = []
        if "RECT" in words:
            for index, word in enumerate(words):
                if word == "RECT":
                    layers.append(words[index + 1])
                    numbers = [float(value) / dbu for value in words[index + 2:index + 9] if value not in ("(", ")")]
                    box = union(box, numbers[:4])
        elif "VIARULE" in words:
            if "ORIGIN" in words or "OFFSET" in words or "PATTERN" in words:
                raise Unparsed(f"via {name}: ORIGIN, OFFSET or PATTERN")
            key = {word: index for index, word in enumerate(words)}
            cut_x, cut_y = (float(words[key["CUTSIZE"] + i]) for i in (1, 2))
            space_x, space_y = (float(words[key["CUTSPACING"] + i]) for i in (1, 2))
            bottom_x, bottom_y, top_x, top_y = (float(words[key["ENCLOSURE"] + i]) for i in (1, 2, 3, 4))
            rows, columns = (int(words[key["ROWCOL"] + i]) for i in (1, 2))
            layers = [words[key["LAYERS"] + 1], words[key["LAYERS"] + 3]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(bottom_x, top_x)
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(bottom_y, top_y)
            box = [-half_x / dbu, -half_y / dbu, half_x / dbu, half_y / dbu]
        if box is None:
            raise Unparsed(f"via {name}: no shape")
        vias[name] = {"box": box, "layers": layers}
    return vias


def read_rules(lines, dbu):
    rules = {}
    for record in split_records(lines):
        name = record[0].split()[1]
        rules[name] = {}
        for line in record[1:]:
            match = re.match(r"^\+ LAYER (\S+) WIDTH (\d+)", line)
            if match:
                rules[name][match.group(1)] = int(match.group(2)) / dbu
    return rules


def read_components(lines, names, dbu):
    places = {}
    for record in split_records(lines):
        words = " ".join(record).split()
        if words[1] not in names:
            continue
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(record))
        if not match:
            raise Unparsed(f"component {words[1]} is not placed")
        places[words[1]] = (words[2], int(match.group(1)) / dbu, int(match.group(2)) / dbu, match.group(3))
    return places


def read_nets(lines):
    """Each net's routing statements, one a line, and its header line."""
    nets = {}
    for record in split_records(lines):
        name = record[0].split()[1]
        routing = []
        for line in record[1:]:
            text = line.rstrip(";").strip()
            if not text or text.startswith("("):
                continue
            words = text.split()
            if words[0] == "NEW" or (words[0] == "+" and len(words) > 1 and words[1] in ROUTE_KEYS):
                routing.append(text)
            elif words[0] != "+":
                raise Unparsed(f"net {name}: line not understood: {text[:60]}")
        nets[name] = (record[0], routing)
    return nets


def read_def(path, with_cells=(), tables=True):
    say(f"reading {os.path.relpath(path, ROOT)}")
    result = {"vias": {}, "rules": {}, "places": {}, "nets": {}}
    for section, lines in def_sections(path):
        if section == "HEADER":
            text = "".join(lines)
            units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
            die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if units:
                result["dbu"] = int(units.group(1))
            if die:
                result["die"] = [int(value) for value in die.groups()]
        elif section == "VIAS" and tables:
            result["vias"] = read_def_vias(lines, result["dbu"])
        elif section == "NONDEFAULTRULES" and tables:
            result["rules"] = read_rules(lines, result["dbu"])
        elif section == "COMPONENTS" and with_cells:
            result["places"] = read_components(lines, with_cells, result["dbu"])
        elif section == "NETS":
            result["nets"] = read_nets(lines)
    if "dbu" not in result or "die" not in result or not result["nets"]:
        raise Unparsed(f"{path}: no units, die area or nets")
    result["die"] = [value / result["dbu"] for value in result["die"]]
    return result


# Routed shapes of a net

def route_shapes(statements, header, widths, vias, rules, dbu):
    rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    rule = rules.get(rule_match.group(1), {}) if rule_match else {}
    shapes = []
    for statement in statements:
        words = statement.split()
        index = 2 if words[0] == "+" else 1
        layer = words[index]
        index += 1
        tapered = False
        points = []
        last = None
        while index < len(words):
            word = words[index]
            if word == "TAPER":
                tapered = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / dbu
                y = last[1] if values[1] == "*" else int(values[1]) / dbu
                last = (x, y)
                points.append((x, y, layer, tapered))
                index = close + 1
            elif word == "RECT":
                numbers = [int(value) / dbu for value in words[index + 2:index + 6]]
                shapes.append([last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2], last[1] + numbers[3]])
                index += 7
            elif word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                x = last[0] if values[0] == "*" else int(values[0]) / dbu
                y = last[1] if values[1] == "*" else int(values[1]) / dbu
                last = (x, y)
                points.append(None)
                points.append((x, y, layer, tapered))
                index = close + 1
            elif word in vias:
                box = vias[word]["box"]
                shapes.append([last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]])
                others = [name for name in vias[word]["layers"] if name != layer and name in widths]
                layer = others[-1] if others else layer
                index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTS else 1
            else:
                raise Unparsed(f"routing word {word} not understood: {statement[:60]}")
        for start, end in zip(points, points[1:]):
            if start is None or end is None:
                continue
            width = widths.get(start[2], 0.0)
            if not start[3] and start[2] in rule:
                width = max(width, rule[start[2]])
            half = width / 2
            shapes.append([min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                           max(start[0], end[0]) + half, max(start[1], end[1]) + half])
    return shapes


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description="Design rule windows that ECO 1 touches, and the draws that checked them")
    parser.add_argument("draws", nargs="*", help="drc folders of sign-off runs")
    parser.add_argument("--before", default=os.path.join(ROOT, "build/masvingo_fft/7_final.def"))
    parser.add_argument("--after", default=os.path.join(ROOT, "build/masvingo_fft_eco1/8_eco.def"))
    parser.add_argument("--changes", default=os.path.join(ROOT, "build/masvingo_fft_eco1/8_eco.changes.txt"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "asap7_tech_1x_201209.lef"))
    parser.add_argument("--cell-lef", nargs="+",
                        default=[os.path.join(platform, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")])
    parser.add_argument("--require-all", action="store_true", help="fail while a touched window is unchecked")
    arguments = parser.parse_args()

    try:
        # Read the change
        added = {}
        listed_nets = set()
        for line in open(arguments.changes):
            words = line.split()
            if len(words) == 5 and words[0] == "cell":
                added[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif len(words) == 2 and words[0] == "net":
                listed_nets.add(words[1])
            elif words:
                raise Unparsed(f"{arguments.changes}: line not understood: {line.strip()[:60]}")
        if not added:
            raise Unparsed(f"{arguments.changes}: no added cells")
        say(f"{len(added)} cells added and {len(listed_nets)} nets touched by the change record")

        widths, vias = read_tech_lef(arguments.tech_lef)
        sizes = read_cell_sizes(arguments.cell_lef)
        before = read_def(arguments.before, tables=False)
        after = read_def(arguments.after, with_cells=set(added))
    except (OSError, Unparsed, ValueError, IndexError) as error:
        fail(str(error))
    vias.update(after["vias"])
    dbu = after["dbu"]
    if before["die"] != after["die"]:
        fail("the die area differs between the two layouts")
    grid = Grid(after["die"])
    say(f"grid of {grid.columns} x {grid.rows} windows, {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")

    # Find the rerouted nets
    rerouted = [name for name, (header, routing) in after["nets"].items()
                if name not in before["nets"] or sorted(before["nets"][name][1]) != sorted(routing)]
    missing = sorted(listed_nets - set(rerouted))
    if missing:
        fail(f"nets of the change record whose routing is unchanged: {' '.join(missing[:5])}")
    extra = sorted(set(rerouted) - listed_nets)
    say(f"{len(rerouted)} nets rerouted, {len(extra)} beyond the change record: {' '.join(extra)}")

    # Collect the windows that the change touches
    targets = {}
    for name, (master, x, y) in added.items():
        if name not in after["places"] or master not in sizes:
            fail(f"added cell {name} ({master}) is not placed or has no size")
        placed_master, placed_x, placed_y, orient = after["places"][name]
        if placed_master != master or abs(placed_x - x) > 1e-3 or abs(placed_y - y) > 1e-3:
            fail(f"added cell {name} is not where the change record puts it")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for window in grid.touched([x, y, x + width, y + height]):
            targets.setdefault(window, [set(), set()])[0].add(name)
    try:
        for name in rerouted:
            header, routing = after["nets"][name]
            shapes = route_shapes(routing, header, widths, vias, after["rules"], dbu)
            if not shapes:
                fail(f"rerouted net {name} has no routed shapes")
            for shape in shapes:
                for window in grid.touched(shape):
                    targets.setdefault(window, [set(), set()])[1].add(name)
    except (Unparsed, ValueError, IndexError, TypeError) as error:
        fail(f"routing not understood: {error}")
    say(f"{len(targets)} windows touched by the change")

    # Read the draws
    draws = [read_draw(folder, grid) for folder in arguments.draws]

    # Tabulate the touched windows
    print()
    print(f"{'window':8} {'box (um)':31} {'cells':>5} {'nets':>5}  draws")
    seen = set()
    left = []
    for window in sorted(targets, key=lambda item: (item[1], item[0])):
        box = grid.box(*window)
        covering = [draw["label"] for draw in draws if window in draw["windows"]]
        if not covering:
            left.append(window)
        cells, nets = targets[window]
        corners = " ".join(f"{value:7.3f}" for value in box)
        print(f"{Grid.name(window):8} {corners:31} {len(cells):5} {len(nets):5}  {', '.join(covering) or '-'}")
    print()
    print(f"{'draw':28} {'windows':>7} {'touched':>7} {'new':>4} {'judged':>6}")
    for draw in draws:
        covered = set(targets) & set(draw["windows"])
        new = covered - seen
        seen |= covered
        print(f"{draw['label']:28} {len(draw['windows']):7} {len(covered):7} {len(new):4} {draw['judged']:6}")
    print()
    say(f"{len(targets) - len(left)} of {len(targets)} touched windows checked, {len(left)} left"
        + (": " + " ".join(Grid.name(window) for window in left) if left else ""))

    # Judge the draws as the sign-off does
    failed = False
    for draw in draws:
        if draw["status"] != "pass" or draw["judged"]:
            failed = True
            say(f"{draw['label']}: drc {draw['status']} with {draw['judged']} judged markers")
            for item in draw["items"]:
                if item.get("status") != "pass":
                    say(f"  {item.get('name')}: {item.get('text')}")
    if failed:
        fail("a draw has judged markers or did not pass")
    if arguments.require_all and left:
        fail(f"{len(left)} touched windows are not checked by any draw")


if __name__ == "__main__":
    main()
