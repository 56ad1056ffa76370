#!/usr/bin/env python3
# OCC simulation driver

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TEST_DIR = Path(__file__).resolve().parent
REPO = TEST_DIR.parents[1]

DUT_SOURCES = ["rtl/occ.sv", "rtl/clock_gate.sv", "rtl/clock_mux.sv", "rtl/sync_2ff_noreset.sv"]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]
SRAM_MODELS = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# fast clock period in fs for each OCC
CLOCKS = [("hit", 6_237_500), ("core", 7_272_700)]

# netlist names of each OCC: instance prefix and fast clock port
NETLIST_OCCS = {"hit": ("u_occ_hit", "clk_hit"), "core": ("u_occ_core", "clk_core")}
SHARED_PORTS = ["scan_clk", "test_mode", "scan_en"]
NETLIST_FAULTS = ["gate-tied", "select-clock-inverted"]
CLOCK_TO_Q_NS = 0.1

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)
MODEL = re.compile(r"^module\s+(\w+)\s*\((.*?)^endmodule", re.M | re.S)
MODEL_OUTPUT = re.compile(r"^\s*output\s+([\w\s,]+);", re.M)
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
CONSTANT = re.compile(r"^\d*'[bh][0-9a-fA-F]+$")

MIN_CAPTURES = 50
PHASE_BINS = 8
SCAN_PERIOD_NS = 40.0
RUN_TIMEOUT_S = 300

# Icarus notices on the kit's models that need no action
KIT_NOTICE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")
KNOWN_NOTICES = [
    KIT_NOTICE,
    re.compile(r"warning: Timing checks are not supported"),
    re.compile(r"warning: Some modules have no timescale"),
    re.compile(r"warning: Found both default and `timescale"),
    re.compile(r"^\s*: (Module|Cell|The inherited|Use) "),
]
ITEM_LINE = re.compile(r"ITEM (\S+) (PASS|FAIL)(.*)$")
RESULT_LINE = re.compile(r"RESULT passed=(\d+) failed=(\d+)$")
PHASE_FIELD = re.compile(r"(fall|rise)_(scan_ns|sample_fast)=([0-9.]+)")


