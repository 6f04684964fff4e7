#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_views.py : timing views against the sign-off, by port group
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, 'compare_views.tcl')

# ============================================================================
# Port groups
# ============================================================================

GROUPS = {
    'pna_slice': [
        ('bin_*',               r'bin_'),
        ('nxt_*',               r'nxt_'),
        ('ctl_*',               r'ctl_'),
        ('acc_req, acc_addr',   r'acc_(req|addr)'),
        ('acc_valid, acc_data', r'acc_(valid|data)'),
        ('evt_*',               r'evt_'),
        ('rst_n',               r'rst_n$'),
        ('scan ports',          r'scan_(in|out)\['),
    ],
    'pna_core': [
        ('smp_*',               r'smp_'),
        ('APB requests',        r'apb_p(sel|enable|write|addr|wdata)'),
        ('APB replies',         r'apb_p(rdata|ready|slverr)'),
        ('irq, status',         r'(irq|status)'),
        ('scan chains 0 to 15', r'scan_(in|out)\[([0-9]|1[0-5])\]'),
        ('scan chain 16',       r'scan_(in|out)\[16\]'),
    ],
}

CHECKS = (('max', 'setup'), ('min', 'hold'))


class Undecided(Exception):
    pass


# ============================================================================
# Sign-off run
# ============================================================================

def corner_folder(signoff, corner):
    base = os.path.join(signoff, 'timing', 'func')
    if not os.path.isdir(base):
        raise Undecided(f'{base}: no func timing in the sign-off run')
    found = [name for name in sorted(os.listdir(base)) if name.split('_')[0] == corner]
    if len(found) != 1:
        raise Undecided(f'{base}: {len(found)} folders for the {corner} corner')
    return found[0]


def signoff_libraries(script, library_dirs):
    text = open(script).read()
    match = re.search(r'^set ::so::libs \[list ((?:"[^"]*" ?)*)\]$', text, re.M)
    if not match:
        raise Undecided(f'{script}: no library list')
    mode = re.search(r'"SIGNOFF_MODE" "(\w+)"', text)
    if not mode or mode.group(1) != 'func':
        raise Undecided(f'{script}: not a func-mode session')
    libraries = []
    for path in re.findall(r'"([^"]*)"', match.group(1)):
        if not os.path.isfile(path):
            stand_ins = [os.path.join(folder, os.path.basename(path)) for folder in library_dirs]
            stand_ins = [candidate for candidate in stand_ins if os.path.isfile(candidate)]
            if not stand_ins:
                raise Undecided(f'{script}: library {path} is missing')
            print(f'library {path} is missing, read {stand_ins[0]}')
            path = stand_ins[0]
        libraries.append(path)
    if not libraries:
        raise Undecided(f'{script}: empty library list')
    return libraries


# ============================================================================
# Timer sessions
# ============================================================================

def run_session(args, label, environment, work):
    log = os.path.join(work, f'{label}.log')
    command = shlex.split(args.sta) + ['-threads', str(args.threads), '-exit', SESSION]
    env = dict(os.environ, WORK=work, **environment)
    try:
        with open(log, 'w') as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                    cwd=work, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return f'{label}: the timer ran past {args.timeout} s ({log})'
    except OSError as error:
        return f'{label}: the timer did not start: {error}'
    if status != 0:
        return f'{label}: the timer exited with {status} ({log})'
    errors = [line for line in open(log) if re.match(r'(Error|\[ERROR)', line)]
    if errors:
        return f'{label}: {errors[0].strip()} ({log})'
    return None


def run_all(args, sessions):
    failures = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for failure in pool.map(lambda session: run_session(args, *session), sessions):
            if failure:
                failures.append(failure)
    return failures


PORT_LINE = re.compile(r'^port (in|out) (\S+) (max|min) (?:(none)|(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+) (\S+))$')


