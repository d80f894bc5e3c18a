#!/usr/bin/env python3
"""Table of the shortest same-address distances at the CIR banks, one row a bench run."""
import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(r"^BANK DISTANCE write_to_read (\w+) read_to_write (\w+)$", re.M)
EXIT = re.compile(r"^exit status (\d+)$", re.M)
BANK = re.compile(r"^bank (\d+): (\d+) reads, (\d+) writes, shortest write to read (\w+), read to write (\w+) cycles$", re.M)


def distance(text):
    return None if text == "none" else int(text)


def shown(value):
    return "none" if value is None else str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=pathlib.Path, help="one simulator log a run, named after the run, ending in its exit status")
    parser.add_argument("--minimum", type=int, default=2, help="shortest distance allowed, in cycles")
    parser.add_argument("--expect-collision", action="store_true",
                        help="pass only if some run comes closer than the minimum (a bad input)")
    args = parser.parse_args()

    rows = []
    faults = []
    closest = {"write to read": None, "read to write": None}
    for log in args.logs:
        text = log.read_text(errors="replace")
        found = SUMMARY.findall(text)
        banks = BANK.findall(text)
        if len(found) != 1 or len(banks) != 8:
            faults.append(f"{log.stem}: no distance summary for the eight banks")
            continue
        write_read, read_write = (distance(value) for value in found[0])
        accesses = sum(int(reads) + int(writes) for _, reads, writes, _, _ in banks)
        status = EXIT.findall(text)
        passed = (status == ["0"] and re.search(r"^BENCH PASS$", text, re.M) is not None
                  and re.search(r"^BENCH FAIL|^ERROR", text, re.M) is None)
        rows.append((log.stem, accesses, write_read, read_write, "pass" if passed else "FAIL"))
        for key, value in (("write to read", write_read), ("read to write", read_write)):
            if value is not None and (closest[key] is None or value < closest[key]):
                closest[key] = value
        if not passed and not args.expect_collision:
            faults.append(f"{log.stem}: the bench run did not pass")

    width = max([len("run")] + [len(row[0]) for row in rows])
    print(f"{'run':<{width}}  {'accesses':>8}  {'write to read':>13}  {'read to write':>13}  bench")
    for name, accesses, write_read, read_write, bench in rows:
        print(f"{name:<{width}}  {accesses:>8}  {shown(write_read):>13}  {shown(read_write):>13}  {bench}")
    print(f"shortest: write to read {shown(closest['write to read'])}, read to write {shown(closest['read to write'])} cycles")

    near = [value for value in closest.values() if value is not None and value < args.minimum]
    if args.expect_collision:
        if not near:
            faults.append(f"no run came closer than {args.minimum} cycles, so the bad input was not seen")
    elif near:
        faults.append(f"an address was written and read less than {args.minimum} cycles apart")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
