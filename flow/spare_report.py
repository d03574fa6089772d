#!/usr/bin/env python3
# Spare cell report

import argparse
import copy
import json
import re
import sys
from collections import Counter

REACH = 30.0
CAPACITY_REACH = 60.0
SLACK = 1e-6
FORMAT = "spare_dump 1"
TOP = "masvingo_fft"
CLOCKS = {"masvingo_fft": ("clk_core", "clk_grid"), "fft_engine": ("clk_core",)}

SPARE_NAME = re.compile(r"^spare_(\d+)_\S+$")
MASTER_NAME = re.compile(r"^([A-Z][A-Z0-9]*?)x(p?\d+(?:p\d+)?)[a-z]*_ASAP7_75t_(?:R|L|SL)$")
COUNTER_NAME = re.compile(r"^u_cfg\.drop_(dup|range|bad|status)\\?\[(\d+)\\?\]\$")
COUNTER_BITS = 16

# Kinds that every group must hold, as a label, a test and a count
PLAN_KINDS = [
    ("inverter", lambda cell: cell.function == "INV", 1),
    ("buffer", lambda cell: cell.function == "BUF", 1),
    ("x4 inverter or buffer", lambda cell: cell.function in ("INV", "BUF") and cell.drive >= 4, 1),
    ("NAND2", lambda cell: cell.function == "NAND2", 1),
    ("NOR2", lambda cell: cell.function == "NOR2", 1),
    ("AND2", lambda cell: cell.function == "AND2", 1),
    ("OR2", lambda cell: cell.function == "OR2", 1),
    ("AOI21", lambda cell: cell.function == "AOI21", 1),
    ("OAI21", lambda cell: cell.function == "OAI21", 1),
    ("AO22 or AOI22", lambda cell: cell.function in ("AO22", "AOI22"), 1),
    ("XOR2 or XNOR2", lambda cell: cell.function in ("XOR2", "XNOR2"), 1),
    ("scan flip-flop", lambda cell: cell.function.startswith("SDF"), 2),
    ("TIEHI", lambda cell: cell.function == "TIEHI", 1),
    ("TIELO", lambda cell: cell.function == "TIELO", 1),
]

# ECO 1's cells, in the order that they are mapped
ECO_CELLS = [("AND2", 61), ("AND4", 8), ("AO22", 4), ("NOR2", 4), ("NOR3", 1), ("INV", 3), ("INV strong", 4)]


class Unreadable(Exception):
    pass


def say(message):
    print(f"spare_report: {message}", flush=True)


def short(master):
    return master.split("_ASAP7")[0]


# Reading the dump

class Cell:
    def __init__(self, row):
        if (not isinstance(row, list) or len(row) != 5 or not isinstance(row[0], str) or not isinstance(row[1], str)
                or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in row[2:4])
                or not isinstance(row[4], str)):
            raise Unreadable(f"cell row {json.dumps(row)[:120]} is not [name, master, x, y, flags]")
        self.name, self.master, self.x, self.y, self.flags = row
        self.physical = "p" in self.flags
        self.dont_touch = "t" in self.flags
        self.placed = "u" not in self.flags
        self.clocked = "s" in self.flags
        self.function = None
        self.drive = 0.0
        match = MASTER_NAME.match(self.master)
        if match:
            self.function = match.group(1)
            self.drive = float(match.group(2).replace("p", "."))

    def distance(self, x, y):
        return abs(self.x - x) + abs(self.y - y)


class Pin:
    def __init__(self, owner, row):
        if (not isinstance(row, list) or len(row) != 6 or not isinstance(row[0], str) or row[1] not in ("in", "out")
                or not all(value is None or isinstance(value, str) for value in row[2:5])
                or not isinstance(row[5], int) or isinstance(row[5], bool) or row[5] < 0):
            raise Unreadable(f"{owner}: pin {json.dumps(row)[:120]} is not [pin, in|out, net, driver, master, loads]")
        self.name, self.direction, self.net, self.driver, self.driver_master, self.loads = row


