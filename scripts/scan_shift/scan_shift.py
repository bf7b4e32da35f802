#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CHAINS = 8

SRAM_STUB = f"""// SRAM stub for scan simulation
module {SRAM} (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output reg  [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    reg [63:0] memory [0:255];

    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN)
            memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
        if (A_MEN && A_REN)
            A_DOUT <= memory[A_ADDR];
    end

endmodule
"""

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


# Netlist reading
class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.spans = {}
        self.cells = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), plain(match.group(2))
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = (cell, pins)
            self.spans[name] = match.span(3)
            self.cells.setdefault(cell, []).append(name)

        # Nets joined by assign
        self.parent = {}
        for left, right in ASSIGN.findall(text):
            self.join(plain(left), plain(right))

        # Scan inputs and buffer inputs on each net
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if is_scan_flop(cell) and pins.get("SCD"):
                self.loads.setdefault(self.net(pins["SCD"]), []).append(name)
            elif is_buffer(cell) and pins.get("A"):
                self.loads.setdefault(self.net(pins["A"]), []).append(name)

    def net(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.parent[first] = second

    # Scan flops reached from a net through buffers
    def next_flops(self, net):
        flops = []
        nets = [self.net(net)]
        seen = set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for name in self.loads.get(current, []):
                cell, pins = self.instances[name]
                if is_scan_flop(cell):
                    flops.append(name)
                elif pins.get("X"):
                    nets.append(self.net(pins["X"]))
        return flops, seen

    def trace(self, chain):
        members = []
        net = f"scan_in[{chain}]"
        scan_outs = {self.net(f"scan_out[{index}]"): index for index in range(CHAINS)}
        while True:
            flops, reached = self.next_flops(net)
            if len(flops) > 1:
                raise Failure(f"chain {chain} forks after {len(members)} flops into {', '.join(sorted(flops)[:4])}")
            if not flops:
                ends = sorted(scan_outs[item] for item in reached if item in scan_outs)
                if not ends:
                    where = members[-1] if members else f"scan_in[{chain}]"
                    raise Failure(f"chain {chain} stops after {len(members)} flops at {where}")
                if ends != [chain]:
                    raise Failure(f"chain {chain} leaves at scan_out[{ends[0]}] after {len(members)} flops")
                return members
            flop = flops[0]
            if flop in members:
                raise Failure(f"chain {chain} loops back to {flop}")
            members.append(flop)
            net = self.instances[flop][1].get("Q", "")
            if not net:
                raise Failure(f"scan flop {flop} has no Q net")


def read_report(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Failure(f"{path}:{number}: unreadable line '{line}'")
        chains[int(fields[0])] = (fields[1], int(fields[2]), plain(fields[3]), plain(fields[4]))
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# Run-time copies with a broken chain
SCAN_PIN = re.compile(r"\.SCD\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")


def mutate(netlist, kind):
    text = netlist.text
    if kind == "cut":
        members = netlist.trace(2)
        middle = len(members) // 2
        victims = {members[middle]: ""}
        say(f"mutant: scan input of {members[middle]} (chain 2, flop {middle + 1}) left open")
    else:
        first, second = netlist.trace(0), netlist.trace(1)
        early, late = first[len(first) // 3], second[2 * len(second) // 3]
        connection = {}
        for victim in (early, late):
            start, end = netlist.spans[victim]
            connection[victim] = SCAN_PIN.search(text, start, end).group(1)
        victims = {early: connection[late], late: connection[early]}
        say(f"mutant: scan inputs of {early} (chain 0) and {late} (chain 1) swapped")
    for victim in sorted(victims, key=lambda name: netlist.spans[name][0], reverse=True):
        start, end = netlist.spans[victim]
        body = SCAN_PIN.sub(lambda _: f".SCD({victims[victim]})", text[start:end])
        text = text[:start] + body + text[end:]
    return text


def run(command, log, timeout):
    say("$ " + " ".join(str(item) for item in command))
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def write_models(build):
    models = build / "models"
    models.mkdir(parents=True, exist_ok=True)
    liberty = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / LIBERTY
    if not liberty.exists():
        raise Failure(f"no Liberty at {liberty}")
    cells = models / "cells.v"
    if not cells.exists() or cells.stat().st_mtime < liberty.stat().st_mtime:
        say("writing cell models from Liberty")
        if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
               models / "yosys.log", 300):
            raise Failure(f"yosys failed, see {models / 'yosys.log'}")
    sram = models / f"{SRAM}.v"
    sram.write_text(SRAM_STUB)
    return [cells, HERE / "sg13g2_slgcp_1.v", sram]


# Trace, build and shift one netlist
def check(netlist, path, report, models, build, name, arguments):
    problems = []

    # Trace each chain from scan_in to scan_out
    scan_flops = sum(len(names) for cell, names in netlist.cells.items() if is_scan_flop(cell))
    say(f"{name}: {len(netlist.instances)} instances, {scan_flops} scan flops")
    on_chains = 0
    for chain in range(CHAINS):
        domain, length, first, last = report[chain]
        try:
            members = netlist.trace(chain)
        except Failure as problem:
            problems.append(str(problem))
            say(f"chain {chain} {domain}: report {length}, trace broken")
            continue
        on_chains += len(members)
        say(f"chain {chain} {domain}: report {length}, traced {len(members)}")
        if len(members) != length:
            problems.append(f"chain {chain} has {len(members)} flops in the netlist and {length} in the report")
        elif members[0] != first or members[-1] != last:
            problems.append(f"chain {chain} runs from {members[0]} to {members[-1]}, the report says {first} to {last}")
    if on_chains != scan_flops and not problems:
        problems.append(f"{scan_flops - on_chains} scan flops are on no chain")

    # Check that every cell has a model
    modeled = set(re.findall(r"^module\s+(\w+)", models[0].read_text(), re.M)) | {"sg13g2_slgcp_1", SRAM}
    missing = sorted(cell for cell in netlist.cells if cell not in modeled)
    if missing:
        raise Failure(f"no model for {', '.join(missing)}")

    # Build with Verilator
    # C++ is compiled without optimization, since the run is short and the
    # compile of the flat netlist is most of the time.
    objects = build / f"obj_{name}"
    say(f"building {name} with Verilator")
    begin = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split", "20000", "-CFLAGS", "-O0", "-Mdir", str(objects), "-o", "scan_shift",
               *map(str, models), str(path), str(HERE / "scan_shift_tb.sv")]
    if run(command, build / f"verilator_{name}.log", 1800):
        subprocess.run(["tail", "-20", str(build / f"verilator_{name}.log")])
        raise Failure(f"Verilator failed, see {build / f'verilator_{name}.log'}")
    say(f"built in {time.time() - begin:.0f} s")

    # Shift a pattern through every chain
    lengths = [f"+length{chain}={report[chain][1]}" for chain in range(CHAINS)]
    begin = time.time()
    result = subprocess.run([str(objects / "scan_shift"), *lengths, f"+seed={arguments.seed}",
                             "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    (build / f"shift_{name}.log").write_text(result.stdout)
    lines = result.stdout.splitlines()
    for line in lines:
        if not line.startswith("- "):
            say("  " + line)
    say(f"simulated in {time.time() - begin:.1f} s")
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if result.returncode or len(verdicts) != 1:
        verdict = "NONE"
    else:
        verdict = verdicts[0].split()[-1]
    return problems, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--build", required=True)
    parser.add_argument("--self-test", action="store_true", help="check copies with a broken chain instead")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Read the netlist and the stitch report
    say(f"reading {arguments.netlist} and {arguments.chains}")
    text = Path(arguments.netlist).read_text()
    if "frc_interp" not in re.findall(r"^module\s+(\w+)", text, re.M):
        raise Failure("netlist has no module frc_interp")
    netlist = Netlist(text)
    report = read_report(arguments.chains)
    models = write_models(build)

    problems = []
    if not arguments.self_test:
        problems, verdict = check(netlist, Path(arguments.netlist), report, models, build, "netlist", arguments)
        if verdict != "PASS":
            problems.append("bits were lost or delayed in the shift" if verdict == "FAIL"
                            else "the simulation ended without a verdict")

    # Each broken copy must fail in both the trace and the shift
    else:
        for kind in ("cut", "swap"):
            path = build / f"netlist_{kind}.v"
            path.write_text(mutate(netlist, kind))
            found, verdict = check(Netlist(path.read_text()), path, report, models, build, kind, arguments)
            for problem in found:
                say(f"{kind}: found {problem}")
            say(f"{kind}: shift {verdict}")
            if not found:
                problems.append(f"the trace passed the {kind} copy")
            if verdict != "FAIL":
                problems.append(f"the shift gave {verdict} on the {kind} copy")

    say(f"total {time.time() - started:.0f} s")
    for problem in problems:
        say(f"error: {problem}")
    title = "scan shift self-test" if arguments.self_test else "scan shift"
    say(f"{title} {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.TimeoutExpired) as problem:
        say(f"error: {problem}")
        say("scan shift FAIL")
        sys.exit(1)
