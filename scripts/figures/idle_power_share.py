#!/usr/bin/env python3
# PCC idle power share figure

import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

NAME = "idle_power_share"
SCOPE = ["pcc_power_top", "bench", "dut"]
SIM_TIMEOUT_S = 900


def note(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    figure_file = os.path.join(os.environ.get("FIGURE_DIR", "build/figures"), f"{NAME}.txt")
    if os.path.isfile(figure_file):
        os.remove(figure_file)
    note(f"ERROR {text}")
    sys.exit(2)


def build_simulator(work):
    """Build the Verilator model of the bench under the power top, unless its inputs are unchanged."""
    with open("design.json") as handle:
        design = json.load(handle)
    files = design["files"] + design["bench"]["files"] + ["scripts/figures/power_top.sv"]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    obj = os.path.join(work, "obj")
    binary = os.path.join(obj, "Vpcc_power_top")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-max-array", "256",
               "--trace-max-width", "4096", "-j", "2", "-Wno-fatal", "--top-module", "pcc_power_top",
               "-Irtl", "-Mdir", obj] + files

    # Hash the command and every source
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(work, "sim.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        note(f"simulator unchanged, kept {binary}")
        return binary

    note(f"building the simulator in {obj}, log in {work}/build.log")
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        fail(f"Verilator build failed, see {work}/build.log")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def simulate(binary, work, label, extra):
    log_path = os.path.join(work, f"{label}.log")
    note(f"running the workload ({label}), log in {log_path}")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([binary, "+test=workload"] + extra, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"the {label} run took longer than {SIM_TIMEOUT_S} s")
    if result.returncode != 0:
        fail(f"the {label} run exited with {result.returncode}, see {log_path}")
    with open(log_path) as handle:
        return handle.read()


def windows(log):
    """Return the full-load and idle windows (ns) from the bench's own run."""
    if "BENCH PASS" not in log:
        fail("the workload run did not pass")
    figures = dict(re.findall(r"^FIGURE (idle_start_ns|idle_end_ns) (\d+)", log, re.M))
    if len(figures) != 2:
        fail("the workload run printed no idle_start_ns and idle_end_ns")

    # Take full load from the first commit to the last frame done
    commits = re.findall(r"^\[(\d+\.\d+) us\] frame \d+: set \d+ committed", log, re.M)
    done = re.findall(r"^\[(\d+\.\d+) us\] frame \d+: FRAME_DONE", log, re.M)
    if not commits or not done:
        fail("the workload run printed no commit or FRAME_DONE notes")
    load = (1000.0 * float(commits[0]), 1000.0 * float(done[-1]))
    idle = (float(figures["idle_start_ns"]), float(figures["idle_end_ns"]))
    if not load[0] < load[1] <= idle[0] < idle[1]:
        fail(f"windows out of order: load {load}, idle {idle}")
    return load, idle


def read_saif(path):
    """Return {name below the dut: (high time ps, toggles)} for every bit in the dut's scope."""
    net = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*?\(TC (\d+)\)\)")
    scope = []
    opened = []
    depth = 0
    bits = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scope.append(text.split(None, 1)[1])
                opened.append(depth)
                depth += 1
            elif text.startswith("(NET") or text.startswith("(PORT"):
                depth += 1
            elif text == ")":
                depth -= 1
                if opened and opened[-1] == depth:
                    opened.pop()
                    scope.pop()
            else:
                match = net.match(text)
                if match and scope[:len(SCOPE)] == SCOPE:
                    name = ".".join(scope[len(SCOPE):] + [match.group(1).replace("\\", "")])
                    bits[name] = (int(match.group(3)), int(match.group(4)))
    if not bits:
        fail(f"{path} holds no signal below {'.'.join(SCOPE)}")
    return bits