class Spare:
    def __init__(self, cell, pins, clock):
        self.cell = cell
        self.name = cell.name
        self.group = int(SPARE_NAME.match(cell.name).group(1))
        self.pins = pins
        self.clock, self.gated = clock if clock else (None, False)
        if cell.function is None:
            raise Unreadable(f"{self.name}: master {cell.master} is not a cell of the kit that the report knows")
        if cell.function in ("TIEHI", "TIELO"):
            self.role = "tie"
        elif clock:
            self.role = "flop"
        else:
            self.role = "gate"
        self.outputs = [pin for pin in pins if pin.direction == "out"]
        self.inputs = [pin for pin in pins if pin.direction == "in"]
        if not self.outputs:
            raise Unreadable(f"{self.name}: no output pin in the dump")
        self.state = "free"


class Layout:
    def __init__(self, dump, level):
        if not isinstance(dump, dict):
            raise Unreadable("the dump is not a JSON object")
        for key in ("format", "block", "dbu", "die", "core", "cells", "flops", "spares"):
            if key not in dump:
                raise Unreadable(f"the dump has no '{key}'")
        if dump["format"] != FORMAT:
            raise Unreadable(f"the dump's format is '{dump['format']}', not '{FORMAT}'")
        if dump["block"] != level:
            raise Unreadable(f"the dump holds {dump['block']}, not {level}")
        if not (isinstance(dump["cells"], list) and isinstance(dump["flops"], list)
                and isinstance(dump["spares"], dict)):
            raise Unreadable("cells and flops must be lists and spares an object")
        self.level = level
        self.die = dump["die"]

        self.cells = {}
        for row in dump["cells"]:
            cell = Cell(row)
            if cell.name in self.cells:
                raise Unreadable(f"cell {cell.name} appears twice")
            self.cells[cell.name] = cell

        # Clocks of every clocked cell, as the dump traced them
        self.clocks = {}
        for row in dump["flops"]:
            if (not isinstance(row, list) or len(row) != 3 or not isinstance(row[0], str)
                    or not isinstance(row[1], str) or row[2] not in (0, 1, True, False)):
                raise Unreadable(f"flop row {json.dumps(row)[:120]} is not [name, clock port, gated]")
            if row[0] not in self.cells:
                raise Unreadable(f"flop {row[0]} is not among the cells")
            self.clocks[row[0]] = (row[1], bool(row[2]))
        for cell in self.cells.values():
            if cell.clocked != (cell.name in self.clocks):
                raise Unreadable(f"{cell.name}: clocked flag and clock list disagree")

        # Spares, with their pins
        self.spares = {}
        for name, rows in dump["spares"].items():
            if not SPARE_NAME.match(name):
                raise Unreadable(f"spare {name} is not named spare_<group>_<function>")
            if name not in self.cells:
                raise Unreadable(f"spare {name} is not among the cells")
            if not isinstance(rows, list):
                raise Unreadable(f"{name}: pins must be a list")
            pins = [Pin(name, row) for row in rows]
            self.spares[name] = Spare(self.cells[name], pins, self.clocks.get(name))
        for name in self.cells:
            if name.startswith("spare_") and name not in self.spares:
                raise Unreadable(f"cell {name} is named as a spare but has no pins in the dump")

        self.groups = {}
        for spare in sorted(self.spares.values(), key=lambda spare: spare.name):
            self.groups.setdefault(spare.group, []).append(spare)

    def is_free(self, name):
        return name in self.spares and self.spares[name].state == "free"


def load_dump(path):
    try:
        with open(path) as handle:
            dump = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    return dump


