#!/usr/bin/env python3
"""Failing endpoints, worst slack and TNS by unit, pipeline stage and port group.

Reads the endpoint lists that scripts/grade_paths.tcl writes and prints one table per list.
"""
import argparse
import re
import sys

# Register endpoints by unit and stage, first match wins
UNITS = [
    (r'g_lane\[\d+\]\.u_lane\.stage(\d+)_', 'lane stage {}'),
    (r'g_lane\[\d+\]\.u_lane\.(sum|saturated)', 'lane accumulator'),
    (r'(u_operand\.|entry_)', 'operand select (stage 3)'),
    (r'(g_snap|g_cand)\[\d+\]\.u_sram\.|cand_word', 'SRAM ports (stages 0 to 2)'),
    (r'(u_power\.|best_|busy|power_(code|done|feasible|busy))', 'power control'),
    (r'(u_collect\.|result_(interference|signal|code|feasible))', 'collection'),
    (r'(u_sequencer\.|issue_|candidates|neighbours|limit_shadow|threshold_shadow|read_address|result_word|'
     r'result_send|decision_start|cand_read|snap_read|power_(start|candidate)|'
     r'(lane|sram|control|power)_clock_enable|trig_ready)', 'sequencer'),
    (r'(u_snap_ingress|u_cand_ingress|snap_|cand_)', 'ingress'),
    (r'(u_regfile\.|limit|threshold|first|last\[|csr_)', 'register file'),
    (r'(u_result\.|res_|last_result|decision_count)', 'result port'),
    (r'(u_\w+_gate\.|_\d+_/ENA)', 'clock gate enables'),
    (r'(core_rst_n|csr_rst_n)', 'reset registers'),
    (r'scan_lockup_latch', 'scan lock-up latch'),
    (r'_\d+_/', 'registers without an RTL name'),
]

PORT_GROUPS = [
    (r'(snap|cand)_', 'stream ports'),
    (r'(trig|res)_', 'MAC ports'),
    (r'(csr_|rst_csr_n)', 'AXI4-Lite ports and rst_csr_n'),
    (r'(rst_n|scan_)', 'core reset and scan ports'),
]


def is_port(name):
    return '/' not in name


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def port_group(name):
    for pattern, label in PORT_GROUPS:
        if re.match(pattern, name):
            return label
    return None


def category(start, end, start_clock, end_clock):
    if is_port(start):
        group = port_group(start)
        return f'{group}, input' if group else None
    if is_port(end):
        group = port_group(end)
        return f'{group}, output' if group else None
    if start_clock != end_clock:
        return f'crossing {start_clock} to {end_clock}'
    return unit_of(end)


def read(path):
    rows = []
    header = []
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip('\n')
            if line.startswith('# end of '):
                ended = int(line.split()[3])
                continue
            if line.startswith('#'):
                header.append(line)
                continue
            fields = line.split('\t')
            if len(fields) != 10:
                sys.exit(f'{path}:{number}: cannot parse: {line}')
            check, slack, start, end, start_clock, end_clock = fields[:6]
            cells = [int(value) for value in fields[6:]]
            rows.append((check, float(slack), start, end, start_clock, end_clock, cells))
    if ended is False or ended != len(rows):
        sys.exit(f'{path}: the list is cut short ({len(rows)} paths, end line {ended})')
    return header, rows


def table(rows, check):
    groups = {}
    for row in rows:
        if row[0] != check:
            continue
        _, slack, start, end, start_clock, end_clock, cells = row
        label = category(start, end, start_clock, end_clock)
        if label is None:
            sys.exit(f'no unit or port group for {start} -> {end}')
        entry = groups.setdefault(label, {'endpoints': 0, 'failing': 0, 'tns': 0.0, 'worst': None})
        entry['endpoints'] += 1
        if slack < 0:
            entry['failing'] += 1
            entry['tns'] += slack
        if entry['worst'] is None or slack < entry['worst'][0]:
            entry['worst'] = (slack, start, end, cells)
    return groups


def rows_of(groups):
    rows = []
    for label, entry in sorted(groups.items(), key=lambda item: item[1]['worst'][0]):
        slack, start, end, cells = entry['worst']
        rows.append([label, str(entry['endpoints']), str(entry['failing']), f'{slack:.1f}', f"{entry['tns']:.1f}",
                     f'``{start}`` to ``{end}``', f'{cells[0]}/{cells[1]}/{cells[2]}'])
    rows.append(['all', str(sum(e['endpoints'] for e in groups.values())),
                 str(sum(e['failing'] for e in groups.values())),
                 f"{min(e['worst'][0] for e in groups.values()):.1f}",
                 f"{sum(e['tns'] for e in groups.values()):.1f}", '', ''])
    return rows


HEADINGS = ['unit or port group', 'endpoints', 'failing', 'worst slack (ps)', 'TNS (ps)', 'worst path',
            'cells L/R/SL']


def print_markdown(rows):
    print('| ' + ' | '.join(HEADINGS) + ' |')
    print('|' + '---|' * len(HEADINGS))
    for row in rows:
        print('| ' + ' | '.join(cell.replace('``', '`') for cell in row) + ' |')


def print_rst(rows):
    widths = [max(len(cell) for cell in column) for column in zip(HEADINGS, *rows)]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(heading.ljust(width) for heading, width in zip(HEADINGS, widths)).rstrip())
    print(rule)
    for row in rows:
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lists', nargs='+')
    parser.add_argument('--check', choices=['setup', 'hold'], default='setup')
    parser.add_argument('--rst', action='store_true', help='reStructuredText tables')
    args = parser.parse_args()

    for path in args.lists:
        header, rows = read(path)
        groups = table(rows, args.check)
        if not groups:
            sys.exit(f'{path}: no {args.check} paths')
        print(f'{path} ({args.check})')
        for line in header:
            print(line)
        print()
        (print_rst if args.rst else print_markdown)(rows_of(groups))
        print()


if __name__ == '__main__':
    main()
