#!/usr/bin/env python3
# Reach of each reset synchronizer output

import json
import sys
from collections import defaultdict, deque

RESET_SYNC = "reset_sync"
SYNCHRONIZER = "sync_2ff"
RESET_OUTPUT = "rst_out_n"
SYNCHRONIZER_INPUT = "d"

REGISTERS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
    "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch",
    "$dlatchsr", "$sr", "$ff",
}
CLEAR_PORTS = {"ARST", "ALOAD", "SET", "CLR"}
CHECKS = {
    "$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print",
    "$scopeinfo",
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}


class Undecided(Exception):
    pass


def fail(message):
    print(f"resets: {message}")
    sys.exit(2)


def number(value):
    if isinstance(value, int):
        return value
    text = value.strip()
    if text and set(text) <= set("01"):
        return int(text, 2)
    raise Undecided(f"parameter {value!r} is not a number")


def bit_values(value, width):
    # Parameter bits, least significant first
    if isinstance(value, int):
        return [(value >> index) & 1 for index in range(width)]
    text = value.strip()
    bits = [1 if char == "1" else 0 if char == "0" else None for char in reversed(text)]
    return (bits + [0] * width)[:width]


def merge(first, second):
    return first if first == second else None


def choose(select, when_true, when_false):
    if select is True:
        return when_true()
    if select is False:
        return when_false()
    return merge(when_true(), when_false())


def known(bits):
    return all(bit is not None for bit in bits)


def to_int(bits, signed=False):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def from_int(value, width):
    return [(value >> index) & 1 for index in range(width)]


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


def reduce_bool(bits):
    if any(bit == 1 for bit in bits):
        return 1
    if known(bits):
        return 0
    return None


def logic_not(value):
    return None if value is None else 1 - value


def and3(first, second):
    if first == 0 or second == 0:
        return 0
    if first == 1 and second == 1:
        return 1
    return None


def or3(first, second):
    if first == 1 or second == 1:
        return 1
    if first == 0 and second == 0:
        return 0
    return None


def xor3(first, second):
    if first is None or second is None:
        return None
    return first ^ second


