#!/usr/bin/env python3
"""Fails when a timing exception in the given SDC files names the beat bus or its valid."""

import os
import re
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_disable_timing", "set_case_analysis", "set_clock_groups")


def commands(path):
    text = open(path).read()
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if line:
            yield number, line


def sourced(path, line):
    """Path of a project file that the SDC sources beside itself, else None."""
    local = re.match(r"source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$", line)
    if local:
        return os.path.join(os.path.dirname(path), local[1])
    if re.match(r"source\s+/opt/signoff/", line):
        return None
    sys.exit(f"{path}: cannot follow '{line}'")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_beat_exceptions.py FILE.sdc ...")
    found = 0
    exceptions = 0
    paths = list(sys.argv[1:])
    while paths:
        path = paths.pop(0)
        variables = {}
        for number, line in commands(path):
            if line.startswith("source"):
                included = sourced(path, line)
                if included:
                    paths.append(included)
                continue
            assignment = re.match(r"set\s+(\w+)\s+(.*)", line)
            if assignment:
                variables[assignment[1]] = assignment[2]
            if not line.startswith(EXCEPTIONS):
                continue
            exceptions += 1
            expanded = re.sub(r"\$(\w+)", lambda match: variables.get(match[1], match[0]), line)
            if re.search(r"\bbeat_(valid|data)\b|\bbeat_\*", expanded):
                found += 1
                print(f"FAIL {path}:{number}: {line}")
    print(f"{'FAIL' if found else 'PASS'} {exceptions} exceptions read, {found} on the beat bus or its valid")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