def read_table(path):
    if not os.path.isfile(path):
        raise Undecided(f'{path}: missing')
    ports = {}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != 'end':
        raise Undecided(f'{path}: cut short')
    for line in lines[:-1]:
        match = PORT_LINE.match(line)
        if not match:
            raise Undecided(f'{path}: cannot parse "{line}"')
        direction, port, delay = match.group(1, 2, 3)
        if match.group(4):
            ports[(port, delay)] = None
        else:
            slack, arrival, required = (float(value) for value in match.group(5, 6, 7))
            launch, capture, kind = match.group(8, 9, 10)
            ports[(port, delay)] = dict(direction=direction, slack=slack, arrival=arrival, required=required,
                                        launch=launch, capture=capture, kind=kind)
    if not ports:
        raise Undecided(f'{path}: no ports')
    return ports


# ============================================================================
# Harness
# ============================================================================

def port_declarations(netlist, top):
    declarations = []
    inside = False
    for line in open(netlist):
        if not inside:
            inside = re.match(rf'\s*module\s+{re.escape(top)}\b', line) is not None
            continue
        match = re.match(r'\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;', line)
        if match:
            declarations.append(match.groups(''))
        elif declarations and line.strip():
            break
    if not declarations:
        raise Undecided(f'{netlist}: no ports of {top}')
    return declarations


def write_harness_netlist(path, top, declarations):
    names = [name for _, _, name in declarations]
    with open(path, 'w') as out:
        out.write('module harness (%s);\n' % ', '.join(names))
        for direction, width, name in declarations:
            out.write(f'  {direction} {width} {name};\n' if width else f'  {direction} {name};\n')
        out.write(f'  {top} u_view (%s);\nendmodule\n' % ', '.join(f'.{name}({name})' for name in names))


# Commands that the harness takes over from the level's constraints as they
# stand, when they name only ports and clocks.
CARRIED = {'create_clock', 'set_clock_uncertainty', 'set_propagated_clock', 'set_timing_derate',
           'set_case_analysis', 'set_driving_cell', 'set_load', 'set_input_transition',
           'set_max_delay', 'set_min_delay', 'set_false_path', 'set_multicycle_path', 'set_clock_groups'}
REPLACED = {'set_input_delay', 'set_output_delay', 'current_design'}


def sdc_commands(path):
    text = open(path).read().replace('\\\n', ' ')
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            yield line


def harness_constraints(effective):
    carried, dropped, clocks, constant = [], [], {}, set()
    for line in sdc_commands(effective):
        command = line.split()[0]
        if command in REPLACED:
            continue
        if command not in CARRIED:
            raise Undecided(f'{effective}: cannot carry "{line[:80]}" into the harness')
        if re.search(r'get_(pins|cells|nets)\b', line):
            dropped.append(line)
            continue
        carried.append(line)
        match = re.match(r'create_clock -name (\S+) -period ([\d.]+)', line)
        if match:
            clocks.setdefault(match.group(1), {})['period'] = float(match.group(2))
        match = re.match(r'set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$', line)
        if match:
            clocks.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
        match = re.match(r'set_case_analysis \S+ \[get_ports \{(\S+)\}\]$', line)
        if match:
            constant.add(match.group(1))
    for name, clock in clocks.items():
        if set(clock) != {'period', 'setup', 'hold'}:
            raise Undecided(f'{effective}: clock {name} without period or uncertainty')
    return carried, dropped, clocks, constant


def external_delays(ports, clocks, skipped):
    lines = []
    for (port, delay), timing in sorted(ports.items()):
        if timing is None or port in skipped:
            continue
        if timing['direction'] == 'in':
            if timing['launch'] == '-':
                continue
            lines.append(f'set_input_delay -clock {timing["launch"]} -{delay} -add_delay {timing["arrival"]:.6f} '
                         f'[get_ports {{{port}}}]')
            continue
        capture = timing['capture']
        if timing['kind'] != 'output' or capture != timing['launch'] or capture not in clocks:
            raise Undecided(f'{port}: cannot derive an output delay from a {timing["kind"]} end '
                            f'{timing["launch"]} to {capture}')
        # The harness clock has no latency at its port, so the output delay
        # that gives the sign-off's required time is taken from the edge.
        clock = clocks[capture]
        if delay == 'max':
            value = clock['period'] - clock['setup'] - timing['required']
        else:
            value = clock['hold'] - timing['required']
        lines.append(f'set_output_delay -clock {capture} -{delay} -add_delay {value:.6f} [get_ports {{{port}}}]')
    return lines


