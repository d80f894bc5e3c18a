#!/usr/bin/env python3
"""Compares each port's setup and hold slack in a block's timing model with its flat timing at one corner."""

import argparse
import math
import sys

CHECKS = ("setup", "hold")


def read_slack(path):
    header = None
    ports = {}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise ValueError(f"{path}:{number}: text after the end line")
            if fields[0] == "corner" and header is None:
                header = fields[1:]
            elif fields[0] == "clock" and len(fields) == 5:
                float(fields[3]), float(fields[4])
            elif fields[0] == "port" and len(fields) == 5:
                name, direction, setup, hold = fields[1:]
                if name in ports:
                    raise ValueError(f"{path}:{number}: port {name} twice")
                slack = {check: None if value == "-" else float(value) for check, value in zip(CHECKS, (setup, hold))}
                if any(value is not None and not math.isfinite(value) for value in slack.values()):
                    raise ValueError(f"{path}:{number}: slack is not a finite number: {line.strip()}")
                ports[name] = (direction, slack)
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if header is None or not ended:
        raise ValueError(f"{path}: no corner line or no end line, so the session did not finish")
    return header[0], ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="slack of the flat block, from flow/views_flat_timing.tcl")
    parser.add_argument("--model", required=True, help="slack of the model at the top, from flow/views_top_timing.tcl")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ns")
    parser.add_argument("--rows", type=int, default=5, help="differences to list")
    args = parser.parse_args()

    try:
        flat_corner, flat = read_slack(args.flat)
        model_corner, model = read_slack(args.model)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {error}")
    if flat_corner != model_corner:
        sys.exit(f"FAIL corners differ: flat {flat_corner}, model {model_corner}")

    failures = []
    for name in sorted(set(flat) ^ set(model)):
        failures.append(f"port {name} only in the {'flat block' if name in flat else 'model'}")
    differences = []
    untimed = 0
    for name in sorted(set(flat) & set(model)):
        flat_direction, flat_slack = flat[name]
        model_direction, model_slack = model[name]
        if flat_direction != model_direction:
            failures.append(f"port {name} is an {flat_direction} of the block and an {model_direction} of the model")
        for check in CHECKS:
            if flat_slack[check] is None and model_slack[check] is None:
                untimed += 1
            elif flat_slack[check] is None or model_slack[check] is None:
                timed = "model" if flat_slack[check] is None else "flat block"
                failures.append(f"{check} of {name} is timed in the {timed} only")
            else:
                differences.append((model_slack[check] - flat_slack[check], name, check,
                                    flat_slack[check], model_slack[check]))
    if not differences:
        failures.append("no port is timed in both")

    differences.sort(key=lambda row: -abs(row[0]))
    print(f"corner {flat_corner}: {len(differences)} port checks compared, {untimed} untimed in both, "
          f"tolerance {args.tolerance * 1000:.0f} ps")
    print(f"{'port':<24} {'check':<6} {'flat ns':>9} {'model ns':>9} {'model - flat ps':>16}")
    for difference, name, check, flat_value, model_value in differences[:args.rows]:
        print(f"{name:<24} {check:<6} {flat_value:9.3f} {model_value:9.3f} {difference * 1000:16.1f}")
    for difference, name, check, flat_value, model_value in differences:
        if abs(difference) > args.tolerance:
            side = "better" if difference > 0 else "worse"
            failures.append(f"{check} of {name} is {abs(difference) * 1000:.1f} ps {side} in the model")
    for failure in failures:
        print(f"FAIL {failure}")
    if differences:
        worst = differences[0]
        print(f"{'FAIL' if failures else 'PASS'} corner {flat_corner}: largest difference "
              f"{worst[0] * 1000:+.1f} ps, {worst[2]} of {worst[1]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
