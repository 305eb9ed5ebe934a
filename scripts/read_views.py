#!/usr/bin/env python3
import argparse
import bisect
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

# The ports whose arrival or required time is reported, one or two for each interface. The
# top's clock tree paths are compared with flat timing of both levels' netlists and SPEFs.
LEVELS = {
    'atb_tile': {'ports': ['stall', 'qd_data[0]', 'flush_pop', 'part_valid'], 'hardened': [],
                 'clock_tree': False},
    'sanya_atb': {'ports': ['s_kv_tvalid', 's_qd_tvalid', 'm_ret_tready', 'm_ret_tvalid',
                            'csr_req', 'csr_ack'], 'hardened': ['atb_tile'], 'clock_tree': True},
}
MODES = ['func', 'shift']
TIMING_CORNERS = ['SS', 'TT', 'FF']
VIEW_CORNERS = ['ss', 'tt', 'ff']
SRAM_CELLS = 'fakeram7_*'

# The view's clock tree paths are read at these transitions at the pin, both points of every
# table, against the flat design. The view adds each tile's registers from a table of the tile
# timed alone and read at the tile pin's transition, which came within 0.12 ps of flat timing
# (runs/views.rst), so 2 ps leaves room for the interpolation and no more.
CLOCK_SLEWS = [0, 40]
CLOCK_TOLERANCE = 2.0
# The layout tool's flat session links the netlists from Liberty alone, as timing needs no LEF,
# and says that the driving cell it sets on the clock ports hides the transitions it set before.
CLOCK_MESSAGES = ('LPN-0068', 'STA-9740')

# The views are timed with the hand-off SPEF of each corner, which is the one sign-off timed,
# and the worst slacks must be sign-off's. The written SDC counts port delays from a register
# chosen with SS and FF loaded together, where sign-off chooses one for each corner, and two
# registers that near the mean differ by about 1 ps in arrival, which moved the top's worst hold
# at SS by 0.9 ps. The flow's own extraction, which these views carried before, moved the
# worst slacks by 2.8 to 5.8 ps (runs/views.rst).
SLACK_TOLERANCE = 2.0
# Under scan_en the kit's clock gates pass only the falling edge in OpenSTA (tools/README.rst),
# which leaves the hold paths of the gated registers out of the shift mode, while sign-off reads
# the gates with both edges. The layout tool, which also passes both, came 1.8 ps from sign-off's
# shift hold at the top and 13 ps from its shift setup (runs/views.rst). The shift mode's hold
# slack is therefore listed beside sign-off's without being judged.
UNJUDGED_SLACKS = [('shift', 'hold')]
KIT_STEPS = {'kit_liberty', 'kit_lef', 'macro_liberty'}
# The LEF and the Liberty views are read by the layout tool, by OpenROAD and, Liberty only,
# by OpenSTA.
READERS = [('layout tool', 'PNR'), ('OpenROAD', 'LAYOUT_TIMER'), ('OpenSTA', 'TIMER')]
MESSAGE = re.compile(r'^(Warning|Error|\[WARNING|\[ERROR|\[CRITICAL)')

results = []
summary = []
CLOCK_TABLE = []


# Every line printed is also kept in the summary file of the logs.
def say(text):
    summary.append(text)
    print(text, flush=True)


def report(status, level, item, text):
    results.append(status)
    say(f'{status} views_read {level} {item}: {text}')


def expected_files(design):
    names = [f'{design}.gds', f'{design}.lef', f'{design}.v']
    names += [f'{design}_{corner}.lib' for corner in VIEW_CORNERS]
    names += [f'{design}_{corner}.spef' for corner in VIEW_CORNERS]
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


def judge_messages(level, item, session, platform, allowed=()):
    views, kit = session.messages(platform)
    views = [line for line in views if not any(code in line for code in allowed)]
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


# CLOCK TREE PATHS
# Each clock pin's min and max clock tree path tables of a Liberty view, by edge, with the
# transitions of their template.
def clock_tree_paths(path):
    text = open(path).read()
    templates = {}
    for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{\s*variable_1\s*:\s*input_net_transition;'
                                  r'\s*index_1\("([^"]*)"\);', text):
        templates[name] = [float(value) for value in index.split(',')]
    tables = {}
    pin = kind = edge = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, kind = match.group(1), None
            continue
        if re.match(r'\s*timing\(\)', line):
            kind = None
        match = re.search(r'timing_type : (min|max)_clock_tree_path;', line)
        if match:
            kind = match.group(1)
        match = re.match(r'\s*cell_(rise|fall)\((\w+)\)', line)
        if kind and match:
            edge, template = match.groups()
            continue
        match = re.match(r'\s*values\("([^"]*)"\);', line)
        if kind and edge and match:
            values = [float(value) for value in match.group(1).split(',')]
            if template not in templates or len(templates[template]) != len(values):
                raise ValueError(f'{path}: {pin} {kind} {edge} does not fit template {template}')
            tables[pin, kind, edge] = (templates[template], values)
            edge = None
    return tables


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    if x >= points[-1]:
        return values[-1]
    i = bisect.bisect_right(points, x)
    return values[i - 1] + (values[i] - values[i - 1]) * (x - points[i - 1]) / (points[i] - points[i - 1])


