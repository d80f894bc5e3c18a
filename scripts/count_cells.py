#!/usr/bin/env python3
"""Cell counts of a netlist, with sign-off's logic_cells (buffers and ties aside)."""

import argparse
import re
from collections import Counter
from pathlib import Path


def read_library(paths):
    kinds = {}
    for path in paths:
        text = Path(path).read_text()
        starts = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            functions = re.findall(r'\bfunction\s*:\s*"\s*\(?\s*([^"]*?)\s*\)?\s*"', body)
            inputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input', body)
            if functions and all(function in ('0', '1') for function in functions):
                kinds[match.group(1)] = 'tie'
            elif len(functions) == 1 and len(inputs) == 1 and functions[0] == inputs[0]:
                kinds[match.group(1)] = 'buffer'
            else:
                kinds[match.group(1)] = 'logic'
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    args = parser.parse_args()

    kinds = read_library(args.liberty)
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
    cells = Counter()
    for line in Path(args.netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in kinds:
            cells[kinds[match.group(1)]] += 1
    total = sum(cells.values())
    print(f'cells {total}')
    print(f'buffers {cells["buffer"]}')
    print(f'ties {cells["tie"]}')
    print(f'logic_cells {cells["logic"]}')


if __name__ == '__main__':
    main()
