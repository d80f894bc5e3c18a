#!/usr/bin/env python3
"""Bank clock leads and the spread between a bank's two clock pins."""
import argparse
import csv
import sys

WINDOWS = {'a_clk': ('capture', 0.8, 1.2), 'b_clk': ('write', 1.05, 1.2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('tables', nargs='+')
    parser.add_argument('--spread', type=float, default=0.4)
    args = parser.parse_args()

    rows = []
    for path in args.tables:
        with open(path) as file:
            rows += list(csv.DictReader(file, delimiter='\t'))
    if len(rows) < 16:
        sys.exit(f'bank clocks: {len(rows)} rows, expected 8 banks at both corners')

    failures = 0
    print(f"{'bank':40s} {'corner':6s} {'A_CLK':>7s} {'B_CLK':>7s} {'A ahead':>8s} {'B ahead':>8s} {'B-A':>7s}  note")
    for row in rows:
        a, b = float(row['a_clk']), float(row['b_clk'])
        ahead = {pin: float(row[WINDOWS[pin][0]]) - float(row[pin]) for pin in WINDOWS}
        notes = []
        if abs(b - a) > args.spread:
            notes.append(f'FAIL pins {abs(b - a):.3f} ns apart, over {args.spread} ns')
            failures += 1
        if row['corner'] == 'slow':
            for pin, (_, low, high) in WINDOWS.items():
                if not low <= ahead[pin] <= high:
                    notes.append(f'{pin.upper()} outside {low} to {high} ns')
        print(f"{row['bank']:40s} {row['corner']:6s} {a:7.3f} {b:7.3f} {ahead['a_clk']:8.3f} {ahead['b_clk']:8.3f} "
              f"{b - a:+7.3f}  {'; '.join(notes)}")
    if failures:
        sys.exit(f'bank clocks: {failures} banks with their clock pins more than {args.spread} ns apart')
    print(f'bank clocks: every bank has its pins within {args.spread} ns at both corners')


if __name__ == '__main__':
    main()
