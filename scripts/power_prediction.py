#!/usr/bin/env python3
"""Release 1.3's register-file power and the prediction with gated file clocks.

Reads the enable counts of scripts/power_counts.sh, each revision's sign-off
report.json and power/instances.tsv, the two register-file Liberty files and
the clock gate's Liberty.
Usage: power_prediction.py COUNTS_LOG RUN_DIR_A RUN_DIR_B
"""
import glob
import gzip
import json
import os
import re
import sys

LIB_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
GATE = "ICGx1_ASAP7_75t_R"
GATES = 36
VOLTS = 0.7
SLEW_INDEX = 3     # 40 ps in the gate's tables
LOAD_INDEX = 5     # 23 fF in the gate's tables, nearest to a file pin


def fail(message):
    sys.exit("power_prediction: " + message)


# LIBERTY
def clock_pin_energy_pj(cell):
    text = open(os.path.join(LIB_DIR, cell + ".lib")).read()
    pin = re.search(r"pin\(rclk\)(.*?)pin\(wclk\)", text, re.S)
    values = re.findall(r"values \(\"([0-9.]+), ([0-9.]+)\"\)", pin.group(1)) if pin else []
    if len(values) != 2 or len({v for pair in values for v in pair}) != 1:
        fail(cell + ": rclk energy is not one flat figure")
    capacitance = float(re.search(r"capacitance : ([0-9.]+)", pin.group(1)).group(1))
    return float(values[0][0]), capacitance


def gate_figures():
    path = glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib"))[0]
    text = open(path).read()
    start = text.index("cell (%s)" % GATE)
    cell = text[start:text.index("\n  cell (", start + 1)]
    pins = dict(re.findall(r"pin \((\w+)\) \{(.*?)\n    \}", cell, re.S))
    clock_cap = float(re.search(r"\n      capacitance : ([0-9.]+)", pins["CLK"]).group(1))
    energy = {"enabled": 0.0, "stopped": 0.0}
    for name in ("CLK", "GCLK"):
        for group in re.findall(r"internal_power \(\) \{(.*?)\n      \}", pins[name], re.S):
            when = re.search(r'when : "([^"]*)"', group).group(1)
            total = 0.0
            for table in re.findall(r"_power \((\w+)\) \{(.*?)\}", group, re.S):
                values = table[1].split("values")[1]
                rows = [list(map(float, row.split(","))) for row in re.findall(r'"([-0-9., ]+)"', values)]
                if len(rows) > 1:
                    total += rows[SLEW_INDEX][LOAD_INDEX]
                else:
                    total += rows[0][min(SLEW_INDEX, len(rows[0]) - 1)]
            if "!ENA * !SE" in when:
                if name == "CLK":
                    energy["stopped"] += total
            else:
                energy["enabled"] += total
    return clock_cap, energy


# COUNTS
def read_counts(path):
    files = {}
    for line in open(path):
        if not line.startswith("POWER "):
            continue
        words = line.split()
        figures = {words[i]: int(words[i + 1]) for i in range(2, len(words) - 1, 2)}
        bank = re.search(r"u_bank(\d)\..*u_set(\d)", words[1])
        table = re.search(r"u_split(\d)\.u_table", words[1])
        name = "u_bank%s.u_set%s.u_mem" % bank.groups() if bank else "u_split%s.u_table.u_mem" % table.group(1)
        files[name] = figures
    if len(files) != 18:
        fail("%d register files counted, not 18" % len(files))
    return files


