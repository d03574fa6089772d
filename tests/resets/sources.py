#!/usr/bin/env python3
# Sources and elaboration script for the reset reach check

import json
import pathlib
import re
import sys

CONCURRENT = re.compile(r"(?:\b\w+\s*:\s*)?\b(?:assert|assume|cover)\s+property\b")


def fail(message):
    print(f"resets: {message}")
    sys.exit(1)


def statement_end(text, start):
    depth = 0
    quoted = False
    index = start
    while index < len(text):
        char = text[index]
        if quoted:
            if char == "\\":
                index += 1
            elif char == '"':
                quoted = False
        elif char == '"':
            quoted = True
        elif char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == ";" and depth == 0:
            return index
        index += 1
    return -1


# Blank out concurrent assertions, keeping the line numbers. The front end
# cannot elaborate them, and they build no hardware.
def strip_concurrent(text, name):
    pieces = []
    position = 0
    count = 0
    for match in CONCURRENT.finditer(text):
        if match.start() < position:
            continue
        end = statement_end(text, match.end())
        if end < 0:
            fail(f"cannot find the end of the assertion at {name}:{text.count(chr(10), 0, match.start()) + 1}")
        pieces.append(text[position:match.start()])
        pieces.append("\n" * text.count("\n", match.start(), end + 1))
        position = end + 1
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    if len(sys.argv) != 5:
        fail("usage: sources.py DESIGN_JSON BUILD LIB_DIR KIT_LIB")
    design_path = pathlib.Path(sys.argv[1])
    build = pathlib.Path(sys.argv[2])
    lib_dir = pathlib.Path(sys.argv[3])
    kit_lib = pathlib.Path(sys.argv[4])

    try:
        design = json.loads(design_path.read_text())
        top = design["top"]
        files = design["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the top and files of {design_path}: {error}")

    # Copy the sources, relative paths taken from the repository
    source_dir = build / "src"
    source_dir.mkdir(parents=True, exist_ok=True)
    copies = []
    include_dirs = []
    texts = []
    stripped = 0
    for number, name in enumerate(files):
        path = pathlib.Path(name)
        if not path.is_absolute():
            path = pathlib.Path.cwd() / path
        if not path.is_file():
            fail(f"no design file {path}")
        text, count = strip_concurrent(path.read_text(), name)
        stripped += count
        texts.append(text)
        copy = source_dir / f"{number:02d}_{path.name}"
        copy.write_text(text)
        copies.append(copy)
        if str(path.parent) not in include_dirs:
            include_dirs.append(str(path.parent))
    for name in design.get("inc", []):
        path = pathlib.Path(name)
        if not path.is_absolute():
            path = pathlib.Path.cwd() / path
        include_dirs.append(str(path))

    # Read macros that the design files do not define from their liberty
    # views, as black boxes, and the kit's sequential cells for the clock gate
    libraries = []
    for macro in design.get("macros", []):
        defined = any(re.search(rf"\bmodule\s+{re.escape(macro)}\b", text) for text in texts)
        if defined:
            continue
        view = lib_dir / f"{macro}.lib"
        if not view.is_file():
            fail(f"macro {macro} has neither a design file nor a view {view}")
        libraries.append(view)
    if not kit_lib.is_file():
        fail(f"no kit library {kit_lib}")
    libraries.append(kit_lib)

    # Write the elaboration script
    netlist = build / "netlist.json"
    lines = [f"read_liberty -lib {library}" for library in libraries]
    includes = " ".join(f"-I {directory}" for directory in include_dirs)
    sources = " ".join(str(copy) for copy in copies)
    lines.append(f"read_slang --threads 1 --keep-hierarchy --top {top} {includes} {sources}")
    lines += [
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        "memory_collect",
        "opt_clean",
        f"write_json {netlist}",
    ]
    (build / "elaborate.ys").write_text("\n".join(lines) + "\n")

    black_boxes = ", ".join(library.name for library in libraries)
    print(f"resets: {len(copies)} design files of {top}, {stripped} concurrent assertions left out")
    print(f"resets: black boxes from {black_boxes}")


main()
