#!/usr/bin/env python3
# Hand-off views check

import argparse
import re
import sys

TOKEN = re.compile(r'(?P<open>(?P<group>\w+)\s*\((?P<gargs>[^)]*)\)\s*\{)'
                   r'|(?P<close>\})'
                   r'|(?P<simple>(?P<name>\w+)\s*:\s*(?P<value>[^;{}]+);)'
                   r'|(?P<complex>(?P<cname>\w+)\s*\((?P<cargs>[^;{}]*)\)\s*;)')
TIME_SCALE = {'1ps': 1.0, '1ns': 1000.0, '10ps': 10.0, '100ps': 100.0}


def clock_to_output_ps(path):
    text = open(path).read().replace('\\\n', ' ')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    scale = 1.0
    cell_names = []
    stack = []
    worst = None
    for match in TOKEN.finditer(text):
        if match.group('open'):
            group = match.group('group')
            stack.append({'group': group, 'edge': False, 'values': []})
            if group == 'cell':
                cell_names.append(match.group('gargs').strip().strip('"'))
        elif match.group('close'):
            if not stack:
                raise ValueError(f'{path}: unbalanced braces')
            done = stack.pop()
            if done['group'] == 'timing' and done['edge'] and done['values']:
                delay = max(done['values']) * scale
                worst = delay if worst is None else max(worst, delay)
            elif stack and done['values']:
                stack[-1]['values'].extend(done['values'])
        elif match.group('simple'):
            name = match.group('name')
            value = match.group('value').strip().strip('"')
            if name == 'time_unit':
                scale = TIME_SCALE.get(value.replace(' ', ''))
                if scale is None:
                    raise ValueError(f'{path}: unknown time unit {value}')
            elif name == 'timing_type' and value == 'rising_edge' and stack:
                stack[-1]['edge'] = True
        elif match.group('complex') and match.group('cname') == 'values' and stack:
            if stack[-1]['group'] in ('cell_rise', 'cell_fall'):
                numbers = re.findall(r'[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?', match.group('cargs'))
                stack[-1]['values'].extend(float(number) for number in numbers)
    return cell_names, worst


def netlist_ports(path):
    ports = []
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ['module']:
            inside = words[1].split('(')[0] == 'pbu'
            continue
        if inside and words[:1] == ['endmodule']:
            break
        if inside and words[:1] in (['input'], ['output']):
            match = re.match(r'\s*(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;', line)
            if not match:
                raise ValueError(f'{path}: unparsed port line: {line.strip()}')
            name = match.group(3)
            if match.group(1) is None:
                ports.append(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append(f'{name}[{bit}]')
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs=3, required=True, metavar=('SLOW', 'TYPICAL', 'FAST'))
    options = parser.parse_args()
    faults = []

    # Compare the abstract's size with the die
    units = None
    die = None
    for line in open(options.def_file):
        words = line.split()
        if words[:2] == ['UNITS', 'DISTANCE']:
            units = float(words[3])
        elif words[:1] == ['DIEAREA']:
            numbers = [float(word) for word in words if re.fullmatch(r'-?\d+', word)]
            die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            break
    if die is None:
        faults.append(f'{options.def_file}: no DIEAREA')
    lef_text = open(options.lef).read()
    size = re.search(r'MACRO\s+pbu\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', lef_text, re.S)
    if not size:
        faults.append(f'{options.lef}: no MACRO pbu with a size')
    elif die and (abs(float(size.group(1)) - die[0]) > 0.001 or abs(float(size.group(2)) - die[1]) > 0.001):
        faults.append(f'{options.lef}: size {size.group(1)} x {size.group(2)} um, die {die[0]:.3f} x {die[1]:.3f} um')
    else:
        print(f'views: abstract is {size.group(1)} x {size.group(2)} um, as the die')

    # Find every port of the netlist among the abstract's pins
    ports = netlist_ports(options.netlist)
    if not ports:
        faults.append(f'{options.netlist}: no ports of pbu')
    pins = set(re.findall(r'^\s*PIN\s+(\S+)', lef_text, re.M))
    missing = [port for port in ports if port not in pins]
    for port in missing[:10]:
        faults.append(f'{options.lef}: pin {port} missing')
    if ports and not missing:
        print(f'views: abstract has all {len(ports)} ports of the netlist')

    # Order the corners by their latest clock-to-output arc
    delays = []
    for path in options.liberty:
        cells, delay = clock_to_output_ps(path)
        if cells != ['pbu']:
            faults.append(f'{path}: cells {cells}, not one cell pbu')
        if delay is None:
            faults.append(f'{path}: no clock-to-output arc')
        else:
            print(f'views: {path} largest clock-to-output in its tables {delay:.1f} ps')
        delays.append(delay)
    if None not in delays:
        for (slower, faster), (path_slow, path_fast) in zip(zip(delays, delays[1:]),
                                                            zip(options.liberty, options.liberty[1:])):
            if not faster < slower:
                faults.append(f'{path_fast}: clock-to-output {faster:.1f} ps, not below {path_slow} at {slower:.1f} ps')

    for fault in faults:
        print(f'FAIL: {fault}')
    print('views check:', 'FAIL' if faults else 'PASS')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
