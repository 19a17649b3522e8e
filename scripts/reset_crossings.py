#!/usr/bin/env python3

import argparse
import json
import re
import sys

REGISTERS = {'$dff', '$dffe', '$aldff', '$aldffe', '$adff', '$adffe', '$dffsr', '$dffsre'}
STATIC_PINS = {'TEST_MODE', 'SCAN_EN'}
SYNCHRONIZER_STAGE = re.compile(r'(^|\.)u_\w*_sync\.stage[12]_q$|\.reset_delay_q$')
FIRST_STAGE = re.compile(r'(^|\.)u_\w*_sync\.stage1_q$')


def register_name(cell_name):
    name = re.sub(r'^\$[a-z]+\$', '', cell_name)
    return re.sub(r'\[\d+\]$', '', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design', help='Yosys JSON of the flattened top')
    parser.add_argument('--top', default='fba_top')
    parser.add_argument('--allow', action='append', default=[],
                        help='SINK=SOURCE, a crossing with a written reason in the specification')
    args = parser.parse_args()

    try:
        module = json.load(open(args.design))['modules'][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f'RESET CROSSINGS FAIL: cannot read {args.top} from {args.design}: {error}')
        return 1

    cells = module['cells']
    driver = {}
    for port, entry in module['ports'].items():
        if entry['direction'] == 'input':
            for bit in entry['bits']:
                driver[bit] = ('pin', port)
    for cell_name, cell in cells.items():
        for port, direction in cell.get('port_directions', {}).items():
            if direction == 'output':
                for bit in cell['connections'][port]:
                    if isinstance(bit, int):
                        driver[bit] = ('cell', cell_name)

    registers = {name: cell for name, cell in cells.items() if cell['type'] in REGISTERS}
    if not registers:
        print(f'RESET CROSSINGS FAIL: no registers in {args.top}')
        return 1

    def reset_bits(cell):
        connections = cell['connections']
        if cell['type'] in ('$aldff', '$aldffe'):
            return connections['ALOAD']
        if cell['type'] in ('$adff', '$adffe'):
            return connections['ARST']
        return []

    # reset sources of a net, through logic and through reset synchronizers
    source_memo = {}

    def sources(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in source_memo:
            return source_memo[bit]
        source_memo[bit] = frozenset()
        found = set()
        kind, name = driver.get(bit, (None, None))
        if kind == 'pin':
            if name not in STATIC_PINS:
                found.add(name)
        elif kind == 'cell':
            cell = cells[name]
            if cell['type'] in REGISTERS:
                if SYNCHRONIZER_STAGE.search(register_name(name)):
                    for next_bit in reset_bits(cell) + cell['connections']['D']:
                        found |= sources(next_bit)
                else:
                    found.add(register_name(name))
            elif cell['type'].startswith('$'):
                for port, direction in cell['port_directions'].items():
                    if direction == 'input':
                        for next_bit in cell['connections'][port]:
                            found |= sources(next_bit)
        source_memo[bit] = frozenset(found)
        return source_memo[bit]

    def register_resets(name):
        found = set()
        for bit in reset_bits(registers[name]):
            found |= sources(bit)
        return frozenset(found)

    # registers that feed a net through logic alone
    cone_memo = {}

    def cone(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in cone_memo:
            return cone_memo[bit]
        cone_memo[bit] = frozenset()
        found = set()
        kind, name = driver.get(bit, (None, None))
        if kind == 'cell':
            cell = cells[name]
            if cell['type'] in REGISTERS:
                found.add(name)
            elif cell['type'].startswith('$'):
                for port, direction in cell['port_directions'].items():
                    if direction == 'input':
                        for next_bit in cell['connections'][port]:
                            found |= cone(next_bit)
        cone_memo[bit] = frozenset(found)
        return cone_memo[bit]

    # registers that drive a reset, such as the soft reset timer, are checked whether they have a reset or not
    reset_drivers = set()
    for name in registers:
        reset_drivers |= register_resets(name)

    # a synchronizer's first stage is the scheme for such a crossing, and other registers without a reset are data
    # that registers with one qualify, so neither is listed
    crossings = {}
    unreset = 0
    for name, cell in registers.items():
        sink = register_name(name)
        if sink.startswith('$') or FIRST_STAGE.search(sink):
            continue
        own = register_resets(name)
        if not own and sink not in reset_drivers:
            unreset += 1
            continue
        feeding = set()
        for port in ('D', 'EN', 'AD'):
            for bit in cell['connections'].get(port, []):
                feeding |= cone(bit)
        for source_cell in feeding:
            further = register_resets(source_cell) - own
            if further:
                key = f'{sink}={register_name(source_cell)}'
                crossings[key] = (sorted(own), sorted(further))

    failed = False
    for key, (own, further) in sorted(crossings.items()):
        sink, source = key.split('=')
        allowed = key in args.allow
        failed |= not allowed
        print(f'{"allowed " if allowed else "crossing"} {sink} (reset by {", ".join(own) or "nothing"}) samples {source}, '
              f'which {", ".join(further)} also resets')
    for key in args.allow:
        if key not in crossings:
            print(f'missing  {key} is allowed but not found')
            failed = True
    print(f'{len(registers)} registers, {unreset} without a reset left out, {len(crossings)} crossings')
    if failed:
        print('RESET CROSSINGS FAIL')
        return 1
    print('RESET CROSSINGS PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
