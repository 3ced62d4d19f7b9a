#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "sf_top_reset_check.sv"


def fail(message):
    print(f"RESET CHECK FAIL: {message}")
    sys.exit(1)


def clock_gate_model():
    folder = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    for path in sorted(folder.glob("asap7sc7p5t_SEQ_RVT_*.v")):
        if "module ICGx1_ASAP7_75t_R" in path.read_text(errors="replace"):
            return path
    fail(f"no model of ICGx1_ASAP7_75t_R under {folder}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/reset")
    parser.add_argument("--patch", type=Path, help="apply to a copy of rtl/ before the run")
    parser.add_argument("--expect-finding", action="store_true",
                        help="pass only when the bench reports an unknown or wrong output")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # rtl, or a patched copy of it
    rtl = ROOT / "rtl"
    if arguments.patch:
        shutil.copytree(rtl, work / "rtl")
        applied = subprocess.run(["patch", "-p1", "-d", str(work), "-i", str(arguments.patch.resolve())],
                                 capture_output=True, text=True)
        print(applied.stdout.strip())
        if applied.returncode != 0:
            fail(f"{arguments.patch} does not apply: {applied.stderr.strip()}")
        rtl = work / "rtl"

    package = rtl / "sf_pkg.sv"
    sources = [package] + sorted(p for p in rtl.glob("*.sv") if p != package)
    sources += sorted((ROOT / "tb" / "macros").glob("*.sv"))
    sources += [clock_gate_model(), BENCH]
    missing = [str(p) for p in sources if not p.is_file()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")

    # compile
    program = work / "reset_check.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "sf_top_reset_check"] + [str(p) for p in sources]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        fail("iverilog is not installed")
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not program.is_file():
        # Icarus repeats an error for every instance, so each place is printed once.
        places = Counter()
        for line in compiled.stderr.splitlines():
            found = re.match(r"(\S+?):(\d+): error: (.*)", line)
            if found:
                path = Path(found[1]).resolve()
                shown = path.relative_to(work) if path.is_relative_to(work) else os.path.relpath(path, ROOT)
                places[(str(shown), int(found[2]), found[3])] += 1
        for (path, line, message), count in sorted(places.items()):
            print(f"  {path}:{line}: {message} (x{count})")
        fail(f"iverilog could not elaborate the design, {sum(places.values())} errors, see {work / 'compile.log'}")

    # simulate
    try:
        simulated = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True,
                                   timeout=arguments.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"vvp ran past {arguments.timeout} s")
    (work / "simulate.log").write_text(simulated.stdout + simulated.stderr)
    verdicts = [line for line in simulated.stdout.splitlines() if line.startswith("RESET CHECK")]
    findings = [line for line in simulated.stdout.splitlines() if re.search(r" is (x|z|high|[01xz]*[xz])", line)]
    for line in findings[:20]:
        print(line.strip())
    passed = simulated.returncode == 0 and verdicts and verdicts[-1].startswith("RESET CHECK PASS")

    # Assertions in the RTL may fire on unknown inputs before reset, but not once the window opens.
    opened = re.search(r"check window opens at (\d+) ps", simulated.stdout)
    assertions = re.findall(r"^ERROR: (\S+)\s*\n\s*Time: (\d+)", simulated.stdout + simulated.stderr, re.M)
    late = [(place, int(time)) for place, time in assertions if opened and int(time) >= int(opened[1])]
    early = len(assertions) - len(late)
    if early:
        print(f"{early} assertion failures before the window opened, ignored")
    for place, time in late[:20]:
        print(f"assertion failed at {place}, {time} ps")
    if late:
        passed = False
        findings += [f"assertion {place} is high" for place, _ in late]

    if arguments.expect_finding:
        if passed or not findings:
            fail("the faulty design was not caught")
        print(f"RESET CHECK CAUGHT THE FAULT: {len(findings)} findings")
        return
    if not verdicts or not opened:
        fail(f"vvp exited with {simulated.returncode} and gave no verdict")
    if late and verdicts[-1].startswith("RESET CHECK PASS"):
        fail(f"{len(late)} assertion failures after the window opened")
    print(verdicts[-1])
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