class Netlist:
    def __init__(self, path, top):
        data = json.load(open(path))
        if top not in data.get("modules", {}):
            raise Undecided(f"no module {top} in {path}")
        module = data["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]

        self.scopes = {}
        for cell in self.cells.values():
            if cell["type"] == "$scopeinfo":
                attributes = cell["attributes"]
                kind = attributes.get("module", "")
                if kind.startswith("$paramod\\"):
                    kind = kind.split("\\")[1]
                self.scopes[attributes["hdlname"].replace(" ", ".")] = kind.split("$")[0]

        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise Undecided(f"cell {name} ({cell['type']}) has no direction for port {port}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads[bit].append((name, port, index))

        # Display name of each bit: the shallowest public net, then by name
        self.names = defaultdict(list)
        for name, net in self.netnames.items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                position = offset + (width - 1 - index if net.get("upto") else index)
                self.names[bit].append((name, position, width))
        for bit in self.names:
            self.names[bit].sort(key=lambda entry: (entry[0].count("."), entry[0]))

        self.cell_scope = {name: self.scope_of(name, cell) for name, cell in self.cells.items()}

    def scope_of(self, name, cell):
        hdlname = cell["attributes"].get("hdlname")
        if hdlname and cell["type"] != "$scopeinfo":
            return ".".join(hdlname.split(" ")[:-1])
        cleaned = name.replace("$flatten", "").replace("\\", "")
        best = ""
        for scope in self.scopes:
            if cleaned.startswith(scope + ".") and len(scope) > len(best):
                best = scope
        return best

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if cell_type in REGISTERS:
            return "register"
        if cell_type == "$mem_v2":
            return "memory"
        if cell_type in CHECKS:
            return "check"
        if not cell_type.startswith("$"):
            return "black box"
        if cell_type.startswith("$_") or cell_type in {"$mem", "$memrd", "$memwr", "$memrd_v2", "$memwr_v2", "$meminit", "$meminit_v2"}:
            return "unmodelled"
        return "logic"

    def bit_name(self, bit):
        if isinstance(bit, str):
            return f"1'b{bit}"
        entries = self.names.get(bit)
        if not entries:
            return f"net {bit}"
        name, position, width = entries[0]
        return name if width == 1 else f"{name}[{position}]"

    def outputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return [port for port in cell["connections"] if directions[port] == "output"]

    def parameter(self, name, key, default=None):
        parameters = self.cells[name]["parameters"]
        if key not in parameters:
            if default is None:
                raise Undecided(f"cell {name} has no parameter {key}")
            return default
        return number(parameters[key])


class Memory:
    def __init__(self, netlist, name):
        self.name = name
        cell = netlist.cells[name]
        parameter = lambda key: netlist.parameter(name, key)
        self.size = parameter("SIZE")
        self.offset = parameter("OFFSET")
        self.width = parameter("WIDTH")
        self.abits = parameter("ABITS")
        self.read_ports = parameter("RD_PORTS")
        self.write_ports = parameter("WR_PORTS")
        parameters = cell["parameters"]
        self.read_clocked = bit_values(parameters["RD_CLK_ENABLE"], max(self.read_ports, 1))
        wide = bit_values(parameters.get("RD_WIDE_CONTINUATION", "0"), max(self.read_ports, 1))
        wide += bit_values(parameters.get("WR_WIDE_CONTINUATION", "0"), max(self.write_ports, 1))
        self.wide = any(wide)
        self.init = bit_values(parameters.get("INIT", "x"), self.size * self.width)
        self.connections = cell["connections"]

    def read_port(self, port, index):
        # Read port number of a bit of a read port connection
        width = self.abits if port == "RD_ADDR" else self.width if port == "RD_DATA" else 1
        return index // width


class Check:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memories = {name: Memory(netlist, name) for name in netlist.cells if netlist.cells[name]["type"] == "$mem_v2"}
        self.order = self.levelize()
        self.baseline = {}
        self.evaluate(self.order, self.baseline)

    # Order the logic cells and memory read ports by their inputs. A memory
    # read port is a node of its own, since the address of one port often
    # comes from the data of another port of the same memory.
    def levelize(self):
        netlist = self.netlist
        nodes = [name for name in netlist.cells if netlist.kind(name) == "logic"]
        for name, memory in self.memories.items():
            nodes += [(name, read_port) for read_port in range(memory.read_ports)]
        producer = {}
        for node in nodes:
            for bit in self.node_outputs(node):
                producer[bit] = node
        depends = {}
        users = defaultdict(list)
        for node in nodes:
            sources = {producer[bit] for bit in self.node_inputs(node) if bit in producer} - {node}
            depends[node] = len(sources)
            for source in sources:
                users[source].append(node)
        ready = deque(node for node in nodes if depends[node] == 0)
        order = []
        while ready:
            node = ready.popleft()
            order.append(node)
            for user in users[node]:
                depends[user] -= 1
                if depends[user] == 0:
                    ready.append(user)
        self.loops = [node for node in nodes if depends[node] > 0]
        return order + self.loops

    def node_inputs(self, node):
        if isinstance(node, tuple):
            memory = self.memories[node[0]]
            bits = memory.connections["RD_ADDR"][node[1] * memory.abits:(node[1] + 1) * memory.abits]
        else:
            cell = self.netlist.cells[node]
            bits = [bit for port, port_bits in cell["connections"].items()
                    if cell["port_directions"][port] == "input" for bit in port_bits]
        return [bit for bit in bits if not isinstance(bit, str)]

    def node_outputs(self, node):
        if isinstance(node, tuple):
            memory = self.memories[node[0]]
            bits = memory.connections["RD_DATA"][node[1] * memory.width:(node[1] + 1) * memory.width]
        else:
            bits = [bit for port in self.netlist.outputs(node) for bit in self.netlist.cells[node]["connections"][port]]
        return [bit for bit in bits if not isinstance(bit, str)]

    def value(self, values, bit):
        if isinstance(bit, str):
            return 1 if bit == "1" else 0 if bit == "0" else None
        return values.get(bit)

    def port(self, values, name, port):
        return [self.value(values, bit) for bit in self.netlist.cells[name]["connections"].get(port, [])]

    def evaluate(self, nodes, values):
        for node in nodes:
            if isinstance(node, tuple):
                self.evaluate_read(node, values)
                continue
            cell = self.netlist.cells[node]
            try:
                results = self.logic(node, cell, values)
            except (Undecided, KeyError, ValueError, IndexError):
                results = {}
            for port in self.netlist.outputs(node):
                bits = cell["connections"][port]
                computed = results.get(port, [None] * len(bits))
                for bit, result in zip(bits, computed):
                    if not isinstance(bit, str):
                        values[bit] = result

    # Memory contents are unknown, except those of a read-only memory
    def evaluate_read(self, node, values):
        name, read_port = node
        memory = self.memories[name]
        address = [self.value(values, bit) for bit in memory.connections["RD_ADDR"][read_port * memory.abits:(read_port + 1) * memory.abits]]
        word = None
        if not memory.read_clocked[read_port] and memory.write_ports == 0 and known(address) and not memory.wide:
            index = to_int(address) - memory.offset
            if 0 <= index < memory.size:
                word = memory.init[index * memory.width:(index + 1) * memory.width]
        data = memory.connections["RD_DATA"][read_port * memory.width:(read_port + 1) * memory.width]
        for position, bit in enumerate(data):
            if not isinstance(bit, str):
                values[bit] = word[position] if word else None

    def logic(self, name, cell, values):
        cell_type = cell["type"]
        parameter = lambda key, default=None: self.netlist.parameter(name, key, default)
        port = lambda key: self.port(values, name, key)
        if "Y" not in cell["connections"]:
            return {}
        width = len(cell["connections"]["Y"])

        if cell_type in BITWISE:
            first = extend(port("A"), width, parameter("A_SIGNED", 0))
            if cell_type in ("$not", "$pos", "$buf"):
                return {"Y": [logic_not(bit) for bit in first] if cell_type == "$not" else first}
            second = extend(port("B"), width, parameter("B_SIGNED", 0))
            operation = {"$and": and3, "$or": or3, "$xor": xor3,
                         "$xnor": lambda a, b: logic_not(xor3(a, b))}[cell_type]
            return {"Y": [operation(a, b) for a, b in zip(first, second)]}

        if cell_type in ("$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor", "$logic_not"):
            bits = port("A")
            if cell_type == "$reduce_and":
                result = 0 if 0 in bits else 1 if known(bits) else None
            elif cell_type in ("$reduce_or", "$reduce_bool"):
                result = reduce_bool(bits)
            elif cell_type == "$logic_not":
                result = logic_not(reduce_bool(bits))
            else:
                result = sum(bits) % 2 if known(bits) else None
                if cell_type == "$reduce_xnor":
                    result = logic_not(result)
            return {"Y": [result] + [0] * (width - 1)}

        if cell_type in ("$logic_and", "$logic_or"):
            first, second = reduce_bool(port("A")), reduce_bool(port("B"))
            result = and3(first, second) if cell_type == "$logic_and" else or3(first, second)
            return {"Y": [result] + [0] * (width - 1)}

        if cell_type == "$mux":
            select = port("S")[0]
            first, second = port("A"), port("B")
            return {"Y": [choose(None if select is None else select == 1, lambda b=b: b, lambda a=a: a) for a, b in zip(first, second)]}

        if cell_type == "$bwmux":
            return {"Y": [choose(None if s is None else s == 1, lambda b=b: b, lambda a=a: a)
                          for a, b, s in zip(port("A"), port("B"), port("S"))]}

        if cell_type == "$pmux":
            selects = port("S")
            words = port("B")
            candidates = []
            if 1 in selects and selects.count(1) > 1:
                return {"Y": [None] * width}
            if 1 not in selects:
                candidates.append(port("A"))
            for index, select in enumerate(selects):
                if select != 0:
                    candidates.append(words[index * width:(index + 1) * width])
            result = candidates[0]
            for candidate in candidates[1:]:
                result = [merge(a, b) for a, b in zip(result, candidate)]
            return {"Y": result}

        if cell_type == "$bmux":
            selects = port("S")
            words = port("A")
            result = None
            for index in range(1 << len(selects)):
                if any(s is not None and s != (index >> position) & 1 for position, s in enumerate(selects)):
                    continue
                word = words[index * width:(index + 1) * width]
                result = word if result is None else [merge(a, b) for a, b in zip(result, word)]
            return {"Y": result}

        if cell_type == "$demux":
            selects = port("S")
            data = port("A")
            part = len(data)
            result = []
            for index in range(1 << len(selects)):
                matches = [None if s is None else s == (index >> position) & 1 for position, s in enumerate(selects)]
                if False in matches:
                    result += [0] * part
                elif all(matches):
                    result += data
                else:
                    result += [merge(bit, 0) for bit in data]
            return {"Y": result}

        if cell_type in ("$eq", "$ne", "$eqx", "$nex"):
            signed = parameter("A_SIGNED", 0) and parameter("B_SIGNED", 0)
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            first, second = extend(port("A"), size, signed), extend(port("B"), size, signed)
            if any(a is not None and b is not None and a != b for a, b in zip(first, second)):
                equal = 0
            elif known(first) and known(second):
                equal = 1
            else:
                equal = None
            result = equal if cell_type in ("$eq", "$eqx") else logic_not(equal)
            return {"Y": [result] + [0] * (width - 1)}

        if cell_type == "$concat":
            return {"Y": port("A") + port("B")}
        if cell_type == "$slice":
            start = parameter("OFFSET")
            return {"Y": port("A")[start:start + width]}

        if cell_type in ("$shl", "$sshl", "$shr", "$sshr", "$shift", "$shiftx"):
            amount = port("B")
            if not known(amount):
                return {}
            shift = to_int(amount, parameter("B_SIGNED", 0) and cell_type in ("$shift", "$shiftx"))
            signed = parameter("A_SIGNED", 0)
            data = port("A")
            if cell_type == "$shiftx":
                return {"Y": [data[index + shift] if 0 <= index + shift < len(data) else None for index in range(width)]}
            size = max(len(data), width)
            data = extend(data, size, signed)
            if cell_type in ("$shl", "$sshl"):
                shift = -shift
            fill = data[-1] if cell_type == "$sshr" and signed else 0
            result = []
            for index in range(width):
                source = index + shift
                result.append(data[source] if 0 <= source < size else fill if source >= size else 0)
            return {"Y": result}

        arithmetic = {
            "$add": lambda a, b: a + b, "$sub": lambda a, b: a - b, "$mul": lambda a, b: a * b,
            "$lt": lambda a, b: int(a < b), "$le": lambda a, b: int(a <= b),
            "$gt": lambda a, b: int(a > b), "$ge": lambda a, b: int(a >= b),
        }
        if cell_type in arithmetic or cell_type == "$neg":
            first = port("A")
            second = port("B") if cell_type != "$neg" else [0]
            if not (known(first) and known(second)):
                return {}
            signed = parameter("A_SIGNED", 0) and (cell_type == "$neg" or parameter("B_SIGNED", 0))
            a, b = to_int(first, signed), to_int(second, signed)
            result = -a if cell_type == "$neg" else arithmetic[cell_type](a, b)
            return {"Y": from_int(result, width)}

        return {}

    # Walk the logic fan-out of a bit to the inputs of registers, memories
    # and black boxes
    def walk(self, start, synchronizer_inputs):
        netlist = self.netlist
        parent = {start: None}
        queue = deque([start])
        sinks = defaultdict(set)
        allowed = defaultdict(set)
        boxes = defaultdict(set)
        logic = set()
        undecided = set()
        while queue:
            bit = queue.popleft()
            for name, port, index in netlist.loads.get(bit, []):
                kind = netlist.kind(name)
                scope = netlist.cell_scope[name]
                if kind == "check":
                    continue
                if scope in synchronizer_inputs and bit in synchronizer_inputs[scope]:
                    allowed["synchronizer input"].add(scope)
                    continue
                if kind == "register":
                    if netlist.scopes.get(scope) == RESET_SYNC and port in CLEAR_PORTS:
                        allowed["reset_sync clear"].add(scope)
                        continue
                    sinks[name].add((port, index, bit))
                    continue
                if kind == "black box":
                    boxes[name].add(port)
                    continue
                if kind == "unmodelled":
                    undecided.add(name)
                    continue
                if kind == "memory":
                    memory = self.memories[name]
                    read_port = memory.read_port(port, index)
                    if not port.startswith("RD_") or memory.read_clocked[read_port]:
                        sinks[name].add((port, index, bit))
                        continue
                    if port != "RD_ADDR":
                        continue
                    node = (name, read_port)
                    logic.add(node)
                    targets = self.node_outputs(node)
                else:
                    logic.add(name)
                    targets = self.influenced(name, port, index)
                for target in targets:
                    if target not in parent:
                        parent[target] = (bit, name)
                        queue.append(target)
        return sinks, allowed, boxes, logic, undecided, parent

    def influenced(self, name, port, index):
        netlist = self.netlist
        cell = netlist.cells[name]
        cell_type = cell["type"]
        connections = cell["connections"]
        chosen = None
        if "Y" in connections:
            width = len(connections["Y"])
            if cell_type in BITWISE | {"$bwmux"} or (cell_type in ("$mux", "$pmux") and port in ("A", "B")):
                if cell_type == "$pmux" and port == "B":
                    index %= width
                size = len(connections[port])
                signed = port in ("A", "B") and netlist.parameter(name, f"{port}_SIGNED", 0)
                if signed and index == size - 1:
                    chosen = list(range(index, width))
                else:
                    chosen = [index] if index < width else []
            elif cell_type == "$bmux" and port == "A":
                chosen = [index % width]
            elif cell_type == "$demux" and port == "A":
                part = len(connections["A"])
                chosen = list(range(index, width, part))
            elif cell_type == "$concat":
                chosen = [index if port == "A" else len(connections["A"]) + index]
            elif cell_type == "$slice":
                position = index - netlist.parameter(name, "OFFSET")
                chosen = [position] if 0 <= position < width else []
        if chosen is not None:
            return [connections["Y"][position] for position in chosen if not isinstance(connections["Y"][position], str)]
        return [bit for output in netlist.outputs(name) for bit in connections[output] if not isinstance(bit, str)]

    # Next state of each register bit with the reset asserted
    def next_state(self, name, values, position):
        netlist = self.netlist
        cell = netlist.cells[name]
        cell_type = cell["type"]
        parameter = lambda key: netlist.parameter(name, key)

        def bit(port, index=None):
            bits = cell["connections"][port]
            return self.value(values, bits[position if index is None else index])

        def active(port, polarity_key, index=None):
            level = bit(port, 0 if index is None else index)
            if level is None:
                return None
            return level == parameter(polarity_key)

        def constant(key):
            return bit_values(cell["parameters"][key], len(cell["connections"]["Q"]))[position]

        hold = lambda: None
        data = lambda: bit("D")
        if cell_type in ("$dffe", "$adffe", "$aldffe", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sdffe", "$sdffce"):
            enabled = lambda: choose(active("EN", "EN_POLARITY"), data, hold)
        else:
            enabled = data
        if cell_type in ("$dff", "$dffe", "$ff", "$dlatch"):
            return enabled()
        if cell_type in ("$sdff", "$sdffe"):
            return choose(active("SRST", "SRST_POLARITY"), lambda: constant("SRST_VALUE"), enabled)
        if cell_type == "$sdffce":
            reset = lambda: choose(active("SRST", "SRST_POLARITY"), lambda: constant("SRST_VALUE"), data)
            return choose(active("EN", "EN_POLARITY"), reset, hold)
        if cell_type in ("$adff", "$adffe", "$adlatch"):
            return choose(active("ARST", "ARST_POLARITY"), lambda: constant("ARST_VALUE"), enabled)
        if cell_type in ("$aldff", "$aldffe"):
            return choose(active("ALOAD", "ALOAD_POLARITY"), lambda: bit("AD"), enabled)
        if cell_type in ("$dffsr", "$dffsre", "$dlatchsr", "$sr"):
            running = hold if cell_type == "$sr" else enabled
            set_bit = lambda: choose(active("SET", "SET_POLARITY", position), lambda: 1, running)
            return choose(active("CLR", "CLR_POLARITY", position), lambda: 0, set_bit)
        raise Undecided(f"register {name} of type {cell_type} is not modelled")

    # Memory words and bits whose next state is not constant
    def memory_state(self, name, values, bits):
        memory = self.memories[name]
        if memory.wide:
            raise Undecided(f"memory {name} has wide ports, which are not modelled")
        connections = memory.connections
        ports = []
        for write_port in range(memory.write_ports):
            enables = [self.value(values, bit) for bit in connections["WR_EN"][write_port * memory.width:(write_port + 1) * memory.width]]
            address = [self.value(values, bit) for bit in connections["WR_ADDR"][write_port * memory.abits:(write_port + 1) * memory.abits]]
            data = [self.value(values, bit) for bit in connections["WR_DATA"][write_port * memory.width:(write_port + 1) * memory.width]]
            ports.append((enables, address, data))
        loose = []
        for word in range(memory.size):
            target = from_int(word + memory.offset, memory.abits)
            for position in bits:
                written = False
                results = set()
                for enables, address, data in ports:
                    if enables[position] == 0:
                        continue
                    if any(a is not None and a != t for a, t in zip(address, target)):
                        continue
                    results.add(data[position])
                    if enables[position] == 1 and known(address):
                        written = True
                if not (written and len(results) == 1 and None not in results):
                    loose.append((word, position))
        return loose

    # Whether no write port can write the given bits of a memory: every
    # write enable of those bits is 0
    def memory_held(self, name, values, bits):
        memory = self.memories[name]
        connections = memory.connections
        for write_port in range(memory.write_ports):
            enables = connections["WR_EN"][write_port * memory.width:(write_port + 1) * memory.width]
            if any(self.value(values, enables[position]) != 0 for position in bits):
                return False
        return True

    def path(self, parent, bit):
        steps = []
        while parent.get(bit):
            steps.append(self.netlist.bit_name(bit))
            bit = parent[bit][0]
        steps.append(self.netlist.bit_name(bit))
        names = []
        for step in reversed(steps):
            if step.startswith("net ") or (names and names[-1] == step):
                continue
            names.append(step)
        return names


def ranges(positions):
    positions = sorted(set(positions))
    spans = []
    for position in positions:
        if spans and position == spans[-1][1] + 1:
            spans[-1][1] = position
        else:
            spans.append([position, position])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(spans))


def register_label(netlist, name, positions):
    cell = netlist.cells[name]
    scope = netlist.cell_scope[name]
    pieces = defaultdict(list)
    for position in positions:
        bit = cell["connections"]["Q"][position]
        label = None
        for net, index, width in netlist.names.get(bit, []):
            if net.startswith(scope + ".") if scope else "." not in net:
                label = (net, index, width)
                break
        if label is None:
            cleaned = name.replace("$flatten", "").replace("\\", "").replace("$driver$", "")
            label = (cleaned, position, len(cell["connections"]["Q"]))
        pieces[(label[0], label[2])].append(label[1])
    texts = []
    for (net, width), indices in sorted(pieces.items()):
        texts.append(net if width == 1 else f"{net}[{ranges(indices)}]")
    return " ".join(texts)


def memory_label(name, memory, loose):
    positions = defaultdict(list)
    for word, position in loose:
        positions[word + memory.offset].append(position)
    words = defaultdict(list)
    for word, bits in positions.items():
        words[tuple(sorted(bits))].append(word)
    cleaned = name.replace("$flatten", "").replace("\\", "")
    texts = []
    for bits, group in sorted(words.items(), key=lambda item: min(item[1])):
        spans = ranges(group).split(",")
        span = ",".join(":".join(reversed(piece.split(":"))) for piece in reversed(spans))
        texts.append(f"{cleaned}[{span}]" + (f"[{ranges(bits)}]" if memory.width > 1 else ""))
    return " ".join(texts)


# Memories that a reset may hold rather than reset, one a line: the memory's
# instance path, then the reason why holding its words is safe. '#' starts a
# comment. A line without a reason is refused.
def read_held(path):
    held = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the held list: {error}")
    for number_, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        parts = text.split(None, 1)
        if len(parts) != 2:
            fail(f"{path}:{number_}: a held memory needs its reason: {line.strip()}")
        held[parts[0]] = parts[1]
    return held


def unit_of(netlist, name):
    scope = netlist.cell_scope[name]
    return scope.split(".")[0] if scope else "(top)"


def first_stage_only(netlist, check, scope, bits):
    # Collect the registers of the instance that the input reaches
    stages = set()
    queue = deque(bits)
    seen = set(bits)
    while queue:
        bit = queue.popleft()
        for name, port, index in netlist.loads.get(bit, []):
            if netlist.cell_scope[name] != scope:
                continue
            kind = netlist.kind(name)
            if kind == "register":
                if port != "D":
                    return False
                stages.add(name)
            elif kind == "logic":
                for target in check.influenced(name, port, index):
                    if target not in seen:
                        seen.add(target)
                        queue.append(target)
            else:
                return False
    if not stages:
        return False

    # Check that each of them loads a further register of the instance
    for stage in stages:
        queue = deque(bit for bit in netlist.cells[stage]["connections"]["Q"] if not isinstance(bit, str))
        seen = set(queue)
        feeds = False
        while queue and not feeds:
            bit = queue.popleft()
            for name, port, index in netlist.loads.get(bit, []):
                if netlist.cell_scope[name] != scope:
                    continue
                if netlist.kind(name) == "register" and name != stage:
                    feeds = True
                elif netlist.kind(name) == "logic":
                    for target in check.influenced(name, port, index):
                        if target not in seen:
                            seen.add(target)
                            queue.append(target)
        if not feeds:
            return False
    return True


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: reach.py NETLIST_JSON TOP REPORT [HELD_LIST]")
    netlist_path, top, report_path = sys.argv[1:4]
    held_list = read_held(sys.argv[4]) if len(sys.argv) == 5 else {}
    held_used = set()
    report = open(report_path, "w")

    def say(line, detail=None):
        print(f"resets: {line}")
        report.write(line + "\n")
        for extra in detail or []:
            report.write(f"    {extra}\n")

    try:
        netlist = Netlist(netlist_path, top)
        check = Check(netlist)
    except (OSError, ValueError, KeyError, Undecided) as error:
        fail(f"cannot read the netlist: {error}")

    counts = defaultdict(int)
    for scope, kind in netlist.scopes.items():
        counts[kind] += 1
    registers = sum(1 for name in netlist.cells if netlist.kind(name) == "register")
    say(f"netlist of {top}: {len(netlist.cells)} cells, {registers} registers, {len(check.memories)} memories, "
        f"{counts[RESET_SYNC]} {RESET_SYNC} and {counts[SYNCHRONIZER]} {SYNCHRONIZER} instances")
    if check.loops:
        say(f"note: {len(check.loops)} logic cells on combinational loops are taken as unknown")

    # Find the output register of each reset synchronizer
    outputs = []
    for scope, kind in sorted(netlist.scopes.items()):
        if kind != RESET_SYNC:
            continue
        net = netlist.netnames.get(f"{scope}.{RESET_OUTPUT}")
        if net is None or len(net["bits"]) != 1 or isinstance(net["bits"][0], str):
            fail(f"{scope} has no single-bit {RESET_OUTPUT}")
        bit = net["bits"][0]
        source = netlist.driver.get(bit)
        if source is None or netlist.kind(source[0]) != "register":
            fail(f"{scope}.{RESET_OUTPUT} is not driven by a register")
        register = netlist.cells[source[0]]
        if register["type"] in ("$aldff", "$aldffe"):
            level = register["connections"]["AD"][source[2]]
        elif register["type"] in ("$adff", "$adffe"):
            level = str(bit_values(register["parameters"]["ARST_VALUE"], source[2] + 1)[source[2]])
        else:
            fail(f"the output register of {scope} ({register['type']}) has no asynchronous clear")
        if level not in ("0", "1"):
            fail(f"the asserted level of {scope}.{RESET_OUTPUT} is not a constant")
        clock = netlist.bit_name(register["connections"]["CLK"][0])
        outputs.append((scope, bit, int(level), clock))
    if not outputs:
        fail(f"no {RESET_SYNC} instance in {top}")

    # Find the synchronizer inputs that feed only a first stage
    synchronizer_inputs = {}
    for scope, kind in netlist.scopes.items():
        if kind != SYNCHRONIZER:
            continue
        net = netlist.netnames.get(f"{scope}.{SYNCHRONIZER_INPUT}")
        if net is None:
            continue
        bits = {bit for bit in net["bits"] if not isinstance(bit, str)}
        if first_stage_only(netlist, check, scope, bits):
            synchronizer_inputs[scope] = bits
        else:
            say(f"note: {scope} does not feed its input to a first stage only, so its input is judged as logic")

    # Walk each output and judge the registers that it reaches
    failed = False
    for scope, start, level, clock in outputs:
        values = dict(check.baseline)
        values[start] = level
        sinks, allowed, boxes, logic, undecided, parent = check.walk(start, synchronizer_inputs)
        check.evaluate([name for name in check.order if name in logic], values)
        if undecided:
            fail(f"{scope}.{RESET_OUTPUT} reaches cells that are not modelled: {', '.join(sorted(undecided)[:5])}")

        reset_bits = 0
        reset_registers = 0
        findings = defaultdict(list)
        held = {}
        for name, reached in sorted(sinks.items()):
            try:
                if name in check.memories:
                    memory = check.memories[name]
                    bits = set()
                    if any(port.startswith("RD_") for port, _, _ in reached):
                        raise Undecided("a clocked read port is not modelled")
                    for port, index, bit in reached:
                        if port in ("WR_DATA", "WR_EN"):
                            bits.add(index % memory.width)
                        else:
                            bits.update(range(memory.width))
                    loose = check.memory_state(name, values, sorted(bits))
                    total = memory.size * len(bits)
                    via = min(bit for _, _, bit in reached)
                    cleaned = name.replace("$flatten", "").replace("\\", "")
                    if loose and cleaned in held_list:
                        held_used.add(cleaned)
                        if check.memory_held(name, values, sorted(bits)):
                            held[cleaned] = held_list[cleaned]
                            continue
                        label = memory_label(name, memory, loose) + " (listed as held, but written under the reset)"
                        findings[unit_of(netlist, name)].append((label, len(loose), via))
                    elif loose:
                        label = memory_label(name, memory, loose)
                        findings[unit_of(netlist, name)].append((label, len(loose), via))
                    else:
                        reset_bits += total
                        reset_registers += 1
                    continue
                cell = netlist.cells[name]
                width = len(cell["connections"]["Q"])
                positions = set()
                for port, index, bit in reached:
                    if port in ("D", "AD", "SET", "CLR"):
                        positions.add(index)
                    else:
                        positions.update(range(width))
                loose = [position for position in sorted(positions) if check.next_state(name, values, position) is None]
            except (Undecided, KeyError, IndexError) as error:
                fail(f"cannot decide {name} under {scope}.{RESET_OUTPUT}: {error}")
            if loose:
                via = min(bit for _, _, bit in reached)
                findings[unit_of(netlist, name)].append((register_label(netlist, name, loose), len(loose), via))
            else:
                reset_bits += len(positions)
                reset_registers += 1

        # Report the output's reach
        clears = sorted(allowed["reset_sync clear"])
        inputs = sorted(allowed["synchronizer input"])
        summary = f"{scope}.{RESET_OUTPUT} on {clock}: resets {reset_registers} registers ({reset_bits} bits)"
        if clears:
            summary += f", clears {', '.join(clears)}"
        if inputs:
            summary += f", is taken in by {', '.join(inputs)}"
        say(summary)
        for name, reason in sorted(held.items()):
            say(f"  holds {name}, whose writes it stops and which it does not reset, as listed: {reason}")
        for name, ports in sorted(boxes.items()):
            cell_type = netlist.cells[name]["type"]
            cleaned = name.replace("$flatten", "").replace("\\", "")
            say(f"  note: reaches black box {cleaned} ({cell_type}) at {', '.join(sorted(ports))}")
        for unit, items in sorted(findings.items()):
            bits = sum(count for _, count, _ in items)
            say(f"  {unit}: {len(items)} registers ({bits} bits) in its fan-out are not reset by it")
            for label, count, via in items:
                say(f"    {label}", [f"via {' > '.join(check.path(parent, via))}"])
            print(f"resets:     first via {' > '.join(check.path(parent, items[0][2]))}")
            failed = True

    for name in sorted(set(held_list) - held_used):
        say(f"the held list names {name}, which no reset output reaches as a memory that it does not reset")
        failed = True

    report.close()
    print(f"resets: full report in {report_path}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
