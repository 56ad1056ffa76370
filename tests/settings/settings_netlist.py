"""Netlist copies for the settings exchange bench"""

import os
import random
import re
import sys

CLOCK_TO_Q_NS = 0.1
RESET_DELAY_STEPS = 50
SETTINGS_DELAY_STEPS = 30

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^[ \t]*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M | re.S)
PORT = re.compile(r"^[ \t]*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
MODEL = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", re.M | re.S)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\b\s*(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
SIMPLE_NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)$")

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}

# registers of ahb_regs that the transfer registers load
SETTINGS_REGISTER = re.compile(r"^u_ahb_regs\.(control_enable|channel_enable|latency|window_offset|window_width|chip_id)"
                               r"(\[\d+\])?$")


def fail(message):
    sys.exit(f"settings netlist: {message}")


def plain(name):
    """Net or instance name without Verilog's escape and the database's bracket escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def spelled(text):
    return text + " " if text.startswith("\\") else text


def read_models(paths):
    """Pin directions of every cell model."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODEL.finditer(text):
            pins = {}
            for direction, names in MODEL_PORT.findall(match.group(2)):
                for name in names.replace("\n", " ").split(","):
                    if name.strip():
                        pins[name.strip()] = direction
            models[match.group(1)] = pins
    if not models:
        fail("no cell models read")
    return models


class Netlist:
    def __init__(self, path, models):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        if len(re.findall(r"^\s*module\s", self.text, flags=re.M)) != 1:
            fail(f"{path} is not a single flat module")
        self.models = models

        # read the cells
        self.cells = []
        for match in INSTANCE.finditer(self.text):
            kind, name, body = match.group(1), match.group(2), match.group(3)
            if kind == "module":
                continue
            if kind not in models:
                fail(f"{path}: cell {name.strip()} of type {kind} has no model")
            pins = {pin: connection.strip() for pin, connection in PIN.findall(body)}
            if PIN.sub("", body).replace(",", "").strip():
                fail(f"{path}: connections of cell {name.strip()} not read: {' '.join(body.split())[:80]}")
            self.cells.append({"type": kind, "name": name.strip(), "pins": pins, "span": match.span(),
                               "index": len(self.cells)})
        if not self.cells:
            fail(f"{path}: no cells read")

        # check that every statement was read
        rest = re.sub(r"/\*.*?\*/|//[^\n]*", " ", self.text, flags=re.S)
        rest = ASSIGN.sub(" ", INSTANCE.sub(" ", rest))
        rest = re.sub(r"^\s*(input|output|inout|wire|reg)\b[^;]*;", " ", rest, flags=re.M).replace("endmodule", " ")
        if rest.strip():
            fail(f"{path}: statement not read: {' '.join(rest.split())[:80]}")
        self.ports = {}
        for direction, names in PORT.findall(self.text):
            for name in names.replace("\n", " ").split(","):
                if name.strip():
                    self.ports[name.strip()] = direction

        # drivers and loads of single nets; nets inside concatenations only noted
        self.driver = {}
        self.loads = {}
        self.spelling = {}
        self.bundled = set()
        for index, cell in enumerate(self.cells):
            directions = models[cell["type"]]
            for pin, connection in cell["pins"].items():
                if not connection:
                    continue
                if pin not in directions:
                    fail(f"{path}: cell {cell['name']} has pin {pin}, which {cell['type']} lacks")
                if not SIMPLE_NET.match(connection):
                    self.bundled.update(plain(item) for item in connection.strip("{}").split(","))
                    continue
                net = plain(connection)
                self.spelling.setdefault(net, connection)
                if directions[pin] == "output":
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.aliases = {}
        for left, right in ASSIGN.findall(self.text):
            if SIMPLE_NET.match(left) and SIMPLE_NET.match(right):
                self.aliases[plain(left)] = plain(right)
                self.spelling.setdefault(plain(right), right)
            else:
                self.bundled.update(plain(item) for item in re.split(r"[{},]", left + "," + right) if item.strip())

        # flops by register name, the part of the instance name before the first $
        self.flops = {}
        for index, cell in enumerate(self.cells):
            if self.sequential(cell) and "Q" in cell["pins"]:
                register = plain(cell["name"]).split("$")[0]
                self.flops.setdefault(register, []).append(index)

    def sequential(self, cell):
        pins = self.models[cell["type"]]
        return not cell["type"].startswith("sg13g2_") or any(pin in pins for pin in CLOCK_PINS)

    def flop(self, names):
        for name in names:
            found = self.flops.get(name, [])
            if len(found) > 1:
                fail(f"{self.path}: {len(found)} flops named {name}")
            if found:
                return self.cells[found[0]]
        fail(f"{self.path}: no flop named {' or '.join(names)}")

    def net(self, cell, pin):
        connection = cell["pins"].get(pin, "")
        if not connection or not SIMPLE_NET.match(connection):
            fail(f"{self.path}: pin {pin} of {cell['name']} is not joined to one net")
        return plain(connection)

    def q(self, names):
        return self.net(self.flop(names), "Q")