# The written SDC for the clock tree alone, and the driving cell's arguments. It leaves out
# set_driving_cell, so that the clock ports take a set transition, and the path exceptions,
# which move no clock arrival and whose lists of the top's register pins name tile pins that
# are no endpoints once the tiles are flat.
CLOCK_SDC_LEFT_OUT = ('set_driving_cell', 'set_false_path', 'set_max_delay', 'set_min_delay', 'set_multicycle_path')


def clock_sdc(source, copy):
    kept, driver, depth, dropping = [], None, 0, False
    for line in open(source):
        if not dropping and line.startswith(CLOCK_SDC_LEFT_OUT):
            dropping, depth = True, 0
            if driver is None and line.startswith('set_driving_cell'):
                cell = re.search(r'-lib_cell (\S+)', line)
                pin = re.search(r'-pin (\S+)', line)
                driver = f'-lib_cell {cell.group(1)} -pin {pin.group(1)}' if cell and pin else None
        if dropping:
            depth += line.count('{') + line.count('[') - line.count('}') - line.count(']')
            if depth <= 0:
                dropping = False
            continue
        kept.append(line)
    with open(copy, 'w') as stream:
        stream.writelines(kept)
    return driver


def signoff_figures(level, folder):
    path = os.path.join(folder, 'signoff_report.json')
    if not os.path.isfile(path):
        report('FAIL', level, 'slacks', f'no sign-off report {path}, so the slacks are not compared')
        return None
    try:
        return json.load(open(path)).get('figures', {})
    except ValueError as error:
        report('FAIL', level, 'slacks', f'{path} not read ({error})')
        return None


# The worst setup and hold slack of each mode and corner, against sign-off's figures.
def compare_slacks(level, folder, slacks):
    theirs = signoff_figures(level, folder)
    if theirs is None:
        return
    table = []
    for mode in MODES:
        for corner in TIMING_CORNERS:
            item = f'slacks {mode} {corner}'
            if (mode, corner) not in slacks:
                report('FAIL', level, item, 'not timed, so not compared with sign-off')
                continue
            words, worst, aside = [], 0.0, []
            for check in ('setup', 'hold'):
                name = f'{check}_slack_{mode}_{corner}_ns'
                if not isinstance(theirs.get(name), (int, float)):
                    words = None
                    report('FAIL', level, item, f'no figure {name} in the sign-off report')
                    break
                ours, signoff = slacks[mode, corner][f'{check}_wns'], 1000 * theirs[name]
                text = f'{check} {ours:.2f} ps against {signoff:.2f}'
                judged = (mode, check) not in UNJUDGED_SLACKS
                table.append(f'  {mode:6} {corner:6} {check:6} {ours:9.2f} {signoff:9.2f} {ours - signoff:10.2f}'
                             + ('' if judged else '  not judged'))
                if judged:
                    worst = max(worst, abs(ours - signoff))
                    words.append(text)
                else:
                    aside.append(text)
            if words is None:
                continue
            status = 'PASS' if worst <= SLACK_TOLERANCE else 'FAIL'
            note = f'; not judged: {", ".join(aside)}' if aside else ''
            report(status, level, item, f'{", ".join(words)} of sign-off, {worst:.2f} ps apart '
                   f'({"within" if status == "PASS" else "beyond"} {SLACK_TOLERANCE:g} ps){note}')
    if table:
        say(f'{level}: worst slack of the views against the sign-off report, in ps')
        say(f'  {"mode":6} {"corner":6} {"check":6} {"views":>9} {"sign-off":>9} {"difference":>10}')
        for line in table:
            say(line)


