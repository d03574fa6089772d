#!/usr/bin/env python3
# Manufacturability rules from the kit

import os
import re
import subprocess
import sys

LEVELS = {
    "fft_engine": {
        "name": "partition",
        "reserved_layer": "M6",
        "trunk_layers": ("M5", "M6"),
        "clocks": ("clk_core",),
        "top_layer": "M6",
    },
    "masvingo_fft": {
        "name": "top",
        "reserved_layer": "M7",
        "trunk_layers": ("M6", "M7"),
        "clocks": ("clk_core", "clk_grid"),
        "top_layer": "M7",
    },
}

MIN_SIGNAL_PINS = 5
RESERVED_EVERY = 4
DEFAULT_VTS = "RVT LVT SLVT"


class RuleError(Exception):
    pass


def fail(message):
    raise RuleError(message)


def level_settings(level):
    if level not in LEVELS:
        fail("unknown level %s (expected %s)" % (level, " or ".join(LEVELS)))
    return LEVELS[level]


# Kit files from the platform's make config

def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit cannot be found")
    path = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isfile(os.path.join(path, "config.mk")):
        fail("kit make config missing: %s" % os.path.join(path, "config.mk"))
    return path


def kit_files():
    """Evaluate the platform's make config for the files the rules need."""
    platform = platform_dir()
    vts = os.environ.get("ASAP7_USE_VT", DEFAULT_VTS)
    variables = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "MAKE_TRACKS",
                 "WC_NLDM_DFF_LIB_FILE", "FILL_CELLS", "PLACE_SITE"]
    makefile = "PLATFORM_DIR := %s\nASAP7_USE_VT := %s\ninclude $(PLATFORM_DIR)/config.mk\nshow:\n" % (platform, vts)
    for name in variables:
        makefile += "\t@echo '%s=$(%s)'\n" % (name, name)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "show"],
                            input=makefile, capture_output=True, text=True)
    if result.returncode != 0:
        fail("kit make config did not evaluate: %s" % result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.split()
    for name in variables:
        if name != "ADDITIONAL_LEFS" and not values.get(name):
            fail("kit make config gives no %s" % name)
    files = {
        "tech_lef": values["TECH_LEF"][0],
        "cell_lefs": values["SC_LEF"] + values["ADDITIONAL_LEFS"],
        "make_tracks": values["MAKE_TRACKS"][0],
        "seq_libs": values["WC_NLDM_DFF_LIB_FILE"],
        "fill_cells": values["FILL_CELLS"],
        "site": values["PLACE_SITE"][0],
        "vts": vts,
    }
    for path in [files["tech_lef"], files["make_tracks"]] + files["cell_lefs"] + files["seq_libs"]:
        if not os.path.isfile(path):
            fail("kit file missing: %s" % path)
    return files


# LEF reading

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s";#]+')


def lef_tokens(text):
    return [token for token in TOKEN.findall(text) if not token.startswith("#")]


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        statements.append(current)
    return statements


class Library:
    def __init__(self):
        self.dbu = 1000
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.sites = {}
        self.macros = {}
        self.files = []

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name]["type"] == "ROUTING"]

    def layer_index(self, name):
        layers = self.routing_layers()
        if name not in layers:
            fail("layer %s is not a routing layer of the technology" % name)
        return layers.index(name)


def block_end(tokens, start, name):
    """Index of the END name that closes a block opened before start."""
    index = start
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
        index += 1
    fail("LEF block %s has no END" % name)


def parse_layer(library, name, body):
    layer = {"name": name, "type": None, "direction": None, "pitch": None,
             "width": None, "spacing": None, "spacing_table": [], "width_table": []}
    for statement in split_statements(body):
        keyword = statement[0]
        if keyword == "TYPE":
            layer["type"] = statement[1]
        elif keyword == "DIRECTION":
            layer["direction"] = statement[1]
        elif keyword == "PITCH":
            layer["pitch"] = [float(value) for value in statement[1:]]
        elif keyword == "WIDTH":
            layer["width"] = float(statement[1])
        elif keyword == "SPACING" and layer["spacing"] is None and len(statement) == 2:
            layer["spacing"] = float(statement[1])
        elif keyword == "SPACINGTABLE" and "PARALLELRUNLENGTH" in statement:
            rows = []
            index = statement.index("WIDTH") if "WIDTH" in statement else len(statement)
            while index < len(statement) and statement[index] == "WIDTH":
                values = []
                index += 1
                while index < len(statement) and statement[index] != "WIDTH":
                    values.append(float(statement[index]))
                    index += 1
                rows.append((values[0], values[1:]))
            layer["spacing_table"] = rows
        elif keyword == "PROPERTY" and len(statement) > 2 and statement[1] == "LEF58_WIDTHTABLE":
            words = statement[2].strip('"').replace(";", " ").split()
            if words and words[0] == "WIDTHTABLE" and "WRONGDIRECTION" not in words:
                layer["width_table"] = [float(value) for value in words[1:] if re.match(r"^[0-9.]+$", value)]
    library.layers[name] = layer
    library.layer_order.append(name)