# ============================================================================
# Comparison
# ============================================================================

def group_of(level, port):
    for name, pattern in GROUPS[level]:
        if re.match(pattern, port):
            return name
    return None


# A port outside the groups that only a path delay exception times, such as
# an asynchronous reset under set_max_delay -ignore_clock_latency, is left
# out. The view's setup arcs hold the clock insertion delay, which that
# exception ignores, so the two cannot agree.
def path_delay_only(level, signoff):
    ends = {}
    for (port, _), timing in signoff.items():
        if group_of(level, port) is None and timing is not None:
            ends.setdefault(port, set()).add(timing['kind'])
    return {port for port, kinds in ends.items() if kinds == {'path_delay'}}


def compare(level, corner, signoff, view, skipped, rows, faults):
    for (port, delay), timing in signoff.items():
        if port in skipped:
            continue
        group = group_of(level, port)
        if group is None:
            faults.append(f'{corner}: port {port} is in no group')
            continue
        check = dict(CHECKS)[delay]
        row = rows[(group, check)]
        seen = view.get((port, delay), 'absent')
        if seen == 'absent':
            faults.append(f'{corner}: {port} {check} missing in the view harness')
            continue
        if timing is None and seen is None:
            row['untimed'].add(port)
            continue
        if timing is None or seen is None:
            side = 'sign-off' if timing is None else 'view'
            faults.append(f'{corner}: {port} {check} has no path in the {side} timing')
            continue
        difference = (seen['slack'] - timing['slack']) * 1000.0
        row['ports'].add(port)
        if row['worst'] is None or abs(difference) > abs(row['worst'][0]):
            row['worst'] = (difference, corner, port)


