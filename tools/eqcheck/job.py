#!/usr/bin/env python3
"""eqcheck job for the placed netlist against the RTL reference, scan held off."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--findings', required=True)
    parser.add_argument('--threads', type=int, default=8)
    args = parser.parse_args()
    out = Path(args.out)

    # Netlist copy without the scan outputs
    # The reference has no scan_out (gatesyn ref --remove-port), so the copy
    # keeps those nets as plain wires.
    text = Path(args.netlist).read_text()
    text, ports = re.subn(r',\s*scan_out\s*\)\s*;', ');', text, count=1)
    text, declarations = re.subn(r'^\s*output\s*\[8:0\]\s*scan_out\s*;', ' wire [8:0] scan_out;', text, count=1, flags=re.M)
    if ports != 1 or declarations != 1:
        raise SystemExit('eqcheck job: scan_out not found in the netlist header')
    (out / 'inputs' / 'netlist.v').write_text(text)

    # An x in the reference may take any value only where the findings say so
    findings = Path(args.findings).read_text().split()
    loose = any(kind in findings for kind in ('x', 'undriven', 'full_case', 'parallel_case'))
    libraries = ', '.join(f"'{path}'" for path in args.liberty)
    job = f"""input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'korcula_rrx'
verilog_design2_top: 'korcula_rrx'
liberty_files: [{libraries}]
mode: replace
golden_x: {'dont_care' if loose else 'free'}
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {{scan_en: 0}}
hints: ['inputs/stages']
threads: {args.threads}
budget_wall_s: 2400
report_json: 'report.json'
"""
    (out / 'job.yaml').write_text(job)


if __name__ == '__main__':
    main()
