#!/usr/bin/env python3
# OCC simulation with annotated delays

import argparse
import math
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TEST_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(TEST_DIR))
import run_occ_sim as occ  # noqa: E402

PORTS = ["clk_hit", "clk_core", "scan_clk", "test_mode", "scan_en"]
DOMAINS = [("hit", "clk_hit", "u_occ_hit", 6_237_500), ("core", "clk_core", "u_occ_core", 7_272_700)]
FAULTS = ["third-pulse", "select-clock-inverted", "annotation-dropped"]

# Fraction of the fast half period under which a high or low time fails. The sources run at 45% to
# 55% duty, which leaves 0.9 of the half period, and the rest is left for duty-cycle distortion.
THRESHOLD_FRACTION = 0.8
# scan_en changes this long after scan_clk rises at the registers (the port's 0 and 10 ns budget)
CHANGE_WINDOW_NS = (0.0, 10.0)
# The simulator rounds each cell delay to the precision of the kit's models, 10 ps. It takes the
# interconnect delays in the testbench's time unit instead, which is ns with fs precision.
MODEL_PRECISION_FS = 10_000
MODEL_STEPS_PER_NS = 100.0
FEMTOSECONDS = 1_000_000
ARRIVAL_DIGITS_NS = 0.00005
SDF_DIGITS_NS = 0.0005

MIN_CAPTURES = 100
MAX_PROBES = 32
PHASE_BINS = 8
RUN_TIMEOUT_S = 600

VALUE = re.compile(r"\(([-0-9.]*):?([-0-9.]*):?([-0-9.]*)\)")
IOPATH = re.compile(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\w+\)|\w+)\s+(\w+)\s+(.*)$")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$", re.M)
SPECIFY = re.compile(r"^\s*specify\s*$(.*?)^\s*endspecify", re.M | re.S)
SPECIFY_PATH = re.compile(r"\(\s*(?:(?:posedge|negedge)\s+)?(\w+)\s*[*=]>\s*\(?\s*(\w+)")
MODEL_PORT = re.compile(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)

MEASURE_LINE = re.compile(r"^MEASURE (\d+) (.*)$")
MEASURE_FIELD = re.compile(r"(\w+)=([-0-9.]+)(?::([-0-9.]+))?")
PHASE_FIELD = re.compile(r"(fall|rise)_(hit|core)_(sample|change)=([0-9.]+)")


fail_setup = occ.fail_setup


def balance(line):
    stripped = re.sub(r"\\.", "", line)
    return stripped.count("(") - stripped.count(")")


def unescape(name):
    return name.replace("\\", "")


def plain_name(name):
    return name.lstrip("\\").strip()


def parse_values(text):
    values = []
    for match in VALUE.finditer(text):
        fields = [field for field in match.groups()]
        if not any(fields):
            values.append(None)
        else:
            typical = fields[1] if fields[1] else fields[0]
            values.append(float(typical))
    if len(values) == 1:
        values.append(values[0])
    return values[:2]


def read_sdf(path):
    # Split the file into the design's interconnect and one block per cell
    started = time.time()
    header = []
    interconnects = []
    cells = {}
    block = None
    depth = 0
    with open(path) as handle:
        for line in handle:
            if depth == 1 and line.strip() == "(CELL":
                block = [line]
            elif block is not None:
                block.append(line)
            elif depth <= 1 and not line.strip().startswith(")"):
                header.append(line)
            depth += balance(line)
            if block is not None and depth == 1:
                text = "".join(block)
                cell_type = re.search(r'\(CELLTYPE\s+"(\w+)"\)', text).group(1)
                instance = re.search(r"\(INSTANCE\s*(.*?)\)\s*$", text, re.M).group(1).strip()
                if instance == "":
                    for entry in INTERCONNECT.finditer(text):
                        rise, fall = parse_values(entry.group(3))
                        interconnects.append((unescape(entry.group(1)), unescape(entry.group(2)), rise, fall,
                                              entry.group(3)))
                else:
                    cells[unescape(instance)] = (cell_type, block)
                block = None
    if depth != 0:
        fail_setup(f"{path} ends with {depth} unclosed parentheses")
    print(f"read {path}: {len(cells)} cells, {len(interconnects)} interconnects "
          f"in {time.time() - started:.0f} s", flush=True)
    return header, interconnects, cells


