#!/usr/bin/env python3
# Spare report test cases

import argparse
import os

GENERATOR = "tests/spare_report/make_case.py"
SUFFIX = "_ASAP7_75t_R"

# Signal pins of the cells that the cases use, as inputs and outputs
PINS = {
    "INVx1": (("A",), ("Y",)),
    "INVx4": (("A",), ("Y",)),
    "BUFx4": (("A",), ("Y",)),
    "NAND2x1": (("A", "B"), ("Y",)),
    "NOR2x1": (("A", "B"), ("Y",)),
    "AND2x2": (("A", "B"), ("Y",)),
    "OR2x2": (("A", "B"), ("Y",)),
    "XOR2x1": (("A", "B"), ("Y",)),
    "AOI21x1": (("A1", "A2", "B"), ("Y",)),
    "OAI21x1": (("A1", "A2", "B"), ("Y",)),
    "AO22x1": (("A1", "A2", "B1", "B2"), ("Y",)),
    "AND4x1": (("A", "B", "C", "D"), ("Y",)),
    "NOR3x1": (("A", "B", "C"), ("Y",)),
    "SDFHx1": (("CLK", "D", "SE", "SI"), ("QN",)),
    "ICGx1": (("CLK", "ENA", "SE"), ("GCLK",)),
    "TIEHIx1": ((), ("H",)),
    "TIELOx1": ((), ("L",)),
}
CLOCKED = {"SDFHx1", "ICGx1"}

BASE_KINDS = ["INVx1", "INVx4", "BUFx4", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "AOI21x1", "OAI21x1",
              "AO22x1", "XOR2x1"]
WEIGHTED_EXTRA = ["AND2x2"] * 14 + ["NAND2x1"] * 2 + ["AO22x1"] + ["AND4x1"] * 2 + ["NOR3x1"]


