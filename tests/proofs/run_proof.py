#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

FLOP_TYPES = {
    '$dff', '$dffe', '$adff', '$adffe', '$sdff', '$sdffe', '$sdffce', '$aldff', '$aldffe',
    '$dffsr', '$dffsre', '$ff', '$dlatch', '$adlatch', '$dlatchsr',
}


def quote(selection):
    return selection.replace('$', '\\$').replace('[', '\\[').replace(']', '\\]')


def build_script(config, work):
    files = ' '.join(str(ROOT / name) for name in config['files'])
    module = config['module']
    mutation = config['mutation']
    harness_files = ' '.join(str(ROOT / name) for name in config.get('harness_files', []))
    harness = HERE / config['harness']
    top = harness.stem
    passes = '\n'.join(f'yosys {command}' for command in config.get('passes', []))
    selection = quote(mutation['cell'])

    # The forward cone of the change, through flops. Flops named as a cut end it: the proof asserts
    # that each equals its twin, and the original drives everything past it.
    cone = f'''yosys copy {module}_mutant {module}_cone
yosys cd {module}_cone'''
    guard = config.get('guard')
    if guard:
        cone += f'''
yosys tee -q -o {work}/guard.txt select -list {quote(guard['flops'])}'''
    else:
        cone += f'''
close [open {work}/guard.txt w]'''
    cut = config.get('cut')
    if cut:
        cone += f'''
yosys tee -q -o {work}/cut.txt select -list {quote(cut)}
yosys delete {quote(cut)}'''
    else:
        cone += f'''
close [open {work}/cut.txt w]'''
    cone += f'''
yosys tee -q -o {work}/fanout.txt select -list $cell %co*
yosys cd ..
yosys delete {module}_cone'''
    return f'''yosys read_slang --top {module} {files}
yosys proc
yosys memory
yosys opt_expr -mux_undef -mux_bool
{passes}
yosys opt_clean
yosys cd {module}
yosys select -assert-none c:* t:\\$* %d
yosys select -assert-count 1 {selection}
yosys tee -q -o {work}/cell.txt select -list {selection}
yosys cd ..
set handle [open {work}/cell.txt]
set cell [lindex [split [string trim [read $handle]] /] 1]
close $handle
yosys copy {module} {module}_mutant
yosys mutate -mode {mutation['mode']} -module {module}_mutant -cell $cell -port {mutation['port']} -portbit {mutation['bit']}
{cone}
yosys read_slang --top {top} {harness_files} {harness}
yosys hierarchy -top {top}
yosys proc
yosys memory
yosys flatten
yosys opt_clean
yosys write_rtlil {work}/flat.il
'''


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def connect_probes(text, probes):
    # A probe is an input of the harness that the runner ties to nets inside the copies, so that
    # the harness can state invariants on internal state. A * in the net name stands for any part
    # of one name level, and the matches are concatenated with the first in natural order in the
    # low bits.
    wires = {}
    for match in re.finditer(r'^  wire (.*)$', text, re.M):
        words = match.group(1).split()
        width = int(words[words.index('width') + 1]) if 'width' in words else 1
        wires[words[-1]] = (match.start(), match.end(), width, words)
    edits = []
    connections = []
    for port, net in probes.items():
        name = '\\' + port
        if name not in wires or 'input' not in wires[name][3]:
            raise SystemExit(f'probe {port} is not an input of the harness')
        begin, end, width, words = wires[name]
        pattern = re.compile(re.escape('\\' + net).replace('\\*', r'[^.\[\] ]*') + '$')
        nets = sorted((wire for wire in wires if pattern.match(wire)), key=natural_key)
        if not nets:
            raise SystemExit(f'probe {port}: no net matches {net}')
        found = sum(wires[wire][2] for wire in nets)
        if found != width:
            raise SystemExit(f'probe {port} has {width} bits, {net} has {found}')
        index = words.index('input')
        edits.append((begin, end, '  wire ' + ' '.join(words[:index] + words[index + 2:])))
        signal = nets[0] if len(nets) == 1 else '{ ' + ' '.join(reversed(nets)) + ' }'
        connections.append(f'  connect {name} {signal}')
    for begin, end, line in sorted(edits, reverse=True):
        text = text[:begin] + line + text[end:]
    end = text.rindex('\nend\n')
    return text[:end + 1] + '\n'.join(connections) + '\n' + text[end + 1:]


