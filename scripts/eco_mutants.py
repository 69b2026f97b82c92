#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

RUN_SECONDS = 120
BUILD_SECONDS = 900

# Unit bench runs that a list may name beside the top bench's: top module and plusargs
UNIT_RUNS = {
    "bank_restart": ("bank_restart_tb", ["+seed=1"]),
    "bank_restart_outputs": ("bank_restart_tb", ["+seed=1", "+outputs_only"]),
    "accum_bank": ("accum_bank_tb", ["+seed=1"]),
    "ram_gates": ("ram_gates_tb", ["+seed=1"]),
    "ahb_regs": ("ahb_regs_tb", []),
    "readback_window": ("readback_window_tb", []),
}

# The sign-off command's bench build, as its own command file shows it
VERILATOR_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                     "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                     "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique"]


def read_list(path, runs, rtl_files):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected 5 tab-separated fields, found {len(fields)}")
            name, source, original, mutated, tests = fields
            if source not in rtl_files:
                sys.exit(f"{path}:{number}: {source} is not an RTL file of the design")
            if original.strip() == mutated.strip():
                sys.exit(f"{path}:{number}: {name} changes nothing")
            tests = tests.split(",")
            unknown = [test for test in tests if test not in runs]
            if unknown:
                sys.exit(f"{path}:{number}: no bench run {', '.join(unknown)}")
            mutants.append((name, source, original.strip(), mutated.strip(), tests))
    names = [mutant[0] for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit(f"{path}: a mutant name is used twice")
    return mutants


def bench_runs(design):
    # Run name from +test=, with the plusargs of the copy and the first clock's period last
    period = design["clocks"][0]["period_ns"]
    runs = {}
    for entry in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\S+)", entry)
        if not match:
            sys.exit(f"bench plusargs without +test=: {entry}")
        runs[match.group(1)] = (design["bench"]["top"], ["+verilator+seed+1"] + entry.split() + [f"+period_ns={period:g}"])
    for name, (top, plusargs) in UNIT_RUNS.items():
        runs[name] = (top, plusargs)
    return runs


def apply(folder, source, original, mutated):
    path = os.path.join(folder, source)
    with open(path) as handle:
        lines = handle.readlines()
    found = [index for index, line in enumerate(lines) if line.strip() == original]
    if len(found) != 1:
        return f"line found {len(found)} times in {source}"
    index = found[0]
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + mutated + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)
    return None


