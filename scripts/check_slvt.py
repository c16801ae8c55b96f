#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r'^\w+_ASAP7_75t_(R|L|SL)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                return masters
            elif inside:
                match = re.match(r'^\s*-\s+\S+\s+(\S+)', line)
                if match:
                    masters.append(match.group(1))
    raise ValueError(f'{path}: no COMPONENTS section')


# instance lines of a netlist from the router: "MASTER NAME (" at the start of a statement
def masters_from_verilog(path):
    masters = []
    modules = 0
    statement_start = True
    with open(path) as file:
        for line in file:
            text = line.strip()
            if not text or text.startswith('//'):
                continue
            if statement_start:
                word = text.split()[0].rstrip('(;')
                if word == 'module':
                    modules += 1
                elif word not in KEYWORDS:
                    match = re.match(r'^(\S+)\s+(\S+)\s*\(', text)
                    if not match:
                        raise ValueError(f'{path}: line not understood: {text}')
                    masters.append(match.group(1))
            statement_start = text.endswith(';') or text == 'endmodule'
    if modules != 1:
        raise ValueError(f'{path}: {modules} modules, the check reads one level')
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design', help='netlist (.v) or DEF of one level')
    parser.add_argument('--level', required=True)
    parser.add_argument('--limit', type=float, default=0.35)
    arguments = parser.parse_args()

    name = f'SLVT share {arguments.level}'
    try:
        if arguments.design.endswith('.def'):
            masters = masters_from_def(arguments.design)
        else:
            masters = masters_from_verilog(arguments.design)
    except (OSError, ValueError) as error:
        print(error)
        print(f'{name}: FAIL (the design was not read)')
        return 1

    # tap, fill and decap cells carry no logic; macros are not standard cells
    flavours = Counter()
    left_out = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            left_out['macro'] += 1
        elif PHYSICAL.match(master):
            left_out['physical'] += 1
        else:
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if not total:
        print(f'{arguments.design}: no standard cells')
        print(f'{name}: FAIL (no cells counted)')
        return 1
    share = flavours['SL'] / total
    print(f'{arguments.design}: {total} cells, RVT {flavours["R"]}, LVT {flavours["L"]}, SLVT {flavours["SL"]}; '
          f'left out {left_out["physical"]} tap, fill and decap cells and {left_out["macro"]} macros')
    verdict = 'PASS' if share <= arguments.limit else 'FAIL'
    print(f'{name}: {verdict} ({100 * share:.1f}% SLVT, limit {100 * arguments.limit:.0f}%)')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
