#!/usr/bin/env python3
"""Compares the clock arrival of a new top's port registers with the 1.1 top's, register by register.

Each input is a folder with one file a corner (ss.tsv, tt.tsv, ff.tsv), written by
scripts/port_registers.tcl: corner, clock, side (in, out or both), register, arrival in ps.
A port register is one that captures from an input port or launches to an output port, so
its insertion delay enters the chip's timing of that port. A register of the 1.1 top whose
arrival moved by more than the limit at any corner fails, as does one that the new top lacks,
one that the new top has beyond the 1.1 ones, a register on another clock, a missing file or
corner, and a line that does not parse.
"""
import argparse
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")
SIDES = ("in", "out", "both")


class Unread(Exception):
    pass


def read(folder):
    found = {}
    for corner in CORNERS:
        path = pathlib.Path(folder) / f"{corner.lower()}.tsv"
        if not path.is_file():
            raise Unread(f"{path} is missing")
        registers = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 5:
                raise Unread(f"{path} line {number}: '{line}' has not five fields")
            if fields[0] != corner:
                raise Unread(f"{path} line {number}: corner {fields[0]}, not {corner}")
            if fields[2] not in SIDES:
                raise Unread(f"{path} line {number}: side '{fields[2]}'")
            try:
                arrival = float(fields[4])
            except ValueError:
                raise Unread(f"{path} line {number}: '{line}' does not parse")
            if fields[3] in registers:
                raise Unread(f"{path} line {number}: {fields[3]} twice")
            registers[fields[3]] = (fields[1], fields[2], arrival)
        if not registers:
            raise Unread(f"{path} has no register")
        found[corner] = registers
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--show", type=int, default=5, help="registers printed beyond the limit")
    args = parser.parse_args()
    try:
        reference = read(args.reference)
        new = read(args.new)
    except Unread as error:
        print(f"FAIL port_registers_compare: {error}")
        return 1
    failed = []
    for corner in CORNERS:
        old, now = reference[corner], new[corner]
        missing = sorted(set(old) - set(now))
        extra = sorted(set(now) - set(old))
        if missing:
            failed.append(f"{corner}: {len(missing)} port registers of 1.1 are not port registers here, "
                          f"such as {missing[0]}")
        if extra:
            failed.append(f"{corner}: {len(extra)} port registers were not port registers in 1.1, "
                          f"such as {extra[0]}")
        by_clock = {}
        for name in sorted(set(old) & set(now)):
            old_clock, _, old_arrival = old[name]
            clock, _, arrival = now[name]
            if clock != old_clock:
                failed.append(f"{corner}: {name} on {clock}, in 1.1 on {old_clock}")
                continue
            by_clock.setdefault(clock, []).append((arrival - old_arrival, name, old_arrival, arrival))
        for clock in sorted(by_clock):
            moves = sorted(by_clock[clock])
            deltas = [move[0] for move in moves]
            beyond = [move for move in moves if abs(move[0]) > args.limit_ps]
            print(f"{corner} {clock}: {len(moves)} port registers, moved {min(deltas):+.2f} to {max(deltas):+.2f} ps, "
                  f"mean {sum(deltas) / len(deltas):+.2f}; {len(beyond)} beyond {args.limit_ps:g} ps")
            if beyond:
                beyond.sort(key=lambda move: -abs(move[0]))
                for delta, name, old_arrival, arrival in beyond[:args.show]:
                    print(f"  {name}: {old_arrival:.2f} to {arrival:.2f} ps ({delta:+.2f})")
                failed.append(f"{corner} {clock}: {len(beyond)} of {len(moves)} port registers moved beyond "
                              f"{args.limit_ps:g} ps, up to {beyond[0][0]:+.2f} ps ({beyond[0][1]})")
    for line in failed:
        print(f"FAIL port_registers_compare: {line}")
    if failed:
        return 1
    print(f"PASS port_registers_compare: every port register within {args.limit_ps:g} ps of 1.1's at SS, TT and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