def share_initial_state(text, fanout, cut, guard, when, target):
    # The mutant is the original netlist with one gate changed, so both start from one power-up
    # state. A flop of the mutant outside the forward cone of the change always equals its twin
    # in the original, and is replaced by it, so that the engine sees one copy of the logic
    # upstream of the change. A flop inside the cone reads its twin in the first step only.
    changed = {line.split('/', 1)[1] for line in fanout.read_text().split()}
    cut_flops = {line.split('/', 1)[1] for line in cut.read_text().split()}
    guard_flops = {line.split('/', 1)[1] for line in guard.read_text().split()}
    changed |= cut_flops
    if guard_flops and not re.search(r'^  wire (?:width 1 )?\\' + re.escape(when) + '$', text, re.M):
        raise SystemExit(f'the guard signal {when} is not a one-bit net of the harness')
    flops = {}
    for match in re.finditer(r'^  cell (\S+) (\S+)\n(.*?)^  end\n', text, re.M | re.S):
        kind, name, body = match.groups()
        if kind not in FLOP_TYPES:
            continue
        q_signal = re.search(r'^    connect \\Q (.*)$', body, re.M).group(1)
        width = int(re.search(r'^    parameter \\WIDTH (\d+)$', body, re.M).group(1))
        flops[name] = (match.start(), match.end(), q_signal, width)
        if name.split('u_gate.', 1)[-1] in guard_flops and kind != '$dff':
            raise SystemExit(f'the guarded flop {name} is a {kind}, not a plain $dff')

    edits = []
    wires = ['  wire $share_first']
    cells = ['  cell $initstate $share_initstate', '    connect \\Y $share_first', '  end']
    connections = []
    copies = 0
    found_cuts = 0
    found_guards = 0
    for name, (begin, end, q_signal, width) in flops.items():
        if 'u_gate.' not in name:
            continue
        twin = name.replace('u_gate.', 'u_gold.', 1)
        if twin not in flops or flops[twin][3] != width:
            raise SystemExit(f'no twin in the original for {name}')
        if name.split('u_gate.', 1)[1] not in changed:
            edits.append((begin, end, ''))
            connections.append(f'  connect {q_signal} {flops[twin][2]}')
            continue
        state = f'$share_state_{copies}'
        body = text[begin:end].replace(f'    connect \\Q {q_signal}\n', f'    connect \\Q {state}\n')
        if name.split('u_gate.', 1)[1] in guard_flops:
            # While the guard signal is high, the flop loads the next value of its twin. The
            # harness asserts in the same cycles that the inputs of both next values are equal,
            # so this changes no run in which the assertions hold.
            own_input = re.search(r'^    connect \\D (.*)$', body, re.M).group(1)
            twin_input = re.search(r'^    connect \\D (.*)$', text[flops[twin][0]:flops[twin][1]],
                                   re.M).group(1)
            body = body.replace(f'    connect \\D {own_input}\n',
                                f'    connect \\D $share_guard_{copies}\n')
            wires.append(f'  wire width {width} $share_guard_{copies}')
            cells += [f'  cell $mux $share_guard_mux_{copies}',
                      f'    parameter \\WIDTH {width}',
                      f'    connect \\A {own_input}',
                      f'    connect \\B {twin_input}',
                      f'    connect \\S \\{when}',
                      f'    connect \\Y $share_guard_{copies}',
                      '  end']
            found_guards += 1
        edits.append((begin, end, body))
        wires.append(f'  wire width {width} {state}')
        cells += [f'  cell $mux $share_mux_{copies}',
                  f'    parameter \\WIDTH {width}',
                  f'    connect \\A {state}',
                  f'    connect \\B {flops[twin][2]}',
                  '    connect \\S $share_first',
                  f'    connect \\Y {q_signal}',
                  '  end']
        if name.split('u_gate.', 1)[1] in cut_flops:
            cells += [f'  cell $eq $share_cut_compare_{copies}',
                      '    parameter \\A_SIGNED 0',
                      '    parameter \\B_SIGNED 0',
                      f'    parameter \\A_WIDTH {width}',
                      f'    parameter \\B_WIDTH {width}',
                      '    parameter \\Y_WIDTH 1',
                      f'    connect \\A {flops[twin][2]}',
                      f'    connect \\B {q_signal}',
                      f'    connect \\Y $share_cut_equal_{copies}',
                      '  end',
                      f'  cell $assert $share_cut_assert_{copies}',
                      f'    connect \\A $share_cut_equal_{copies}',
                      "    connect \\EN 1'1",
                      '  end']
            wires.append(f'  wire $share_cut_equal_{copies}')
            found_cuts += 1
        copies += 1
    unpaired = [name for name in flops if 'u_gold.' in name
                and name.replace('u_gold.', 'u_gate.', 1) not in flops]
    if unpaired:
        raise SystemExit(f'no twin in the mutant for {", ".join(unpaired)}')
    if not copies:
        raise SystemExit('no flop of the mutant lies in the cone of the change')
    if found_cuts != len(cut_flops):
        raise SystemExit(f'found {found_cuts} of the {len(cut_flops)} cut flops')
    if found_guards != len(guard_flops):
        raise SystemExit(f'found {found_guards} of the {len(guard_flops)} guarded flops in the cone')

    # The flattened harness is the only module left, so the additions go at its two ends.
    for begin, end, body in sorted(edits, reverse=True):
        text = text[:begin] + body + text[end:]
    if len(re.findall(r'^module ', text, re.M)) != 1:
        raise SystemExit('the flattened miter holds more than one module')
    end = text.rindex('\nend\n')
    text = text[:end + 1] + '\n'.join(cells + connections) + '\n' + text[end + 1:]
    header = re.search(r'^module .*\n', text, re.M).end()
    target.write_text(text[:header] + '\n'.join(wires) + '\n' + text[header:])
    return copies, len(edits) - copies