def read_iopaths(block):
    # Keep the unconditional entry of each arc, since the simulator does not take COND
    paths = {}
    conditional = set()
    for previous, line in zip([""] + block, block):
        match = IOPATH.search(line)
        if not match:
            continue
        arc = (re.sub(r"[()]|posedge|negedge", "", match.group(1)).strip(), match.group(2))
        if previous.strip().startswith("(COND"):
            conditional.add(arc)
        else:
            paths[arc] = parse_values(match.group(3))
    return paths, conditional - set(paths)


def read_arrivals(path, corner):
    if not path.is_file():
        fail_setup(f"missing clock arrivals {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["corner", corner]:
        fail_setup(f"{path} is not for the {corner} corner: {lines[0] if lines else 'empty'}")
    arrivals = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5:
            fail_setup(f"unparsed line in {path}: {line!r}")
        clock, pin, cell_type, rise, fall = fields
        arrivals.append((clock, pin, cell_type, float(rise), float(fall)))
    print(f"read {len(arrivals)} clock pin arrivals for {corner} from {path}")
    return arrivals


def read_models(model_paths):
    specify = {}
    inputs = {}
    for path in model_paths:
        for match in occ.MODEL.finditer(path.read_text()):
            body = match.group(2)
            block = SPECIFY.search(body)
            specify[match.group(1)] = set(SPECIFY_PATH.findall(block.group(1))) if block else set()
            inputs[match.group(1)] = [name for direction, name in MODEL_PORT.findall(body) if direction == "input"]
    return specify, inputs


def pick_probes(arrivals):
    # Watch each controller's output, and leaves at the ends of each tree: earliest, latest, the
    # most and least duty-cycle distortion, and the latest SRAM clock pin
    probes = []
    for name, clock, prefix, period in DOMAINS:
        half = period / 2 / FEMTOSECONDS
        rows = [row for row in arrivals if row[0] == clock]
        output = [row for row in rows if row[1] == f"{prefix}.u_clock_mux.u_cell/X"]
        if len(output) != 1:
            fail_setup(f"no arrival for the {name} controller output")
        leaves = [row for row in rows if not row[1].startswith("u_occ_") and row is not output[0]]
        registers = [row for row in leaves if not row[2].startswith("RM_")]
        macros = [row for row in leaves if row[2].startswith("RM_")]
        if not registers:
            fail_setup(f"no register clock pins on {clock}")
        chosen = [("output", output[0]),
                  ("earliest", min(registers, key=lambda row: row[3])),
                  ("latest", max(registers, key=lambda row: row[3])),
                  ("shortest high", min(registers, key=lambda row: row[4] - half - row[3])),
                  ("shortest low", max(registers, key=lambda row: row[4] - half - row[3]))]
        if macros:
            chosen.append(("latest SRAM", max(macros, key=lambda row: row[3])))
        seen = set()
        for reason, row in chosen:
            if row[1] not in seen:
                seen.add(row[1])
                probes.append({"domain": name, "clock": clock, "prefix": prefix, "period": period,
                               "pin": row[1], "reason": reason, "arrival": (row[3], row[4] - half)})
    return probes


def split_pin(pin):
    instance, _, name = pin.rpartition("/")
    return instance, name


class Netlist:
    def __init__(self, path, outputs):
        started = time.time()
        self.cells, self.ports, self.assigns = occ.read_netlist(path, outputs)
        self.outputs = outputs
        self.by_name = {plain_name(cell["name"]): index for index, cell in enumerate(self.cells)}
        self.index_drivers()
        print(f"read {path}: {len(self.cells)} cells in {time.time() - started:.0f} s", flush=True)

    def index_drivers(self):
        self.drivers = occ.map_drivers(self.cells, self.outputs)

    def cell(self, name):
        if name not in self.by_name:
            fail_setup(f"the netlist has no cell {name}")
        return self.cells[self.by_name[name]]

    def driver(self, net):
        # follow assigns back to the driving cell or port
        while net not in self.drivers and net in self.assigns:
            net = self.assigns[net]
        if net in self.drivers:
            cell = self.cells[self.drivers[net]]
            pins = [pin for pin in self.outputs[cell["type"]] if cell["pins"].get(pin) == net]
            return plain_name(cell["name"]), pins[0]
        if net in PORTS:
            return net, None
        fail_setup(f"net {net} has no driver")


def clock_input(cell_type, branch):
    # the input that carries the clock through each cell kind, and whether it inverts
    if cell_type.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "A", False
    if cell_type.startswith("sg13g2_inv_"):
        return "A", True
    if cell_type == "sg13g2_slgcp_1":
        return "CLK", False
    if cell_type.startswith("sg13g2_mux2_"):
        return ("A0" if branch == "fast" else "A1"), False
    return None, False


def trace_path(netlist, pin, branch):
    # Walk from a clock pin back to the port, listing each wire and cell arc
    instance, pin_name = split_pin(pin)
    steps = []
    cells = []
    inverted = False
    start = netlist.cell(instance)
    if pin_name in netlist.outputs.get(start["type"], ()):
        through, inverted = clock_input(start["type"], branch)
        steps.append(("cell", instance, through, pin_name, inverted))
        cells.append(instance)
        pin_name = through
    while True:
        if instance in PORTS:
            return steps, cells, inverted, instance
        cell = netlist.cell(instance)
        net = cell["pins"].get(pin_name)
        if not net:
            fail_setup(f"pin {instance}/{pin_name} is not connected")
        driver, driver_pin = netlist.driver(net)
        if driver_pin is None:
            steps.append(("wire", driver, f"{instance}/{pin_name}"))
            return steps, cells, inverted, driver
        steps.append(("wire", f"{driver}/{driver_pin}", f"{instance}/{pin_name}"))
        driver_cell = netlist.cell(driver)
        through, inverts = clock_input(driver_cell["type"], branch)
        if through is None:
            fail_setup(f"clock path to {pin} passes {driver_cell['type']} {driver}")
        steps.append(("cell", driver, through, driver_pin, inverts))
        cells.append(driver)
        inverted ^= inverts
        instance, pin_name = driver, through


def path_delay(steps, wires, arcs, rounded):
    # Sum the rising and falling delays at the end of a path, going back from its end
    totals = []
    for edge in ("rise", "fall"):
        total = 0
        transition = edge
        for step in steps:
            if step[0] == "wire":
                values = wires.get((step[1], step[2]))
                if values is None:
                    fail_setup(f"no INTERCONNECT from {step[1]} to {step[2]}")
            else:
                values = arcs[step[1]].get((step[2], step[3]))
                if values is None:
                    fail_setup(f"no IOPATH {step[2]} to {step[3]} for {step[1]}")
            value = values[0 if transition == "rise" else 1]
            if value is None:
                fail_setup(f"no {transition} delay for {' '.join(step[1:4])}")
            if not rounded:
                total += value
            elif step[0] == "wire":
                total += round(value * FEMTOSECONDS)
            else:
                total += math.floor(value * MODEL_STEPS_PER_NS + 0.5) * MODEL_PRECISION_FS
            if step[0] == "cell" and step[4]:
                transition = "fall" if transition == "rise" else "rise"
        totals.append(total)
    return totals


def fanin_cone(netlist, roots):
    taken = set()
    pending = list(roots)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in PORTS or occ.CONSTANT.match(net):
            continue
        seen.add(net)
        bus = occ.BUS_BIT.match(net)
        if netlist.ports.get(bus.group(1) if bus else net) == "input":
            fail_setup(f"the controller cone reaches port {net}")
        if net in netlist.drivers:
            index = netlist.drivers[net]
            if index not in taken:
                taken.add(index)
                cell = netlist.cells[index]
                driven = {cell["pins"].get(pin) for pin in netlist.outputs[cell["type"]]}
                pending += [value for pin, value in cell["pins"].items() if value not in driven]
        elif net in netlist.assigns:
            pending.append(netlist.assigns[net])
        else:
            fail_setup(f"net {net} in the controller cone has no driver")
    return {plain_name(netlist.cells[index]["name"]) for index in taken}


def add_third_pulse(netlist, prefix, sdf_cells):
    # Put one more flop behind the pulse counter's last stage, so the gate stays open a cycle longer
    last = [cell for cell in netlist.cells
            if plain_name(cell["name"]).startswith(f"{prefix}.gate_done$") and "CLK" in cell["pins"]]
    if len(last) != 1:
        fail_setup(f"{len(last)} last counter flops found for {prefix}, 1 expected")
    last = last[0]
    done = last["pins"]["Q"]
    extended = f"occ_fault_{prefix}_extended"
    name = f"occ_fault_{prefix}_count"
    netlist.cells.append({"type": last["type"], "name": name,
                          "pins": {"CLK": last["pins"]["CLK"], "D": done, "Q": extended, "RESET_B": "1'b1",
                                   "SCD": "1'b0", "SCE": "1'b0"}})
    moved = 0
    for cell in netlist.cells[:-1]:
        for pin, net in cell["pins"].items():
            if net == done and pin not in netlist.outputs[cell["type"]] and cell is not last:
                cell["pins"][pin] = extended
                moved += 1
    netlist.by_name[name] = len(netlist.cells) - 1
    netlist.index_drivers()
    # the added flop takes the delays of the one it follows
    sdf_cells[name] = sdf_cells[plain_name(last["name"])]
    print(f"deliberately broken OCC: {name} added behind {plain_name(last['name'])}, {moved} loads moved")


def break_netlist(netlist, fault, sdf_cells):
    for name, clock, prefix, period in DOMAINS:
        if fault == "third-pulse":
            add_third_pulse(netlist, prefix, sdf_cells)
        elif fault == "select-clock-inverted":
            occ.break_occ(netlist.cells, prefix, fault)
            added = netlist.cells[-1]
            netlist.by_name[plain_name(added["name"])] = len(netlist.cells) - 1
    netlist.index_drivers()


def simple_names(names):
    # Give every kept cell a name without dots, which the SDF reader would take as hierarchy
    mapping = {}
    used = set()
    for name in sorted(names):
        simple = "c_" + re.sub(r"\W", "_", name)
        while simple in used:
            simple += "_"
        used.add(simple)
        mapping[name] = simple
    return mapping


def write_netlist(path, source, netlist, drivers, sinks, probes, mapping, model_inputs):
    nets = set()
    for name in drivers:
        nets.update(netlist.cell(name)["pins"].values())
    for name, pin in sinks.items():
        nets.add(netlist.cell(name)["pins"][pin])
    nets -= {"", *PORTS}
    nets = {net for net in nets if not occ.CONSTANT.match(net)}
    scalars = []
    vectors = {}
    for net in sorted(nets):
        bus = occ.BUS_BIT.match(net)
        if bus:
            vectors.setdefault(bus.group(1), []).append(int(bus.group(2)))
        else:
            scalars.append(net)

    lines = [f"// Clock networks of the controllers, written by {Path(__file__).name} from {source}",
             "`timescale 1ns/1fs",
             f"module occ_clocks ({', '.join(PORTS)}, probe);"]
    lines += [f"  input {port};" for port in PORTS]
    lines += [f"  output [{len(probes) - 1}:0] probe;", ""]
    lines += [f"  wire {net} ;" for net in scalars]
    lines += [f"  wire [{max(bits)}:{min(bits)}] {base};" for base, bits in sorted(vectors.items())]
    lines.append("")
    for net, value in sorted(netlist.assigns.items()):
        if net in nets and value in nets | set(PORTS):
            lines.append(f"  assign {net} = {value} ;")

    # copy the cells that carry the clocks, and each watched leaf with its other inputs tied
    for name in sorted(drivers):
        cell = netlist.cell(name)
        connections = ", ".join(f".{pin}({net} )" for pin, net in cell["pins"].items())
        lines.append(f"  {cell['type']} {mapping[name]} ({connections});")
    for name, clock_pin in sorted(sinks.items()):
        cell = netlist.cell(name)
        pins = {clock_pin: cell["pins"][clock_pin] + " "}
        for pin in model_inputs[cell["type"]]:
            if pin != clock_pin:
                pins[pin] = "1'b1" if pin == "RESET_B" else "'0"
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {cell['type']} {mapping[name]} ({connections});")

    lines.append("")
    for index, probe in enumerate(probes):
        instance, pin = split_pin(probe["pin"])
        if instance in sinks:
            lines.append(f"  assign probe[{index}] = {mapping[instance]}.{pin};")
        else:
            lines.append(f"  assign probe[{index}] = {netlist.cell(instance)['pins'][pin]} ;")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_sdf(path, netlist, header, interconnects, sdf_cells, drivers, sinks, mapping, fault):
    # Keep the wires between kept pins and the delays of the cells that carry the clocks
    def rename(pin):
        instance, name = split_pin(pin)
        if not instance:
            return name
        return f"{mapping[instance]}/{name}"

    def net_of(pin):
        instance, name = split_pin(pin)
        net = netlist.cell(instance)["pins"].get(name, "") if instance else name
        while net in netlist.assigns:
            net = netlist.assigns[net]
        return net

    wires = []
    moved = 0
    for source, target, rise, fall, values in interconnects:
        source_instance, _ = split_pin(source)
        target_instance, _ = split_pin(target)
        if target_instance in sinks and target != f"{target_instance}/{sinks[target_instance]}":
            continue
        if target_instance not in mapping or (source_instance not in mapping and source not in PORTS):
            continue
        if net_of(source) != net_of(target):
            moved += 1
            if not fault:
                fail_setup(f"the SDF connects {source} to {target}, which the netlist does not")
            continue
        wires.append(f"    (INTERCONNECT {rename(source)} {rename(target)} {values})")
    if moved:
        print(f"deliberately broken OCC: {moved} interconnect entries dropped with the pins that the fault moved")
    blocks = []
    iopaths = 0
    for name in sorted(drivers):
        if name not in sdf_cells:
            continue
        cell_type, block = sdf_cells[name]
        if fault == "annotation-dropped" and cell_type.startswith("sg13g2_mux2_"):
            continue

        # Leave out the timing checks, which the simulator does not run, and the conditional
        # delays, which it does not take. Every arc keeps its unconditional entry.
        text = []
        depth = 0
        for line in block:
            if depth or line.strip().startswith(("(TIMINGCHECK", "(COND")):
                depth += balance(line)
                continue
            if line.strip().startswith("(INSTANCE"):
                line = f"  (INSTANCE {mapping[name]})\n"
            text.append(line)
        iopaths += sum(1 for line in text if "(IOPATH" in line)
        blocks.append("".join(text))
    if fault == "annotation-dropped":
        wires = []
        print("deliberately broken annotation: the interconnect and the multiplexer delays are left out")

    # give the operating conditions a typical value, which the simulator reads
    lines = [re.sub(r"([-0-9.]+)::([-0-9.]+)", r"\1:\1:\2", line) for line in header]
    lines = [line.replace('(DESIGN "fretsaw_trm")', '(DESIGN "occ_clocks")') for line in lines]
    # the reader takes no empty delay block, so a file without wires has no design cell
    if wires:
        lines += [" (CELL\n", '  (CELLTYPE "occ_clocks")\n', "  (INSTANCE)\n", "  (DELAY\n", "   (ABSOLUTE\n"]
        lines += [wire + "\n" for wire in wires]
        lines += ["   )\n", "  )\n", " )\n"]
    lines += blocks
    lines.append(")\n")
    path.write_text("".join(lines))
    return len(blocks), iopaths, len(wires)


def check_models(drivers, netlist, sdf_cells, specify):
    # Every cell that carries a clock needs its delays in the file and a specify path for each arc
    types = {}
    problems = 0
    for name in sorted(drivers):
        cell_type = netlist.cell(name)["type"]
        if not specify.get(cell_type):
            types[cell_type] = types.get(cell_type, 0) + 1
            continue
        if name not in sdf_cells:
            if name.startswith("occ_fault_"):
                print(f"  {name} has no delays and switches in zero time")
                continue
            print(f"  {name} ({cell_type}) has no delays in the SDF")
            problems += 1
            continue
        if sdf_cells[name][0] != cell_type:
            print(f"  {name} is {cell_type} in the netlist and {sdf_cells[name][0]} in the SDF")
            problems += 1
        paths, conditional_only = read_iopaths(sdf_cells[name][1])
        for source, target in paths:
            if (source, target) not in specify.get(cell_type, set()):
                print(f"  {cell_type} model has no specify path {source} to {target}")
                problems += 1
        for source, target in conditional_only:
            print(f"  {name} has only conditional delays from {source} to {target}")
            problems += 1
        types[cell_type] = types.get(cell_type, 0) + 1
    for cell_type, count in sorted(types.items()):
        print(f"  {cell_type}: {count} cells, {len(specify.get(cell_type, ()))} specify paths in the model")
    return problems


def compile_bench(build, netlist_file, sdf_file, probe_count, with_sram):
    model_dir = occ.model_directory()
    models = [model_dir / name for name in occ.CELL_MODELS]
    if with_sram:
        models += [model_dir.parents[1] / "sg13g2_sram/verilog" / name for name in occ.SRAM_MODELS]
    for path in models + [TEST_DIR / "occ_sdf_tb.sv"]:
        if not path.is_file():
            fail_setup(f"missing source {path}")
    image = build / "occ_sdf_tb.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-Ttyp", f"-I{TEST_DIR}", f"-DPROBES={probe_count}",
               f'-DSDF_FILE="{sdf_file}"', "-s", "occ_sdf_tb", "-o", str(image),
               str(TEST_DIR / "occ_sdf_tb.sv"), str(netlist_file)] + [str(path) for path in models]
    return occ.run_compiler(command, image, occ.KNOWN_NOTICES)


