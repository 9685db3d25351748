# Differences between two Liberty views of one cell
import argparse
import re
import sys


# Read every table of a view, keyed by pin, arc and table name
def read_tables(path):
    tables = {}
    pins = set()
    stack = []
    with open(path) as stream:
        text = stream.read()
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|values\s*\(([^;]*)\)\s*;', text, re.S)
    for token in tokens:
        if token.group(0) == '}':
            if stack:
                stack.pop()
            continue
        if token.group(1):
            stack.append((token.group(1), token.group(2).strip().strip('"')))
            if token.group(1) == 'pin':
                pins.add(token.group(2).strip().strip('"'))
            continue
        numbers = [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', token.group(3))]
        pin = next((name for group, name in reversed(stack) if group == 'pin'), '')
        timing = [entry for entry in stack if entry[0] == 'timing']
        table = stack[-1][0] if stack else ''
        related = len(timing)
        key = (pin, related, table)
        while key in tables:
            related += 1
            key = (pin, related, table)
        tables[key] = numbers
    return tables, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    options = parser.parse_args()
    before, before_pins = read_tables(options.before)
    after, after_pins = read_tables(options.after)
    print(f'{options.before}: {len(before_pins)} pins, {len(before)} tables')
    print(f'{options.after}: {len(after_pins)} pins, {len(after)} tables')
    if before_pins != after_pins:
        print(f'pins differ: {sorted(before_pins ^ after_pins)[:10]}')
    moved = []
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after or len(before[key]) != len(after[key]):
            print(f'table {key} is in one view only or changed shape')
            continue
        change = max((abs(a - b) for a, b in zip(before[key], after[key])), default=0.0)
        if change > 0:
            moved.append((change, key))
    moved.sort(reverse=True)
    print(f'{len(moved)} of {len(before)} tables moved')
    for change, (pin, _, table) in moved[:15]:
        print(f'  {pin:24s} {table:28s} by up to {change:.4f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
