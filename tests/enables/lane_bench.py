#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
DESIGN = REPOSITORY / "designs" / "mvpbs_lane.json"
CONFIGURATION = REPOSITORY / "signoff" / "mvpbs_lane.toml"
CASES = REPOSITORY / "tests" / "cases" / "lane_bench_cases.json"
BENCH_TOP = "mvpbs_lane_tb"
CHECKER = REPOSITORY / "tests" / "enables" / "mvpbs_lane_enables.sv"

# the SRAM array and the clock gate's latch, as the project's other own simulations take them
MODELS = [
    REPOSITORY / "rtl" / "models" / "fakeram_256x64.sv",
    REPOSITORY / "tb" / "cells" / "ICGx1_ASAP7_75t_L.v",
]


class Failure(Exception):
    pass


# the runs are the ones that sign-off makes of the lane's own bench, at the design's clock period
def bench_runs():
    configuration = tomllib.loads(CONFIGURATION.read_text())
    benches = [bench for bench in configuration.get("extra_bench", []) if bench.get("top") == BENCH_TOP]
    if len(benches) != 1:
        raise Failure(f"{len(benches)} benches named {BENCH_TOP} in {CONFIGURATION.name}")
    period = json.loads(DESIGN.read_text())["clocks"][0]["period_ns"]
    bench = benches[0]
    return bench["files"], [f"{plusargs} +period_ns={period}" for plusargs in bench["plusargs"]]


def build(work, patch, enables, threads):
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(DESIGN.read_text())
    sources = [REPOSITORY / name for name in design["files"]]
    if patch:
        copy = work / "src"
        shutil.copytree(REPOSITORY / "rtl", copy / "rtl")
        result = subprocess.run(["patch", "-p1", "--forward", "-d", str(copy), "-i", str(REPOSITORY / patch)],
                                capture_output=True, text=True)
        if result.returncode:
            raise Failure(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        sources = [copy / name for name in design["files"]]
    files, runs = bench_runs()
    sources += MODELS + [REPOSITORY / name for name in files]
    if enables:
        sources.append(CHECKER)

    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(threads), "--top-module", BENCH_TOP, "-Mdir", str(work / "obj"), "-o", "sim",
               *[str(source) for source in sources]]
    log = work / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        raise Failure(f"verilator failed, see {log}")
    return runs


# a run passes with exit status 0, BENCH PASS, no error line and, with the checker, its count
def simulate(work, plusargs, enables):
    name = plusargs.split()[0].lstrip("+").replace("=", "-")
    log = work / f"run.{name}.log"
    with open(log, "w") as output:
        result = subprocess.run([str(work / "obj" / "sim"), *plusargs.split()], stdout=output,
                                stderr=subprocess.STDOUT, timeout=120)
    lines = log.read_text().splitlines()
    problems = [line.strip() for line in lines if "ERROR" in line or "%Error" in line or "BENCH FAIL" in line]
    if result.returncode:
        problems.append(f"exit status {result.returncode}")
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    if enables and not any(line.startswith("enables: SRAM accesses counted") for line in lines):
        problems.append("no count of SRAM accesses")
    return name, problems, log


def run_bench(arguments, work):
    runs = build(work, None, arguments.enables, arguments.threads)
    failed = []
    for plusargs in runs:
        name, problems, log = simulate(work, plusargs, arguments.enables)
        if problems:
            failed.append(f"{name}: {problems[0]} ({log})")
    detail = f"{len(runs)} runs of {BENCH_TOP}" + (" with the enable checker bound in" if arguments.enables else "")
    return failed, detail


def run_case(case, work, threads):
    runs = build(work, case.get("patch"), case["enables"], threads)
    for plusargs in runs:
        if "plusarg" in case:
            plusargs = f"{plusargs} {case['plusarg']}"
        name, problems, log = simulate(work, plusargs, case["enables"])
        if any(case["expect"] in problem for problem in problems):
            shown = next(problem for problem in problems if case["expect"] in problem)
            return True, f"{name} fails: {shown}"
    return False, f"no run fails with '{case['expect']}', see {work}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["run", "cases"])
    parser.add_argument("--enables", action="store_true")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    if arguments.mode == "run":
        name = "lane-enables" if arguments.enables else "lane-bench"
        started = time.time()
        try:
            failed, detail = run_bench(arguments, work)
        except (Failure, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
            failed, detail = [f"did not run: {error}"], ""
        seconds = time.time() - started
        if failed:
            print(f"check {name}: FAIL {'; '.join(failed)} ({seconds:.0f} s)")
            return 1
        print(f"check {name}: PASS {detail} ({seconds:.0f} s)")
        return 0

    # every case must fail with its own message, and a case that cannot build or run is a failure
    status = 0
    for case in json.loads(CASES.read_text()):
        started = time.time()
        try:
            passed, detail = run_case(case, work / case["name"], arguments.threads)
        except (Failure, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
            passed, detail = False, f"did not run: {error}"
        seconds = time.time() - started
        verdict = "PASS (fails as expected)" if passed else "FAIL"
        print(f"case lane_bench {case['name']}: {verdict} {detail} ({seconds:.0f} s)")
        status |= 0 if passed else 1
    return status


if __name__ == "__main__":
    sys.exit(main())
