#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import statistics
import sys

FIELDS = {'register': 5, 'macro': 6, 'port_register': 4}


class InputError(Exception):
    pass


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise InputError(f'{path}:{line}: not a figure: {text}')


# the timer's rows for one corner, closed by "end"
def read_arrivals(path):
    registers, macros, port_registers = {}, [], set()
    ended = False
    with open(path) as file:
        for line, text in enumerate(file, 1):
            fields = text.rstrip('\n').split('\t')
            if ended:
                raise InputError(f'{path}:{line}: a line after the end record')
            if fields == ['end']:
                ended = True
                continue
            if FIELDS.get(fields[0]) != len(fields):
                raise InputError(f'{path}:{line}: line not understood: {text.rstrip()}')
            if fields[0] == 'register':
                early, late = (number(value, path, line) for value in fields[3:5])
                registers.setdefault(fields[1], {})[fields[2]] = (early, late)
            elif fields[0] == 'macro':
                early, late, slew = (number(value, path, line) for value in fields[3:6])
                macros.append((fields[1], fields[2], (early + late) / 2, slew))
            else:
                if fields[1] not in ('in', 'out'):
                    raise InputError(f'{path}:{line}: line not understood: {text.rstrip()}')
                port_registers.add(fields[3])
    if not ended:
        raise InputError(f'{path}: no end record')
    for clock in ('clk', 'pclk', 'tck'):
        if not registers.get(clock):
            raise InputError(f'{path}: no {clock} register')
    for master in ('srr_tile', 'fakeregfile_128x64'):
        if not any(row[0] == master for row in macros):
            raise InputError(f'{path}: no {master} clock pin')
    if not port_registers:
        raise InputError(f'{path}: no register on a port path')
    return registers, macros, port_registers


# the tile's min and max clock_tree_path rise tables, on the slew index of their template
def read_tree_tables(path):
    with open(path) as file:
        text = file.read()
    tables = {}
    for kind in ('min', 'max'):
        match = re.search(r'timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)' % kind,
                          text)
        if not match:
            raise InputError(f'{path}: no {kind}_clock_tree_path rise table')
        template, values = match.groups()
        index = re.search(r'lu_table_template\(%s\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\("([^"]+)"\)'
                          % template, text)
        if not index:
            raise InputError(f'{path}: no slew index for template {template}')
        index = [float(value) for value in index.group(1).split(',')]
        values = [float(value) for value in values.split(',')]
        if len(index) != len(values) or len(index) < 2:
            raise InputError(f'{path}: {kind}_clock_tree_path has {len(values)} values on {len(index)} slews')
        tables[kind] = (index, values)
    return tables


