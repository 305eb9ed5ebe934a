#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


class Unread(Exception):
    pass


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', "").replace("\\", "").split(",")]
    except ValueError:
        raise Unread(f"{where}: '{text}' is not a list of numbers")


# LIBERTY
# Only the group structure, the table templates and the clock tree path tables are kept. A
# line that is none of a group, an attribute, a comment or a closing brace stops the reading.
def statements(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        line = pending + line
        pending = ""
        if line:
            yield number, line
    if pending:
        raise Unread(f"{path} ends inside a continued line")


def clock_tree_tables(path):
    """{pin: {(bound, edge): (transitions, values)}} of a Liberty file."""
    templates = {}
    tables = {}
    stack = []
    for number, line in statements(path):
        where = f"{path} line {number}"
        group = GROUP.match(line)
        if group:
            stack.append({"type": group.group(1), "name": group.group(2).strip(), "attributes": {}})
            continue
        if line == "}":
            if not stack:
                raise Unread(f"{where}: closing brace outside every group")
            closed = stack.pop()
            attributes = closed["attributes"]
            if closed["type"] == "lu_table_template" and "index_1" in attributes:
                templates[closed["name"]] = numbers(attributes["index_1"], where)
            if closed["type"] in ("cell_rise", "cell_fall") and stack and stack[-1].get("tree"):
                stack[-1]["tables"][closed["type"][5:]] = (closed["name"], attributes)
            if closed["type"] == "timing" and closed.get("tree"):
                pin = next((group["name"] for group in reversed(stack) if group["type"] == "pin"), None)
                if pin is None:
                    raise Unread(f"{where}: clock tree path outside a pin")
                bound = attributes["timing_type"].split("_")[0]
                if set(closed["tables"]) != {"rise", "fall"}:
                    raise Unread(f"{where}: {pin} {attributes['timing_type']} has no rise and fall table")
                for edge, (template, table) in closed["tables"].items():
                    if "values" not in table:
                        raise Unread(f"{where}: {pin} {attributes['timing_type']} {edge} has no values")
                    if "index_1" in table:
                        transitions = numbers(table["index_1"], where)
                    elif template in templates:
                        transitions = templates[template]
                    else:
                        raise Unread(f"{where}: {pin} {edge} table uses the unknown template {template}")
                    values = numbers(table["values"], where)
                    if len(values) != len(transitions):
                        raise Unread(f"{where}: {pin} {edge} has {len(values)} values for "
                                     f"{len(transitions)} transitions")
                    key = (bound, edge)
                    if key in tables.setdefault(pin, {}):
                        raise Unread(f"{where}: {pin} has two {bound} {edge} clock tree paths")
                    tables[pin][key] = (transitions, values)
            continue
        attribute = SIMPLE.match(line) or COMPLEX.match(line)
        if not attribute:
            raise Unread(f"{where}: not understood: {line[:80]}")
        if not stack:
            raise Unread(f"{where}: attribute outside every group")
        name, value = attribute.group(1), attribute.group(2).strip()
        stack[-1]["attributes"][name] = value
        if name == "timing_type" and value in TREE_TYPES:
            stack[-1]["tree"] = True
            stack[-1]["tables"] = {}
    if stack:
        raise Unread(f"{path} ends inside the group {stack[-1]['type']}({stack[-1]['name']})")
    if not tables:
        raise Unread(f"{path} has no clock tree path")
    return tables


# Linear between the table's points; a transition outside the table is not read.
def value_at(transitions, values, transition):
    for index in range(1, len(transitions)):
        low, high = transitions[index - 1], transitions[index]
        if low - 1e-6 <= transition <= high + 1e-6:
            share = 0.0 if high == low else (transition - low) / (high - low)
            return values[index - 1] + share * (values[index] - values[index - 1])
    return None


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--design", required=True)
    arguments.add_argument("--reference", required=True, type=pathlib.Path, help="folder of the reference views")
    arguments.add_argument("--new", required=True, type=pathlib.Path, help="folder of the new views")
    arguments.add_argument("--corner", action="append", default=[], help="ss, tt, ff")
    arguments.add_argument("--limit-ps", type=float, required=True)
    options = arguments.parse_args()
    corners = options.corner or ["ss", "tt", "ff"]

    failures = []
    worst = (0.0, "")
    compared = 0
    for corner in corners:
        views = {}
        for side, folder in (("reference", options.reference), ("new", options.new)):
            path = folder / f"{options.design}_{corner}.lib"
            if not path.is_file() or path.stat().st_size == 0:
                failures.append(f"missing file {path} ({side} views, corner {corner.upper()})")
                continue
            try:
                views[side] = clock_tree_tables(path)
            except (Unread, OSError, KeyError) as error:
                failures.append(f"{side} views, corner {corner.upper()}: {error}")
        if len(views) != 2:
            continue

        reference, new = views["reference"], views["new"]
        for pin in sorted(set(reference) | set(new)):
            if pin not in new:
                failures.append(f"{corner.upper()} {pin}: no clock tree path in the new views")
                continue
            if pin not in reference:
                failures.append(f"{corner.upper()} {pin}: clock tree path in the new views only")
                continue
            keys = set(reference[pin]) | set(new[pin])
            for key in sorted(keys, key=lambda key: (key[0] != "min", key[1] != "rise")):
                name = f"{corner.upper()} {pin} {key[0]} {key[1]}"
                if key not in new[pin] or key not in reference[pin]:
                    side = "new" if key not in new[pin] else "reference"
                    failures.append(f"{name}: missing in the {side} views")
                    continue
                transitions, old_values = reference[pin][key]
                new_transitions, new_values = new[pin][key]
                rows = []
                for transition, old in zip(transitions, old_values):
                    value = value_at(new_transitions, new_values, transition)
                    if value is None:
                        failures.append(f"{name}: transition {transition:g} ps is outside the new table")
                        continue
                    rows.append((value - old, transition, old, value))
                if not rows:
                    continue
                compared += 1
                moved, transition, old, value = max(rows, key=lambda row: abs(row[0]))
                print(f"{name}: {old_values[0]:.2f} to {value_at(new_transitions, new_values, transitions[0]):.2f} ps "
                      f"at {transitions[0]:g} ps, at most {moved:+.2f} ps (at {transition:g} ps)")
                if abs(moved) > abs(worst[0]):
                    worst = (moved, f"{name} at {transition:g} ps")
                # The views give two decimals, so a move of exactly the limit is not lost to rounding
                if abs(moved) > options.limit_ps + 1e-6:
                    failures.append(f"{name}: moved {moved:+.2f} ps at {transition:g} ps "
                                    f"({old:.2f} to {value:.2f}), beyond {options.limit_ps:g} ps")

    for failure in failures:
        print(f"FAIL views_clock_compare: {failure}")
    if failures:
        return 1
    print(f"PASS views_clock_compare: {compared} clock tree path tables of {options.design} at "
          f"{', '.join(corner.upper() for corner in corners)}, at most {worst[0]:+.2f} ps"
          f"{' (' + worst[1] + ')' if worst[1] else ''}, within {options.limit_ps:g} ps of {options.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