def parse_via(library, name, body):
    shapes = []
    layer = None
    for statement in split_statements(body):
        if statement[0].upper() in ("DEFAULT", "GENERATE"):
            statement = statement[1:]
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT" and layer:
            values = [float(value) for value in statement[1:] if value not in ("(", ")")]
            if statement[1] == "MASK":
                values = values[1:]
            shapes.append((layer, tuple(values[:4])))
    library.vias[name] = shapes


def parse_ports(tokens, index):
    """Read a PORT or OBS body up to its bare END, returning (shapes, next index)."""
    shapes = []
    layer = None
    statement = []
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not statement:
            return shapes, index + 1
        if token == ";":
            if statement and statement[0] == "LAYER":
                layer = statement[1]
            elif statement and statement[0] == "RECT" and layer:
                values = [value for value in statement[1:] if value not in ("(", ")")]
                if values[0] == "MASK":
                    values = values[2:]
                shapes.append((layer, tuple(float(value) for value in values[:4])))
            statement = []
        else:
            statement.append(token)
        index += 1
    fail("LEF port has no END")


def parse_macro(library, name, tokens, start, end):
    macro = {"name": name, "class": None, "size": (0.0, 0.0), "origin": (0.0, 0.0),
             "pins": {}, "obs": []}
    index = start
    statement = []
    while index < end:
        token = tokens[index]
        if not statement and token == "PIN":
            pin_name = tokens[index + 1]
            pin = {"name": pin_name, "direction": None, "use": None, "shapes": []}
            index += 2
            pin_statement = []
            while not (tokens[index] == "END" and tokens[index + 1] == pin_name and not pin_statement):
                if not pin_statement and tokens[index] == "PORT":
                    shapes, index = parse_ports(tokens, index + 1)
                    pin["shapes"].extend(shapes)
                    continue
                if tokens[index] == ";":
                    if pin_statement and pin_statement[0] == "DIRECTION":
                        pin["direction"] = pin_statement[1]
                    elif pin_statement and pin_statement[0] == "USE":
                        pin["use"] = pin_statement[1]
                    pin_statement = []
                else:
                    pin_statement.append(tokens[index])
                index += 1
                if index >= end:
                    fail("LEF pin %s of %s has no END" % (pin_name, name))
            macro["pins"][pin_name] = pin
            index += 2
            continue
        if not statement and token == "OBS":
            shapes, index = parse_ports(tokens, index + 1)
            macro["obs"].extend(shapes)
            continue
        if token == ";":
            if statement[0] == "CLASS":
                macro["class"] = " ".join(statement[1:])
            elif statement[0] == "SIZE":
                macro["size"] = (float(statement[1]), float(statement[3]))
            elif statement[0] == "ORIGIN":
                macro["origin"] = (float(statement[1]), float(statement[2]))
            statement = []
        else:
            statement.append(token)
        index += 1
    library.macros[name] = macro


def read_lef(path, library=None):
    if library is None:
        library = Library()
    if not os.path.isfile(path):
        fail("LEF file missing: %s" % path)
    with open(path) as handle:
        tokens = lef_tokens(handle.read())
    library.files.append(path)
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            if keyword == "LAYER":
                parse_layer(library, name, body)
            elif keyword == "VIA":
                parse_via(library, name, body)
            elif keyword == "SITE":
                for statement in split_statements(body):
                    if statement[0] == "SIZE":
                        library.sites[name] = (float(statement[1]), float(statement[3]))
            elif keyword == "MACRO":
                parse_macro(library, name, tokens, index + 2, end)
            index = end + 2
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            end = block_end(tokens, index + 1, keyword)
            if keyword == "UNITS":
                for statement in split_statements(tokens[index + 1:end]):
                    if statement[:2] == ["DATABASE", "MICRONS"]:
                        library.dbu = int(float(statement[2]))
            index = end + 2
        elif keyword == "END":
            index += 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    return library


def read_kit(files, extra_lefs=()):
    library = read_lef(files["tech_lef"])
    for path in list(files["cell_lefs"]) + list(extra_lefs):
        read_lef(path, library)
    return library


# Cell classes

def signal_pins(macro):
    return [pin for pin in macro["pins"].values()
            if pin["use"] in (None, "SIGNAL")]


def is_standard_cell(macro):
    return (macro["class"] or "").split()[:1] == ["CORE"]


def track_pitch(layer):
    """Track pitch across the layer's preferred direction."""
    if not layer["pitch"]:
        fail("layer %s has no PITCH in the technology LEF" % layer["name"])
    if len(layer["pitch"]) > 1 and layer["direction"] == "HORIZONTAL":
        return layer["pitch"][1]
    return layer["pitch"][0]