def build(folder, source, design, top, threads):
    # The copy's RTL comes from the mutant's folder, macro models and benches from the copy
    rtl = [os.path.join(folder, "rtl", os.path.relpath(name, os.path.join(source, "rtl")))
           for name in design["files"]]
    models = sorted(os.path.join(source, "rtl", "models", name)
                    for name in os.listdir(os.path.join(source, "rtl", "models")))
    if top == design["bench"]["top"]:
        bench = [os.path.join(source, name) for name in design["bench"]["files"]]
    else:
        cells = sorted(os.path.join(source, "tb", "models", name)
                       for name in os.listdir(os.path.join(source, "tb", "models")))
        bench = cells + [os.path.join(source, "tb", "unit", f"{top}.sv")]
    objects = os.path.join(folder, f"obj_{top}")
    command = ["verilator"] + VERILATOR_OPTIONS + ["-Wno-MULTITOP", "-j", str(threads), "--top-module", top,
                                                   "-Mdir", objects]
    command += models + rtl + bench
    log = os.path.join(folder, f"build_{top}.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            return None, "build timed out"
    if result.returncode != 0:
        return None, f"build failed, see {log}"
    return os.path.join(objects, "V" + top), None


# A top bench run passes with BENCH PASS as its last line, fails with the
# bench's own FAIL line, or cannot be judged. A unit bench run passes when it
# exits 0 with PASS on its last line, and fails on its own FAIL line.
def run(binary, plusargs, log, unit):
    with open(log, "w") as handle:
        handle.write(" ".join([binary] + plusargs) + "\n")
        handle.flush()
        try:
            result = subprocess.run([binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return "error", "timed out"
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()][1:]
    if unit:
        own = [line for line in lines if not line.startswith("- ")]
        failures = [line for line in own if "FAIL" in line]
        if result.returncode == 0 and own and "PASS" in own[-1] and not failures:
            return "pass", ""
        if failures:
            return "fail", own[0]
        return "error", f"exit {result.returncode}, no verdict"
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    printed = [line for line in lines if line.startswith("BENCH ")]
    if failures:
        return "fail", failures[0]
    if printed and printed[-1] == "BENCH PASS":
        return "pass", ""
    return "error", "no verdict"


def judge(name, source, original, mutated, tests, design, runs, args):
    folder = os.path.abspath(os.path.join(args.out, name))
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(args.source, "rtl"), os.path.join(folder, "rtl"))
    if source:
        problem = apply(folder, source, original, mutated)
        if problem:
            return name, "error", problem, {}
    binaries = {}
    for top in sorted({runs[test][0] for test in tests}):
        binaries[top], problem = build(folder, args.source, design, top, args.threads)
        if problem:
            return name, "error", problem, {}
    results = {}
    for test in tests:
        top, plusargs = runs[test]
        unit = top != design["bench"]["top"]
        verdict, line = run(binaries[top], plusargs, os.path.join(folder, f"{test}.log"), unit)
        results[test] = (verdict, line)
        if verdict == "error":
            return name, "error", f"run {test}: {line}", results
    caught = any(verdict == "fail" for verdict, _ in results.values())
    return name, "caught" if caught else "survived", "", results


def main():
    parser = argparse.ArgumentParser(description="Bench runs of a copy of the RTL on one-line mutants.")
    parser.add_argument("--list", default="tests/mutants/release_1_4.tsv")
    parser.add_argument("--source", default=".", help="sources that the list mutates: the working tree or a copy")
    parser.add_argument("--out", default="build/mutants")
    parser.add_argument("--only", help="comma-separated mutant names")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="build threads of each job")
    args = parser.parse_args()

    design_path = os.path.join(args.source, "design.json")
    if not os.path.isfile("design.json"):
        sys.exit("run from the repository root")
    if not os.path.isfile(design_path):
        sys.exit(f"{design_path} is missing")
    with open(design_path) as handle:
        design = json.load(handle)
    runs = bench_runs(design)
    mutants = read_list(args.list, runs, [name for name in design["files"] if name.startswith("rtl/")])
    if args.only:
        wanted = args.only.split(",")
        unknown = [name for name in wanted if name not in [mutant[0] for mutant in mutants]]
        if unknown:
            sys.exit(f"not in {args.list}: {', '.join(unknown)}")
        mutants = [mutant for mutant in mutants if mutant[0] in wanted]
    os.makedirs(args.out, exist_ok=True)

    # Every listed run must pass on the copy as it is, or it judges nothing
    tests = sorted({test for mutant in mutants for test in mutant[4]})
    name, verdict, problem, results = judge("original", None, None, None, tests, design, runs, args)
    if verdict != "survived":
        print(f"original: the runs do not pass on the unchanged sources ({problem or results})")
        return 2
    print(f"original: {', '.join(tests)} pass on the unchanged sources")

    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(judge, *mutant, design, runs, args) for mutant in mutants]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, problem, results = future.result()
            verdicts[name] = (verdict, problem, results)

    width = max(len(mutant[0]) for mutant in mutants)
    for name, _, _, _, tests in mutants:
        verdict, problem, results = verdicts[name]
        failing = [test for test in tests if results.get(test, ("", ""))[0] == "fail"]
        print(f"{name:<{width}}  {verdict:<8}  {','.join(failing) or '-':<10}  {problem}".rstrip())
        for test in failing:
            print(f"{'':<{width}}    {results[test][1]}")
    caught = sum(1 for verdict, _, _ in verdicts.values() if verdict == "caught")
    errors = sum(1 for verdict, _, _ in verdicts.values() if verdict == "error")
    print(f"caught {caught} of {len(mutants)}" + (f", {errors} without a verdict" if errors else ""))
    return 0 if caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
