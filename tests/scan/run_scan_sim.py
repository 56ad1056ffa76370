#!/usr/bin/env python3
# Scan shift simulation driver

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TEST_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(TEST_DIR.parent / "occ"))
from run_occ_sim import CELL_MODELS, KNOWN_NOTICES, SRAM_MODELS  # noqa: E402

CHAINS = 16
CLOCK_TO_Q_NS = 0.1
RUN_TIMEOUT_S = 3600

CHAIN_ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+\S+\s*$")
UNSCANNED_LINE = re.compile(r"^unscanned (\d+)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

TB_LINE = re.compile(r"^SCAN (func|shift|chain|RESULT)")
RESULT_LINE = re.compile(r"^SCAN RESULT passed=(\d+) failed=(\d+)$")
CHAIN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) checked (\d+) mismatches (\d+) (PASS|FAIL)$")


def fail_setup(message):
    print(f"SCAN ERROR {message}")
    sys.exit(1)


def read_report(path):
    lengths = {}
    unscanned = None
    for line in path.read_text().splitlines():
        row = CHAIN_ROW.match(line)
        if row:
            lengths[int(row.group(1))] = int(row.group(3))
        match = UNSCANNED_LINE.match(line)
        if match:
            unscanned = int(match.group(1))
    if sorted(lengths) != list(range(CHAINS)):
        fail_setup(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    if unscanned is None:
        fail_setup(f"{path} has no unscanned count")
    return [lengths[chain] for chain in range(CHAINS)], unscanned


def pins_of(body):
    return {name: expression for name, expression in PIN.findall(body)}


def bypass_one_link(text, instances):
    # Take the first register whose scan input comes from a register that is
    # itself fed by a register, and feed it from that register's source, so
    # that one chain loses a link.
    owner = {}
    for name, pins in instances:
        if "Q" in pins and pins["Q"].strip():
            owner[pins["Q"].strip()] = (name, pins)
    for name, pins in instances:
        source = pins.get("SCD", "").strip()
        if source not in owner:
            continue
        skipped, skipped_pins = owner[source]
        if skipped_pins.get("SCD", "").strip() not in owner:
            continue
        print(f"SCAN fault: {name.strip()} now skips {skipped.strip()}")
        return skipped_pins["SCD"].strip(), name
    fail_setup("no chain link to break in the netlist")


def prepare_netlist(netlist, build, fault):
    text = netlist.read_text()
    instances = []
    for match in INSTANCE.finditer(text):
        instances.append((match.group(2), pins_of(match.group(3))))
    scan_flops = sum(1 for _, pins in instances if "SCE" in pins and "SCD" in pins)

    bypass = bypass_one_link(text, instances) if fault else None

    # Give every register a clock-to-output delay, since the kit's models update
    # Q in zero time and registers deeper in a clock tree then take the new bit.
    declarations = []
    assignments = []

    def rewrite(match):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        pins = pins_of(body)
        if bypass and name == bypass[1]:
            body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({bypass[0]} )", body)
        if "Q" in pins and pins["Q"].strip():
            delayed = f"scan_sim_q{len(declarations)}"
            declarations.append(f"  wire {delayed};\n")
            assignments.append(f"  assign #{CLOCK_TO_Q_NS} {pins['Q'].strip()} = {delayed};\n")
            body = re.sub(r"\.Q\([^()]*\)", lambda _: f".Q({delayed})", body)
        return match.group(0)[: match.start(3) - match.start(0)] + body + ");"

    text = INSTANCE.sub(rewrite, text)
    header_end = text.index(");", text.index("module ")) + 2
    end = text.rindex("endmodule")
    text = ("`timescale 1ns/10ps\n" + text[:header_end] + "\n" + "".join(declarations)
            + text[header_end:end] + "".join(assignments) + text[end:])
    copy = build / "netlist.v"
    copy.write_text(text)
    print(f"SCAN netlist {netlist}: {len(instances)} cells, {scan_flops} scan flops, "
          f"{len(declarations)} outputs delayed by {CLOCK_TO_Q_NS} ns")
    return copy, scan_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitched database")
    parser.add_argument("--build", required=True)
    parser.add_argument("--fault", action="store_true", help="break one chain link in a copy of the netlist")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    report = Path(args.report)
    build = Path(args.build)
    for path in (netlist, report):
        if not path.is_file():
            fail_setup(f"missing {path}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail_setup("PDK_ROOT is not set")
    cells = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [cells / name for name in CELL_MODELS] + [srams / name for name in SRAM_MODELS]
    for path in models:
        if not path.is_file():
            fail_setup(f"missing kit model {path}")
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail_setup("Icarus Verilog (iverilog, vvp) is not installed")
    build.mkdir(parents=True, exist_ok=True)

    # check the report against the netlist
    lengths, unscanned = read_report(report)
    print(f"SCAN report {report}: lengths {' '.join(map(str, lengths))}, {unscanned} registers left out")
    copy, scan_flops = prepare_netlist(netlist, build, args.fault)
    if sum(lengths) + unscanned != scan_flops:
        fail_setup(f"the report accounts for {sum(lengths) + unscanned} scan flops, the netlist has {scan_flops}")
    length_file = build / "lengths.hex"
    length_file.write_text("".join(f"{length:x}\n" for length in lengths))

    # compile
    image = build / "scan_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", str(image)] + [str(path) for path in models] \
        + [str(copy), str(TEST_DIR / "scan_tb.sv")]
    print("SCAN compiling: " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    unknown = [line for line in (result.stdout + result.stderr).splitlines()
               if line.strip() and not any(notice.search(line) for notice in KNOWN_NOTICES)]
    if result.returncode != 0 or unknown:
        print("\n".join(unknown[:40]))
        fail_setup(f"compilation failed or printed unknown lines, see {build / 'compile.log'}")

    # simulate
    command = ["vvp", "-n", str(image), f"+lengths={length_file}", f"+seed={args.seed}"]
    print("SCAN running: " + " ".join(command), flush=True)
    lines = []
    try:
        with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
            for line in process.stdout:
                line = line.rstrip("\n")
                lines.append(line)
                print(line, flush=True)
            process.wait(timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        fail_setup(f"simulation ran longer than {RUN_TIMEOUT_S} s")
    (build / "sim.log").write_text("\n".join(lines) + "\n")

    # judge the log
    unknown = [line for line in lines if not TB_LINE.match(line) and "$finish called" not in line]
    results = [RESULT_LINE.match(line) for line in lines if RESULT_LINE.match(line)]
    chains = [CHAIN_LINE.match(line) for line in lines if CHAIN_LINE.match(line)]
    if unknown or process.returncode != 0 or len(results) != 1 or len(chains) != CHAINS:
        print("\n".join(unknown[:40]))
        fail_setup("simulation did not finish cleanly")
    for match in chains:
        if int(match.group(2)) != lengths[int(match.group(1))]:
            fail_setup(f"chain {match.group(1)} ran with length {match.group(2)}")
    failed = int(results[0].group(2))
    failing = [match.group(1) for match in chains if match.group(5) == "FAIL"]

    if args.expect_fail:
        if failed != 1:
            print(f"SCAN FAIL the broken netlist failed on {failed} chains, not on exactly one")
            sys.exit(1)
        print(f"SCAN PASS the broken netlist failed on chain {' '.join(failing)}, as it must")
        return
    if failed:
        print(f"SCAN FAIL chains {' '.join(failing)}")
        sys.exit(1)
    print(f"SCAN PASS all {CHAINS} chains shift exactly their length")


if __name__ == "__main__":
    main()
