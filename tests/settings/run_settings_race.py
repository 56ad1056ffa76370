#!/usr/bin/env python3
"""Settings exchange bench on the whole block"""

import argparse
import concurrent.futures
import json
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

import settings_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "settings", "settings_race_tb.sv")
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
]
# Icarus notes on the kit's timing checks and on always_comb sensitivity, which say nothing about the bench
QUIET = re.compile(r"sorry: ifnone with an edge-sensitive path|sorry: constant selects in always_|timescale|inherit")
PRINT_LOCK = threading.Lock()


def sources(design_json, rtl):
    with open(design_json) as handle:
        files = json.load(handle)["files"]
    if rtl:
        files = [os.path.join(rtl, os.path.basename(name)) for name in files]
    paths = [name if os.path.isabs(name) else os.path.join(ROOT, name) for name in files]
    missing = [path for path in paths + KIT_MODELS if not os.path.isfile(path)]
    if missing:
        sys.exit("missing source: " + ", ".join(missing))
    return paths


def delayed_copy(build, paths):
    """Copy of fretsaw_trm.sv whose settings ports read bench-driven words.

    Icarus joins a port to the net it is connected to, so the bench cannot put a
    delay between ahb_regs and a settings port in the block as written."""
    top = next((path for path in paths if os.path.basename(path) == "fretsaw_trm.sv"), None)
    if top is None:
        sys.exit("no fretsaw_trm.sv among the block sources")
    with open(top) as handle:
        text = handle.read()
    for domain in ("hit", "core"):
        text, count = re.subn(rf"(\.transfer\s*\(\s*){domain}_transfer(\s*\))", rf"\g<1>{domain}_transfer_delayed\g<2>",
                              text)
        if count != 1:
            sys.exit(f"{top}: {count} settings port connections to {domain}_transfer, 1 expected")
    text, count = re.subn(r"^(\s*)ahb_regs u_ahb_regs \(",
                          r"\g<1>logic [$bits(hit_transfer)-1:0] hit_transfer_delayed;\n"
                          r"\g<1>logic [$bits(core_transfer)-1:0] core_transfer_delayed;\n\n\g<0>",
                          text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"{top}: no ahb_regs instance to place the delayed words before")
    copy = os.path.join(build, "fretsaw_trm_delayed.sv")
    with open(copy, "w") as handle:
        handle.write(text)
    return [copy if path == top else path for path in paths]


def blank_comments(text):
    """Text with its comments turned into spaces, so that offsets still match."""
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.DOTALL)