def main():
    parser = argparse.ArgumentParser(
        description='prove a mutant of one RTL module equivalent to the original')
    parser.add_argument('name', help='proof name, tests/proofs/NAME.toml')
    parser.add_argument('--out', default='build/proofs', help='work folder')
    parser.add_argument('--timeout', type=int, help='engine time limit in seconds')
    parser.add_argument('--expect-fail', action='store_true',
                        help='pass only if the engine finds a counterexample')
    args = parser.parse_args()

    config = tomllib.loads((HERE / f'{args.name}.toml').read_text())
    work = (ROOT / args.out / args.name).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()

    # MITER
    (work / 'build.tcl').write_text(build_script(config, work))
    with open(work / 'yosys.log', 'w') as log:
        status = subprocess.run(['yosys', '-c', str(work / 'build.tcl')], cwd=ROOT,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f'{args.name}: ERROR, yosys failed, see {work}/yosys.log')
        return 1
    text = (work / 'flat.il').read_text()
    if config.get('probes'):
        text = connect_probes(text, config['probes'])
    kept, shared = share_initial_state(text, work / 'fanout.txt', work / 'cut.txt',
                                        work / 'guard.txt', config.get('guard', {}).get('when'),
                                        work / 'miter.il')

    # PROOF
    engine = config.get('engine', 'abc pdr')
    timeout = args.timeout or config.get('timeout', 1800)
    top = Path(config['harness']).stem
    depth = f"\ndepth {config['depth']}" if 'depth' in config else ''
    (work / 'proof.sby').write_text(f'''[options]
mode prove
timeout {timeout}{depth}

[engines]
{engine}

[script]
read_rtlil miter.il
prep -top {top}

[files]
{work}/miter.il
''')
    with open(work / 'sby.log', 'w') as log:
        subprocess.run(['sby', '-j', '1', '-f', str(work / 'proof.sby')], cwd=work,
                       stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    summary = (work / 'sby.log').read_text()
    done = re.search(r'DONE \((\w+), rc=\d+\)', summary)
    verdict = done.group(1) if done else 'ERROR'

    detail = f'{engine}, {kept} flops in both copies, {shared} shared, {seconds:.1f} s'
    if verdict != 'PASS':
        print(f'{args.name}: {config["mutation"]["change"]}')
    if verdict == 'FAIL':
        traces = sorted(work.glob('proof/engine_*/trace*.vcd'))
        trace = traces[0] if traces else 'no trace written'
        print(f'{args.name}: NOT EQUIVALENT ({detail}), counterexample {trace}')
        return 0 if args.expect_fail else 1
    if verdict == 'PASS':
        print(f'{args.name}: EQUIVALENT ({detail})')
        return 1 if args.expect_fail else 0
    print(f'{args.name}: UNDECIDED, sby gave {verdict} ({detail}), see {work}/sby.log')
    return 1


if __name__ == '__main__':
    sys.exit(main())