def netlist_names(bits):
    """Map each simulated bit to the names that synthesis gives it.

    Synthesis keeps a register's RTL name, but an unpacked array of more than one dimension is flattened:
    the leading indices may be kept, and the rest, with the bit, become one index that counts from the
    array's last element (last element at bit 0). Only arrays that start at index 0 are mapped.
    """
    shapes = defaultdict(list)
    for name in bits:
        match = re.match(r"^(.*?)((?:\[\d+\])+)$", name)
        if match:
            shapes[match.group(1)].append(tuple(int(i) for i in re.findall(r"\d+", match.group(2))))
    aliases = {name: name for name in bits}
    for base, indices in shapes.items():
        rank = len(indices[0])
        if rank < 3 or any(len(index) != rank for index in indices):
            continue
        if any(min(index[axis] for index in indices) != 0 for axis in range(rank)):
            continue
        sizes = [max(index[axis] for index in indices) + 1 for axis in range(rank)]
        width = sizes[-1]
        for index in indices:
            for kept in range(rank - 1):
                inner = sizes[kept:-1]
                linear = 0
                for axis, size in zip(index[kept:-1], inner):
                    linear = linear * size + axis
                flat = (math.prod(inner) - 1 - linear) * width + index[-1]
                alias = base + "".join(f"[{i}]" for i in index[:kept]) + f"[{flat}]"
                if alias not in bits:
                    aliases[alias] = base + "".join(f"[{i}]" for i in index)
    return aliases


def main():
    build_dir = os.environ.get("BUILD_DIR", "build/pcc")
    database = os.environ.get("FIGURE_DB", os.path.join(build_dir, "final.odb"))
    figure_dir = os.environ.get("FIGURE_DIR", "build/figures")
    work = os.path.join(figure_dir, "power")
    if not os.path.isfile("design.json"):
        fail("run from the project's root, where design.json is")
    for tool in ("verilator", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    if not os.path.isfile(database):
        fail(f"no database at {database}")
    os.makedirs(work, exist_ok=True)

    # Find the windows in a plain run
    binary = build_simulator(work)
    load, idle = windows(simulate(binary, work, "plain", []))
    note(f"full load {load[0]:.0f} to {load[1]:.0f} ns, idle {idle[0]:.0f} to {idle[1]:.0f} ns")

    # Dump from time 0 to each window edge
    dumps = {}
    for edge in sorted({load[0], load[1], idle[0], idle[1]}):
        saif = os.path.join(work, f"to_{edge:.0f}.saif")
        simulate(binary, work, f"to_{edge:.0f}", [f"+saif_to_ns={edge}", f"+saif={saif}"])
        if not os.path.isfile(saif):
            fail(f"the run to {edge:.0f} ns wrote no {saif}")
        dumps[edge] = read_saif(saif)
    note(f"{len(dumps[load[0]])} bits below the dut")

    # Work out each bit's toggle rate (per ns) and duty in both windows
    rates = {}
    for name in dumps[load[0]]:
        values = []
        for start, end in (load, idle):
            high_ps = dumps[end][name][0] - dumps[start][name][0]
            toggles = dumps[end][name][1] - dumps[start][name][1]
            span = end - start
            values += [toggles / span, min(max(high_ps / (1000.0 * span), 0.0), 1.0)]
        rates[name] = values

    # Add each array's mean under BASE[*], for registers whose index synthesis renamed
    arrays = defaultdict(list)
    for name, values in rates.items():
        base = re.sub(r"(\[\d+\])+$", "", name)
        if base != name:
            arrays[base].append(values)
    rows = {alias: rates[name] for alias, name in netlist_names(rates).items()}
    for base, members in arrays.items():
        rows[base + "[*]"] = [sum(column) / len(members) for column in zip(*members)]

    # Write the table for OpenSTA
    table = os.path.join(work, "activity.tsv")
    with open(table, "w") as out:
        out.write("# generated by scripts/figures/idle_power_share.py: name, load toggles/ns, load duty, "
                  "idle toggles/ns, idle duty\n")
        for name, values in sorted(rows.items()):
            out.write(f"{name}\t{values[0]:.6g}\t{values[1]:.4f}\t{values[2]:.6g}\t{values[3]:.4f}\n")
    note(f"wrote {len(rows)} names to {table}")

    # Weigh both windows in OpenSTA
    # This is RTL activity propagated through the netlist, so the share is an estimate.
    env = dict(os.environ, FIGURE_DB=database, FIGURE_DIR=figure_dir, ACTIVITY_TABLE=table)
    threads = os.environ.get("FIGURE_THREADS", "2")
    note("computing power in OpenROAD")
    result = subprocess.run(["openroad", "-threads", threads, "-exit", "-no_init",
                             "scripts/figures/idle_power.tcl"], env=env)
    if result.returncode != 0:
        fail(f"OpenROAD exited with {result.returncode}")


if __name__ == "__main__":
    main()