def load_used(path):
    names = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read the used list {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if len(text.split()) != 1:
            raise Unreadable(f"{path}:{number}: more than one name on the line")
        names.append(text)
    return names


# Capacity mapping

def is_function(*functions):
    return lambda spare: spare.cell.function in functions


def strong(function):
    return lambda spare: spare.cell.function == function and spare.cell.drive >= 4


def weak_inverter(spare):
    return spare.cell.function == "INV" and spare.cell.drive < 4


# An inverter inside a replacement is taken from the weakest inverters
# first, then from a NOR2 or NAND2 with its inputs joined
INVERTER = (weak_inverter, strong("INV"), is_function("NOR2"), is_function("NAND2"))


class Pool:
    def __init__(self, spares):
        self.free = list(spares)

    def take(self, tests):
        for test in tests:
            for index, spare in enumerate(self.free):
                if test(spare):
                    return self.free.pop(index)
        return None


# Take the spares of one replacement together or not at all
def recipe(*parts):
    def take(pool):
        trial = Pool(pool.free)
        chosen = []
        for part in parts:
            spare = trial.take(part if isinstance(part, tuple) else (part,))
            if spare is None:
                return None
            chosen.append(spare)
        pool.free = trial.free
        return chosen
    return take


AND2_REPLACEMENTS = [
    ("AO22 with a pair low", recipe(is_function("AO22"))),
    ("AND4 with two inputs high", recipe(is_function("AND4"))),
    ("NAND2 + inverter", recipe(is_function("NAND2"), INVERTER)),
]


def three_and2(pool):
    trial = Pool(pool.free)
    chosen = []
    for _ in range(3):
        for take in [recipe(is_function("AND2"))] + [take for _, take in AND2_REPLACEMENTS]:
            found = take(trial)
            if found:
                chosen += found
                break
        else:
            return None
    pool.free = trial.free
    return chosen


DIRECT = {
    "AND2": is_function("AND2"),
    "AND4": is_function("AND4"),
    "AO22": is_function("AO22"),
    "NOR2": is_function("NOR2"),
    "NOR3": is_function("NOR3"),
    "INV": weak_inverter,
    "INV strong": strong("INV"),
}

# Replacements, the scarcest needs first
EQUIVALENTS = [
    ("INV strong", [("BUFx4 + inverter", recipe(strong("BUF"), INVERTER))]),
    ("NOR3", [("OR2 + NOR2", recipe(is_function("OR2"), is_function("NOR2")))]),
    ("NOR2", [("NOR3 with an input low", recipe(is_function("NOR3"))),
              ("OR2 + inverter", recipe(is_function("OR2"), INVERTER))]),
    ("AO22", [("AOI22 + inverter", recipe(is_function("AOI22"), INVERTER)),
              ("three NAND2", recipe(*[is_function("NAND2")] * 3))]),
    ("AND4", [("two NAND2 + NOR2", recipe(is_function("NAND2"), is_function("NAND2"), is_function("NOR2"))),
              ("three AND2 or equivalents", three_and2)]),
    ("AND2", AND2_REPLACEMENTS),
    ("INV", [("any inverter", recipe((weak_inverter, strong("INV")))),
             ("NAND2 with inputs joined", recipe(is_function("NAND2"))),
             ("NOR2 with inputs joined", recipe(is_function("NOR2")))]),
]


def map_capacity(spares):
    pool = Pool(spares)
    rows = {}
    used = Counter()
    for need, count in ECO_CELLS:
        row = rows[need] = {"needed": count, "direct": 0, "equivalent": Counter()}
        for _ in range(count):
            spare = pool.take((DIRECT[need],))
            if spare is None:
                break
            row["direct"] += 1
            used[short(spare.cell.master)] += 1
    for need, replacements in EQUIVALENTS:
        row = rows[need]
        while row["direct"] + sum(row["equivalent"].values()) < row["needed"]:
            for label, take in replacements:
                found = take(pool)
                if found:
                    row["equivalent"][label] += 1
                    used.update(short(spare.cell.master) for spare in found)
                    break
            else:
                break
    left = Counter(short(spare.cell.master) for spare in pool.free)
    return rows, used, left


# Judging a layout

def counters_centre(layout):
    found = {}
    for cell in layout.cells.values():
        match = COUNTER_NAME.match(cell.name)
        if match:
            found.setdefault((match.group(1), int(match.group(2))), []).append(cell)
    wanted = [(counter, bit) for counter in ("dup", "range", "bad", "status") for bit in range(COUNTER_BITS)]
    missing = [f"drop_{counter}[{bit}]" for counter, bit in wanted if len(found.get((counter, bit), [])) != 1]
    if missing:
        return None, missing
    registers = [found[key][0] for key in wanted]
    x = sum(cell.x for cell in registers) / len(registers)
    y = sum(cell.y for cell in registers) / len(registers)
    return (x, y), []


class Judge:
    def __init__(self, layout, used_names, say=say):
        self.layout = layout
        self.used_names = used_names
        self.say = say
        self.clocks = CLOCKS[layout.level]
        self.failures = []

    def fail(self, category, message):
        self.failures.append((category, message))
        self.say(f"FAIL {category}: {message}")

    def run(self):
        layout = self.layout
        logic_count = sum(1 for cell in layout.cells.values() if not cell.physical)
        self.say(f"{layout.level}: {logic_count} cells of the level, {len(layout.spares)} spares in "
                 f"{len(layout.groups)} groups, {len(self.used_names)} listed as used")
        self.sort_spares()
        self.check_groups()
        self.check_free_spares()
        self.check_used_spares()
        self.check_logic_reach()
        self.check_flop_reach()
        if layout.level == TOP:
            self.check_capacity()
        else:
            self.say(f"capacity: judged at the top only, not at {layout.level}")

        if self.failures:
            categories = Counter(category for category, _ in self.failures)
            listed = ", ".join(f"{name} {count}" for name, count in sorted(categories.items()))
            self.say(f"FAIL: {len(self.failures)} rules broken ({listed})")
        else:
            self.say(f"PASS: {layout.level}, {len(layout.groups)} groups")
        return self.failures

    # Sort spares into free, used and connected without a listing. A tie
    # counts as connected only for loads outside its own group.
    def sort_spares(self):
        layout = self.layout
        for name in sorted(self.used_names):
            if name not in layout.spares:
                self.fail("used", f"the used list names {name}, which is not a spare of this layout")
        for spare in layout.spares.values():
            loads = sum(pin.loads for pin in spare.outputs)
            if spare.role == "tie":
                nets = {pin.net for pin in spare.outputs if pin.net}
                loads -= sum(1 for other in layout.groups[spare.group] for pin in other.inputs if pin.net in nets)
            if spare.name in self.used_names:
                spare.state = "used"
                if loads <= 0:
                    self.fail("used", f"{spare.name} is listed as used but drives nothing"
                              + (" beyond its group" if spare.role == "tie" else ""))
            elif loads > 0:
                spare.state = "unlisted"
                self.fail("unlisted", f"{spare.name} drives {loads} load(s) but the used list does not name it")

    # Report each group's place, kinds and ties
    def check_groups(self):
        layout = self.layout
        if not layout.groups:
            self.fail("kind", "the layout holds no spare groups")
            return
        indices = sorted(layout.groups)
        gaps = sorted(set(range(indices[-1] + 1)) - set(indices))
        if gaps:
            self.say(f"note: groups are numbered 0..{indices[-1]} with {len(gaps)} missing: "
                     f"{' '.join(map(str, gaps))}")
        for index in indices:
            group = layout.groups[index]
            x = sum(spare.cell.x for spare in group) / len(group)
            y = sum(spare.cell.y for spare in group) / len(group)
            masters = Counter(short(spare.cell.master) for spare in group)
            kinds = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
            held = Counter(spare.clock or "none" for spare in group if spare.role == "flop")
            flops = ", ".join(f"{clock} {count}" for clock, count in sorted(held.items())) or "none"
            ties = ", ".join(f"{spare.name} on {spare.outputs[0].net} ({spare.outputs[0].loads} loads)"
                             for spare in group if spare.role == "tie") or "none"
            taken = [spare.name for spare in group if spare.state != "free"]
            self.say(f"group {index} at ({x:.2f}, {y:.2f}) um, {len(group)} cells: {kinds}")
            self.say(f"group {index} flops {flops}; ties {ties}" + (f"; in use {' '.join(taken)}" if taken else ""))
            for label, test, count in PLAN_KINDS:
                have = sum(1 for spare in group if test(spare.cell))
                if have < count:
                    self.fail("kind", f"group {index} has {have} {label}, the plan asks for {count}")

    # Check the ties, clocks and protection of free spares
    def check_free_spares(self):
        for index, group in sorted(self.layout.groups.items()):
            high = {spare.name for spare in group if spare.cell.function == "TIEHI"}
            low = {spare.name for spare in group if spare.cell.function == "TIELO"}
            for spare in group:
                if spare.state != "free":
                    continue
                if spare.role == "tie":
                    if not spare.cell.dont_touch:
                        self.fail("protection", f"tie {spare.name} has no dont_touch")
                elif spare.role == "gate":
                    if not spare.cell.dont_touch:
                        self.fail("protection", f"spare gate {spare.name} has no dont_touch")
                    for pin in spare.inputs:
                        if pin.driver not in high | low:
                            self.fail("tie", f"{spare.name}/{pin.name} is on {pin.net} driven by {pin.driver}, "
                                      f"not on a tie of group {index}")
                else:
                    self.check_spare_flop(spare, index, low)

    def check_spare_flop(self, spare, index, low):
        if spare.cell.dont_touch:
            self.fail("protection", f"spare flip-flop {spare.name} has dont_touch, which stops the tree builder")
        for pin in spare.inputs:
            if pin.name != "CLK" and pin.driver not in low:
                self.fail("tie", f"{spare.name}/{pin.name} is on {pin.net} driven by {pin.driver}, "
                          f"not on the low tie of group {index}")
        if spare.clock not in self.clocks or spare.gated:
            where = "behind a clock gate" if spare.gated else "not on a clock port"
            self.fail("clock", f"{spare.name}/CLK traces to '{spare.clock}' {where}; it must be on the ungated "
                      f"{' or '.join(self.clocks)}")

    # Hold used spares to the rules of ordinary logic
    def check_used_spares(self):
        for spare in sorted(self.layout.spares.values(), key=lambda spare: spare.name):
            if spare.state != "used":
                continue
            for pin in spare.inputs:
                if pin.driver is None:
                    self.fail("used", f"used spare {spare.name}/{pin.name} is on an undriven net {pin.net}")
            if spare.role == "flop" and spare.clock not in self.clocks:
                self.fail("used", f"used spare flip-flop {spare.name}/CLK traces to '{spare.clock}', not to a clock")

    # Measure every logic cell to the farthest free cell of its nearest group.
    # The farthest point of a group, in Manhattan distance, is found from the
    # extremes of x + y and x - y over its cells.
    def check_logic_reach(self):
        layout = self.layout
        unplaced = [cell.name for cell in layout.cells.values() if not cell.placed and not cell.physical]
        if unplaced:
            self.fail("placement", f"{len(unplaced)} cells are not placed, first {unplaced[0]}")
        extents = []
        for index, group in sorted(layout.groups.items()):
            cells = [spare.cell for spare in group if spare.state == "free"]
            if cells:
                sums = [cell.x + cell.y for cell in cells]
                differences = [cell.x - cell.y for cell in cells]
                extents.append((index, min(sums), max(sums), min(differences), max(differences)))
        if not extents:
            self.fail("reach", "no group has a free cell, so no logic cell is in reach")
            return
        logic = [cell for cell in layout.cells.values() if not cell.physical and not layout.is_free(cell.name)]
        worst = (-1.0, None, None)
        beyond = []
        for cell in logic:
            total, difference = cell.x + cell.y, cell.x - cell.y
            best = min((max(total - low_sum, high_sum - total, difference - low_difference,
                            high_difference - difference), index)
                       for index, low_sum, high_sum, low_difference, high_difference in extents)
            if best[0] > worst[0]:
                worst = (best[0], cell, best[1])
            if best[0] > REACH + SLACK:
                beyond.append((best[0], cell))
        distance, cell, index = worst
        where = f" ({cell.name} at {cell.x:.2f}, {cell.y:.2f}, to group {index})" if cell else ""
        self.say(f"reach of logic: {len(logic)} cells, worst {max(distance, 0):.2f} um{where}, "
                 f"{len(beyond)} beyond {REACH:.0f} um")
        if beyond:
            self.fail("reach", f"{len(beyond)} logic cells lie beyond {REACH:.0f} um of every whole group: "
                      f"{examples(beyond)}")

    # Measure every flip-flop to the nearest free spare flip-flop on its own clock
    def check_flop_reach(self):
        layout = self.layout
        flops = [layout.cells[name] for name in layout.clocks
                 if not layout.cells[name].master.startswith("ICG") and not layout.is_free(name)]
        spare_flops = [spare for spare in layout.spares.values()
                       if spare.role == "flop" and spare.state == "free" and not spare.gated]
        untraced = [cell.name for cell in flops
                    if not layout.clocks[cell.name][0] and cell.name not in layout.spares]
        if untraced:
            self.fail("reach", f"{len(untraced)} flip-flops have no traced clock, first {untraced[0]}")
        for clock in sorted({layout.clocks[cell.name][0] for cell in flops} - {""} | set(self.clocks)):
            members = [cell for cell in flops if layout.clocks[cell.name][0] == clock]
            candidates = [spare.cell for spare in spare_flops if spare.clock == clock]
            if not members:
                self.say(f"reach of {clock} flops: none in this layout, {len(candidates)} free spare flip-flops")
                continue
            if not candidates:
                self.fail("reach", f"{len(members)} {clock} flip-flops and no free spare flip-flop on {clock}")
                continue
            worst = (-1.0, None)
            beyond = []
            for cell in members:
                distance = min(cell.distance(spare.x, spare.y) for spare in candidates)
                if distance > worst[0]:
                    worst = (distance, cell)
                if distance > REACH + SLACK:
                    beyond.append((distance, cell))
            gated = sum(1 for member in members if layout.clocks[member.name][1])
            self.say(f"reach of {clock} flops: {len(members)} ({gated} behind a clock gate), {len(candidates)} "
                     f"free spare flip-flops, worst {worst[0]:.2f} um ({worst[1].name}), "
                     f"{len(beyond)} beyond {REACH:.0f} um")
            if beyond:
                self.fail("reach", f"{len(beyond)} {clock} flip-flops lie beyond {REACH:.0f} um of a free spare "
                          f"flip-flop on {clock}: {examples(beyond)}")

    # Map ECO 1's cells onto free spare gates near the drop counters
    def check_capacity(self):
        layout = self.layout
        centre, missing = counters_centre(layout)
        if centre is None:
            self.fail("capacity", f"{len(missing)} of the 64 drop counter registers not found once, "
                      f"first {missing[0]}")
            return
        x, y = centre
        gates = [spare for spare in layout.spares.values()
                 if spare.role == "gate" and spare.state == "free"
                 and spare.cell.distance(x, y) <= CAPACITY_REACH + SLACK]
        gates.sort(key=lambda spare: (spare.cell.distance(x, y), spare.name))
        self.say(f"capacity: counters' centre ({x:.2f}, {y:.2f}) um, {len(gates)} free spare gates within "
                 f"{CAPACITY_REACH:.0f} um")
        rows, used, left = map_capacity(gates)
        self.say(f"  {'cell':<12}{'needed':>7}{'direct':>8}{'equivalent':>12}{'unmapped':>10}")
        unmapped = Counter()
        for need, count in ECO_CELLS:
            row = rows[need]
            replaced = sum(row["equivalent"].values())
            unmapped[need] = count - row["direct"] - replaced
            self.say(f"  {need:<12}{count:>7}{row['direct']:>8}{replaced:>12}{unmapped[need]:>10}")
        for need, _ in ECO_CELLS:
            if rows[need]["equivalent"]:
                parts = ", ".join(f"{count} by {label}" for label, count in rows[need]["equivalent"].items())
                self.say(f"  {need} replaced: {parts}")
        self.say(f"  spares used: {tally(used)}")
        self.say(f"  free left: {tally(left)}")
        total = sum(count for _, count in ECO_CELLS)
        if sum(unmapped.values()):
            listed = ", ".join(f"{need} {count}" for need, count in unmapped.items() if count)
            self.fail("capacity", f"the mapping does not close: {sum(unmapped.values())} of ECO 1's {total} "
                      f"cells unmapped ({listed})")
        else:
            self.say(f"capacity mapping closes: ECO 1's {total} cells on {sum(used.values())} spares")


def examples(beyond):
    beyond = sorted(beyond, key=lambda item: (-item[0], item[1].name))
    return ", ".join(f"{cell.name} {distance:.1f} um" for distance, cell in beyond[:5])


def tally(counts):
    return ", ".join(f"{master} {count}" for master, count in sorted(counts.items())) or "none"


# Self-test on broken copies of the dump

def drop_load(dump, net):
    for rows in dump["spares"].values():
        for row in rows:
            if net is not None and row[2] == net:
                row[5] -= 1


def remove_cells(dump, names):
    names = set(names)
    for name in names:
        for row in dump["spares"].get(name, []):
            if row[1] == "in":
                drop_load(dump, row[2])
    dump["cells"] = [row for row in dump["cells"] if row[0] not in names]
    dump["flops"] = [row for row in dump["flops"] if row[0] not in names]
    for name in names:
        dump["spares"].pop(name, None)


def free_gates(layout, used_names):
    gates = [spare for spare in layout.spares.values()
             if spare.role == "gate" and spare.name not in used_names and spare.inputs
             and all(pin.loads == 0 for pin in spare.outputs)]
    return sorted(gates, key=lambda spare: (spare.group, spare.name))


def copy_without_kind(dump, layout, used_names):
    for index in sorted(layout.groups):
        names = [spare.name for spare in layout.groups[index] if spare.cell.function in ("XOR2", "XNOR2")]
        if names:
            broken = copy.deepcopy(dump)
            remove_cells(broken, names)
            return broken, f"{' '.join(names)} taken out of group {index}"
    return None, "no group holds an XOR2 or XNOR2"


def copy_untied(dump, layout, used_names):
    gates = free_gates(layout, used_names)
    if not gates:
        return None, "no free spare gate"
    spare = gates[0]
    driver = next((cell for cell in layout.cells.values()
                   if not cell.physical and cell.name not in layout.spares), None)
    broken = copy.deepcopy(dump)
    pin = next(row for row in broken["spares"][spare.name] if row[1] == "in")
    drop_load(broken, pin[2])
    pin[2:6] = ["self_test_untied", driver.name if driver else None, driver.master if driver else None, 1]
    return broken, f"{spare.name}/{pin[0]} moved to a net driven by {driver.name if driver else 'nothing'}"


def copy_without_weighted(dump, layout, used_names):
    if layout.level != TOP:
        return None, None
    centre, missing = counters_centre(layout)
    if centre is None:
        return None, "the drop counters are not found"
    x, y = centre
    names = []
    taken = []
    for index in sorted(layout.groups):
        group = layout.groups[index]
        group_x = sum(spare.cell.x for spare in group) / len(group)
        group_y = sum(spare.cell.y for spare in group) / len(group)
        if abs(group_x - x) + abs(group_y - y) <= CAPACITY_REACH and any(
                spare.cell.function == "AND4" for spare in group):
            names += [spare.name for spare in group]
            taken.append(str(index))
    if not taken:
        return None, f"no group with an AND4 within {CAPACITY_REACH:.0f} um of the counters"
    broken = copy.deepcopy(dump)
    remove_cells(broken, names)
    return broken, f"groups {' '.join(taken)} taken out"


def copy_unlisted(dump, layout, used_names):
    gates = free_gates(layout, used_names)
    if not gates:
        return None, "no free spare gate"
    spare = gates[-1]
    broken = copy.deepcopy(dump)
    pin = next(row for row in broken["spares"][spare.name] if row[1] == "out")
    pin[2] = pin[2] or "self_test_load"
    pin[5] = 1
    return broken, f"{spare.name}/{pin[0]} given a load"


SELF_TESTS = [
    ("kind removed", "kind", copy_without_kind),
    ("input untied", "tie", copy_untied),
    ("weighted groups removed", "capacity", copy_without_weighted),
    ("connected and not listed", "unlisted", copy_unlisted),
]


def self_test(dump, layout, used_names):
    passed = True
    for name, expected, make in SELF_TESTS:
        broken, how = make(dump, layout, used_names)
        if broken is None and how is None:
            say(f"self-test {name}: skipped, it does not apply at {layout.level} (capacity is judged at the top)")
            continue
        if broken is None:
            say(f"self-test {name}: FAIL, cannot make the copy: {how}")
            passed = False
            continue
        lines = []
        try:
            failures = Judge(Layout(broken, layout.level), used_names, say=lines.append).run()
        except Unreadable as error:
            failures = [("input", str(error))]
        categories = sorted({category for category, _ in failures})
        reason = next((message for category, message in failures if category == expected), None)
        if reason:
            say(f"self-test {name}: {how}; fails on {expected} as it must ({reason})")
            others = [category for category in categories if category != expected]
            if others:
                say(f"self-test {name}: also fails on {', '.join(others)}")
        else:
            say(f"self-test {name}: FAIL, {how}, but no {expected} failure (got {', '.join(categories) or 'a pass'})")
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description="Judge the spare cells of one level's layout")
    parser.add_argument("level", choices=sorted(CLOCKS))
    parser.add_argument("dump", help="JSON written by flow/spare_dump.tcl")
    parser.add_argument("--used", help="spares that an ECO uses, one instance name a line")
    parser.add_argument("--self-test", action="store_true",
                        help="also judge broken copies of the dump, each of which must fail")
    arguments = parser.parse_args()

    try:
        used_names = load_used(arguments.used) if arguments.used else []
        dump = load_dump(arguments.dump)
        layout = Layout(dump, arguments.level)
    except Unreadable as error:
        say(f"FAIL input: {error}")
        return 1

    failures = Judge(layout, set(used_names)).run()
    if not arguments.self_test:
        return 1 if failures else 0

    # Break copies only of a dump that passes, so that each failure is the copy's own
    if failures:
        say("self-test: FAIL, the unchanged dump does not pass")
        return 1
    if not self_test(dump, layout, set(used_names)):
        say("self-test: FAIL")
        return 1
    say("self-test: PASS, the unchanged dump passes and every copy fails for its reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
