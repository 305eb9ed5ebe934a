#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def fail(text):
    sys.exit(f'FAIL views_parasitics: {text}')


# The parasitics of a sign-off run are handed off only if that run read this layout.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', required=True, help='the sign-off run folder')
    parser.add_argument('--def', dest='layout', required=True, help="the level's final DEF")
    parser.add_argument('--design', required=True)
    parser.add_argument('--corner', action='append', required=True, metavar='CORNER=OUTPUT')
    arguments = parser.parse_args()

    report = os.path.join(arguments.signoff, 'report.json')
    if not os.path.isfile(report):
        fail(f'no sign-off report {report}')
    inputs = json.load(open(report)).get('inputs', {})
    layout = os.path.normpath(arguments.layout)
    digests = [digest for path, digest in inputs.items() if os.path.normpath(path) == layout]
    if not digests:
        fail(f'the run in {arguments.signoff} did not read {arguments.layout}')
    if digests[0] != sha256(arguments.layout):
        fail(f'{arguments.layout} has changed since the run in {arguments.signoff} read it')

    for entry in arguments.corner:
        corner, output = entry.split('=', 1)
        source = os.path.join(arguments.signoff, 'parasitics', f'{corner}.spef')
        if not os.path.isfile(source):
            fail(f'missing file {source}')
        with open(source, errors='replace') as stream:
            header = [next(stream, '') for _ in range(30)]
        design = [line for line in header if re.match(r'\*DESIGN\s', line)]
        if not design or design[0].split(None, 1)[1].strip().strip('"') != arguments.design:
            fail(f'{source} is not of {arguments.design} ({design[0].strip() if design else "no *DESIGN"})')
        # The netlist's flattened names hold slashes, so the divider must be another character.
        if not any(re.match(r'\*DIVIDER \|\s*$', line) for line in header):
            fail(f'{source} has no divider "|", so its flattened names would split')
        os.makedirs(os.path.dirname(output) or '.', exist_ok=True)
        shutil.copyfile(source, output)
        print(f'views_parasitics: {source} copied to {output}')


if __name__ == '__main__':
    main()
