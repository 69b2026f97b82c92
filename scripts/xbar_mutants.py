#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

RTL_FILES = ("rtl/share_xbar.sv", "rtl/share_queue.sv", "rtl/clock_gate.sv")
BENCH_FILES = ("tb/unit/share_xbar_tb.sv", "tb/models/ICGx1_ASAP7_75t_R.v")
RUN_SECONDS = 60
BUILD_SECONDS = 600


def read_list(path):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 4 tab-separated fields, found {len(fields)}")
            name, source, original, mutated = fields
            if source not in RTL_FILES:
                sys.exit(f"{path}:{number}: {source} is not a file of the crossbar")
            if original.strip() == mutated.strip():
                sys.exit(f"{path}:{number}: {name} changes nothing")
            mutants.append((name, source, original.strip(), mutated.strip()))
    names = [mutant[0] for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit(f"{path}: a mutant name is used twice")
    return mutants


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


def build(folder, splits, threads):
    target = os.path.join(folder, f"obj{splits}")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
               "--top-module", "share_xbar_tb", f"-GSPLITS={splits}", "-Mdir", target]
    command += [os.path.join(folder, name) for name in RTL_FILES + BENCH_FILES]
    log = os.path.join(folder, f"build{splits}.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            return None, f"build at SPLITS {splits} timed out"
    if result.returncode != 0:
        return None, f"build at SPLITS {splits} failed, see {log}"
    return os.path.join(target, "Vshare_xbar_tb"), None


# A run either passes, fails with the bench's own verdict, or cannot be judged.
def run(binary, seed, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run([binary, f"+seed={seed}"], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return "error"
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode == 0 and "PASS share_xbar_tb" in text and "FAIL share_xbar_tb" not in text:
        return "pass"
    if result.returncode != 0 and "FAIL share_xbar_tb" in text:
        return "fail"
    return "error"


def judge(name, source, original, mutated, args):
    folder = os.path.join(args.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    for path in RTL_FILES + BENCH_FILES:
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copyfile(path, os.path.join(folder, path))
    if source:
        problem = apply(folder, source, original, mutated)
        if problem:
            return name, "error", problem, {}
    failing = {}
    for splits in args.splits:
        binary, problem = build(folder, splits, args.threads)
        if problem:
            return name, "error", problem, failing
        failing[splits] = []
        for seed in args.seeds:
            verdict = run(binary, seed, os.path.join(folder, f"run{splits}_seed{seed}.log"))
            if verdict == "error":
                return name, "error", f"run at SPLITS {splits} seed {seed} ended without a verdict", failing
            if verdict == "fail":
                failing[splits].append(seed)
    caught = any(failing.values())
    return name, "caught" if caught else "survived", "", failing


def main():
    parser = argparse.ArgumentParser(description="Crossbar unit bench on one-line mutants of the crossbar.")
    parser.add_argument("--list", default="tb/unit/share_xbar_mutants.tsv")
    parser.add_argument("--out", default="build/unit11/mutants")
    parser.add_argument("--splits", default="3,4")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--only", help="comma-separated mutant names")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="build threads of each job")
    args = parser.parse_args()
    args.splits = [int(value) for value in args.splits.split(",")]
    args.seeds = [int(value) for value in args.seeds.split(",")]

    if not os.path.isfile(RTL_FILES[0]):
        sys.exit("run from the repository root")
    mutants = read_list(args.list)
    if args.only:
        wanted = args.only.split(",")
        unknown = [name for name in wanted if name not in [mutant[0] for mutant in mutants]]
        if unknown:
            sys.exit(f"not in {args.list}: {', '.join(unknown)}")
        mutants = [mutant for mutant in mutants if mutant[0] in wanted]
    os.makedirs(args.out, exist_ok=True)

    # The bench must pass on the crossbar as it is, or it judges nothing
    name, verdict, problem, failing = judge("original", None, None, None, args)
    if verdict != "survived":
        print(f"original: bench does not pass on the unchanged crossbar ({problem or failing})")
        return 2
    print(f"original: passes at SPLITS {args.splits} with seeds {args.seeds}")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(judge, *mutant, args) for mutant in mutants]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, problem, failing = future.result()
            results[name] = (verdict, problem, failing)

    width = max(len(mutant[0]) for mutant in mutants)
    header = f"{'mutant':<{width}}  verdict   " + "  ".join(f"SPLITS {splits} seeds" for splits in args.splits)
    print(header)
    for name, _, _, _ in mutants:
        verdict, problem, failing = results[name]
        columns = "  ".join(f"{','.join(str(seed) for seed in failing.get(splits, [])) or '-':<14}"
                            for splits in args.splits)
        print(f"{name:<{width}}  {verdict:<8}  {columns}  {problem}".rstrip())
    caught = sum(1 for verdict, _, _ in results.values() if verdict == "caught")
    print(f"caught {caught} of {len(mutants)}")
    return 0 if caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
