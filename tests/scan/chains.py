#!/usr/bin/env python3
"""Scan chain tracing"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|`[^\n]*", re.S)
CONSTANT = "<constant>"
UNCONNECTED = "<unconnected>"
MAX_TRACE = 256


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def tokens_of(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            body = token[1:]
            token = body if SIMPLE_NAME.match(body) else token
        yield token


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def bit_names(module, name):
    """Bits of a declared name, most significant first"""
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def parse_expression(module, tokens):
    """Bit nets of a connection, most significant first"""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token or token.isdigit():
            match = re.match(r"(\d*)'", token)
            width = int(match.group(1)) if match and match.group(1) else 1
            bits.extend([CONSTANT] * width)
            position += 1
            continue
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            if tokens[position + 2].isdigit():
                bits.append(f"{token}[{tokens[position + 2]}]")
                position += 4
                continue
        if position + 5 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == ":":
            msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            bits.extend(f"{token}[{index}]" for index in range(msb, lsb + step, step))
            position += 6
            continue
        bits.extend(bit_names(module, token))
        position += 1
    return bits


def parse_connections(tokens):
    """Named pin connections of an instance, as token lists"""
    pins = {}
    depth = 0
    position = 0
    while position < len(tokens):
        if tokens[position] == "." and depth == 0:
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise NetlistError(f"unparsed connection of pin {pin}")
            depth = 1
            start = position + 3
            position = start
            while depth:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                position += 1
            pins[pin] = tokens[start:position - 1]
        else:
            position += 1
    return pins


def parse_netlist(paths, modules):
    for path in paths:
        module = None
        for statement in statements(tokens_of(Path(path).read_text())):
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
                module.ports = [token for token in statement[2:] if token not in ("(", ")", ",")]
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                names = statement[1:]
                bounds = None
                if names and names[0] == "[":
                    bounds = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if bounds:
                        module.ranges[name] = bounds
                    if head != "wire":
                        module.directions[name] = head
            elif head == "assign":
                equals = statement.index("=")
                left = parse_expression(module, statement[1:equals])
                right = parse_expression(module, statement[equals + 1:])
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths: {' '.join(statement)}")
                module.aliases.update(zip(left, right))
            else:
                if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
                    raise NetlistError(f"{module.name}: unparsed statement: {' '.join(statement[:8])}")
                instance = Instance(head, statement[1], parse_connections(statement[3:-1]))
                module.instances[instance.name] = instance
    return modules


def cell_directions(model_paths):
    """Output pins of every cell model"""
    outputs = {}
    for path in model_paths:
        module = None
        for statement in statements(tokens_of(Path(path).read_text())):
            if statement[0] in ("module", "primitive"):
                module = statement[1]
                outputs.setdefault(module, set())
                # ANSI headers declare directions inside the port list
                direction = None
                for token in statement[2:]:
                    if token in ("input", "output", "inout"):
                        direction = token
                    elif direction == "output" and SIMPLE_NAME.match(token) and token not in ("logic", "wire", "reg"):
                        outputs[module].add(token)
            elif statement[0] in ("endmodule", "endprimitive"):
                module = None
            elif module and statement[0] == "output":
                outputs[module].update(token for token in statement[1:] if SIMPLE_NAME.match(token)
                                       and token not in ("reg", "wire", "logic"))

    # The kit models RVT cells alone, and the other flavours share their pins
    for name in list(outputs):
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                outputs.setdefault(name[:-1] + flavour, outputs[name])
    return outputs


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.pin_nets = {}
        for module in modules.values():
            self._index(module)

    def _index(self, module):
        drivers = {}
        pin_nets = {}
        for name in module.ports:
            if module.directions.get(name) == "input":
                for bit in bit_names(module, name):
                    drivers[bit] = ("port", bit)
        for instance in module.instances.values():
            child = self.modules.get(instance.master)
            nets = {}
            for pin, tokens in instance.connections.items():
                bits = parse_expression(module, tokens)
                if child is not None:
                    if not bits:
                        continue
                    names = bit_names(child, pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for {len(names)}")
                    pairs = zip(names, bits)
                    output = child.directions.get(pin) == "output"
                else:
                    names = [pin] if len(bits) < 2 else [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                    pairs = zip(names, bits or [UNCONNECTED])
                    if instance.master not in self.outputs:
                        raise NetlistError(f"no cell model for {instance.master} ({instance.name})")
                    output = pin in self.outputs[instance.master]
                for pin_bit, net in pairs:
                    nets[pin_bit] = net
                    if output and net not in (CONSTANT, UNCONNECTED):
                        if net in drivers:
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        drivers[net] = (instance.name, pin_bit)
            pin_nets[instance.name] = nets
        self.drivers[module.name] = drivers
        self.pin_nets[module.name] = pin_nets

    def net(self, module, instance, pin):
        return self.pin_nets[module][instance].get(pin, UNCONNECTED)

    def trace_back(self, module, net):
        """Source of a scan link, through buffers and inverters, and the
        inverters passed"""
        inversions = 0
        for _ in range(MAX_TRACE):
            if net in (CONSTANT, UNCONNECTED):
                return (net,), inversions
            if net in self.modules[module].aliases:
                net = self.modules[module].aliases[net]
                continue
            driver = self.drivers[module].get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return ("port", driver[1]), inversions
            name, pin = driver
            master = self.modules[module].instances[name].master
            if master.startswith("SDF") and pin == "QN":
                return ("flop", name), inversions
            if master in self.modules:
                return ("partition", name, pin), inversions
            if re.match(r"(BUF|HB)", master):
                net = self.net(module, name, "A")
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                net = self.net(module, name, "A")
            else:
                return ("cell", name, master), inversions
        return ("loop", net), inversions

    def clock_port(self, module, net):
        """Port behind a clock net, through buffers and clock gates, with
        the count of inverters passed"""
        inversions = 0
        for _ in range(MAX_TRACE):
            if net in self.modules[module].aliases:
                net = self.modules[module].aliases[net]
                continue
            driver = self.drivers[module].get(net)
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                return driver[1], inversions
            name, _ = driver
            master = self.modules[module].instances[name].master
            if master.startswith("ICG"):
                net = self.net(module, name, "CLK")
            elif re.match(r"(BUF|HB)", master):
                net = self.net(module, name, "A")
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                net = self.net(module, name, "A")
            else:
                return None, inversions
        return None, inversions


def netlist_name(database_name):
    """Instance name as the netlist writes it"""
    name = database_name.replace("\\", "")
    return name if SIMPLE_NAME.match(name) else "\\" + name


def read_chain_list(path):
    """Chains in shift order: scan_in, scan_out, flop count, partition, elements"""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# chain scan_in scan_out flops partition"):
        raise NetlistError(f"{path}: the header line is not the one expected")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain" and len(fields) == 5:
            chains.append({"in": fields[1], "out": fields[2], "count": int(fields[3]),
                           "partition": None if fields[4] == "-" else fields[4], "elements": []})
        elif not chains:
            raise NetlistError(f"{path}:{number}: a line before the first chain")
        elif len(fields) == 1:
            chains[-1]["elements"].append(("flop", netlist_name(fields[0])))
        elif len(fields) == 4 and fields[2] == "to":
            match_in = re.fullmatch(r"scan_in\[(\d+)\]", fields[1])
            match_out = re.fullmatch(r"scan_out\[(\d+)\]", fields[3])
            if not match_in or not match_out or match_in.group(1) != match_out.group(1):
                raise NetlistError(f"{path}:{number}: unparsed partition line")
            chains[-1]["elements"].append(("partition", fields[0], int(match_in.group(1))))
        else:
            raise NetlistError(f"{path}:{number}: unparsed line")
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        if flops != chain["count"]:
            raise NetlistError(f"{path}: chain {chain['in']} lists {flops} flops, its header says {chain['count']}")
    return chains


def clock_name(port, inversions):
    if port is None:
        return None
    return port if inversions % 2 == 0 else f"inverted {port}"


def chain_index(port):
    match = re.fullmatch(r"scan_in\[(\d+)\]", port)
    if not match:
        raise NetlistError(f"unexpected scan input {port}")
    return int(match.group(1))


def check_chain(design, module, chain, block_results):
    """Walk one chain in shift order, tracing each element's scan input
    back to the element before it"""
    problems = []
    length = 0
    inversions = 0
    inverters = 0
    clocks = set()
    previous = ("port", chain["in"])
    instances = design.modules[module].instances

    for element in chain["elements"] + [("out", chain["out"])]:
        if element[0] == "flop":
            name = element[1]
            instance = instances.get(name)
            if instance is None:
                problems.append(f"flop {name} is not in the netlist")
                previous = ("missing", name)
                continue
            if not instance.master.startswith("SDFH"):
                problems.append(f"{name} is a {instance.master}, not a rising-edge scan flop")
            input_net = design.net(module, name, "SI")
            clocks.add(clock_name(*design.clock_port(module, design.net(module, name, "CLK"))))
            length += 1
            inversions += 1
            expected = ("flop", name)
        elif element[0] == "partition":
            _, name, index = element
            if name not in instances:
                problems.append(f"partition {name} is not in the netlist")
                previous = ("missing", name)
                continue
            input_net = design.net(module, name, f"scan_in[{index}]")
            block = block_results.get(index)
            if block is None:
                raise NetlistError(f"the partition's chain list has no chain {index}")
            if block["problems"]:
                problems.append(f"chain {index} inside {name} is broken")
            block_clock = design.net(module, name, block["clock"])
            clocks.add(clock_name(*design.clock_port(module, block_clock)))
            length += block["length"]
            inversions += block["inversions"]
            inverters += block["inverters"]
            expected = ("partition", name, f"scan_out[{index}]")
        else:
            input_net = element[1]
            expected = None

        source, link_inversions = design.trace_back(module, input_net)
        inversions += link_inversions
        inverters += link_inversions
        if source != previous:
            where = expected[1] if expected else element[1]
            problems.append(f"the scan input of {where} comes from {' '.join(source)}, "
                            f"expected {' '.join(previous)}")
        previous = expected

    if None in clocks:
        problems.append("a flop's clock does not trace to a port")
    if len(clocks) != 1:
        problems.append(f"the chain mixes clocks: {', '.join(sorted(str(clock) for clock in clocks))}")
    return {"index": chain_index(chain["in"]), "length": length, "inversions": inversions, "inverters": inverters,
            "clock": sorted(str(clock) for clock in clocks)[0] if clocks else "none",
            "problems": problems}


def free_spares(design, module):
    """Spare flip-flops that stay outside the chains: a spare_ name, an
    output that nothing reads, and D, SI and SE driven by a tie-low cell"""
    definition = design.modules[module]
    read = set()
    for instance in definition.instances.values():
        outputs = design.outputs.get(instance.master, ())
        for pin_bit, net in design.pin_nets[module][instance.name].items():
            if pin_bit not in outputs:
                read.add(net)
    for name in definition.ports:
        if definition.directions.get(name) == "output":
            read.update(bit_names(definition, name))
    read.update(definition.aliases.values())
    free = set()
    for name, instance in definition.instances.items():
        if not (name.startswith("spare_") and instance.master.startswith("SDF")):
            continue
        output = design.net(module, name, "QN")
        if output not in (UNCONNECTED, CONSTANT) and output in read:
            continue
        ties = [design.drivers[module].get(design.net(module, name, pin)) for pin in ("D", "SI", "SE")]
        if all(tie is not None and tie[0] != "port"
               and definition.instances[tie[0]].master.startswith("TIELO") for tie in ties):
            free.add(name)
    return free


def stray_flops(design, module, chains):
    listed = {element[1] for chain in chains for element in chain["elements"] if element[0] == "flop"}
    scan_flops = {name for name, instance in design.modules[module].instances.items()
                  if instance.master.startswith("SDF")}
    return sorted(scan_flops - listed - free_spares(design, module))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--block", help="partition module whose chains the top's chains pass through")
    parser.add_argument("--block-chains", help="the partition's chain list")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--plusargs", required=True, help="file to write the bench's chain settings to")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse_netlist(arguments.netlists, {})
    design = Design(modules, cell_directions(arguments.models))
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")

    failures = 0
    block_results = {}
    if arguments.block:
        if arguments.block not in modules or not arguments.block_chains:
            raise NetlistError(f"the partition {arguments.block} or its chain list is missing")
        for chain in read_chain_list(arguments.block_chains):
            result = check_chain(design, arguments.block, chain, {})
            for problem in result["problems"]:
                print(f"chains: {arguments.block} chain {result['index']}: {problem}")
            failures += len(result["problems"]) > 0
            block_results[result["index"]] = result

    chains = read_chain_list(arguments.chains)
    settings = [f"+chains={len(chains)}"]
    for chain in chains:
        result = check_chain(design, arguments.top, chain, block_results)
        index = result["index"]
        parity = "inverted" if result["inversions"] % 2 else "not inverted"
        broken = len(result["problems"])
        status = "links traced" if not broken else f"{broken} broken link{'s' if broken > 1 else ''}"
        print(f"chains: {arguments.top} chain {index}: {result['length']} flops on {result['clock']} and "
              f"{result['inverters']} inverters, so scan_out is {parity}, {status}")
        for problem in result["problems"][:10]:
            print(f"chains: {arguments.top} chain {index}: {problem}")
        failures += len(result["problems"]) > 0
        settings += [f"+length{index}={result['length']}", f"+invert{index}={result['inversions'] % 2}",
                     f"+clock{index}={result['clock']}"]

    # Catch scan flops that no chain lists
    levels = [(arguments.top, chains)]
    if arguments.block:
        levels.append((arguments.block, read_chain_list(arguments.block_chains)))
    for module, module_chains in levels:
        spares = free_spares(design, module)
        if spares:
            print(f"chains: {module}: {len(spares)} free spare flip-flops outside the chains, "
                  f"with D, SI and SE tied low and the output open")
        strays = stray_flops(design, module, module_chains)
        for name in strays[:10]:
            print(f"chains: {module}: scan flop {name} is on no chain")
        if strays:
            print(f"chains: {module}: {len(strays)} scan flops are on no chain")
            failures += 1

    Path(arguments.plusargs).write_text("\n".join(settings) + "\n")
    print(f"chains: {arguments.top}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"chains: {error}")
        print("chains: FAIL")
        sys.exit(2)