def lookup(table, slew):
    index, values = table
    i = max(1, min(len(index) - 1, bisect.bisect_left(index, slew)))
    x0, x1, y0, y1 = index[i - 1], index[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


def corner_figures(tsv, liberty):
    registers, macros, port_registers = read_arrivals(tsv)
    tables = read_tree_tables(liberty)
    figures = {}
    for clock, pins in registers.items():
        middle = [(early + late) / 2 for early, late in pins.values()]
        figures[clock] = {
            'count': len(pins),
            'mean': statistics.mean(middle),
            'low': min(middle),
            'high': max(middle),
            'earliest': min(early for early, late in pins.values()),
            'latest': max(late for early, late in pins.values()),
        }

    # the tile's registers: the pin's arrival plus the middle of its own tree at the pin's slew
    tiles = [(arrival, slew) for master, pin, arrival, slew in macros if master == 'srr_tile']
    own_min = [lookup(tables['min'], slew) for arrival, slew in tiles]
    own_max = [lookup(tables['max'], slew) for arrival, slew in tiles]
    estimate = [arrival + (low + high) / 2 for (arrival, slew), low, high in zip(tiles, own_min, own_max)]
    figures['tile_pins'] = (min(arrival for arrival, slew in tiles), max(arrival for arrival, slew in tiles))
    figures['tile_tree'] = (min(own_min), max(own_max))
    figures['tile_registers'] = (min(estimate), max(estimate))

    mean = figures['clk']['mean']
    srams = [arrival for master, pin, arrival, slew in macros if master != 'srr_tile']
    figures['sram_pins'] = (min(srams), max(srams))
    figures['sram_lead'] = (mean - max(srams), mean - min(srams))

    clk = registers['clk']
    offsets = [(clk[pin][0] + clk[pin][1]) / 2 - mean for pin in port_registers if pin in clk]
    if not offsets:
        raise InputError(f'{tsv}: no clk register on a port path')
    figures['port_registers'] = (len(offsets), min(offsets), max(offsets))
    return figures


def span(pair, digits=1):
    return f'{pair[0]:.{digits}f} to {pair[1]:.{digits}f}'


def list_table(title, rows, corners):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '   :widths: 40 20 20 20', '',
             '   * - Sinks'] + [f'     - {corner}' for corner in corners]
    for label, cells in rows:
        lines.append(f'   * - {label}')
        lines += [f'     - {cell}' for cell in cells]
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', nargs=3, action='append', required=True, metavar=('NAME', 'TSV', 'LIBERTY'),
                        help="a corner's name, the timer's rows and the tile's Liberty view")
    parser.add_argument('--signoff-report', help="sign-off's report.json, for its clock_arrival figures")
    arguments = parser.parse_args()
    corners = [name for name, tsv, liberty in arguments.corner]
    try:
        figures = {name: corner_figures(tsv, liberty) for name, tsv, liberty in arguments.corner}
        signoff = None
        if arguments.signoff_report:
            with open(arguments.signoff_report) as file:
                signoff = json.load(file)['figures']
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f'clock tables: {error}', file=sys.stderr)
        return 1

    def row(label, cell):
        return label, [cell(figures[corner]) for corner in corners]

    count = figures[corners[0]]['clk']['count']
    print(list_table('``clk``', [
        row(f"Top's registers ({count:,}), mean", lambda f: f"{f['clk']['mean']:.1f}"),
        row("Top's registers, range", lambda f: span((f['clk']['low'], f['clk']['high']))),
        row("Top's registers, earliest early and latest late",
            lambda f: f"{f['clk']['earliest']:.1f}, {f['clk']['latest']:.1f}"),
        row('Tile clock pins', lambda f: span(f['tile_pins'])),
        row("Tile's own tree, from its view", lambda f: span(f['tile_tree'], 0)),
        row('Tile registers, estimate', lambda f: span(f['tile_registers'], 0)),
        row('SRAM clock pins (``wclk``, ``rclk``)', lambda f: span(f['sram_pins'])),
    ], corners))

    rows = []
    for clock in ('pclk', 'tck'):
        count = figures[corners[0]][clock]['count']
        rows.append(row(f'``{clock}`` registers ({count}), mean and range',
                        lambda f, c=clock: f"{f[c]['mean']:.1f} ({f[c]['low']:.1f} to {f[c]['high']:.1f})"))
    print(list_table('``pclk`` and ``tck``', rows, corners))

    for corner in corners:
        f = figures[corner]
        count, low, high = f['port_registers']
        print(f'{corner}: SRAM clock pins {span(f["sram_lead"])} ps ahead of the clk mean, '
              f'{count} clk registers on the port paths at {low:+.1f} to {high:+.1f} ps from the mean')
    if signoff is not None:
        for corner in corners:
            for clock in ('clk', 'pclk', 'tck'):
                key = f'clock_arrival_{clock}_func_{corner}_ns'
                if key not in signoff:
                    print(f'clock tables: no {key} in {arguments.signoff_report}', file=sys.stderr)
                    return 1
                mean = figures[corner][clock]['mean']
                print(f'{corner} {clock}: mean {mean:.1f} ps, sign-off {signoff[key] * 1000:.1f} ps, '
                      f'difference {mean - signoff[key] * 1000:+.2f} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
