#!/usr/bin/env python3
"""Port arcs of the block's Liberty views, as a reStructuredText table.

Reads the SS and FF Liberty views of the base and of each revision, groups
the pins by port (bus bits together), and gives for each port group and arc
the range over its bits and over rise and fall: the insertion delay arcs of
the clock pins, setup and hold constraints of the inputs, and
clock-to-output delays of the outputs at one load,
interpolated linearly in the load index of the view. A second table gives,
for each revision, the largest difference of any arc from the base.

The output is written whole and says that it is generated; it is included by
the integration notes. Exit status 1 if a view cannot be read or has no arc.
"""
import argparse
import re
import sys

BLOCK_RE = re.compile(r'pin\("([^"]+)"\)\s*\{')


def blocks(text, start):
    """Text of the brace block that opens at or after start."""
    open_at = text.index('{', start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError('unbalanced braces after offset %d' % start)


def numbers(text):
    return [float(v) for v in re.split(r'[,\s]+', text.strip().strip('"')) if v]


def table_value(body, load):
    """A scalar table, or a one-dimensional table in load, at the load."""
    values = re.search(r'values\(([^)]*)\)', body)
    if not values:
        raise ValueError('table without values')
    data = numbers(values.group(1).replace('"', ''))
    index = re.search(r'index_1\(([^)]*)\)', body)
    if not index:
        if len(data) != 1:
            raise ValueError('table without index has %d values' % len(data))
        return data[0]
    axis = numbers(index.group(1).replace('"', ''))
    if len(axis) != len(data):
        raise ValueError('a two-dimensional table is not read here')
    if load <= axis[0]:
        low = 0
    elif load >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(i for i in range(len(axis) - 1) if axis[i] <= load)
    x0, x1, y0, y1 = axis[low], axis[low + 1], data[low], data[low + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_arcs(path, load):
    """{(port, arc, clock): [values]} of one Liberty view."""
    text = open(path).read()
    arcs = {}
    for match in BLOCK_RE.finditer(text):
        pin = match.group(1)
        body = blocks(text, match.end() - 1)
        port = re.sub(r'\[\d+\]$', '', pin)
        for timing in re.finditer(r'timing\(\)\s*\{', body):
            arc_body = blocks(body, timing.end() - 1)
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', arc_body)
            kind = re.search(r'timing_type\s*:\s*(\w+)', arc_body)
            if not kind:
                raise ValueError('%s: arc of %s without type' % (path, pin))
            kind = kind.group(1)
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                clock = pin
            elif not clock:
                raise ValueError('%s: arc of %s without related pin' % (path, pin))
            else:
                clock = clock.group(1)
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                names, label = ('cell_rise', 'cell_fall'), 'insertion delay, %s' % kind.split('_')[0]
            elif kind in ('setup_rising', 'hold_rising'):
                names, label = ('rise_constraint', 'fall_constraint'), kind.split('_')[0]
            elif kind == 'rising_edge':
                names, label = ('cell_rise', 'cell_fall'), 'clock to output'
            else:
                raise ValueError('%s: arc type %s of %s is not read here' % (path, kind, pin))
            for name in names:
                table = re.search(r'%s\([^)]*\)\s*\{' % name, arc_body)
                if table:
                    value = table_value(blocks(arc_body, table.end() - 1), load)
                    arcs.setdefault((port, label, clock), []).append(value)
    if not arcs:
        raise ValueError('%s: no arc' % path)
    return arcs


def span(values):
    low, high = min(values), max(values)
    return '%.0f ps' % low if round(low) == round(high) else '%.0f to %.0f ps' % (low, high)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--level', nargs=3, action='append', required=True,
                        metavar=('NAME', 'SS_LIB', 'FF_LIB'), help='first level is the reference')
    parser.add_argument('--load', type=float, default=10.0, help='output load in fF')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        levels = [(name, read_arcs(ss, args.load), read_arcs(ff, args.load)) for name, ss, ff in args.level]
    except (OSError, ValueError) as error:
        print('port_arcs: %s' % error, file=sys.stderr)
        return 1
    name, ss, ff = levels[0]
    keys = sorted(ss, key=lambda k: (k[2], k[0], k[1]))
    if sorted(ff) != sorted(ss):
        print('port_arcs: the SS and FF views of %s have different arcs' % name, file=sys.stderr)
        return 1
    lines = ['.. Generated by scripts/port_arcs.py from the committed Liberty views;',
             '   do not edit. Regenerate with make port-arcs.', '',
             '.. list-table:: Port arcs of the %s Liberty views at %g fF' % (name, args.load),
             '   :header-rows: 1', '   :widths: 24 12 20 18 18', '',
             '   * - Pins', '     - Clock', '     - Arc', '     - SS', '     - FF']
    for key in keys:
        port, label, clock = key
        lines += ['   * - ``%s``' % port, '     - ``%s``' % clock, '     - %s' % label,
                  '     - %s' % span(ss[key]), '     - %s' % span(ff[key])]
    if len(levels) > 1:
        lines += ['', '.. list-table:: Largest change of any port arc from the %s' % name,
                  '   :header-rows: 1', '   :widths: 30 20 20', '',
                  '   * - Revision', '     - SS', '     - FF']
        for other, other_ss, other_ff in levels[1:]:
            cells = []
            for base_view, view in ((ss, other_ss), (ff, other_ff)):
                if sorted(view) != sorted(base_view):
                    print('port_arcs: %s has other arcs than %s' % (other, name), file=sys.stderr)
                    return 1
                cells.append('%.1f ps' % max(abs(a - b) for key in keys
                                               for a, b in zip(sorted(base_view[key]), sorted(view[key]))))
            lines += ['   * - %s' % other, '     - %s' % cells[0], '     - %s' % cells[1]]
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