class Design:
    def __init__(self, block, width, height):
        self.block = block
        self.die = [0.0, 0.0, width, height]
        self.cells = {}
        self.ports = set()
        self.next_net = 0

    def net(self):
        self.next_net += 1
        return f"n{self.next_net}"

    def add(self, name, kind, x, y, dont_touch=False, **pins):
        self.cells[name] = {"kind": kind, "x": x, "y": y, "dont_touch": dont_touch, "pins": pins}
        return name

    def output(self, name):
        cell = self.cells[name]
        return cell["pins"][PINS[cell["kind"]][1][0]]

    # Add a gate whose inputs come from the given nets and whose output gets a net of its own
    def logic(self, name, kind, x, y, sources):
        inputs, outputs = PINS[kind]
        pins = {pin: sources[index % len(sources)] for index, pin in enumerate(inputs)}
        pins[outputs[0]] = self.net()
        return self.add(name, kind, x, y, **pins)

    def flop(self, name, x, y, clock, source):
        return self.add(name, "SDFHx1", x, y, CLK=clock, D=source, SE=source, SI=source, QN=self.net())

    # Add a spare group: ties, gates tied high and flip-flops tied low, in
    # rows 0.27 um apart from the given corner
    def group(self, index, x, y, kinds, clocks):
        high, low = f"spare_{index}_hi", f"spare_{index}_lo"
        self.add(f"spare_{index}_tiehi", "TIEHIx1", x, y, True, H=high)
        self.add(f"spare_{index}_tielo", "TIELOx1", x + 0.5, y, True, L=low)
        counts = {}
        for number, kind in enumerate(kinds):
            function = kind.split("x")[0].lower()
            if function in ("inv", "buf"):
                function += kind.split("x")[1]
            counts[function] = counts.get(function, -1) + 1
            inputs, _ = PINS[kind]
            self.add(f"spare_{index}_{function}_{counts[function]}", kind, x + 1.0 + (number % 8) * 1.0,
                     y + (number // 8) * 0.27, True, **{pin: high for pin in inputs})
        for number, clock in enumerate(clocks):
            self.add(f"spare_{index}_flop_{number}", "SDFHx1", x + 2.0 * number, y - 0.27,
                     CLK=clock, D=low, SE=low, SI=low)

    def connect(self, name, pin, net):
        self.cells[name]["pins"][pin] = net

    def remove(self, name):
        del self.cells[name]

    # Follow a clock net back through buffers and clock gates to its port
    def trace(self, net, drivers):
        gated = 0
        while True:
            if net in self.ports:
                return net, gated
            if net not in drivers:
                return "", gated
            cell = self.cells[drivers[net]]
            if cell["kind"].startswith("ICG"):
                gated = 1
                net = cell["pins"]["CLK"]
            elif cell["kind"].startswith(("BUF", "INV")):
                net = cell["pins"]["A"]
            else:
                return "", gated

    # Write the case in the router dump's layout
    def write(self, path):
        drivers = {}
        loads = {}
        for name, cell in self.cells.items():
            inputs, outputs = PINS[cell["kind"]]
            for pin, net in cell["pins"].items():
                if pin in outputs:
                    drivers[net] = name
                else:
                    loads[net] = loads.get(net, 0) + 1

        def fields(net):
            if net is None:
                return "null,null,null,0"
            if net in self.ports:
                driver, master = f'"port:{net}"', '"port"'
            elif net in drivers:
                driver, master = f'"{drivers[net]}"', f'"{self.cells[drivers[net]]["kind"]}{SUFFIX}"'
            else:
                driver, master = "null", "null"
            return f'"{net}",{driver},{master},{loads.get(net, 0)}'

        cells, flops, spares = [], [], []
        for name, cell in self.cells.items():
            kind = cell["kind"]
            flags = ("t" if cell["dont_touch"] else "") + ("s" if kind in CLOCKED else "")
            cells.append(f'["{quote(name)}","{kind}{SUFFIX}",{cell["x"]:.4f},{cell["y"]:.4f},"{flags}"]')
            if kind in CLOCKED:
                port, gated = self.trace(cell["pins"].get("CLK"), drivers)
                flops.append(f'["{quote(name)}","{port}",{gated}]')
            if name.startswith("spare_"):
                inputs, outputs = PINS[kind]
                pins = [f'["{pin}","in",{fields(cell["pins"].get(pin))}]' for pin in inputs]
                pins += [f'["{pin}","out",{fields(cell["pins"].get(pin))}]' for pin in outputs]
                spares.append(f'"{name}":[{",".join(pins)}]')
        die = ",".join(f"{value:.4f}" for value in self.die)
        core = ",".join(f"{value:.4f}" for value in [1.08, 1.08, self.die[2] - 1.08, self.die[3] - 1.08])
        with open(path, "w") as handle:
            handle.write(f'{{"written_by":"{GENERATOR}",\n')
            handle.write(f'"format":"spare_dump 1","block":"{self.block}","dbu":1000,\n')
            handle.write(f'"die":[{die}],"core":[{core}],"skipped_blocks":2,\n')
            handle.write('"physical":{"TAPCELL_ASAP7_75t_R":40},\n')
            handle.write('"cells":[\n' + ",\n".join(cells) + "],\n")
            handle.write('"flops":[\n' + ",\n".join(flops) + "],\n")
            handle.write('"spares":{\n' + ",\n".join(spares) + "}}\n")


def quote(name):
    return name.replace("\\", "\\\\")


def write_list(path, names):
    with open(path, "w") as handle:
        handle.write(f"# written by {GENERATOR}\n")
        for name in names:
            handle.write(f"{name}\n")


# Surround a group with a few gates and flip-flops on the given clocks
def neighbours(design, tag, x, y, clocks, source):
    nets = [source]
    for number, (dx, dy, kind) in enumerate([(-6, 4, "NAND2x1"), (9, -5, "INVx1"), (12, 6, "AO22x1"),
                                             (-4, -8, "NOR2x1")]):
        name = design.logic(f"_{tag}{number}_", kind, x + dx, y + dy, nets[-2:])
        nets.append(design.output(name))
    for number, clock in enumerate(clocks):
        name = design.flop(f"u_{tag}.state\\[{number}\\]$_DFF_P_", x + 3 + 4 * number, y + 7, clock, nets[-1])
        nets.append(design.output(name))
    return nets[-1]


# Engine: three groups over a die of 80 x 50 um, half of its registers
# behind a clock gate
ENGINE_GROUPS = [(0, 12.0, 14.0, "clk_core"), (1, 38.0, 36.0, "clk_core_buf"), (2, 64.0, 14.0, "clk_core")]


def engine():
    design = Design("fft_engine", 80.0, 50.0)
    design.ports |= {"clk_core", "in_data"}
    design.add("clkbuf_0", "BUFx4", 40.0, 25.0, A="clk_core", Y="clk_core_buf")
    enable = design.output(design.logic("_gate_enable_", "NAND2x1", 41.0, 27.0, ["in_data"]))
    design.add("u_gate.icg", "ICGx1", 42.0, 26.0, CLK="clk_core_buf", ENA=enable, SE=enable, GCLK="gclk")
    source = "in_data"
    for index, x, y, clock in ENGINE_GROUPS:
        design.group(index, x, y, BASE_KINDS, [clock, clock])
        source = neighbours(design, f"e{index}", x, y, ["clk_core_buf", "gclk"], source)
    return design


# Top: eight groups over a die of 240 x 160 um. Groups 2 to 5 are weighted
# and lie around the drop counters, groups 0 and 1 hold a flip-flop of each
# clock for the grid interface.
TOP_GROUPS = [(0, 20.0, 20.0, False, ["clk_core", "clk_grid"]), (1, 20.0, 130.0, False, ["clk_core", "clk_grid"]),
              (2, 116.0, 86.0, True, ["clk_core", "clk_core"]), (3, 116.0, 64.0, True, ["clk_core", "clk_core"]),
              (4, 92.0, 76.0, True, ["clk_core", "clk_core"]), (5, 140.0, 76.0, True, ["clk_core", "clk_core"]),
              (6, 210.0, 20.0, False, ["clk_core", "clk_core"]), (7, 210.0, 130.0, False, ["clk_core", "clk_core"])]


def top(weighted=True):
    design = Design("masvingo_fft", 240.0, 160.0)
    design.ports |= {"clk_core", "clk_grid", "grid_in"}
    source = "grid_in"
    for index, x, y, heavy, clocks in TOP_GROUPS:
        design.group(index, x, y, BASE_KINDS + (WEIGHTED_EXTRA if heavy and weighted else []), clocks)
        source = neighbours(design, f"t{index}", x, y, clocks, source)
    for column, counter in enumerate(["dup", "range", "bad", "status"]):
        for bit in range(16):
            design.flop(f"u_cfg.drop_{counter}\\[{bit}\\]$_SDFFE_PP0P_", 114.0 + 4.0 * column, 76.0 + 0.54 * bit,
                        "clk_core", source)
    return design


# Connect a spare gate into the logic around it, as a metal-only change does
def use_gate(design, name, sources, load):
    cell = design.cells[name]
    cell["dont_touch"] = False
    inputs, outputs = PINS[cell["kind"]]
    for index, pin in enumerate(inputs):
        design.connect(name, pin, sources[index % len(sources)])
    net = design.net()
    design.connect(name, outputs[0], net)
    design.connect(load, "A", net)


def cases(folder):
    def path(name):
        return os.path.join(folder, name)

    written = []

    def save(design, name):
        design.write(path(name))
        written.append(name)

    save(engine(), "engine_good.json")
    save(top(), "top_good.json")

    # A metal-only change that takes a gate and a flip-flop of group 6
    design = top()
    use_gate(design, "spare_6_nand2_0", [design.output("_t60_"), design.output("_t61_")], "_t63_")
    design.connect("spare_6_flop_1", "D", design.output("_t62_"))
    design.connect("spare_6_flop_1", "QN", "eco_flop_q")
    design.connect("_t73_", "A", "eco_flop_q")
    save(design, "top_used.json")
    write_list(path("top_used.used"), ["spare_6_nand2_0", "spare_6_flop_1"])
    written.append("top_used.used")

    # Broken kinds, ties, clocks and protection
    design = engine()
    design.remove("spare_1_xor2_0")
    save(design, "engine_missing_kind.json")

    design = engine()
    design.connect("spare_2_and2_0", "B", design.output("_e20_"))
    save(design, "engine_untied.json")

    design = engine()
    design.connect("spare_0_flop_1", "SE", "spare_0_hi")
    save(design, "engine_flop_high.json")

    design = engine()
    design.connect("spare_2_flop_0", "CLK", "gclk")
    save(design, "engine_flop_gated.json")

    design = engine()
    design.cells["spare_1_nor2_0"]["dont_touch"] = False
    save(design, "engine_unprotected_gate.json")

    design = engine()
    design.cells["spare_2_tielo"]["dont_touch"] = False
    save(design, "engine_unprotected_tie.json")

    design = engine()
    design.cells["spare_0_flop_0"]["dont_touch"] = True
    save(design, "engine_protected_flop.json")

    # Cells out of reach
    design = engine()
    design.logic("_far_", "INVx1", 78.0, 48.0, ["in_data"])
    save(design, "engine_logic_far.json")

    design = top()
    design.flop("u_grid_if.far\\[0\\]$_DFF_P_", 214.0, 26.0, "clk_grid", "grid_in")
    save(design, "top_flop_far.json")

    # Capacity
    save(top(weighted=False), "top_capacity_short.json")

    design = top()
    design.remove("u_cfg.drop_status\\[15\\]$_SDFFE_PP0P_")
    save(design, "top_counters_missing.json")

    # Used spares
    design = engine()
    use_gate(design, "spare_1_nand2_0", [design.output("_e10_")], "_e11_")
    save(design, "engine_unlisted.json")
    write_list(path("engine_unlisted.used"), ["spare_1_nand2_0"])
    written.append("engine_unlisted.used")

    write_list(path("engine_used_idle.used"), ["spare_1_or2_0"])
    written.append("engine_used_idle.used")

    design = engine()
    use_gate(design, "spare_1_nand2_0", [design.output("_e10_"), "floating"], "_e11_")
    save(design, "engine_used_undriven.json")

    design = engine()
    design.connect("spare_0_flop_0", "D", design.output("_e01_"))
    design.connect("spare_0_flop_0", "CLK", design.output("_e02_"))
    design.connect("spare_0_flop_0", "QN", "eco_flop_q")
    design.connect("_e03_", "A", "eco_flop_q")
    save(design, "engine_used_unclocked.json")
    write_list(path("engine_used_unclocked.used"), ["spare_0_flop_0"])
    written.append("engine_used_unclocked.used")

    write_list(path("engine_used_unknown.used"), ["u_missing_cell"])
    written.append("engine_used_unknown.used")

    # A name outside the naming rule
    design = engine()
    design.add("spare_x_inv", "INVx1", 20.0, 20.0, True, A="spare_0_hi")
    save(design, "engine_bad_name.json")
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the spare report's test cases")
    parser.add_argument("folder", nargs="?", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                 "..", "cases", "spare_report"))
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    for name in cases(arguments.folder):
        print(f"make_case: wrote {os.path.join(arguments.folder, name)}")


if __name__ == "__main__":
    main()