def block_end(code, start):
    depth = 0
    for match in re.compile(r"\b(begin|end)\b").finditer(code, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.end()
    return None


def gate_delay_copy(build, paths, seed):
    """Copy of ahb_regs.sv whose transfer register load sees hresetn fall 3 ns late and each settings bit
    through its own delay of 0 to 2.9 ns."""
    regs = next((path for path in paths if os.path.basename(path) == "ahb_regs.sv"), None)
    if regs is None:
        sys.exit("no ahb_regs.sv among the block sources")
    with open(regs) as handle:
        text = handle.read()
    code = blank_comments(text)

    # find the transfer register load
    blocks = []
    for match in re.finditer(r"\balways_ff\b[^;]*?\bbegin\b", code):
        end = block_end(code, match.end() - len("begin"))
        body = code[match.start():end] if end else ""
        if re.search(r"\bhit_transfer\s*<=", body) and re.search(r"\bcore_transfer\s*<=", body):
            blocks.append((code.rfind("\n", 0, match.start()) + 1, end))
    if len(blocks) != 1:
        sys.exit(f"{regs}: {len(blocks)} always_ff blocks load both hit_transfer and core_transfer, 1 expected")
    start, end = blocks[0]
    block = text[start:end]

    # settings registers read by the load
    sources = []
    for expression in re.findall(r"<=\s*([^;]*);", blank_comments(block)):
        for name in re.findall(r"\b[A-Za-z_]\w*\b", expression):
            if name not in sources:
                sources.append(name)
    if not sources:
        sys.exit(f"{regs}: the transfer register load reads no register")
    widths = {}
    for name in sources:
        declared = re.findall(rf"^\s*logic\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*{name}\s*;", code, flags=re.MULTILINE)
        if len(declared) != 1:
            sys.exit(f"{regs}: {name} is read by the transfer register load but not declared once as logic")
        high, low = declared[0]
        widths[name] = abs(int(high) - int(low)) + 1 if high else 1

    # replace the reset and the settings in the load only
    block, resets = re.subn(r"\bhresetn\b", "hresetn_at_gate", block)
    read = re.compile(r"\b(" + "|".join(sources) + r")\b")
    block = re.sub(r"(<=)([^;]*)", lambda match: match.group(1) + read.sub(r"\g<1>_at_gate", match.group(2)), block)
    print(f"gate delay: {resets} references to hresetn in the transfer register load delayed by 3 ns, "
          f"settings read there: {', '.join(sources)}")

    # Draw the bit delays in 0.1 ns steps, as the bench does for the transfer bits. A transport delay per bit
    # is used, because an inertial one would swallow a write that is followed by a reset within the delay.
    draw = random.Random(seed)
    lines = ["  // delayed reset and settings at the transfer register load",
             "  wire hresetn_at_gate;", "", "  assign #(0, 3) hresetn_at_gate = hresetn;", ""]
    largest = 0.0
    for name in sources:
        vector = f"[{widths[name] - 1}:0] " if widths[name] > 1 else ""
        lines.append(f"  logic {vector}{name}_at_gate;")
        for bit in range(widths[name]):
            delay = draw.randint(0, 29) / 10.0
            largest = max(largest, delay)
            select = f"[{bit}]" if widths[name] > 1 else ""
            lines.append(f"  always @({name}{select}) {name}_at_gate{select} <= #{delay:.1f} {name}{select};")
        lines.append("")
    print(f"gate delay: settings bits delayed by 0 to {largest:.1f} ns, seed {seed}")

    # The kit's models set 1ns/10ps for the sources that follow them, so the copy names the same unit.
    copy = os.path.join(build, "ahb_regs_gate_delay.sv")
    with open(copy, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + text[:start] + "\n".join(lines) + "\n" + block + text[end:])
    return [copy if path == regs else path for path in paths]


def compile_bench(build, name, paths, defines):
    output = os.path.join(build, name + ".vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", ROOT, "-s", "settings_race_tb", "-o", output]
    command += [f"-D{define}" for define in defines] + KIT_MODELS + paths + [BENCH]
    result = subprocess.run(command, capture_output=True, text=True)
    notes = [line for line in (result.stdout + result.stderr).splitlines() if line and not QUIET.search(line)]
    with open(os.path.join(build, name + "_build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(output):
        sys.exit(f"iverilog failed on the {name} build:\n" + "\n".join(notes))
    for line in notes:
        print(f"[{name} build] {line}")
    return output


def netlist_builds(build, netlist_path, seed):
    """Zero-delay and skewed builds of a gate-level netlist, each on its own copy."""
    models = settings_netlist.read_models([path for path in KIT_MODELS if "behavioral" not in path])
    print(f"settings race: reading {netlist_path}")
    netlist = settings_netlist.Netlist(netlist_path, models)
    print(f"settings race: {len(netlist.cells)} cells, {len(netlist.flops)} flops")
    builds = {}
    for name, skewed in (("netlist", False), ("netlist_skew", True)):
        copy = os.path.join(build, name + ".v")
        settings_netlist.netlist_copy(netlist, copy, skewed, seed)
        defines = ["NETLIST"] + (["RESET_SKEW"] if skewed else [])
        builds[name] = compile_bench(build, name, [copy], defines)
    return builds


def run_one(name, vvp, log, plusargs):
    start = time.monotonic()
    lines = []
    failures = 0
    # vvp buffers its output into a pipe, which would hold a netlist run's progress until its end
    line_buffered = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
    with subprocess.Popen(line_buffered + ["vvp", "-n", vvp] + plusargs, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            line = line.rstrip("\n")
            lines.append(line)
            # print the first few failures of each run, the log keeps them all
            if line.startswith("SETTINGS FAIL: ") and " failures" not in line:
                failures += 1
                if failures > 8:
                    continue
            with PRINT_LOCK:
                print(f"[{name}] {line}", flush=True)
        code = process.wait()
    with open(log, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {"lines": lines, "code": code, "seconds": time.monotonic() - start}


def verdict(lines, prefix):
    found = [line for line in lines if line.startswith(prefix + " PASS") or line.startswith(prefix + " FAIL")]
    return found[-1] if found else f"{prefix} FAIL: no result line"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--design-json", default=os.path.join(ROOT, "design.json"), help="file list of the block")
    parser.add_argument("--rtl", help="folder that holds the listed files instead of their own")
    parser.add_argument("--expect-race", action="store_true",
                        help="succeed only if the hresetn sweep shows a take within 5 ns of a change with zero delay "
                             "and mixed settings with delayed transfer bits")
    parser.add_argument("--expect-gate-race", action="store_true",
                        help="run only the gate delay build and succeed only if its hresetn sweep shows mixed "
                             "settings or a take within 5 ns of a change")
    parser.add_argument("--netlist", help="gate-level netlist to run the hresetn sweep on, zero delay and skewed")
    parser.add_argument("--expect-mixed", action="store_true",
                        help="with --netlist, succeed only if the skewed run shows mixed settings")
    parser.add_argument("--skew-seed", type=int, default=1,
                        help="seed of the transfer bit, settings bit and netlist hresetn load delays")
    parser.add_argument("--plusargs", default="", help="more plusargs for every run, with spaces")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    extra = args.plusargs.split()
    runs = {}
    if args.expect_mixed and not args.netlist:
        sys.exit("settings race: --expect-mixed needs --netlist")

    # build a netlist with zero delay and with skewed hresetn loads and settings bits
    if args.netlist:
        builds = netlist_builds(build, os.path.abspath(args.netlist), args.skew_seed)
        runs["hresetn"] = (builds["netlist"], ["+only=hresetn"] + extra)
        runs["hresetn_skew"] = (builds["netlist_skew"], ["+only=hresetn"] + extra)

    # build RTL with zero delay, with delayed transfer bits and with a late reset at the transfer register load
    else:
        paths = sources(args.design_json, args.rtl)
        print(f"settings race: block sources from {os.path.dirname(paths[-1])}")
        if not args.expect_gate_race:
            plain = compile_bench(build, "plain", paths, [])
            delayed = compile_bench(build, "delayed", delayed_copy(build, paths), ["SKEWED_TRANSFER"])
            runs["hresetn"] = (plain, ["+only=hresetn"] + extra)
            runs["hresetn_delayed"] = (delayed, ["+only=hresetn", f"+skew_seed={args.skew_seed}"] + extra)
            runs["first_exchange"] = (plain, ["+only=first"] + extra)
        if not args.expect_race or args.expect_gate_race:
            gate = compile_bench(build, "gate_delay", gate_delay_copy(build, paths, args.skew_seed), ["GATE_DELAY"])
            runs["hresetn_gate_delay"] = (gate, ["+only=hresetn"] + extra)
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_one, name, vvp, os.path.join(build, name + ".log"), plusargs)
                   for name, (vvp, plusargs) in runs.items()}
        results = {name: future.result() for name, future in futures.items()}

    # one line per test
    print()
    lines = {name: verdict(result["lines"], "FIRST EXCHANGE" if name == "first_exchange" else "HRESETN RACE")
             for name, result in results.items()}
    passed = {}
    for name, result in results.items():
        last = verdict(result["lines"], "SETTINGS")
        passed[name] = result["code"] == 0 and last == "SETTINGS PASS" and " PASS" in lines[name]
        print(f"{name}: {lines[name]} ({result['seconds']:.0f} s)")
    print(f"settings race: {time.monotonic() - start:.0f} s of simulation, logs in {build}")

    if args.expect_mixed:
        mix = any(line.startswith("SETTINGS FAIL: ") and " holds " in line and " after a take " in line
                  for line in results["hresetn_skew"]["lines"])
        finished = all(not line.endswith(": no result line") for line in lines.values())
        if mix and finished and not passed["hresetn_skew"]:
            print("SETTINGS NETLIST RACE SHOWN: mixed settings with skewed hresetn loads and settings bits")
            return 0
        print(f"SETTINGS NETLIST RACE MISSED: mixed settings {'seen' if mix else 'not seen'} in the skewed run"
              f"{'' if finished else ', a run ended without a result line'}")
        return 1
    if args.expect_gate_race:
        gate_lines = results["hresetn_gate_delay"]["lines"]
        race = any(" took its transfer word " in line for line in gate_lines)
        mix = any(line.startswith("SETTINGS FAIL: ") and " holds " in line and " after a take " in line
                  for line in gate_lines)
        if (race or mix) and not passed["hresetn_gate_delay"]:
            print(f"SETTINGS GATE RACE SHOWN: mixed settings {'seen' if mix else 'not seen'}, "
                  f"takes within 5 ns {'seen' if race else 'not seen'}")
            return 0
        print("SETTINGS GATE RACE MISSED: no mixed settings and no take within 5 ns with the late reset at the load")
        return 1
    if args.expect_race:
        race = any(" took its transfer word " in line for line in results["hresetn"]["lines"])
        mix = any(line.startswith("SETTINGS FAIL: ") and " holds " in line and " after a take " in line
                  for line in results["hresetn_delayed"]["lines"])
        if race and mix and not passed["hresetn"] and not passed["hresetn_delayed"]:
            print("SETTINGS RACE SHOWN: takes within 5 ns of a change with zero delay, mixed settings with delays")
            return 0
        print(f"SETTINGS RACE MISSED: takes within 5 ns {'seen' if race else 'not seen'}, "
              f"mixed settings {'seen' if mix else 'not seen'}")
        return 1
    if all(passed.values()):
        print("SETTINGS RACE PASS")
        return 0
    print("SETTINGS RACE FAIL: " + ", ".join(name for name in runs if not passed[name]))
    return 1


if __name__ == "__main__":
    sys.exit(main())
