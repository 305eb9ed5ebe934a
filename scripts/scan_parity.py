#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
import scan_shift_bench as bench  # noqa: E402

POLARITY = {True: "inverting", False: "non-inverting"}


def fail_all(messages):
    for message in messages:
        print(f"FAIL scan_parity: {message}")
    sys.exit(1)


# CHAINS OF A LEVEL
# Each chain is traced back from its scan output through the netlists, as the scan shift
# check traces it: every scan flop inverts, since it gives only QN, and so does every inverter
# on the way.
def chains_of(label, netlists, top_name, cells, models):
    modules = bench.ansi_modules(models)
    for path in netlists:
        if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
            fail_all([f"missing file {path} ({label} netlist)"])
        modules.update(bench.Parser(bench.tokens_of(pathlib.Path(path).read_text())).modules())
    if top_name not in modules:
        fail_all([f"no module {top_name} in the {label} netlists {' '.join(netlists)}"])
    design = bench.Design(modules, bench.cell_directions(cells))
    trace = bench.Trace(design, top_name)
    top = modules[top_name]

    if "scan_out" not in top.ranges:
        fail_all([f"{label} {top_name} has no scan_out vector"])
    chains = {}
    faults = []
    for bit in top.bits("scan_out"):
        index = int(bit[bit.index("[") + 1:-1])
        flops, inversions, _, start = trace.chain(index)
        if start != f"scan_in[{index}]":
            faults.append(f"{label} chain {index} starts at {start}, not at scan_in[{index}]")
        clock = trace.clock(*flops[0])[0] if flops else None
        chains[index] = {"clock": clock or "none", "flops": len(flops), "inverters": inversions - len(flops),
                         "inverting": inversions % 2 == 1}
    total = trace.scan_flops()
    chained = sum(chain["flops"] for chain in chains.values())
    print(f"{label}: {len(chains)} chains, {chained} of {total} scan flops in them ({' '.join(netlists)})")
    return chains, faults


# DECLARED CHANGES
# One row a chain whose length or inversion is stated to change: its number, its new length
# and "inverting" or "non-inverting".
def declared_rows(path):
    rows = {}
    faults = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\d+)\s+(\d+)\s+(inverting|non-inverting)", line)
        if not match:
            faults.append(f"{path} line {number} not understood: {line}")
            continue
        rows[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverting")
    return rows, faults


def describe(chain):
    return f"{chain['flops']} flops, {chain['inverters']} inverters, {POLARITY[chain['inverting']]}"


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--reference", action="append", required=True, metavar="NETLIST")
    arguments.add_argument("--new", action="append", required=True, metavar="NETLIST")
    arguments.add_argument("--cells", action="append", required=True, help="kit cell models")
    arguments.add_argument("--models", action="append", default=[], help="behavioural macro models")
    arguments.add_argument("--declared", help="file of the chains whose change is stated")
    options = arguments.parse_args()

    faults = []
    for path in options.cells + options.models:
        if not pathlib.Path(path).is_file():
            faults.append(f"missing file {path} (cell or macro model)")
    if faults:
        fail_all(faults)
    declared = {}
    if options.declared:
        if not pathlib.Path(options.declared).is_file():
            fail_all([f"missing file {options.declared} (declared changes)"])
        declared, found = declared_rows(options.declared)
        faults += found
    levels = {}
    for label, netlists in (("reference", options.reference), ("new", options.new)):
        try:
            levels[label], found = chains_of(label, netlists, options.top, options.cells, options.models)
        except (KeyError, RuntimeError, SyntaxError, ValueError, OSError) as error:
            fail_all([f"{label} netlists not traced: {error}"])
        faults += found
    reference, new = levels["reference"], levels["new"]

    # TABLE
    print(f"{'chain':>5}  {'clock':<9} {'reference':<42} {'new':<42} verdict")
    kept = changed = stated = 0
    for index in sorted(set(reference) | set(new)):
        if index not in new or index not in reference:
            faults.append(f"chain {index} is missing in the {'new' if index not in new else 'reference'} level")
            continue
        old, now = reference[index], new[index]
        row = declared.pop(index, None)
        verdict = "kept"
        if row is not None and row != (now["flops"], now["inverting"]):
            verdict = "FAIL"
            faults.append(f"chain {index} has {describe(now)}, where the declared row gives {row[0]} flops, "
                          f"{POLARITY[row[1]]}")
        elif old["inverting"] != now["inverting"]:
            if row is None:
                verdict = "FAIL"
                faults.append(f"chain {index} is {POLARITY[now['inverting']]} now ({describe(now)}, against "
                              f"{describe(old)}), which no declared row states (row: {index} {now['flops']} "
                              f"{POLARITY[now['inverting']]})")
            else:
                verdict = "declared"
                stated += 1
        if old["flops"] != now["flops"] and verdict == "kept":
            changed += 1
        if verdict == "kept" and old["flops"] == now["flops"]:
            kept += 1
        print(f"{index:>5}  {now['clock']:<9} {describe(old):<42} {describe(now):<42} {verdict}")
    for index in sorted(declared):
        faults.append(f"declared row for chain {index}, which the new level does not have")

    if faults:
        fail_all(faults)
    print(f"PASS scan_parity: {len(new)} chains of {options.top}, {kept} unchanged, {changed} longer or shorter "
          f"by an even count, {stated} with a declared change of inversion")


if __name__ == "__main__":
    main()
