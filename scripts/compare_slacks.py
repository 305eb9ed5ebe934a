import argparse
import collections
import fnmatch
import hashlib
import json
import re
import sys


def fail(message):
    print(f"FAIL compare_slacks: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# ENDPOINT SLACKS
def read_slacks(path, delay):
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            fail(f"{path}:{number} is not an endpoint line: {line!r}")
        try:
            slack = float(fields[2])
        except ValueError:
            fail(f"{path}:{number} has no slack: {line!r}")
        # an endpoint can head paths of several groups; its worst counts
        if fields[0] == delay and (fields[1] not in slacks or slack < slacks[fields[1]][0]):
            slacks[fields[1]] = (slack, fields[3])
    if not slacks:
        fail(f"no {delay} endpoint in {path}")
    return slacks


# PATHS
# One JSON report a line, as the timer writes it, with the worst path of each path group to
# the endpoint.
def read_paths(path):
    paths = {}
    for number, line in enumerate(read_lines(path), 1):
        try:
            checks = json.loads(line)["checks"]
            paths[checks[0]["endpoint"]] = {check["path_group"]: check for check in checks}
        except (ValueError, KeyError, TypeError, IndexError):
            fail(f"{path}:{number} is not a path report")
    return paths


# The new worst path, and the old path of the same group, so that both are timed alike
def path_pair(old_groups, new_groups):
    new = min(new_groups.values(), key=lambda check: check["slack"])
    old = old_groups.get(new["path_group"]) or min(old_groups.values(), key=lambda check: check["slack"])
    return old, new


def path_times(check):
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    return {
        "launch clock": launch * 1e12,
        "data": (check["data_arrival_time"] - launch) * 1e12,
        "capture clock": capture * 1e12,
        "other": (check["required_time"] - capture) * 1e12,
    }


def clock_slew(check, part):
    points = check.get("source_clock_path" if part == "launch clock" else "target_clock_path", [])
    return points[-1].get("slew", 0.0) * 1e12 if points else 0.0


def clocked(path, groups):
    if path.get("target_clock_path"):
        return path
    return next((check for check in groups.values() if check.get("target_clock_path")), path)


def path_parts(check):
    return {
        "launch clock": check.get("source_clock_path", []),
        "data": check.get("source_path", []),
        "capture clock": check.get("target_clock_path", []),
        "other": [],
    }


# LAYOUTS
# Each net's pins and a digest of its wiring, and the placed instances, from a DEF.
def read_def(path):
    instances = set()
    nets = {}
    section = None
    statement = []
    for line in read_lines(path):
        text = line.strip()
        if text.startswith("COMPONENTS "):
            section = "components"
        elif text.startswith("NETS "):
            section = "nets"
        elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
            section = None
        elif section == "components" and text.startswith("- "):
            instances.add(text.split()[1].replace("\\", ""))
        elif section == "nets":
            statement.append(text)
            if text.endswith(";"):
                whole = " ".join(statement)
                statement = []
                name = whole.split()[1].replace("\\", "")
                head = whole.split(" + ")[0]
                pins = frozenset(
                    (pin if owner == "PIN" else f"{owner}/{pin}").replace("\\", "")
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                nets[name] = (pins, hashlib.sha1(whole[len(head):].encode()).hexdigest())
    if not instances or not nets:
        fail(f"no components or nets in {path}")
    return instances, nets


def changes(points, old_layout, new_layout):
    old_instances, old_nets = old_layout
    new_instances, new_nets = new_layout
    found = []
    for point in points:
        instance = point.get("instance", "")
        if instance and instance in new_instances and instance not in old_instances:
            found.append(f"added cell {instance}")
        net = point.get("net", "")
        if net in new_nets and net in old_nets:
            if new_nets[net][0] != old_nets[net][0]:
                gained = len(new_nets[net][0] - old_nets[net][0])
                lost = len(old_nets[net][0] - new_nets[net][0])
                found.append(f"net {net} +{gained}/-{lost} pins")
            elif new_nets[net][1] != old_nets[net][1]:
                found.append(f"net {net} rerouted")
        elif net in new_nets and net not in old_nets:
            found.append(f"added net {net}")
    return list(dict.fromkeys(found))


# A net's load as the timer sees it changes with its own pins and wires, and with the wires
# beside it, whose coupling the extraction counts.
def load_changes(old_points, new_points):
    old_loads = {point["pin"]: point["capacitance"] for point in old_points if "capacitance" in point}
    found = []
    for point in new_points:
        pin = point["pin"]
        if "capacitance" in point and pin in old_loads:
            change = (point["capacitance"] - old_loads[pin]) * 1e15
            if abs(change) >= 0.05:
                found.append(f"net {point.get('net', '?')} load {change:+.2f} fF")
    return found


def read_reasons(path):
    reasons = []
    for number, line in enumerate(read_lines(path) if path else [], 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            fail(f"{path}:{number} needs a check, an endpoint pattern and a reason: {line!r}")
        reasons.append(fields)
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="append", required=True,
                        help="NAME=DELAY:OLD:NEW endpoint slacks, e.g. setup_func_SS=max:old.txt:new.txt")
    parser.add_argument("--paths", action="append", default=[],
                        help="NAME=OLD:NEW path reports of the endpoints that lost slack")
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new-def", required=True)
    parser.add_argument("--reasons", help="check, endpoint pattern and reason, one a line")
    parser.add_argument("--limit", type=float, default=2.0, help="loss in ps that needs a cause")
    parser.add_argument("--part-limit", type=float, default=1.0,
                        help="loss in ps of one part of a path that needs a changed object in it")
    parser.add_argument("--new-pattern", action="append", default=[],
                        help="endpoints added by the change, listed with their slack")
    parser.add_argument("--list-losses", metavar="FOLDER",
                        help="only write each check's endpoints that lost more than the limit, "
                             "one file a check, for the path reports")
    parser.add_argument("--detail", type=int, default=10, help="losses shown in full a check")
    arguments = parser.parse_args()

    reasons = read_reasons(arguments.reasons)
    path_files = {}
    for spec in arguments.paths:
        name, _, rest = spec.partition("=")
        if rest.count(":") != 1:
            fail(f"bad --paths {spec!r}")
        path_files[name] = rest.split(":")
    if not arguments.list_losses:
        old_layout = read_def(arguments.old_def)
        new_layout = read_def(arguments.new_def)

    unexplained = 0
    for spec in arguments.check:
        name, _, rest = spec.partition("=")
        if rest.count(":") != 2 or rest.split(":")[0] not in ("max", "min"):
            fail(f"bad --check {spec!r}")
        delay, old_file, new_file = rest.split(":")
        old = read_slacks(old_file, delay)
        new = read_slacks(new_file, delay)
        common = sorted(set(old) & set(new))
        gone = sorted(set(old) - set(new))
        added = sorted(set(new) - set(old))
        losses = sorted((new[end][0] - old[end][0], end) for end in common
                        if old[end][0] - new[end][0] > arguments.limit)
        changes_ps = [new[end][0] - old[end][0] for end in common]
        print(f"{name}: {len(common)} endpoints in both, {len(gone)} gone, {len(added)} added; "
              f"worst {min(s for s, _ in old.values()):+.2f} -> {min(s for s, _ in new.values()):+.2f} ps; "
              f"change {min(changes_ps):+.2f} to {max(changes_ps):+.2f} ps; "
              f"{len(losses)} lost more than {arguments.limit:g} ps, "
              f"worst of them now {min((new[end][0] for _, end in losses), default=0):+.2f} ps")
        for pattern in arguments.new_pattern:
            matched = [end for end in added if fnmatch.fnmatchcase(end, pattern)]
            if matched:
                worst = min(matched, key=lambda end: new[end][0])
                print(f"  added {pattern}: {len(matched)} endpoints, worst {new[worst][0]:+.2f} ps "
                      f"at {worst} from {new[worst][1]}")
        for end in gone:
            print(f"  gone: {end} ({old[end][0]:+.2f} ps)")
        if arguments.list_losses:
            with open(f"{arguments.list_losses}/{name}.txt", "w") as listing:
                listing.writelines(f"{end}\n" for _, end in losses)
            continue
        if not losses:
            continue

        # Each loss is split into launch clock, data, capture clock and the rest (library
        # times and reconvergence), and every part that lost more than the part limit must
        # hold an added cell or a net whose pins or wires changed.
        if name not in path_files:
            print(f"  no path reports for the {len(losses)} losses")
            unexplained += len(losses)
            continue
        old_paths = read_paths(path_files[name][0])
        new_paths = read_paths(path_files[name][1])
        causes = collections.Counter()
        shown = 0
        for change, end in losses:
            if end not in old_paths or end not in new_paths:
                print(f"  {change:+.2f} ps  {end}: no path report")
                unexplained += 1
                continue
            old_path, new_path = path_pair(old_paths[end], new_paths[end])
            # a path without a capture clock (a maximum delay) still has the flop's setup or
            # hold time, which follows the clock's slew as the flop's other paths show it
            old_clocked = clocked(old_path, old_paths[end])
            new_clocked = clocked(new_path, new_paths[end])
            old_times = path_times(old_path)
            new_times = path_times(new_path)
            sign = {"launch clock": 1, "data": 1, "capture clock": -1, "other": -1}
            if delay == "min":
                sign = {part: -value for part, value in sign.items()}
            parts = []
            missing = []
            for part, times in new_times.items():
                loss = sign[part] * (times - old_times[part])
                if loss <= arguments.part_limit:
                    continue
                found = changes(path_parts(new_path)[part], old_layout, new_layout)
                found += load_changes(path_parts(old_path)[part], path_parts(new_path)[part])
                # Port delays count from the register whose clock arrives nearest the mean.
                old_points = path_parts(old_path)[part]
                new_points = path_parts(new_path)[part]
                if part in ("launch clock", "capture clock") and old_points and new_points \
                        and old_points[-1]["pin"] != new_points[-1]["pin"]:
                    found.append(f"clock ends at {new_points[-1]['pin']}, was {old_points[-1]['pin']}")
                # A clock's slew at the flop moves its clock-to-output and its setup or hold
                # time, which the timer counts in the data and the other part.
                clock_part = {"data": "launch clock", "other": "capture clock"}.get(part)
                if clock_part and not found:
                    old_clock = old_path if clock_part == "launch clock" else old_clocked
                    new_clock = new_path if clock_part == "launch clock" else new_clocked
                    slew = clock_slew(new_clock, clock_part) - clock_slew(old_clock, clock_part)
                    clock_changes = changes(path_parts(new_clock)[clock_part], old_layout, new_layout) \
                        + load_changes(path_parts(old_clock)[clock_part], path_parts(new_clock)[clock_part])
                    if abs(slew) > 0.5 and clock_changes:
                        found = [f"{clock_part} slew {slew:+.1f} ps at the flop, {clock_changes[0]}"]
                if part == "other" and not found:
                    old_data = path_parts(old_path)["data"]
                    new_data = path_parts(new_path)["data"]
                    slew = (new_data[-1].get("slew", 0.0) - old_data[-1].get("slew", 0.0)) * 1e12 \
                        if old_data and new_data else 0.0
                    data_changes = changes(new_data, old_layout, new_layout) + load_changes(old_data, new_data)
                    margin = (new_path["margin"] - old_path["margin"]) * 1e12
                    data_gain = -sign["data"] * (new_times["data"] - old_times["data"])
                    if abs(slew) > 0.5 and data_changes:
                        found = [f"setup or hold time follows the data slew, {slew:+.1f} ps at the "
                                 f"endpoint, {data_changes[0]}"]
                    elif abs(margin) > 0.5 and data_gain > 1.0:
                        # the data path's rise and fall moved apart, and the other edge, with its
                        # own setup or hold time, is now the worst
                        found = [f"the worst edge at the endpoint changed, setup or hold time "
                                 f"{margin:+.1f} ps, data {data_gain:+.1f} ps better"
                                 + (f", {data_changes[0]}" if data_changes else "")]
                if part == "other" and not found:
                    crpr = (new_path.get("crpr", 0.0) - old_path.get("crpr", 0.0)) * 1e12
                    if abs(crpr) > 0.5:
                        found = [f"reconvergence credit {crpr:+.1f} ps"]
                parts.append(f"{part} {loss:+.1f} ps ({'; '.join(found[:3]) or 'nothing changed'})")
                if found:
                    causes[f"{part}: {found[0]}"] += 1
                else:
                    missing.append(part)
            reason = next((text for check, pattern, text in reasons
                           if check == name and fnmatch.fnmatchcase(end, pattern)), None)
            start = new_path["startpoint"]
            if old_path["startpoint"] != start:
                parts.append(f"worst path now from {start}, was {old_path['startpoint']}")
            if (missing or not parts) and not reason:
                unexplained += 1
                print(f"  {change:+.2f} ps  {end} from {start}: {', '.join(parts) or 'no part lost'}"
                      f"; no cause found")
            elif shown < arguments.detail:
                shown += 1
                print(f"  {change:+.2f} ps  {end} from {start}: {', '.join(parts)}"
                      + (f"; reason: {reason}" if reason else ""))
        print(f"  causes, by the first change in each losing part:")
        for cause, count in causes.most_common(12):
            print(f"    {count:5d}  {cause}")
        if len(causes) > 12:
            print(f"    {sum(causes.values()) - sum(c for _, c in causes.most_common(12)):5d}  "
                  f"{len(causes) - 12} other causes")

    if arguments.list_losses:
        print("PASS compare_slacks: losses listed")
        return
    if unexplained:
        fail(f"{unexplained} endpoints lost more than {arguments.limit:g} ps without a cause")
    print("PASS compare_slacks")


if __name__ == "__main__":
    main()
