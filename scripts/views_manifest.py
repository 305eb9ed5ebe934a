#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

RESULT = re.compile(r'^(PASS|FAIL)\b|(scan_shift|reset_4state): (PASS|FAIL)')

CONTENTS = [
    (r'\.gds$', 'layout, GDS'),
    (r'\.lef$', 'abstract, LEF'),
    (r'_ss\.lib$', 'timing view at SS (0.63 V, 100 C), Liberty'),
    (r'_tt\.lib$', 'timing view at TT, Liberty'),
    (r'_ff\.lib$', 'timing view at FF, Liberty'),
    (r'\.v$', 'netlist without fill, decap and tap cells, Verilog'),
    (r'_ss\.spef$', "parasitics at SS, sign-off's extraction, SPEF"),
    (r'_tt\.spef$', "parasitics at TT, sign-off's extraction, SPEF"),
    (r'_ff\.spef$', "parasitics at FF, sign-off's extraction, SPEF"),
    (r'_func\.sdc$', 'functional mode constraints, SDC, resolved'),
    (r'_shift\.sdc$', 'scan shift mode constraints, SDC, resolved'),
    (r'^signoff_report\.json$', "sign-off's report.json, copied"),
    (r'^reports\.txt$', "sign-off verdict and figures, own checks' result lines"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    done = subprocess.run(['git', *words], capture_output=True, text=True)
    return done.stdout.strip() if done.returncode == 0 else None


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime('%Y-%m-%d %H:%M UTC')


# SIGN-OFF REPORT
# The report's inputs are compared with the files as they are now, so that a report of
# another layout or constraint set shows as such.
def signoff_lines(folder, report_path):
    copy = os.path.join(folder, 'signoff_report.json')
    if not os.path.isfile(report_path):
        if os.path.exists(copy):
            os.remove(copy)
        return [f'sign-off report: not present ({report_path})']
    report = json.load(open(report_path))
    shutil.copyfile(report_path, copy)
    lines = [f'sign-off report: {report_path}, written {stamp(report_path)}, copied as signoff_report.json',
             f'verdict: SIGNOFF {report.get("verdict")}']
    checks = report.get('checks', {})
    by_status = {}
    for name, check in checks.items():
        by_status.setdefault(check.get('status', 'unknown'), []).append(name)
    lines.append('checks: ' + '; '.join(f'{status} {len(names)} ({" ".join(names)})'
                                        for status, names in sorted(by_status.items())))
    same, other, gone = [], [], []
    for path, digest in sorted(report.get('inputs', {}).items()):
        if not path.startswith(('build/', 'constraints/')):
            continue
        if not os.path.isfile(path):
            gone.append(path)
        elif sha256(path) == digest:
            same.append(path)
        else:
            other.append(path)
    lines.append(f'inputs of the run as they are now: {len(same)} of the build and constraints unchanged'
                 + (f', changed since: {" ".join(other)}' if other else '')
                 + (f', missing now: {" ".join(gone)}' if gone else ''))
    lines.append('figures:')
    for name, value in sorted(report.get('figures', {}).items()):
        lines.append(f'  {name} = {value:.6g}' if isinstance(value, float) else f'  {name} = {value}')
    return lines


# OWN CHECKS
def check_lines(checks, layout_file):
    lines = ['own checks (result lines of their last logs):']
    for name, path in checks:
        if not os.path.isfile(path):
            lines.append(f'  {name}: not present ({path})')
            continue
        found = [line.rstrip() for line in open(path, errors='replace') if RESULT.search(line)]
        age = ' (older than the layout)' if os.path.getmtime(path) < os.path.getmtime(layout_file) else ''
        if not found:
            lines.append(f'  {name}: no result line in {path}{age}')
            continue
        lines.append(f'  {name}: {path}, {stamp(path)}{age}')
        lines += [f'    {line}' for line in found]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--folder', required=True)
    parser.add_argument('--layout', required=True, help="the level's final database")
    parser.add_argument('--signoff', required=True, help="the level's sign-off report.json")
    parser.add_argument('--netlist-log', required=True)
    parser.add_argument('--check', action='append', default=[], metavar='NAME=LOG')
    arguments = parser.parse_args()
    folder, design = arguments.folder, arguments.design

    # REPORTS
    checks = [entry.split('=', 1) for entry in arguments.check]
    lines = [f'{design}: sign-off and own checks', ''] + signoff_lines(folder, arguments.signoff)
    lines += [''] + check_lines(checks, arguments.layout)
    with open(os.path.join(folder, 'reports.txt'), 'w') as stream:
        stream.write('\n'.join(lines) + '\n')

    # PROVENANCE
    commit = git('rev-parse', 'HEAD')
    if commit is None:
        checkout = 'checkout: not a git checkout, no commit known'
    else:
        changed = len(git('status', '--porcelain', '--untracked-files=no').splitlines())
        added = len(git('status', '--porcelain').splitlines()) - changed
        state = 'clean' if changed + added == 0 else f'not clean, {changed} files changed and {added} untracked'
        checkout = f'checkout: {git("describe", "--always", "--tags")} ({commit}), tree {state}'
    netlist_note = [line.strip() for line in open(arguments.netlist_log) if line.startswith('netlist: ')]
    if not netlist_note:
        sys.exit(f'FAIL views_manifest: no netlist line in {arguments.netlist_log}')
    now = datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')

    # LISTING
    names = sorted(name for name in os.listdir(folder)
                   if name != 'MANIFEST.txt' and os.path.isfile(os.path.join(folder, name)))
    rows = []
    for name in names:
        path = os.path.join(folder, name)
        contents = next((text for pattern, text in CONTENTS if re.search(pattern, name)), 'not a view')
        rows.append(f'{name:24} {os.path.getsize(path):>11} {sha256(path)}  {contents}')
    text = [
        f'{design} hand-off views',
        '',
        f'made by make views at {now}',
        checkout,
        f'routed level: {arguments.layout}, written {stamp(arguments.layout)}, sha256 {sha256(arguments.layout)}',
        '',
        f'{"file":24} {"bytes":>11} {"sha256":64}  contents',
        *rows,
        '',
        'Notes',
        f'- The netlist is the final one written again without physical cells ({netlist_note[0][9:]}).',
        "- Each corner's SPEF is the one that the level's sign-off run extracted and timed, with '|'",
        '  as the divider, so that the slashes in the flat names are read as part of each name.',
        '  ASAP7 has one extraction rule set, so the three files are equal.',
        '- Each SDC is the constraint file of its mode with every variable, object query and clock',
        '  arrival resolved for this layout, and its comments carried over. Port delays count from',
        '  the register clock pin named in it.',
        '- reports.txt says which sign-off report and own check logs were present.',
    ]
    if 'fakeram7_' in open(os.path.join(folder, f'{design}.v')).read():
        text += ['- The SRAMs (fakeram7_256x256, fakeram7_64x256) have typical views only and no layout in',
                 "  the kit, so the GDS holds them as empty cells. Their Liberty and LEF are the kit's."]
    with open(os.path.join(folder, 'MANIFEST.txt'), 'w') as stream:
        stream.write('\n'.join(text) + '\n')
    print(f'{folder}/MANIFEST.txt: {len(rows)} files')


if __name__ == '__main__':
    main()