def run_once(image, probe_file, index, runs, captures, window):
    settings = {}
    for name, clock, prefix, period in DOMAINS:
        high = round(period * occ.run_duty(index))
        slot = index if name == "hit" else (3 * index + 1) % runs
        settings[name] = (period, high, (2 * slot + 1) * period // (2 * runs))
    command = ["vvp", "-n", str(image), "-sdf-warn", f"+probes={probe_file}", f"+captures={captures}",
               f"+seed={7919 + index}", f"+change_early_fs={window[0]}", f"+change_late_fs={window[1]}"]
    for name, (period, high, offset) in settings.items():
        threshold = round(THRESHOLD_FRACTION * period / 2)
        command += [f"+{name}_period_fs={period}", f"+{name}_high_fs={high}", f"+{name}_offset_fs={offset}",
                    f"+{name}_threshold_fs={threshold}"]
    label = f"run {index + 1}/{runs} " + ", ".join(
        f"{name} offset {offset / 1e6:.3f} ns high {high / 1e6:.3f} ns"
        for name, (period, high, offset) in settings.items())

    problems = []
    annotation = []
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return label, 0, 1, [], {}, [f"timed out after {RUN_TIMEOUT_S} s"], []
    items = []
    measures = {}
    counts = None
    for line in result.stdout.splitlines():
        item = occ.ITEM_LINE.match(line)
        totals = occ.RESULT_LINE.match(line)
        measure = MEASURE_LINE.match(line)
        if item:
            items.append(item.groups())
        elif totals:
            counts = (int(totals.group(1)), int(totals.group(2)))
        elif measure:
            measures[int(measure.group(1))] = {field: (float(low), float(high) if high else None)
                                              for field, low, high in MEASURE_FIELD.findall(measure.group(2))}
        elif line.startswith("SDF ") or line.startswith("VPI error") or line.startswith("\t"):
            annotation.append(line)
        elif line.startswith(("RUN ", "PROBE ")):
            pass
        elif line.startswith("ERROR "):
            print(f"  {line}")
        else:
            problems.append(f"unparsed output: {line!r}")
    if result.stderr.strip():
        problems.append(f"simulator error output: {result.stderr.strip()[:400]}")
    if result.returncode != 0:
        problems.append(f"vvp exit code {result.returncode}")

    passed, failed, captured = occ.judge_items(items, counts, captures, problems)
    phases = [PHASE_FIELD.findall(detail) for detail in captured]
    return label, passed, failed, phases, measures, problems, annotation


def phase_coverage(phases):
    bins = {}
    for fields in phases:
        for edge, domain, kind, value in fields:
            bins.setdefault((edge, domain, kind), set()).add(min(int(float(value) * PHASE_BINS), PHASE_BINS - 1))
    missing = []
    for key in [("fall", "hit", "change"), ("fall", "core", "change"), ("fall", "hit", "sample"),
                ("fall", "core", "sample"), ("rise", "hit", "sample"), ("rise", "core", "sample")]:
        hit = len(bins.get(key, set()))
        print(f"sweep: scan_en {key[0]}, {key[1]} phase at the {key[2]} bins hit {hit}/{PHASE_BINS}")
        if hit < PHASE_BINS:
            missing.append(" ".join(key))
    return missing


def merge(total, measures):
    for index, fields in measures.items():
        into = total.setdefault(index, {})
        for field, (low, high) in fields.items():
            if field == "pulses":
                into[field] = (into.get(field, (0, None))[0] + low, None)
            elif field in into:
                into[field] = (min(into[field][0], low), max(into[field][1], high) if high is not None else None)
            else:
                into[field] = (low, high)


def report(probes, nominal, measured, corner, path):
    lines = [f"Pulses at the {corner} corner, in ns. High and low are the capture pulses' at 50% duty, the",
             "shortest interval is over every duty, and the gaps are the low times before the first and",
             "after the second capture pulse.",
             f"{'probe':<6}{'domain':<7}{'kind':<15}{'delay':>7}{'high':>8}{'low':>8}{'shortest':>10}"
             f"{'entry':>9}{'exit':>9}  pin"]
    for index, probe in enumerate(probes):
        fields = measured.get(index)
        middle = nominal.get(index)
        if not fields or not middle or fields["pulses"][0] == 0:
            lines.append(f"{index:<6}{probe['domain']:<7}{probe['reason']:<15}  no capture pulses  {probe['pin']}")
            continue
        lines.append(f"{index:<6}{probe['domain']:<7}{probe['reason']:<15}{probe['delay'][0] / 1e6:>7.3f}"
                     f"{middle['capture_high'][0]:>8.3f}{middle['capture_low'][0]:>8.3f}"
                     f"{fields['shortest'][0]:>10.3f}{fields['entry_gap'][0]:>9.3f}{fields['exit_gap'][0]:>9.3f}"
                     f"  {probe['pin']}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="OCC simulation of the routed netlist with SDF delays")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--arrivals", required=True, help="clock pin arrivals written with the SDF")
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--runs", type=int, default=16, help="fast clock phase offsets")
    parser.add_argument("--captures", type=int, default=24, help="captures per run")
    parser.add_argument("--fault", choices=FAULTS, help="break a copy of the netlist or of the annotation")
    parser.add_argument("--expect-fail", action="store_true",
                        help="succeed only if the checks fail on the broken input")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail_setup(f"{tool} is not installed")
    for path in (arguments.netlist, arguments.sdf):
        if not Path(path).is_file():
            fail_setup(f"missing {path}")

    # read the netlist, the delays and the reference arrivals
    model_dir = occ.model_directory()
    sram_dir = model_dir.parents[1] / "sg13g2_sram/verilog"
    outputs = occ.read_output_pins(model_dir)
    specify, model_inputs = read_models([model_dir / "sg13g2_stdcell.v", sram_dir / occ.SRAM_MODELS[0]])
    netlist = Netlist(Path(arguments.netlist), outputs)
    header, interconnects, sdf_cells = read_sdf(Path(arguments.sdf))
    arrivals = read_arrivals(Path(arguments.arrivals), arguments.corner)
    if arguments.fault in ("third-pulse", "select-clock-inverted"):
        break_netlist(netlist, arguments.fault, sdf_cells)

    # trace every watched pin back to its ports, on the fast and the scan_clk branch
    probes = pick_probes(arrivals)
    if len(probes) > MAX_PROBES:
        fail_setup(f"{len(probes)} watched pins, the testbench takes {MAX_PROBES}")
    wires = {(source, target): (rise, fall) for source, target, rise, fall, values in interconnects}
    path_cells = set()
    sinks = {}
    failures = 0
    for probe in probes:
        instance, pin = split_pin(probe["pin"])
        if not instance.endswith(".u_clock_mux.u_cell"):
            sinks[instance] = pin
        for branch, port in (("fast", probe["clock"]), ("scan", "scan_clk")):
            steps, cells, inverted, start = trace_path(netlist, probe["pin"], branch)
            if start != port:
                fail_setup(f"{probe['pin']} traces back to {start}, not {port}")
            if inverted:
                fail_setup(f"the path from {port} to {probe['pin']} inverts the clock")
            path_cells.update(cells)
            arcs = {name: read_iopaths(sdf_cells[name][1])[0] for name in cells if name in sdf_cells}
            missing = [name for name in cells if name not in sdf_cells]
            if missing:
                fail_setup(f"no delays in the SDF for {' '.join(missing)}")
            probe[branch] = path_delay(steps, wires, arcs, True)
            if branch == "fast":
                probe["delay"] = probe["fast"]
                probe["exact"] = path_delay(steps, wires, arcs, False)
                probe["steps"] = len(steps)

    # compare the summed delays with the arrivals that the timer gave the same pins
    print(f"delays from the SDF against the {arguments.corner} arrivals of the timer:")
    for index, probe in enumerate(probes):
        tolerance = probe["steps"] * SDF_DIGITS_NS + ARRIVAL_DIGITS_NS
        verdict = "PASS"
        for edge, summed, arrival in zip(("rise", "fall"), probe["exact"], probe["arrival"]):
            if abs(summed - arrival) > tolerance:
                verdict = "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"  probe {index} {probe['domain']} {probe['reason']}: SDF {probe['exact'][0]:.4f}/"
              f"{probe['exact'][1]:.4f} ns, timer {probe['arrival'][0]:.4f}/{probe['arrival'][1]:.4f} ns, "
              f"{probe['steps']} steps, {verdict}")

    # take the controllers' cones and the watched paths into a netlist of their own
    roots = [netlist.cell(f"{prefix}.u_clock_mux.u_cell")["pins"]["X"] for _, _, prefix, _ in DOMAINS]
    drivers = fanin_cone(netlist, roots) | path_cells
    kept = drivers | set(sinks)
    mapping = simple_names(kept)
    print(f"clock networks: {len(drivers)} cells carry the clocks, {len(sinks)} watched leaves")
    problems = check_models(drivers, netlist, sdf_cells, specify)
    if problems:
        fail_setup(f"{problems} cells or arcs cannot take their delays")

    netlist_file = build / "occ_clocks.v"
    sdf_file = build / "occ_clocks.sdf"
    probe_file = build / "probes.txt"
    write_netlist(netlist_file, arguments.netlist, netlist, drivers, sinks, probes, mapping, model_inputs)
    cell_count, iopath_count, wire_count = write_sdf(sdf_file, netlist, header, interconnects, sdf_cells,
                                                     drivers, sinks, mapping, arguments.fault)
    (build / "names.txt").write_text("".join(f"{simple} {name}\n" for name, simple in sorted(mapping.items())))
    probe_file.write_text("".join(
        f"{0 if probe['domain'] == 'hit' else 1} {probe['fast'][0]} {probe['fast'][1]} {probe['scan'][0]} "
        f"{probe['scan'][1]} {probe['pin']}\n" for probe in probes))
    print(f"wrote {netlist_file} and {sdf_file}: {cell_count} cells with {iopath_count} IOPATH entries, "
          f"{wire_count} INTERCONNECT entries")

    # open the scan_en window after scan_clk reaches the latest leaf, and close it 10 ns after the earliest
    leaves = [probe["scan"][0] for probe in probes if split_pin(probe["pin"])[0] in sinks]
    window = (round(max(leaves) + CHANGE_WINDOW_NS[0] * FEMTOSECONDS),
              round(min(leaves) + CHANGE_WINDOW_NS[1] * FEMTOSECONDS))
    print(f"scan_en changes {window[0] / 1e6:.3f} to {window[1] / 1e6:.3f} ns after scan_clk rises at the port")

    with_sram = any(netlist.cell(name)["type"].startswith("RM_") for name in sinks)
    image = compile_bench(build, netlist_file, sdf_file, len(probes), with_sram)

    # run the sweep
    total_passed = 0
    total_failed = failures
    setup_problems = 0
    phases = []
    measured = {}
    nominal = {}
    for index in range(arguments.runs):
        label, passed, failed, run_phases, measures, problems, annotation = run_once(
            image, probe_file, index, arguments.runs, arguments.captures, window)
        for line in annotation[:10]:
            print(f"  {line}")
        if annotation:
            problems.append(f"annotation FAIL: {len(annotation)} lines from the SDF reader")
        elif index == 0:
            print(f"  annotated {cell_count} cells with {iopath_count} IOPATH entries and {wire_count} "
                  f"INTERCONNECT entries, no warning from the SDF reader")
        for problem in problems:
            print(f"  run {index + 1}: {problem}")
        print(f"{label}: {passed} passed, {failed + len(problems)} failed", flush=True)
        total_passed += passed
        total_failed += failed + len(problems)
        setup_problems += len(problems)
        phases += run_phases
        merge(measured, measures)
        if occ.run_duty(index) == 0.5:
            merge(nominal, measures)

    # check the sweep itself
    if occ.sweep_passes("", phases, phase_coverage(phases), MIN_CAPTURES):
        total_passed += 1
    else:
        total_failed += 1

    report(probes, nominal, measured, arguments.corner, build / "pulse_widths.txt")
    print(f"{total_passed} passed, {total_failed} failed in {time.time() - started:.0f} s")
    return occ.exit_status(total_failed, setup_problems, arguments.expect_fail, "input")


if __name__ == "__main__":
    sys.exit(main())
