#!/usr/bin/env python3
"""Compares the port reference of a new top with that of the 1.1 top, corner by corner.

Each input is a folder with one file a corner (ss.tsv, tt.tsv, ff.tsv), written by
scripts/port_reference.tcl: corner, clock, registers, mean, earliest and latest arrival in ps.
The mean clock arrival of the top's registers is where the port budgets count from, so a
clock whose mean moved by more than the limit at any corner fails. The earliest and latest
registers are printed beside it. A missing file, corner or clock, or a line that does not
parse, fails too.
"""
import argparse
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "clk_csr")


class Unread(Exception):
    pass


def read(folder):
    found = {}
    for corner in CORNERS:
        path = pathlib.Path(folder) / f"{corner.lower()}.tsv"
        if not path.is_file():
            raise Unread(f"{path} is missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 6:
                raise Unread(f"{path} line {number}: '{line}' has not six fields")
            if fields[0] != corner:
                raise Unread(f"{path} line {number}: corner {fields[0]}, not {corner}")
            try:
                count = int(fields[2])
                mean, earliest, latest = (float(value) for value in fields[3:])
            except ValueError:
                raise Unread(f"{path} line {number}: '{line}' does not parse")
            found[(corner, fields[1])] = (count, mean, earliest, latest)
        for clock in CLOCKS:
            if (corner, clock) not in found:
                raise Unread(f"{path} has no line for {clock}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    args = parser.parse_args()
    try:
        reference = read(args.reference)
        new = read(args.new)
    except Unread as error:
        print(f"FAIL port_reference_compare: {error}")
        return 1
    failed = []
    for corner in CORNERS:
        for clock in CLOCKS:
            _, old_mean, old_first, old_last = reference[(corner, clock)]
            count, mean, first, last = new[(corner, clock)]
            moved = mean - old_mean
            print(f"{corner} {clock}: mean {old_mean:.2f} to {mean:.2f} ps ({moved:+.2f}) over {count} registers; "
                  f"earliest {old_first:.2f} to {first:.2f}, latest {old_last:.2f} to {last:.2f}")
            if abs(moved) > args.limit_ps:
                failed.append(f"{corner} {clock}: mean moved {moved:+.2f} ps ({old_mean:.2f} to {mean:.2f}), "
                              f"beyond {args.limit_ps:g} ps")
    for line in failed:
        print(f"FAIL port_reference_compare: {line}")
    if failed:
        return 1
    print(f"PASS port_reference_compare: every mean within {args.limit_ps:g} ps at SS, TT and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