def register_names(domain):
    """Names under which synthesis may keep each watched register, the block's own name first."""
    return {
        "request": [f"u_ahb_regs.{domain}_request", f"{domain}_request"],
        "acknowledge_seen": [f"u_ahb_regs.u_{domain}_acknowledge_sync.stage2",
                             f"u_ahb_regs.u_{domain}_acknowledge_sync.q", f"u_ahb_regs.{domain}_acknowledge_seen"],
        "foreign_running": [f"u_reset_{domain}_to_register.u_foreign.stage2",
                            f"u_reset_{domain}_to_register.u_foreign.q", f"u_reset_{domain}_to_register.foreign_running"],
        "acknowledge": [f"u_settings_{domain}.acknowledge", f"{domain}_acknowledge"],
        "request_seen": [f"u_settings_{domain}.u_request_sync.stage2", f"u_settings_{domain}.u_request_sync.q",
                         f"u_settings_{domain}.request_seen"],
    }


def transfer_names(domain, bit):
    return [f"u_ahb_regs.{domain}_transfer[{bit}]", f"{domain}_transfer[{bit}]"]


def settings_names(domain, bit):
    names = [f"u_settings_{domain}.settings[{bit}]", f"{domain}_settings[{bit}]"]
    if domain == "hit":
        names.append("block_enable" if bit == 32 else f"channel_enable[{bit}]")
    else:
        fields = [("window_width", 0), ("window_offset", 10), ("latency", 18), ("chip_id", 29)]
        field, low = [(field, low) for field, low in fields if bit >= low][-1]
        names.append(f"{field}[{bit - low}]")
    return names


RELEASE_NAMES = ["u_reset_register.u_release.stage2", "u_reset_register.u_release.q", "u_reset_register.released"]


def transfer_width(netlist, domain):
    pattern = re.compile(rf"^(?:u_ahb_regs\.)?{domain}_transfer\[(\d+)\]$")
    bits = [int(match.group(1)) for match in map(pattern.match, netlist.flops) if match]
    if not bits:
        fail(f"{netlist.path}: no {domain}_transfer flops")
    return max(bits) + 1


