#!/usr/bin/env python3
# SLVT share of final netlists

import argparse
import re
import sys

DESCRIPTION = "Count the threshold flavours of the standard cells in gate-level netlists and fail above an SLVT share."
EPILOG = """Each netlist's top module is one level. A level counts the cells of the
modules that it instantiates from any netlist given, so the top counts each
engine copy once the engine's netlist is given too. Tap, filler and decap
cells are physical only and are not counted. Exit 0 when every level is at
or under the limit, 1 when one is above it, 2 when a netlist cannot be read
or holds a cell that is neither a kit cell, a listed macro nor a module."""

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = ("SL", "L", "R")
NAME = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor",
                "assign", "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# Netlist reading

def statements(path, text):
    """Statements as (line, tokens), split at semicolons outside parentheses, with endmodule on its own."""
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "line_comment", "block_comment"):
            tokens.append((line, value))
        line += value.count("\n")
    current = []
    depth = 0
    for token_line, value in tokens:
        if not current and value == "endmodule":
            yield token_line, [value]
            continue
        current.append((token_line, value))
        if value in "({[":
            depth += 1
        elif value in ")}]":
            depth -= 1
            if depth < 0:
                raise NetlistError("%s:%d: unbalanced '%s'" % (path, token_line, value))
        elif value == ";" and depth == 0:
            yield current[0][0], [token for _, token in current]
            current = []
    if current:
        raise NetlistError("%s:%d: statement without an end" % (path, current[0][0]))


def read_netlist(path):
    """Modules of a netlist, each as a list of (cell, instance) in order."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError("%s: cannot read (%s)" % (path, error.strerror))
    modules = {}
    module = None
    for line, tokens in statements(path, text):
        first = tokens[0]
        if first == "module":
            if module is not None:
                raise NetlistError("%s:%d: module inside module %s" % (path, line, module))
            module = tokens[1]
            modules[module] = []
        elif first == "endmodule":
            if module is None:
                raise NetlistError("%s:%d: endmodule without module" % (path, line))
            module = None
        elif module is None:
            raise NetlistError("%s:%d: cannot read '%s' outside a module" % (path, line, " ".join(tokens[:4])))
        elif first in DECLARATIONS:
            continue
        else:
            modules[module].append((first, instance_name(path, line, tokens)))
    if module is not None:
        raise NetlistError("%s: module %s has no endmodule" % (path, module))
    if not modules:
        raise NetlistError("%s: no module found" % path)
    return modules


def instance_name(path, line, tokens):
    """The instance name of CELL [#(...)] NAME (...) ;, or an error for any other statement."""
    position = 1
    if position < len(tokens) and tokens[position] == "#":
        depth = 0
        for position in range(position + 1, len(tokens)):
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            if depth == 0:
                break
        position += 1
    if (position + 1 < len(tokens) and NAME.match(tokens[position]) and tokens[position + 1] == "("
            and tokens[-2:] == [")", ";"]):
        return tokens[position]
    raise NetlistError("%s:%d: cannot read '%s'" % (path, line, " ".join(tokens[:6])))


# Counting

def count_level(module, modules, macros, stack=()):
    """Flavour counts, physical cells, macros and blocks under a module, through the modules given."""
    if module in stack:
        raise NetlistError("module %s instantiates itself" % module)
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    macro_count = 0
    blocks = {}
    for cell, name in modules[module]:
        match = CELL.match(cell)
        if match:
            if match.group("base").startswith(PHYSICAL):
                physical += 1
            else:
                counts[match.group("flavour")] += 1
        elif cell in macros:
            macro_count += 1
        elif cell in modules:
            blocks[cell] = blocks.get(cell, 0) + 1
            below, below_physical, below_macros, _ = count_level(cell, modules, macros, stack + (module,))
            for flavour in FLAVOURS:
                counts[flavour] += below[flavour]
            physical += below_physical
            macro_count += below_macros
        else:
            raise NetlistError("%s in %s is %s, which is no kit cell, listed macro or given module"
                               % (name, module, cell))
    return counts, physical, macro_count, blocks


def share(counts):
    total = sum(counts.values())
    return total, (100.0 * counts["SL"] / total if total else 0.0)


def main(arguments):
    parser = argparse.ArgumentParser(prog="slvt_share.py", description=DESCRIPTION, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", metavar="NETLIST", nargs="+", help="final gate-level netlist of a level")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share allowed, in percent")
    parser.add_argument("--macro", action="append", default=[], help="macro cell that has no flavour")
    options = parser.parse_args(arguments)

    # Read every netlist before counting, so that a level can count the blocks that another defines
    modules = {}
    levels = []
    try:
        for path in options.netlists:
            print("slvt_share: reading %s" % path, flush=True)
            found = read_netlist(path)
            for name in found:
                if name in modules:
                    raise NetlistError("%s: module %s is defined twice" % (path, name))
            modules.update(found)
            used = {cell for cells in found.values() for cell, _ in cells}
            tops = [name for name in found if name not in used]
            if len(tops) != 1:
                raise NetlistError("%s: %d top modules (%s)" % (path, len(tops), ", ".join(tops)))
            levels.append(tops[0])

        # Judge each level's own cells and, where it holds blocks, the whole
        over = []
        for level in levels:
            own_modules = dict(modules)
            own_modules[level] = [(cell, name) for cell, name in modules[level] if cell not in modules]
            judged = [("own", count_level(level, own_modules, set(options.macro)))]
            whole = count_level(level, modules, set(options.macro))
            if whole[3]:
                judged.append(("whole", whole))
            for label, (counts, physical, macro_count, blocks) in judged:
                total, slvt = share(counts)
                if total == 0:
                    raise NetlistError("%s: no standard cell counted" % level)
                held = ", ".join("%d %s" % (count, name) for name, count in sorted(blocks.items()))
                print("slvt_share: %-14s %-5s %7d cells, SLVT %6d (%5.1f%%), LVT %6d, RVT %6d; "
                      "not counted: %d physical, %d macro%s"
                      % (level, label, total, counts["SL"], slvt, counts["L"], counts["R"], physical, macro_count,
                         "; with " + held if held else ""))
                if slvt > options.limit:
                    over.append("%s %s %.1f%%" % (level, label, slvt))
    except NetlistError as error:
        print("slvt_share: ERROR %s" % error)
        return 2

    if over:
        print("slvt_share: FAIL above %.1f%% SLVT: %s" % (options.limit, ", ".join(over)))
        return 1
    print("slvt_share: PASS every level at most %.1f%% SLVT" % options.limit)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
