#!/usr/bin/env python3
"""Short setup summary from a timing log: WNS, TNS and the worst paths."""

import re
import sys
from pathlib import Path


def main():
    text = Path(sys.argv[1]).read_text()
    summary = dict(re.findall(r'^summary: (\w+) (\S+)', text, re.M))
    if 'wns' not in summary:
        sys.exit('timing summary: no summary lines in the log')
    print(f'WNS {summary["wns"]} ns, TNS {summary["tns"]} ns')
    print()
    paths = []
    for block in re.split(r'\n(?=Startpoint: )', text)[1:]:
        start = re.search(r'^Startpoint: (\S+)', block, re.M)
        end = re.search(r'^Endpoint: (\S+)', block, re.M)
        slack = re.search(r'^\s*(-?[\d.]+)\s+slack', block, re.M)
        if not (start and end and slack):
            continue
        logic = []
        previous = None
        for pin, cell in re.findall(r'[\^v] (\S+) \(([A-Za-z0-9_]+)\)\s*$', block.split('data arrival time')[0], re.M):
            instance = pin.rsplit('/', 1)[0]
            if instance != previous:
                logic.append(cell)
            previous = instance
        paths.append((float(slack.group(1)), start.group(1), end.group(1), logic))
    for slack, start, end, logic in sorted(paths)[:10]:
        print(f'{slack:8.3f}  {start} -> {end}')
        print(f'          {len(logic)} cells: {" ".join(logic)}')
    print()
    print(f'{summary.get("violations", "?")} endpoints violate setup')
    for line in re.findall(r'^summary: (?:repeaters|scan_en) .*$', text, re.M):
        print(line[len('summary: '):])
    classes = re.findall(r'^class: .*$', text, re.M)
    if classes:
        print()
        print('worst setup slack by path class (within 1 ns of failing)')
        for line in classes:
            print(line[len('class: '):])


if __name__ == '__main__':
    main()