# The view's clock tree paths at each transition, against the earliest and latest register
# arrival of the flat design. The flat design's figures with the constraints' driving cell
# are listed too, unjudged, since that cell's delay is not the block's.
def compare_clock_tree(level, folder, corner, session, platform):
    item = f'clock tree paths {corner}'
    kit = judge_messages(level, f'clock session {corner}', session, platform, allowed=CLOCK_MESSAGES)
    if kit is False:
        return
    if session.failure():
        report('FAIL', level, item, session.failure())
        return
    library = os.path.join(folder, f'{level}_{corner.lower()}.lib')
    try:
        tables = clock_tree_paths(library)
    except (OSError, ValueError) as error:
        report('FAIL', level, item, f'{library} not read ({error})')
        return
    flat = {}
    for words in session.values('CLOCK'):
        if len(words) != 8 or words[2] != 'rise' or words[5] != 'fall':
            report('FAIL', level, item, f'line CLOCK {" ".join(words)} not understood (log {session.log})')
            return
        port, slew = words[0], float(words[1])
        flat[port, slew, 'rise'] = (float(words[3]), float(words[4]))
        flat[port, slew, 'fall'] = (float(words[6]), float(words[7]))
    ports = sorted({port for port, slew, edge in flat})
    if not ports:
        report('FAIL', level, item, f'no flat figures (log {session.log})')
        return
    worst, words, good = 0.0, [], True
    for port in ports:
        for slew in CLOCK_SLEWS:
            for edge in ('rise', 'fall'):
                if (port, slew, edge) not in flat:
                    report('FAIL', level, item, f'no flat figure for {port} {edge} at {slew} ps')
                    good = False
                    continue
                view = []
                for kind in ('min', 'max'):
                    if (port, kind, edge) not in tables:
                        report('FAIL', level, item, f'{library} has no {kind}_clock_tree_path {edge} on {port}')
                        good = False
                        break
                    view.append(interpolate(*tables[port, kind, edge], slew))
                if len(view) < 2:
                    continue
                earliest, latest = flat[port, slew, edge]
                worst = max(worst, abs(view[0] - earliest), abs(view[1] - latest))
                CLOCK_TABLE.append(f'  {corner:6} {port:9} {edge:5} {slew:5g} {view[0]:9.2f} {earliest:9.2f} '
                                   f'{view[1]:9.2f} {latest:9.2f}')
                if edge == 'rise':
                    words.append(f'{port} {view[0]:.2f} to {view[1]:.2f} ps at {slew:g} ps')
    for port, transition, *figures in session.values('DRIVEN'):
        CLOCK_TABLE.append(f'  {corner:6} {port:9} rise  driven at {float(transition):.2f} ps: '
                           f'{figures[1]} to {figures[2]} ps')
    if not good:
        return
    status = 'PASS' if worst <= CLOCK_TOLERANCE else 'FAIL'
    report(status, level, item, f'{"; ".join(words)}, flat timing within {worst:.2f} ps '
           f'({"within" if status == "PASS" else "beyond"} {CLOCK_TOLERANCE:g} ps)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True)
    parser.add_argument('--logs', required=True)
    parser.add_argument('--level', action='append', choices=sorted(LEVELS))
    parser.add_argument('--compare', metavar='CONSTRAINTS',
                        help='also time each source SDC of this folder as sign-off does')
    parser.add_argument('--only', choices=['timing', 'clock'],
                        help='only the timing sessions with their slacks, or only the clock tree paths')
    arguments = parser.parse_args()
    full = arguments.only is None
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
        if full:
            for reader, command in READERS:
                jobs[level, reader] = ([*tools[command], 'scripts/read_views_abstract.tcl'], dict(base, LEF=lef, LIBS=libs))

        # Flat timing of the hand-off netlists and SPEFs of both levels, one corner a session.
        if LEVELS[level]['clock_tree'] and arguments.only in (None, 'clock'):
            written = os.path.join(folder, f'{level}_func.sdc')
            copy = os.path.join(arguments.logs, f'{level}_clock_func.sdc')
            driver = clock_sdc(written, copy) if os.path.isfile(written) else None
            if driver is None:
                report('FAIL', level, 'clock tree paths', f'no driving cell read from {written}')
            else:
                for corner in TIMING_CORNERS:
                    spefs = {f'{name}_SPEF': os.path.join(arguments.views, block, f'{block}_{corner.lower()}.spef')
                             for name, block in (('TOP', level), ('TILE', LEVELS[level]['hardened'][0]))}
                    jobs[level, 'clock', corner] = ([*tools['PNR'], 'scripts/read_views_clock.tcl'], dict(
                        base, CORNER=corner, MACRO_LIBS=' '.join(sram_libs), MACRO_CELLS=SRAM_CELLS,
                        TOP_NETLIST=os.path.join(folder, f'{level}.v'),
                        TILE_NETLIST=os.path.join(arguments.views, LEVELS[level]['hardened'][0],
                                                  f'{LEVELS[level]["hardened"][0]}.v'),
                        SDC=copy, SLEWS=' '.join(str(slew) for slew in CLOCK_SLEWS), DRIVER=driver, **spefs))
        if arguments.only == 'clock':
            continue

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
                                       SPEF=os.path.join(folder, f'{level}_{corner.lower()}.spef'),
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
            if full:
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
        for reader, command in (READERS if full else []):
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

        if full:
            check_gds(level, folder, level, lef_size)

        # NETLIST, PARASITICS AND CONSTRAINTS
        ports = {}
        slacks = {}
        for mode in (MODES if arguments.only != 'clock' else []):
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
                slacks[mode, corner] = figures
        if full and ports and readings:
            compare_pins(level, readings, ports)
        elif full and not ports:
            report('FAIL', level, 'pins', 'no port list from the netlist')

        # SLACKS AGAINST SIGN-OFF
        if arguments.only != 'clock':
            compare_slacks(level, folder, slacks)

        # CLOCK TREE PATHS AGAINST FLAT TIMING
        if LEVELS[level]['clock_tree'] and arguments.only != 'timing':
            for corner in TIMING_CORNERS:
                if (level, 'clock', corner) in sessions:
                    compare_clock_tree(level, folder, corner, sessions[level, 'clock', corner], platform)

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

    if CLOCK_TABLE:
        say('clock tree paths of the views against flat timing of the views, earliest and latest register, in ps')
        say(f'  {"corner":6} {"port":9} {"edge":5} {"slew":>5} {"view min":>9} {"flat min":>9} {"view max":>9} {"flat max":>9}')
        for line in CLOCK_TABLE:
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