def main():
    parser = argparse.ArgumentParser(description='Time each timing view alone against the sign-off timing of its ports.')
    parser.add_argument('level', choices=sorted(GROUPS))
    parser.add_argument('--views', required=True, help="view Liberty, %%s for the corner")
    parser.add_argument('--signoff', required=True, help='sign-off run folder of the level')
    parser.add_argument('--constraints', required=True, help='func-mode constraints of the level')
    parser.add_argument('--constraints-root', default='.', help='folder that the constraints source files from')
    parser.add_argument('--corners', nargs='+', default=['slow', 'typ', 'fast'])
    parser.add_argument('--bound', type=float, default=20.0, help='largest difference, ps')
    parser.add_argument('--library-dir', action='append', default=[],
                        help='folder searched for a library that the sign-off read and that is gone')
    parser.add_argument('--sta', default='sta -no_init -no_splash')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--work', required=True)
    args = parser.parse_args()

    if args.views.count('%s') != 1:
        parser.error('--views must hold %s once, for the corner')
    level = args.level
    signoff = os.path.abspath(args.signoff)
    constraints = os.path.abspath(args.constraints)
    root = os.path.abspath(args.constraints_root)
    netlist = os.path.join(signoff, 'layout', 'final.v')
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    try:
        # -- Sign-off side, one corner a session -------------------------------
        plans = {}
        for corner in args.corners:
            folder = corner_folder(signoff, corner)
            view = os.path.abspath(args.views % corner)
            spef = os.path.join(signoff, 'parasitics', f'{folder}.spef')
            for path in (netlist, spef, view, constraints):
                if not os.path.isfile(path):
                    raise Undecided(f'{path}: missing')
            libraries = signoff_libraries(os.path.join(signoff, 'timing', 'func', folder, 'sta.tcl'), args.library_dir)
            corner_work = os.path.join(work, corner)
            os.makedirs(corner_work, exist_ok=True)
            plans[corner] = dict(folder=folder, view=view, spef=spef, libraries=libraries, work=corner_work)
            print(f'{corner:5} sign-off {folder}, view {view}')

        sessions = [(f'signoff_{corner}',
                     dict(SIDE='signoff', LIBRARIES=' '.join(plan['libraries']), NETLIST=netlist, TOP=level,
                          SPEF=plan['spef'], CONSTRAINTS=constraints, CONSTRAINTS_ROOT=root,
                          TABLE=os.path.join(plan['work'], 'signoff.txt')),
                     plan['work']) for corner, plan in plans.items()]
        failures = run_all(args, sessions)
        if failures:
            raise Undecided('; '.join(failures))

        # -- View side, the level's view alone in a harness --------------------
        declarations = port_declarations(netlist, level)
        signoff_ports, skipped, constants, exceptions = {}, {}, {}, {}
        sessions = []
        for corner, plan in plans.items():
            signoff_ports[corner] = read_table(os.path.join(plan['work'], 'signoff.txt'))
            carried, dropped, clocks, constant = harness_constraints(os.path.join(plan['work'], 'effective.sdc'))
            constants[corner] = constant
            exceptions[corner] = path_delay_only(level, signoff_ports[corner])
            skipped[corner] = constant | exceptions[corner]
            for line in dropped:
                print(f'{corner:5} not in the harness: {line[:100]}')
            harness_netlist = os.path.join(plan['work'], 'harness.v')
            harness_sdc = os.path.join(plan['work'], 'harness.sdc')
            write_harness_netlist(harness_netlist, level, declarations)
            with open(harness_sdc, 'w') as out:
                out.write('\n'.join(carried + external_delays(signoff_ports[corner], clocks, constant)) + '\n')
            sessions.append((f'view_{corner}',
                             dict(SIDE='view', LIBRARIES=' '.join(plan['libraries'] + [plan['view']]),
                                  NETLIST=harness_netlist,
                                  HARNESS_SDC=harness_sdc, TABLE=os.path.join(plan['work'], 'view.txt')),
                             plan['work']))
        failures = run_all(args, sessions)
        if failures:
            raise Undecided('; '.join(failures))

        # -- Differences ---------------------------------------------------------
        rows = {(group, check): dict(ports=set(), untimed=set(), worst=None)
                for group, _ in GROUPS[level] for _, check in CHECKS}
        faults = []
        for corner, plan in plans.items():
            view_ports = read_table(os.path.join(plan['work'], 'view.txt'))
            compare(level, corner, signoff_ports[corner], view_ports, skipped[corner], rows, faults)
    except Undecided as reason:
        print(f'cannot decide: {reason}')
        print(f'compare_views: FAIL, {level}: undecided')
        return 1

    # -- Report --------------------------------------------------------------
    held = sorted(set.union(*constants.values()))
    if held:
        print(f'not compared, held by case analysis: {" ".join(held)}')
    bounded = sorted(set.union(*exceptions.values()))
    if bounded:
        print(f'not compared, timed by a path delay exception alone: {" ".join(bounded)}')
    print()
    print(f'{"Port group":22} {"Check":6} {"Ports":>5} {"Untimed":>7} {"Diff ps":>8}  {"Corner":6} {"Port":18} Result')
    over = 0
    for group, _ in GROUPS[level]:
        timed = rows[(group, 'setup')]['ports'] | rows[(group, 'hold')]['ports']
        if not timed:
            faults.append(f'{group}: no paths')
        for _, check in CHECKS:
            row = rows[(group, check)]
            if row['worst'] is None:
                print(f'{group:22} {check:6} {0:5} {len(row["untimed"]):7} {"-":>8}  {"-":6} {"-":18} none')
                continue
            difference, corner, port = row['worst']
            result = 'ok'
            if abs(difference) > args.bound:
                result = 'FAIL'
                over += 1
            print(f'{group:22} {check:6} {len(row["ports"]):5} {len(row["untimed"]):7} {difference:+8.1f}  '
                  f'{corner:6} {port:18} {result}')
    for fault in faults:
        print(f'fault: {fault}')
    worst = max((abs(row['worst'][0]) for row in rows.values() if row['worst']), default=0.0)
    verdict = 'FAIL' if over or faults else 'PASS'
    print(f'compare_views: {verdict}, {level}: worst {worst:.1f} ps against {args.bound:g} ps over '
          f'{" ".join(args.corners)}, {over} groups over, {len(faults)} faults')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