class Copy:
    """The netlist's text with rewired pins, extra declarations and extra statements."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.pins = {}
        self.declarations = []
        self.statements = []

    def rewire(self, index, pin, name):
        self.pins.setdefault(index, {})[pin] = name

    def write(self, path):
        netlist = self.netlist
        pieces = []
        position = 0
        for index in sorted(self.pins):
            cell = netlist.cells[index]
            start, end = cell["span"]
            pins = dict(cell["pins"], **self.pins[index])
            connections = ",\n    ".join(f".{pin}({spelled(connection)})" for pin, connection in pins.items())
            pieces += [netlist.text[position:start], f"  {cell['type']} {spelled(cell['name'])} (\n    {connections}\n  );"]
            position = end
        pieces.append(netlist.text[position:])
        text = "".join(pieces)
        header_end = text.index(");", re.search(r"^\s*module\s", text, flags=re.M).end()) + 2
        end = text.rindex("endmodule")
        text = ("`timescale 1ns/10ps\n" + text[:header_end] + "\n" + "".join(line + "\n" for line in self.declarations)
                + text[header_end:end] + "".join(line + "\n" for line in self.statements) + text[end:])
        with open(path, "w") as handle:
            handle.write(text)


def delay_flop_outputs(copy):
    # The kit's models change Q in zero time, so a flop later in a clock tree or behind the hclk multiplexer
    # would take the new value. Every flop output therefore follows its clock by 0.1 ns.
    netlist = copy.netlist
    count = 0
    for index, cell in enumerate(netlist.cells):
        if not netlist.sequential(cell) or not cell["type"].startswith("sg13g2_"):
            continue
        for pin in ("Q", "Q_N"):
            connection = cell["pins"].get(pin, "")
            if not connection:
                continue
            if not SIMPLE_NET.match(connection):
                fail(f"{netlist.path}: pin {pin} of {cell['name']} is not joined to one net")
            inner = f"settings_q{count}"
            count += 1
            copy.declarations.append(f"  wire {inner};")
            copy.rewire(index, pin, inner)
            copy.statements.append(f"  assign #{CLOCK_TO_Q_NS} {spelled(connection)} = {inner};")
    if count == 0:
        fail(f"{netlist.path}: no flop outputs found")
    print(f"settings netlist: {count} flop outputs delayed by {CLOCK_TO_Q_NS} ns")


def add_probes(copy):
    netlist = copy.netlist
    name = lambda net: spelled(netlist.spelling.get(net, net))

    def probe(label, width, expression):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        copy.declarations.append(f"  wire {vector}probe_{label};")
        copy.statements.append(f"  assign probe_{label} = {expression};")

    copy.statements.append("\n  // settings bench probes")
    widths = {}
    for domain in ("hit", "core"):
        width = transfer_width(netlist, domain)
        widths[domain] = width
        transfer = [netlist.q(transfer_names(domain, bit)) for bit in reversed(range(width))]
        settings = [netlist.q(settings_names(domain, bit)) for bit in reversed(range(width))]
        probe(f"{domain}_transfer", width, "{" + ", ".join(map(name, transfer)) + "}")
        probe(f"{domain}_settings", width, "{" + ", ".join(map(name, settings)) + "}")
        registers = register_names(domain)
        acknowledge = netlist.flop(registers["acknowledge"])
        request = name(netlist.q(registers["request"]))
        probe(f"{domain}_request", 1, request)
        probe(f"{domain}_closed", 1, f"{request} ~^ {name(netlist.q(registers['acknowledge_seen']))}")
        # test_mode is held low, so the reset bridge's clear is its synchronized foreign reset alone
        probe(f"{domain}_in_reset", 1, f"~{name(netlist.q(registers['foreign_running']))}")
        probe(f"{domain}_clock", 1, name(netlist.net(acknowledge, "CLK")))
        probe(f"{domain}_reset_n", 1, name(netlist.net(acknowledge, "RESET_B")))
        probe(f"{domain}_exchange", 1,
              f"{name(netlist.q(registers['request_seen']))} ^ {name(netlist.net(acknowledge, 'Q'))}")
    print(f"settings netlist: probes on {widths['hit']} hit and {widths['core']} core transfer and settings bits")


def reset_tree(netlist):
    """Nets that carry hresetn into the register domain: the pin, the release flop of its synchronizer, and
    the buffers, inverters and test multiplexers after them."""
    if netlist.ports.get("hresetn") != "input":
        fail(f"{netlist.path}: no input port hresetn")
    release = netlist.flop(RELEASE_NAMES)
    tree = {"hresetn", netlist.net(release, "Q")}
    inner = {release["index"]}
    grown = True
    while grown:
        grown = False
        for net in list(tree):
            for index, pin in netlist.loads.get(net, []):
                cell = netlist.cells[index]
                output = None
                if BUFFER.match(cell["type"]) and pin == "A":
                    output = cell["pins"].get("X")
                elif INVERTER.match(cell["type"]) and pin == "A":
                    output = cell["pins"].get("Y")
                elif MUX.match(cell["type"]) and pin in ("A0", "A1"):
                    if all(plain(cell["pins"].get(data, "")) in tree for data in ("A0", "A1")):
                        output = cell["pins"].get("X")
                if output and plain(output) not in tree:
                    tree.add(plain(output))
                    inner.add(index)
                    grown = True
                elif output:
                    inner.add(index)
        for left, right in netlist.aliases.items():
            if right in tree and left not in tree:
                tree.add(left)
                grown = True
    tangled = tree & netlist.bundled
    if tangled:
        fail(f"{netlist.path}: the hresetn nets {', '.join(sorted(tangled))} are read inside a concatenation")
    return tree, inner


def transfer_cone(netlist, stops):
    """Cells between the settings registers and the transfer registers' D pins, with the input pins they
    read, for each transfer bit."""
    cones = {}
    for domain in ("hit", "core"):
        for bit in range(transfer_width(netlist, domain)):
            flop = netlist.flop(transfer_names(domain, bit))
            reads = []
            seen = set()
            pending = [(flop["index"], "D")]
            while pending:
                index, pin = pending.pop()
                net = plain(netlist.cells[index]["pins"].get(pin, ""))
                while net in netlist.aliases and net not in netlist.driver:
                    net = netlist.aliases[net]
                reads.append((index, pin, net))
                if net in seen or net in stops or net not in netlist.driver:
                    continue
                seen.add(net)
                driver, _ = netlist.driver[net]
                cell = netlist.cells[driver]
                if netlist.sequential(cell):
                    continue
                directions = netlist.models[cell["type"]]
                pending += [(driver, name) for name, connection in cell["pins"].items()
                            if directions[name] == "input" and connection]
            cones[(domain, bit)] = reads
    return cones


def skew_reset_and_settings(copy, seed):
    netlist = copy.netlist
    draw = random.Random(seed)

    # Each load of the hresetn nets outside the tree itself sees the assertion through its own delay. The
    # release is not delayed, as in the RTL's late reset run, because a release that reaches the synchronizer's
    # first flop after an hclk edge moves the whole register domain by a cycle, which the first exchange check
    # would count against the bench's own release.
    tree, inner = reset_tree(netlist)
    logic = lambda index: "output" in netlist.models[netlist.cells[index]["type"]].values()
    loads = sorted((index, pin) for net in tree for index, pin in netlist.loads.get(net, [])
                   if index not in inner and logic(index))
    if not loads:
        fail(f"{netlist.path}: hresetn has no loads")
    count = 0

    def rewire(index, pin, kind):
        nonlocal count
        skewed = f"settings_skew{count}"
        count += 1
        copy.declarations.append(f"  {kind} {skewed};")
        copy.rewire(index, pin, skewed)
        return skewed, spelled(netlist.cells[index]["pins"][pin])

    largest = 0.0
    for index, pin in loads:
        value = draw.randrange(RESET_DELAY_STEPS) / 10.0
        largest = max(largest, value)
        skewed, net = rewire(index, pin, "wire")
        copy.statements.append(f"  assign #(0.0, {value:.1f}) {skewed} = {net};")
    print(f"settings netlist: {len(loads)} hresetn loads see its assertion 0 to {largest:.1f} ns late, seed {seed}")

    # each settings register bit reaches the transfer registers' D cones through its own delay
    settings_flops = {register: netlist.cells[indexes[0]] for register, indexes in netlist.flops.items()
                      if SETTINGS_REGISTER.match(register)}
    settings_q = {netlist.net(cell, "Q"): register for register, cell in settings_flops.items()}
    cones = transfer_cone(netlist, tree)
    pins = {}
    for (domain, bit), reads in sorted(cones.items()):
        sources = [(index, pin, net) for index, pin, net in reads if net in settings_q]
        if not sources:
            fail(f"{netlist.path}: no settings register reaches {domain}_transfer[{bit}]")
        for index, pin, net in sources:
            pins[(index, pin)] = settings_q[net]
    bit_delay = {register: draw.randrange(SETTINGS_DELAY_STEPS) / 10.0 for register in sorted(set(pins.values()))}
    largest = max(bit_delay.values())
    for (index, pin), register in sorted(pins.items()):
        skewed, net = rewire(index, pin, "reg")
        # Use a transport delay, because an inertial one would swallow a write followed by a reset within it.
        copy.statements.append(f"  always @({net}) {skewed} <= #{bit_delay[register]:.1f} {net};")
    print(f"settings netlist: {len(bit_delay)} settings bits delayed by 0 to {largest:.1f} ns at {len(pins)} pins "
          f"of the transfer registers' inputs, seed {seed}")


def netlist_copy(netlist, path, skewed, seed):
    copy = Copy(netlist)
    delay_flop_outputs(copy)
    add_probes(copy)
    if skewed:
        skew_reset_and_settings(copy, seed)
    copy.write(path)
