#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# SCAN FLOPS AND THEIR PINS
flop = re.compile(r"^ *(SDFHx\d_ASAP7_75t_\w+) +(\S+) +\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
flops = {}
by_output = {}
for match in flop.finditer(text):
    pins = dict(pin.findall(match.group(3)))
    flops[match.group(2)] = (match, pins)
    by_output[pins["QN"].strip()] = match.group(2)

# The first flop, by name, whose scan input comes straight from another flop takes that flop's
# scan input instead, so the chain loses one flop and its polarity.
for name in sorted(flops):
    match, pins = flops[name]
    skipped = by_output.get(pins["SI"].strip())
    if skipped is None or skipped == name:
        continue
    bypass = flops[skipped][1]["SI"].strip()
    body = match.group(0).replace(f".SI({pins['SI']})", f".SI({bypass})")
    open(target, "w").write(text[:match.start()] + body + text[match.end():])
    print(f"scan link broken: {name} SI from {pins['SI'].strip()} to {bypass}, skipping {skipped}")
    break
else:
    sys.exit("scan link broken: no flop fed straight from another flop")