def read_run(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    figures = {k: v["value"] for k, v in report["checks"]["power"]["figures"].items()}
    macros = {}
    for line in open(os.path.join(folder, "power/instances.tsv")):
        words = line.rstrip("\n").split("\t")
        if words[1].startswith("fakeregfile_"):
            macros[words[0]] = dict(zip(("cell", "internal", "switching", "leakage", "total"),
                                        [words[1]] + [float(w) * 1e3 for w in words[2:]]))
    if len(macros) != 18:
        fail("%s: %d register files in instances.tsv" % (folder, len(macros)))
    return figures, macros


def main():
    if len(sys.argv) != 4:
        fail("usage: power_prediction.py COUNTS_LOG RUN_DIR_A RUN_DIR_B")
    counts = read_counts(sys.argv[1])
    energy = {cell: clock_pin_energy_pj(cell) for cell in ("fakeregfile_32x46", "fakeregfile_64x64")}
    gate_cap, gate_energy = gate_figures()
    print("clock pin energy pJ per edge and pin capacitance pF:", energy)
    print("gate CLK capacitance fF %.3f, internal fJ per cycle enabled %.3f stopped %.3f"
          % (gate_cap, gate_energy["enabled"], gate_energy["stopped"]))

    for label, folder in (("A", sys.argv[2]), ("B", sys.argv[3])):
        figures, macros = read_run(folder)
        window_ns = figures["workload_ns"]
        added = figures["macro_power_mw"] - sum(m["total"] for m in macros.values())
        print("\nrevision %s: window %.0f ns" % (label, window_ns))
        print("%-26s %6s %6s %6s %8s %8s %8s %8s" % ("file", "read", "write", "new_wr", "clk_1.3", "other", "leak", "clk_1.4"))
        parts = {"clock_13": 0.0, "clock_14": 0.0, "other": 0.0, "leakage": 0.0, "net_saved": 0.0, "gates": 0.0}
        for name in sorted(macros):
            macro = macros[name]
            count = counts[name]
            pin_energy, pin_cap = energy[macro["cell"]]
            if "u_bank" in name:
                all_edges = 2 * count["cycles"]
                enabled = count["read"] + count["write_new"]
                clk_cycles = [count["cycles"], count["cycles"]]
                clk_enabled = [count["read"], count["write_new"]]
                write, new_write = count["write"], count["write_new"]
            else:
                all_edges = count["cycles"] + count["hclk_cycles"]
                enabled = count["read"] + count["write"]
                clk_cycles = [count["cycles"], count["hclk_cycles"]]
                clk_enabled = [count["read"], count["write"]]
                write, new_write = count["write"], count["write"]
            clock_13 = 2 * pin_energy * all_edges / window_ns
            clock_14 = 2 * pin_energy * enabled / window_ns
            other = macro["internal"] + macro["switching"] - clock_13
            parts["clock_13"] += clock_13
            parts["clock_14"] += clock_14
            parts["other"] += other
            parts["leakage"] += macro["leakage"]
            for cycles, on in zip(clk_cycles, clk_enabled):
                parts["net_saved"] += pin_cap * 1e3 * VOLTS ** 2 * (cycles - on) / window_ns * 1e-3
                parts["gates"] += (gate_cap * VOLTS ** 2 * cycles + gate_energy["enabled"] * on
                                   + gate_energy["stopped"] * (cycles - on)) / window_ns * 1e-3
            print("%-26s %6d %6d %6d %8.3f %8.4f %8.4f %8.3f"
                  % (name, count["read"], write, new_write, clock_13, other, macro["leakage"], clock_14))
        logic = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
        macro_14 = parts["clock_14"] + parts["other"] + parts["leakage"] + added
        logic_14 = logic + parts["gates"] - parts["net_saved"]
        print("release 1.3 figures:", ", ".join("%s %.3f" % (k, v) for k, v in sorted(figures.items())))
        print("macro: clock %.3f other %.3f leakage %.3f added by the limits %.3f, total %.3f (report %.3f)"
              % (parts["clock_13"], parts["other"], parts["leakage"], added,
                 parts["clock_13"] + parts["other"] + parts["leakage"] + added, figures["macro_power_mw"]))
        print("logic %.3f (clock %.3f, sequential %.3f, combinational %.3f)"
              % (logic, figures["clock_power_mw"], figures["sequential_power_mw"], figures["combinational_power_mw"]))
        print("prediction: macro clock %.3f, macro other %.3f, leakage of the files %.3f, added %.3f, macro %.3f"
              % (parts["clock_14"], parts["other"], parts["leakage"], added, macro_14))
        print("prediction: gates %.3f, file clock nets saved %.3f, logic %.3f"
              % (parts["gates"], parts["net_saved"], logic_14))
        print("prediction: power_mw %.2f (release 1.3 %.2f)" % (macro_14 + logic_14, figures["power_mw"]))


main()
