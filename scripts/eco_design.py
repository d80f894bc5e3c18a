#!/usr/bin/env python3
"""Design description of the patched sources, with paths from the project root."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy, rewritten in place")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project root")
    args = parser.parse_args()

    prefix = args.prefix.rstrip("/") + "/"
    with open(args.design) as file:
        design = json.load(file)
    design["files"] = [prefix + path for path in design["files"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["data"] = [prefix + path for path in bench["data"]]
    cases = prefix + "tests/cases/"
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    with open(args.design, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