def fail_setup(message):
    print(f"FAIL {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def run_duty(index):
    return [0.50, 0.45, 0.50, 0.55][index % 4]


def prepare_sources(build, fault):
    sources = [REPO / name for name in DUT_SOURCES]
    if fault is None:
        return sources

    # apply the fault patch to a copy of the OCC
    patch_tool = shutil.which("patch")
    if patch_tool is None:
        fail_setup("patch is not installed")
    fault = Path(fault).resolve()
    print(f"deliberately broken OCC: {fault.read_text().splitlines()[0]}")
    broken = build / "occ.sv"
    result = subprocess.run([patch_tool, "--batch", "--silent", "-o", str(broken),
                             str(REPO / "rtl/occ.sv"), str(fault)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail_setup(f"patch {fault.name} does not apply: {result.stdout}{result.stderr}")
    sources[0] = broken
    return sources


def read_output_pins(model_dir):
    outputs = {}
    for name in CELL_MODELS:
        for match in MODEL.finditer((model_dir / name).read_text()):
            pins = set()
            for declaration in MODEL_OUTPUT.findall(match.group(2)):
                pins.update(pin.strip() for pin in declaration.split(","))
            outputs[match.group(1)] = pins
    return outputs


def read_netlist(path, outputs):
    text = path.read_text()
    cells = []
    for match in INSTANCE.finditer(text):
        cell_type, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell_type == "module":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append({"type": cell_type, "name": name, "pins": pins})
    ports = {}
    for direction, _, name in PORT_DECLARATION.findall(text):
        ports[name] = direction
    assigns = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}
    return cells, ports, assigns


def map_drivers(cells, outputs):
    drivers = {}
    for index, cell in enumerate(cells):
        for pin in outputs.get(cell["type"], ()):
            if cell["pins"].get(pin):
                drivers[cell["pins"][pin]] = index
    return drivers


def find_cell(cells, name):
    for cell in cells:
        if cell["name"] == name:
            return cell
    fail_setup(f"the netlist has no cell {name}")


def break_occ(cells, prefix, fault):
    # The gate output is tied low by swapping the gate for a tie cell. The
    # select flop is clocked through an added inverter, so it moves on the
    # rising edge of scan_clk instead of the falling one.
    if fault == "gate-tied":
        gate = find_cell(cells, f"\\{prefix}.u_clock_gate.u_cell")
        gate["pins"] = {"L_LO": gate["pins"]["GCLK"]}
        gate["type"] = "sg13g2_tielo"
        print(f"deliberately broken OCC: {gate['name']} output tied low")
    else:
        flops = [cell for cell in cells
                 if cell["name"].startswith(f"\\{prefix}.select_scan$") and "CLK" in cell["pins"]]
        if len(flops) != 1:
            fail_setup(f"{len(flops)} select flops found for {prefix}, 1 expected")
        flop = flops[0]
        inverted = f"occ_fault_{prefix}_clock"
        cells.append({"type": "sg13g2_inv_1", "name": f"occ_fault_{prefix}_inverter",
                      "pins": {"A": flop["pins"]["CLK"], "Y": inverted}})
        flop["pins"]["CLK"] = inverted
        print(f"deliberately broken OCC: {flop['name']} clocked through an added inverter")


def extract_occ(netlist, name, build, outputs, fault):
    prefix, fast_port = NETLIST_OCCS[name]
    cells, ports, assigns = read_netlist(netlist, outputs)
    for port in [fast_port] + SHARED_PORTS:
        if ports.get(port) != "input":
            fail_setup(f"{netlist} has no input port {port}")
    if fault:
        break_occ(cells, prefix, fault)
    drivers = map_drivers(cells, outputs)
    if fault != "gate-tied":
        find_cell(cells, f"\\{prefix}.u_clock_gate.u_cell")

    mux = find_cell(cells, f"\\{prefix}.u_clock_mux.u_cell")
    clock_out = mux["pins"].get("X", "")
    if not clock_out:
        fail_setup(f"{mux['name']} drives no net")

    # collect the fan-in cone of the multiplexer output up to the top ports
    inputs = {fast_port, *SHARED_PORTS}
    taken = set()
    taken_assigns = {}
    pending = [clock_out]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in inputs or CONSTANT.match(net):
            continue
        seen.add(net)
        bus = BUS_BIT.match(net)
        if ports.get(bus.group(1) if bus else net) == "input":
            fail_setup(f"the {name} OCC cone reaches port {net}")
        if net in drivers:
            index = drivers[net]
            if index not in taken:
                taken.add(index)
                cell = cells[index]
                driven = {cell["pins"].get(pin) for pin in outputs[cell["type"]]}
                pending += [value for pin, value in cell["pins"].items() if value not in driven]
        elif net in assigns:
            taken_assigns[net] = assigns[net]
            pending.append(assigns[net])
        else:
            fail_setup(f"net {net} in the {name} OCC cone has no driver")

    # write the cone as module occ, with a clock-to-output delay on every flop
    # because the kit's models update Q in zero time and a flop deeper in the
    # clock tree would otherwise take the new value
    nets = set(taken_assigns) | set(taken_assigns.values())
    for index in taken:
        nets.update(cells[index]["pins"].values())
    nets -= {"", *SHARED_PORTS}
    nets = {net for net in nets if not CONSTANT.match(net)}
    vectors = {}
    scalars = []
    for net in sorted(nets):
        bus = BUS_BIT.match(net)
        if bus:
            vectors.setdefault(bus.group(1), []).append(int(bus.group(2)))
        else:
            scalars.append(net)

    lines = ["`timescale 1ns/10ps", "module occ (fast_clk, scan_clk, test_mode, scan_en, clk_out);",
             "  input fast_clk;"] + [f"  input {port};" for port in SHARED_PORTS] + ["  output clk_out;", ""]
    lines += [f"  wire {net} ;" for net in scalars]
    lines += [f"  wire [{max(bits)}:{min(bits)}] {base};" for base, bits in sorted(vectors.items())]
    lines += ["", f"  assign {fast_port} = fast_clk;", f"  assign clk_out = {clock_out} ;"]
    lines += [f"  assign {left} = {right} ;" for left, right in sorted(taken_assigns.items())]
    flops = 0
    for index in sorted(taken):
        cell = cells[index]
        pins = dict(cell["pins"])
        if "Q" in pins:
            delayed = f"occ_q{flops}"
            lines.append(f"  wire {delayed};")
            lines.append(f"  assign #{CLOCK_TO_Q_NS} {pins['Q']} = {delayed};")
            pins["Q"] = delayed
            flops += 1
        connections = ", ".join(f".{pin}({net} )" for pin, net in pins.items())
        lines.append(f"  {cell['type']} {cell['name']} ({connections});")
    lines.append("endmodule")

    module = build / f"occ_{name}.v"
    module.write_text("\n".join(lines) + "\n")
    kinds = sorted({cells[index]["type"] for index in taken})
    print(f"{name} OCC from {netlist}: {len(taken)} cells, {flops} flops, clk_out at {clock_out}")
    print(f"  cell types: {' '.join(kinds)}")
    return module


def model_directory():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail_setup("PDK_ROOT is not set")
    return Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"


def compile_bench(build, sources, image_name="occ_tb.vvp", defines=()):
    model_dir = model_directory()
    models = [model_dir / name for name in CELL_MODELS]
    for path in sources + models:
        if not path.is_file():
            fail_setup(f"missing source {path}")
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail_setup("Icarus Verilog (iverilog, vvp) is not installed")

    image = build / image_name
    command = ["iverilog", "-g2012", "-gno-specify", f"-I{TEST_DIR}"] + [f"-D{define}" for define in defines]
    command += ["-s", "occ_tb", "-o", str(image), str(TEST_DIR / "occ_tb.sv")]
    command += [str(path) for path in sources + models]
    return run_compiler(command, image, [KIT_NOTICE])


def run_compiler(command, image, notices):
    print("compiling: " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        if not any(notice.search(line) for notice in notices):
            print(f"  {line}")
    if result.returncode != 0 or not image.is_file():
        fail_setup(f"iverilog failed with exit code {result.returncode}")
    return image


def judge_items(items, counts, captures, problems, label=""):
    # Every item reports once and in order, and the RESULT line agrees with them
    expected = ["func", "shift_entry"] + [f"capture_{number}" for number in range(1, captures + 1)]
    if [item[0] for item in items] != expected:
        problems.append(f"items {[item[0] for item in items]} differ from {expected}")
    passed = sum(1 for item in items if item[1] == "PASS")
    failed = sum(1 for item in items if item[1] == "FAIL")
    if counts != (passed, failed):
        problems.append(f"RESULT line {counts} differs from the items ({passed}, {failed})")
    for item_name, verdict, detail in items:
        if verdict == "FAIL":
            print(f"  {label}{item_name} FAIL{detail}")
    captured = [detail for item_name, verdict, detail in items
                if item_name.startswith("capture_") and verdict == "PASS"]
    return passed, failed, captured


def run_once(image, name, period, index, runs, captures):
    high = round(period * run_duty(index))
    offset = (2 * index + 1) * period // (2 * runs)
    seed = 1000 * (1 + [clock for clock, _ in CLOCKS].index(name)) + index
    command = ["vvp", "-n", str(image), f"+fast_period_fs={period}", f"+fast_high_fs={high}",
               f"+fast_offset_fs={offset}", f"+captures={captures}", f"+seed={seed}"]
    label = f"{name} run {index + 1}/{runs} offset {offset / 1e6:.3f} ns high {high / 1e6:.3f} ns"

    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return label, 0, 1, [], [f"timed out after {RUN_TIMEOUT_S} s"]

    items = []
    problems = []
    result_counts = None
    run_lines = 0
    for line in result.stdout.splitlines():
        item = ITEM_LINE.match(line)
        totals = RESULT_LINE.match(line)
        if item:
            items.append(item.groups())
        elif totals:
            if result_counts is not None:
                problems.append("more than one RESULT line")
            result_counts = (int(totals.group(1)), int(totals.group(2)))
        elif line.startswith("RUN "):
            run_lines += 1
        elif line.startswith("ERROR "):
            print(f"  {name} {line}")
        else:
            problems.append(f"unparsed output: {line!r}")
    if result.stderr.strip():
        problems.append(f"simulator error output: {result.stderr.strip()}")
    if result.returncode != 0:
        problems.append(f"vvp exit code {result.returncode}")
    if run_lines != 1:
        problems.append(f"{run_lines} RUN lines, 1 expected")

    passed, failed, captured = judge_items(items, result_counts, captures, problems, f"{name} ")
    phases = [PHASE_FIELD.findall(detail) for detail in captured]
    return label, passed, failed + len(problems), phases, problems


def phase_coverage(name, phases):
    bins = {}
    for fields in phases:
        for edge, kind, value in fields:
            fraction = float(value) / SCAN_PERIOD_NS if kind == "scan_ns" else float(value)
            key = (edge, kind)
            bins.setdefault(key, set()).add(min(int(fraction * PHASE_BINS), PHASE_BINS - 1))
    missing = []
    for edge in ("fall", "rise"):
        for kind in ("scan_ns", "sample_fast"):
            hit = len(bins.get((edge, kind), set()))
            print(f"{name} sweep: scan_en {edge}, {kind} phase bins hit {hit}/{PHASE_BINS}")
            if hit < PHASE_BINS:
                missing.append(f"{edge} {kind}")
    return missing


def sweep_passes(label, phases, missing, minimum):
    if len(phases) < minimum:
        missing.append(f"{len(phases)} passing captures, at least {minimum} needed")
    if missing:
        print(f"{label}sweep FAIL: " + ", ".join(missing))
        return False
    print(f"{label}sweep PASS: {len(phases)} captures")
    return True


def exit_status(failed, setup_problems, expect_fail, broken):
    # A broken copy counts as detected only when its checks fail with no setup problem
    if expect_fail:
        if setup_problems == 0 and failed > 0:
            print(f"broken {broken} detected")
            return 0
        print(f"broken {broken} NOT detected")
        return 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="OCC clock controller simulation")
    parser.add_argument("--build", default=str(REPO / "build/occ_sim"))
    parser.add_argument("--runs", type=int, default=16, help="phase offsets per OCC")
    parser.add_argument("--captures", type=int, default=12, help="captures per run")
    parser.add_argument("--fault", help="patch that breaks a copy of rtl/occ.sv")
    parser.add_argument("--netlist", help="simulate the OCC cells of this netlist instead of the RTL")
    parser.add_argument("--netlist-fault", choices=NETLIST_FAULTS,
                        help="break both OCCs in the copy taken from the netlist")
    parser.add_argument("--expect-fail", action="store_true",
                        help="succeed only if the checks fail on the broken OCC")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if arguments.netlist_fault and not arguments.netlist:
        fail_setup("--netlist-fault needs --netlist")

    # compile one bench for the RTL, or one per OCC taken from the netlist
    images = {}
    if arguments.netlist:
        netlist = Path(arguments.netlist).resolve()
        if not netlist.is_file():
            fail_setup(f"missing netlist {netlist}")
        outputs = read_output_pins(model_directory())
        for name, _ in CLOCKS:
            module = extract_occ(netlist, name, build, outputs, arguments.netlist_fault)
            images[name] = compile_bench(build, [module], f"occ_tb_{name}.vvp", ["FUNCTIONAL"])
    else:
        sources = prepare_sources(build, arguments.fault)
        image = compile_bench(build, sources)
        images = {name: image for name, _ in CLOCKS}

    total_passed = 0
    total_failed = 0
    setup_problems = 0
    for name, period in CLOCKS:
        phases = []
        for index in range(arguments.runs):
            label, passed, failed, run_phases, problems = run_once(
                images[name], name, period, index, arguments.runs, arguments.captures)
            for problem in problems:
                print(f"  {name} run {index + 1}: {problem}")
            print(f"{label}: {passed} passed, {failed} failed", flush=True)
            total_passed += passed
            total_failed += failed
            setup_problems += len(problems)
            phases += run_phases

        # check the sweep itself
        if sweep_passes(f"{name} ", phases, phase_coverage(name, phases), MIN_CAPTURES):
            total_passed += 1
        else:
            total_failed += 1

    print(f"{total_passed} passed, {total_failed} failed")
    return exit_status(total_failed, setup_problems, arguments.expect_fail, "OCC")


if __name__ == "__main__":
    sys.exit(main())