def pin_access_margin(library, settings):
    """One track of every routing layer from M1 up to the lowest trunk layer, in um."""
    layers = library.routing_layers()
    lowest = library.layer_index(settings["trunk_layers"][0])
    return sum(track_pitch(library.layers[name]) for name in layers[:lowest + 1])


def padded_masters(library):
    return sorted(name for name, macro in library.macros.items()
                  if is_standard_cell(macro) and len(signal_pins(macro)) >= MIN_SIGNAL_PINS)


# Track settings

def read_tracks(path):
    tracks = {}
    pattern = re.compile(r"^\s*make_tracks\s+(\S+)\s+(.*)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            options = match.group(2).split()
            values = dict(zip(options[0::2], options[1::2]))
            entry = {key.lstrip("-"): float(value) for key, value in values.items()}
            tracks.setdefault(match.group(1), []).append(entry)
    return tracks


def spacing_for(layer, width):
    """Parallel-run spacing that a wire of this width needs, from the spacing table."""
    spacing = layer["spacing"]
    for row_width, values in layer["spacing_table"]:
        if width > row_width or row_width == 0.0:
            spacing = values[-1]
    return spacing


def reserved_figures(library, tracks, layer_name):
    layer = library.layers.get(layer_name)
    if layer is None or layer["type"] != "ROUTING":
        fail("reserved layer %s is not in the technology LEF" % layer_name)
    if layer_name not in tracks:
        fail("track settings have no %s tracks" % layer_name)
    if len(tracks[layer_name]) != 1:
        fail("%s has more than one track pattern, so every fourth track is ambiguous" % layer_name)
    settings = tracks[layer_name][0]
    axis = "y" if layer["direction"] == "HORIZONTAL" else "x"
    pitch = settings[axis + "_pitch"]
    offset = settings[axis + "_offset"]
    width = layer["width"]
    spacing = layer["spacing"]
    if width is None or spacing is None:
        fail("%s has no WIDTH or SPACING in the technology LEF" % layer_name)
    reserved_pitch = RESERVED_EVERY * pitch
    free = reserved_pitch - width
    by_minimum_spacing = free - 2 * spacing

    # Check the widths that the kit allows against the width-dependent spacing
    if layer["width_table"]:
        candidates = layer["width_table"]
    else:
        candidates = []
        for row_width, values in layer["spacing_table"]:
            candidates.append(max(row_width, width, free - 2 * values[-1]))
        candidates.append(width)
    fitting = [value for value in candidates
               if value >= width and value + 2 * spacing_for(layer, max(value, width)) <= free + 1e-9]
    by_spacing_table = max(fitting) if fitting else None
    return {
        "layer": layer_name,
        "direction": layer["direction"],
        "axis": axis,
        "lef_pitch": layer["pitch"][0] if layer["pitch"] else None,
        "track_pitch": pitch,
        "track_offset": offset,
        "reserved_pitch": reserved_pitch,
        "width": width,
        "spacing": spacing,
        "max_strap_min_spacing": by_minimum_spacing,
        "max_strap_spacing_table": by_spacing_table,
        "width_table": layer["width_table"],
    }


# Output scripts

def padding_script(masters):
    lines = ["# Padding of cells with %d or more signal pins" % MIN_SIGNAL_PINS,
             "set padded_masters {"]
    lines += ["  %s" % name for name in masters]
    lines += ["}", "",
              "# Keep the masters of the threshold voltages that are loaded",
              "set loaded_masters {}",
              "foreach name $padded_masters {",
              "  if {[[ord::get_db] findMaster $name] != \"NULL\"} {",
              "    lappend loaded_masters $name",
              "  }",
              "}",
              "if {[llength $loaded_masters] == 0} {",
              "  error \"padding: none of the padded masters is loaded\"",
              "}",
              "set_placement_padding -left 1 -right 1 -masters $loaded_masters",
              "puts \"padding: [llength $loaded_masters] masters padded by one site on each side\""]
    return "\n".join(lines) + "\n"


def reserved_script(layer_name):
    return """# Reserved {layer} tracks
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer {layer}]
if {{$layer == "NULL"}} {{
  error "reserved tracks: no layer {layer} in the technology"
}}
set grid [$block findTrackGrid $layer]
if {{$grid == "NULL"}} {{
  error "reserved tracks: no {layer} track grid, so make the tracks first"
}}

# Take the preferred-direction tracks across the die
set die [$block getDieArea]
if {{[$layer getDirection] == "HORIZONTAL"}} {{
  set tracks [lsort -integer -unique [$grid getGridY]]
}} else {{
  set tracks [lsort -integer -unique [$grid getGridX]]
}}
if {{[llength $tracks] < {every}}} {{
  error "reserved tracks: only [llength $tracks] {layer} tracks in the die"
}}
set half_width [expr {{[$layer getWidth] / 2}}]

# Block every fourth track, counted from the first one of the grid
set count 0
for {{set index 0}} {{$index < [llength $tracks]}} {{incr index {every}}} {{
  set center [lindex $tracks $index]
  if {{[$layer getDirection] == "HORIZONTAL"}} {{
    odb::dbObstruction_create $block $layer [$die xMin] [expr {{$center - $half_width}}] \\
      [$die xMax] [expr {{$center + $half_width}}]
  }} else {{
    odb::dbObstruction_create $block $layer [expr {{$center - $half_width}}] [$die yMin] \\
      [expr {{$center + $half_width}}] [$die yMax]
  }}
  incr count
}}
set dbu [$block getDefUnits]
set pitch [expr {{double([lindex $tracks {every}] - [lindex $tracks 0]) / $dbu}}]
puts "reserved tracks: $count of [llength $tracks] {layer} tracks blocked, $pitch um apart"
""".format(layer=layer_name, every=RESERVED_EVERY)


def trunk_script(settings):
    low, high = settings["trunk_layers"]
    return """# Clock trunk layers of the {name}

# The global router applies this range to clock nets without register sinks
# only, and the detailed router keeps to its guides. A net that drives both
# buffers and registers is routed in the signal range, so the rule report is
# what catches its segments. Source this after any other set_routing_layers
# -clock, which would replace it.
set_routing_layers -clock {low}-{high}
puts "trunk layers: clock trunks on {low}-{high}"
""".format(name=settings["name"], low=low, high=high)


# Main

def main(arguments):
    if len(arguments) != 2:
        print("usage: mfg_rules.py LEVEL OUTDIR  (LEVEL: %s)" % ", ".join(LEVELS), file=sys.stderr)
        return 2
    level, outdir = arguments
    try:
        settings = level_settings(level)
        files = kit_files()
        print("mfg_rules: %s (%s), threshold voltages %s" % (level, settings["name"], files["vts"]))
        print("mfg_rules: technology %s" % files["tech_lef"])
        library = read_kit(files)
        print("mfg_rules: %d cell LEFs, %d masters" % (len(files["cell_lefs"]), len(library.macros)))
        for name in settings["trunk_layers"] + (settings["reserved_layer"],):
            library.layer_index(name)

        # Count signal pins per master
        masters = padded_masters(library)
        standard = [name for name, macro in library.macros.items() if is_standard_cell(macro)]
        if not masters:
            fail("no master has %d signal pins, so the LEF pins were not read" % MIN_SIGNAL_PINS)
        print("mfg_rules: %d of %d standard cells have %d or more signal pins and get padding"
              % (len(masters), len(standard), MIN_SIGNAL_PINS))

        # Derive the reserved track figures
        tracks = read_tracks(files["make_tracks"])
        figures = reserved_figures(library, tracks, settings["reserved_layer"])
        print("mfg_rules: %s %s, LEF pitch %.3f um, track pitch %.3f um from offset %.3f um"
              % (figures["layer"], figures["direction"].lower(), figures["lef_pitch"],
                 figures["track_pitch"], figures["track_offset"]))
        print("mfg_rules: reserved %s tracks every %d, %.3f um apart, wire width %.3f um"
              % (figures["layer"], RESERVED_EVERY, figures["reserved_pitch"], figures["width"]))
        print("mfg_rules: widest %s shape between reserved tracks %.3f um at the minimum spacing of %.3f um"
              % (figures["layer"], figures["max_strap_min_spacing"], figures["spacing"]))
        if figures["max_strap_spacing_table"] is None:
            print("mfg_rules: no %s width fits between reserved tracks under the spacing table" % figures["layer"])
        else:
            print("mfg_rules: widest %s shape between reserved tracks %.3f um under the width-dependent spacing table"
                  % (figures["layer"], figures["max_strap_spacing_table"]))

        # Write the scripts
        os.makedirs(outdir, exist_ok=True)
        outputs = {
            "padding.tcl": padding_script(masters),
            "reserved_tracks.tcl": reserved_script(settings["reserved_layer"]),
            "trunk_layers.tcl": trunk_script(settings),
        }
        for name, text in outputs.items():
            with open(os.path.join(outdir, name), "w") as handle:
                handle.write(text)
            print("mfg_rules: wrote %s" % os.path.join(outdir, name))
        print("mfg_rules: clock trunks on %s-%s" % settings["trunk_layers"])
        print("mfg_rules: pin access below the trunk layers within %.3f um of the cell, one track of %s to %s"
              % (pin_access_margin(library, settings), library.routing_layers()[0], settings["trunk_layers"][0]))
    except RuleError as error:
        print("mfg_rules: FAIL %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
