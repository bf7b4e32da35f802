#!/usr/bin/env python3
# Reset X check

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = ["RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def say(text):
    print(text, flush=True)


def simulate(image, build, plusargs):
    name = "_".join(item.lstrip("+").replace("=", "_") for item in plusargs) or "reset"
    log = build / f"{name}.log"
    say(f"running {' '.join(plusargs) or 'with both resets'}")
    begin = time.time()
    result = subprocess.run(["vvp", "-n", str(image), *plusargs], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=600, cwd=ROOT)
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    for line in lines:
        say("  " + line)
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    say(f"  ({time.time() - begin:.1f} s)")
    if result.returncode or len(verdicts) != 1:
        return "NONE"
    return verdicts[0].split()[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--self-test", action="store_true", help="also run with the core reset left out")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Collect the sources
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    models = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / SRAM_MODELS
    sources += [models / name for name in SRAM_FILES]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        say(f"error: missing {', '.join(missing)}")
        return 1

    # Compile with Icarus
    # FUNCTIONAL selects the SRAM model without timing checks, whose delayed
    # inputs would otherwise stay undriven.
    image = build / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image),
               *map(str, sources), str(HERE / "xcheck_tb.sv")]
    say("$ " + " ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    (build / "iverilog.log").write_text(result.stdout)
    if result.returncode:
        say(result.stdout)
        say("error: iverilog failed")
        say("xcheck FAIL")
        return 1

    # Check with both resets applied
    cycles = f"+cycles={arguments.cycles}"
    problems = []
    verdict = simulate(image, build, [cycles])
    if verdict != "PASS":
        problems.append(f"control outputs unknown after reset (verdict {verdict})")

    # Leave the core reset out, which must fail
    # The register reset is not used here, because reg_ack settles on the
    # first clk_reg edge once reg_req is low, with or without it.
    if arguments.self_test:
        verdict = simulate(image, build, [cycles, "+skip_reset=core"])
        if verdict != "FAIL":
            problems.append(f"no unknown output without the core reset (verdict {verdict})")

    say(f"total {time.time() - started:.1f} s")
    for problem in problems:
        say(f"error: {problem}")
    say("xcheck FAIL" if problems else "xcheck PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, subprocess.TimeoutExpired) as problem:
        say(f"error: {problem}")
        say("xcheck FAIL")
        sys.exit(1)
