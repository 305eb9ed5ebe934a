#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

# The ports whose arrival or required time is reported, one or two for each interface.
LEVELS = {
    'atb_tile': {'ports': ['stall', 'qd_data[0]', 'flush_pop', 'part_valid'], 'hardened': []},
    'sanya_atb': {'ports': ['s_kv_tvalid', 's_qd_tvalid', 'm_ret_tready', 'm_ret_tvalid',
                            'csr_req', 'csr_ack'], 'hardened': ['atb_tile']},
}
MODES = ['func', 'shift']
TIMING_CORNERS = ['SS', 'FF']
VIEW_CORNERS = ['ss', 'tt', 'ff']
KIT_STEPS = {'kit_liberty', 'kit_lef', 'macro_liberty'}
# The LEF and the Liberty views are read by the layout tool, by OpenROAD and, Liberty only,
# by OpenSTA.
READERS = [('layout tool', 'PNR'), ('OpenROAD', 'LAYOUT_TIMER'), ('OpenSTA', 'TIMER')]
MESSAGE = re.compile(r'^(Warning|Error|\[WARNING|\[ERROR|\[CRITICAL)')

results = []
summary = []


# Every line printed is also kept in the summary file of the logs.
def say(text):
    summary.append(text)
    print(text, flush=True)


def report(status, level, item, text):
    results.append(status)
    say(f'{status} views_read {level} {item}: {text}')


def expected_files(design):
    names = [f'{design}.gds', f'{design}.lef', f'{design}.v', f'{design}.spef']
    names += [f'{design}_{corner}.lib' for corner in VIEW_CORNERS]
    names += [f'{design}_{mode}.sdc' for mode in MODES]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# One tool session, its log split by step.
class Session:
    def __init__(self, name, command, environment, log):
        self.name = name
        self.log = log
        start = time.time()
        try:
            with open(log, 'w') as stream:
                self.status = subprocess.run(command, env=environment, stdout=stream,
                                             stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            self.status = 'time-out'
        except OSError as error:
            self.status = f'not started ({error})'
        self.seconds = time.time() - start
        self.lines = open(log, errors='replace').read().splitlines()
        self.done = 'DONE' in self.lines

    # Messages of the views, and the number of the kit's own, which are not judged
    def messages(self, platform):
        step, views, kit = 'start', [], 0
        for line in self.lines:
            if line.startswith('STEP '):
                step = line.split()[1]
            elif MESSAGE.match(line):
                if step in KIT_STEPS and platform in line:
                    kit += 1
                else:
                    views.append(f'[{step}] {line}')
        return views, kit

    def values(self, prefix):
        return [line.split()[1:] for line in self.lines if line.startswith(prefix + ' ')]

    def figures(self):
        found = {}
        for words in self.values('FIGURE'):
            found[' '.join(words[:-1])] = float(words[-1])
        return found

    def failure(self):
        if self.status != 0:
            return f'exit {self.status} (log {self.log})'
        if not self.done:
            return f'no closing line (log {self.log})'
        return ''


def tool(variable):
    if not os.environ.get(variable):
        sys.exit(f'FAIL views_read: {variable} is not given')
    return shlex.split(os.environ[variable])


def judge_messages(level, item, session, platform):
    views, kit = session.messages(platform)
    if views:
        report('FAIL', level, item, f'{len(views)} messages, such as {views[0]} (log {session.log})')
        return False
    return kit


def check_files(level, folder, design):
    manifest = os.path.join(folder, 'MANIFEST.txt')
    good = True
    for name in expected_files(design) + ['MANIFEST.txt']:
        if not os.path.isfile(os.path.join(folder, name)):
            report('FAIL', level, 'files', f'missing file {os.path.join(folder, name)}')
            good = False
    if not os.path.isfile(manifest):
        return False
    listed = {}
    for line in open(manifest):
        match = re.match(r'^(\S+)\s+(\d+)\s+([0-9a-f]{64})\s', line)
        if match:
            listed[match.group(1)] = (int(match.group(2)), match.group(3))
    for name in expected_files(design):
        if name not in listed:
            report('FAIL', level, 'files', f'{name} is not in {manifest}')
            good = False
    for name, (size, digest) in sorted(listed.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            continue
        if os.path.getsize(path) != size or sha256(path) != digest:
            report('FAIL', level, 'files', f'{name} differs from its size or checksum in {manifest}')
            good = False
    if good:
        report('PASS', level, 'files', f'{len(listed)} files as listed in {manifest}')
    return good


def check_sources(level, folder, design):
    for mode in MODES:
        path = os.path.join(folder, f'{design}_{mode}.sdc')
        if not os.path.isfile(path):
            continue
        for number, line in enumerate(open(path), 1):
            if re.match(r'\s*source\b', line):
                report('FAIL', level, f'sdc {mode}', f'{path} line {number} sources a file: {line.strip()}')


def check_gds(level, folder, design, lef_size):
    path = os.path.join(folder, f'{design}.gds')
    try:
        import klayout.db
    except ImportError as error:
        report('FAIL', level, 'gds', f'no klayout module in {sys.executable} ({error})')
        return
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        report('FAIL', level, 'gds', f'{path} not read ({error})')
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        report('FAIL', level, 'gds', f'top cells {tops}, not {design}')
        return
    box = layout.top_cells()[0].dbbox()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    text = (f'top cell {design}, {layout.cells()} cells, box ({box.left:g}, {box.bottom:g}) to '
            f'({box.right:g}, {box.top:g}) um')
    if any(not name.startswith('fakeram') for name in empty):
        report('FAIL', level, 'gds', f'{text}, empty cells {empty}')
    elif lef_size is None:
        report('FAIL', level, 'gds', f'{text}, no LEF size to compare')
    elif abs(box.left) > 5e-4 or abs(box.bottom) > 5e-4 or abs(box.width() - lef_size[0]) > 5e-4 \
            or abs(box.height() - lef_size[1]) > 5e-4:
        report('FAIL', level, 'gds', f'{text}, LEF size {lef_size[0]:g} x {lef_size[1]:g} um')
    else:
        shells = f', {len(empty)} SRAM cells without layout ({", ".join(empty)})' if empty else ''
        report('PASS', level, 'gds', f'{text}, as the LEF{shells}')


# Each reading of the LEF and of the Liberty views must give the netlist's ports.
def compare_pins(level, readings, ports):
    good = True
    for name, pins in sorted(readings.items()):
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(pin for pin in set(pins) & set(ports) if pins[pin] != ports[pin])
        if missing or extra or turned:
            good = False
            report('FAIL', level, 'pins', f'{name} against the netlist: missing {" ".join(missing[:5]) or "none"}, '
                   f'extra {" ".join(extra[:5]) or "none"}, other direction {" ".join(turned[:5]) or "none"}')
    if good:
        report('PASS', level, 'pins', f'{len(ports)} ports of the netlist equal the pins of {len(readings)} '
               f'readings of the LEF and the Liberty views')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True)
    parser.add_argument('--logs', required=True)
    parser.add_argument('--level', action='append', choices=sorted(LEVELS))
    parser.add_argument('--compare', metavar='CONSTRAINTS',
                        help='also time each source SDC of this folder as sign-off does')
    arguments = parser.parse_args()
    levels = arguments.level or list(LEVELS)
    platform = os.environ.get('PLATFORM_DIR', '')
    if not os.path.isdir(platform):
        sys.exit(f'FAIL views_read: PLATFORM_DIR {platform!r} is no folder')
    sram_libs = os.environ.get('SRAM_LIBS', '').split()
    for library in sram_libs:
        if not os.path.isfile(library):
            sys.exit(f'FAIL views_read: missing file {library} (SRAM_LIBS)')
    tools = {name: tool(name) for name in ('TIMER', 'PNR', 'LAYOUT_TIMER')}
    timer = tools['TIMER']
    threads = int(os.environ.get('THREADS', '4'))
    os.makedirs(arguments.logs, exist_ok=True)
    start = time.time()

    # SESSIONS
    jobs = {}
    for level in levels:
        folder = os.path.join(arguments.views, level)
        libs = ' '.join(os.path.join(folder, f'{level}_{corner}.lib') for corner in VIEW_CORNERS)
        base = dict(os.environ, PLATFORM_DIR=platform, DESIGN=level)
        lef = os.path.join(folder, f'{level}.lef')
        for reader, command in READERS:
            jobs[level, reader] = ([*tools[command], 'scripts/read_views_abstract.tcl'], dict(base, LEF=lef, LIBS=libs))
        sdc_folders = [('written', folder)]
        if arguments.compare:
            sdc_folders.append(('source', arguments.compare))
        for kind, sdc_folder in sdc_folders:
            for mode in MODES:
                for corner in TIMING_CORNERS:
                    macros = list(sram_libs) if LEVELS[level]['hardened'] else []
                    macros += [os.path.join(arguments.views, block, f'{block}_{corner.lower()}.lib')
                               for block in LEVELS[level]['hardened']]
                    environment = dict(base, CORNER=corner, MACRO_LIBS=' '.join(macros),
                                       NETLIST=os.path.join(folder, f'{level}.v'),
                                       SPEF=os.path.join(folder, f'{level}.spef'),
                                       SDC=os.path.join(sdc_folder, f'{level}_{mode}.sdc'),
                                       FIGURE_PORTS=' '.join(LEVELS[level]['ports']))
                    if kind == 'source':
                        environment['TREE_BUILT'] = '1'
                    if arguments.compare:
                        environment['WRITE_SDC'] = os.path.join(arguments.logs, f'{level}_{kind}_{mode}_{corner}.sdc')
                    if mode == 'func' and corner == 'SS' and kind == 'written':
                        environment['LIST_PORTS'] = '1'
                    jobs[level, kind, mode, corner] = ([*timer, 'scripts/read_views.tcl'], environment)

    missing = False
    for level in levels:
        folder = os.path.join(arguments.views, level)
        if not os.path.isdir(folder):
            report('FAIL', level, 'files', f'missing folder {folder}')
            missing = True
    if missing:
        say(f'views_read: 0 passed, {results.count("FAIL")} failed')
        return 1

    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {}
        for key, (command, environment) in jobs.items():
            name = '_'.join(key).replace(' ', '_')
            futures[pool.submit(Session, name, command, environment,
                                os.path.join(arguments.logs, name + '.log'))] = key
        for level in levels:
            folder = os.path.join(arguments.views, level)
            check_files(level, folder, level)
            check_sources(level, folder, level)
        for future in concurrent.futures.as_completed(futures):
            sessions[futures[future]] = future.result()

    # JUDGEMENT
    kit_messages = 0
    for level in levels:
        folder = os.path.join(arguments.views, level)
        lef_size = None
        readings = {}
        for reader, command in READERS:
            session = sessions[level, reader]
            item = f'abstract, {reader}'
            kit = judge_messages(level, item, session, platform)
            if kit is False:
                continue
            kit_messages += kit
            if session.failure():
                report('FAIL', level, item, session.failure())
                continue
            libraries = {}
            for library, pin, direction in session.values('LIB_PIN'):
                libraries.setdefault(library, {})[pin] = direction
            expected = sorted(f'{level}_{corner}' for corner in VIEW_CORNERS)
            if sorted(libraries) != expected:
                report('FAIL', level, item, f'libraries {sorted(libraries)} read, not {expected}')
                continue
            readings.update({f'{library} ({reader})': pins for library, pins in libraries.items()})
            text = f'{", ".join(expected)} read without messages in {session.seconds:.1f} s'
            if command != 'TIMER':
                macros = session.values('LEF_MACRO')
                if len(macros) != 1 or macros[0][1] != 'BLOCK':
                    report('FAIL', level, item, f'LEF macros {macros}, not one BLOCK named {level}')
                    continue
                lef_size = (float(macros[0][2]), float(macros[0][3]))
                pins = {pin: direction for pin, direction, use in session.values('LEF_PIN') if use in ('SIGNAL', 'CLOCK')}
                readings[f'LEF ({reader})'] = pins
                text = f'LEF macro {lef_size[0]:g} x {lef_size[1]:g} um with {len(pins)} signal pins, ' + text
            report('PASS', level, item, text)

        check_gds(level, folder, level, lef_size)

        # NETLIST, PARASITICS AND CONSTRAINTS
        ports = {}
        for mode in MODES:
            for corner in TIMING_CORNERS:
                session = sessions[level, 'written', mode, corner]
                item = f'sdc {mode} {corner}'
                kit = judge_messages(level, f'session {mode} {corner}', session, platform)
                if kit is False:
                    continue
                kit_messages += kit
                if session.failure():
                    report('FAIL', level, item, session.failure())
                    continue
                netlist = session.values('NETLIST')
                spef = session.values('SPEF')
                figures = session.figures()
                if not netlist or not spef or 'setup_wns' not in figures or 'hold_wns' not in figures:
                    report('FAIL', level, item, f'output not understood (log {session.log})')
                    continue
                if 'LIST_PORTS' in jobs[level, 'written', mode, corner][1]:
                    ports = {name: direction for name, direction in session.values('PORT')}
                    instances, unresolved = int(netlist[0][1]), int(netlist[0][3])
                    nets, unannotated, connected, partial = (int(spef[0][i]) for i in (1, 3, 5, 7))
                    if unresolved:
                        report('FAIL', level, 'netlist', f'{unresolved} of {instances} instances have no '
                               f'timing view, such as {netlist[0][4:]}')
                    else:
                        report('PASS', level, 'netlist', f'{instances} instances linked to the Liberty views, '
                               f'{len(ports)} ports')
                    if connected or partial:
                        report('FAIL', level, 'spef', f'{connected} connected drivers unannotated and '
                               f'{partial} in part, such as {spef[0][8:]}')
                    else:
                        report('PASS', level, 'spef', f'{nets} nets, {unannotated} drivers without '
                               f'parasitics, all of them unloaded or tie cells')
                report('PASS', level, item, f'read without messages, setup WNS {figures["setup_wns"]:.2f} ps, '
                       f'hold WNS {figures["hold_wns"]:.2f} ps ({session.seconds:.0f} s)')
        if ports and readings:
            compare_pins(level, readings, ports)
        elif not ports:
            report('FAIL', level, 'pins', 'no port list from the netlist')

        # SOURCE SDC AS SIGN-OFF READS IT
        # Both sessions write the constraints as the timer holds them. Apart from the reference
        # pins, which the source chooses for the one corner loaded, they must be equal.
        if arguments.compare:
            table = []
            for mode in MODES:
                for corner in TIMING_CORNERS:
                    item = f'compare {mode} {corner}'
                    written = sessions[level, 'written', mode, corner]
                    source = sessions[level, 'source', mode, corner]
                    if source.failure() or written.failure():
                        report('FAIL', level, item, source.failure() or written.failure())
                        continue
                    held = {}
                    for kind in ('written', 'source'):
                        path = jobs[level, kind, mode, corner][1]['WRITE_SDC']
                        text = open(path).read() if os.path.isfile(path) else ''
                        pins = sorted(set(re.findall(
                            r'-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{(\S+)\}\]', text)))
                        held[kind] = (re.sub(r'-reference_pin \[get_pins \{\S+\}\]', '-reference_pin PIN', text), pins)
                    if not held['written'][0] or held['written'][0] != held['source'][0]:
                        report('FAIL', level, item, 'the timer holds other constraints from the two SDCs')
                        continue
                    ours, theirs = written.figures(), source.figures()
                    if not ours or sorted(ours) != sorted(theirs):
                        report('FAIL', level, item, 'the two sessions report different figures')
                        continue
                    widest = max(abs(ours[name] - theirs[name]) for name in ours)
                    pins = '; '.join(f'{clock} {pin}' for clock, pin in held['written'][1])
                    theirs_pins = '; '.join(f'{clock} {pin}' for clock, pin in held['source'][1])
                    report('PASS', level, item, f'equal constraints apart from the reference pins, figures '
                           f'within {widest:.2f} ps; written {pins}; source {theirs_pins}')
                    table += [f'  {mode:6} {corner:6} {name:28} {ours[name]:9.2f} {theirs[name]:9.2f} '
                              f'{ours[name] - theirs[name]:10.2f}' for name in ours]
            say(f'{level}: written SDC against the source SDC as sign-off reads it, in ps')
            say(f'  {"mode":6} {"corner":6} {"figure":28} {"written":>9} {"source":>9} {"difference":>10}')
            for line in table:
                say(line)

    seconds = {'/'.join(key): session.seconds for key, session in sessions.items()}
    say(f'views_read: {len(sessions)} sessions, {time.time() - start:.0f} s wall, longest '
          f'{max(seconds, key=seconds.get)} {max(seconds.values()):.0f} s; {kit_messages} messages of '
          f'the kit\'s own files not judged')
    say(f'views_read: {results.count("PASS")} passed, {results.count("FAIL")} failed')
    with open(os.path.join(arguments.logs, 'summary.txt'), 'w') as stream:
        stream.write('\n'.join(summary) + '\n')
    return 1 if 'FAIL' in results else 0


if __name__ == '__main__':
    sys.exit(main())
