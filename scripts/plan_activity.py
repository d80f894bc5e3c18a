#!/usr/bin/env python3
"""Activity figures behind the release 3.0 plan, from a power split's waveform."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_split import Cycles, stop  # noqa: E402

SLICES = 8
TAPS_PER_SLICE = 12
SUM_BITS = 12


def gate_outputs(netlist):
    text = Path(netlist).read_text()
    outputs = {}
    for match in re.finditer(r'\n\s*sg13g2_slgcp_1\s+(\\?\S+)\s*\((.*?)\);', text, re.S):
        instance, body = match.groups()
        pin = re.search(r'\.GCLK\(\s*([^)]*?)\s*\)', body)
        if pin is None:
            stop(f'clock gate {instance} has no GCLK connection')
        outputs[instance.lstrip('\\')] = pin.group(1).lstrip('\\').strip()
    if not outputs:
        stop(f'{netlist} has no clock gates')
    return outputs


def opened(cycles, nets, first=0, last=None):
    last = cycles.cycles - 1 if last is None else last
    flags = bytearray(cycles.cycles)
    for net in nets:
        for cycle, rose in enumerate(cycles.rises.get(net, b'')):
            if rose and cycle < cycles.cycles:
                flags[cycle] = 1
    return sum(flags[first:last + 1]), last - first + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='final netlist of the build')
    parser.add_argument('--vcd', required=True, help='workload waveform of the power split')
    parser.add_argument('--split-bit', type=int, default=6, help='lowest bit of an accumulator upper part')
    args = parser.parse_args()

    gates = gate_outputs(args.netlist)
    slice_gates = {s: [net for name, net in gates.items() if name.startswith(f'gen_phase[{s}].u_slice.')]
                   for s in range(SLICES)}
    beat_gates = {s: [net for name, net in gates.items() if name.startswith(f'gen_phase[{s}].u_slice.u_beat_gate')]
                  for s in range(SLICES)}
    sums = [f'gen_phase[{s}].u_slice.g_tap[{t}].{part}[{bit}]'
            for s in range(SLICES) for t in range(TAPS_PER_SLICE)
            for part in ('sum_i', 'sum_q') for bit in range(SUM_BITS)]
    tracked = sums + [net for nets in slice_gates.values() for net in nets]
    cycles = Cycles(args.vcd, tracked, {})
    missing = [net for net in tracked if net not in cycles.toggles]
    if missing:
        stop(f'the waveform lacks {len(missing)} of the nets, such as {missing[:2]}')
    print(f'plan activity: {cycles.cycles} clk_core cycles')

    # Union of each slice's gates, over the run and over its beats
    for s in range(SLICES):
        if len(beat_gates[s]) != 1:
            stop(f'slice {s} has {len(beat_gates[s])} beat gates')
        rises = cycles.rises.get(beat_gates[s][0], b'')
        beats = [cycle for cycle, rose in enumerate(rises) if rose]
        if not beats:
            stop(f'slice {s} took no beat')
        first, last = beats[0], beats[-1]
        whole, count = opened(cycles, slice_gates[s])
        during, span = opened(cycles, slice_gates[s], first, last)
        print(f'plan activity: slice {s} {len(slice_gates[s])} gates, some gate open in {100 * whole / count:.1f}% '
              f'of all cycles; beats in cycles {first} to {last}, {100 * len(beats) / span:.1f}% of them, '
              f'some gate open in {100 * during / span:.1f}%')

    # Accumulator parts that change
    changed = 0
    upper = 0
    for s in range(SLICES):
        for t in range(TAPS_PER_SLICE):
            for part in ('sum_i', 'sum_q'):
                any_bit = set()
                upper_bits = set()
                for bit in range(SUM_BITS):
                    toggles = cycles.toggles[f'gen_phase[{s}].u_slice.g_tap[{t}].{part}[{bit}]']
                    any_bit.update(toggles)
                    if bit >= args.split_bit:
                        upper_bits.update(toggles)
                changed += len(any_bit)
                upper += len(upper_bits)
    tap_changed = 0
    tap_upper = 0
    for s in range(SLICES):
        for t in range(TAPS_PER_SLICE):
            any_bit = set()
            upper_bits = set()
            for part in ('sum_i', 'sum_q'):
                for bit in range(SUM_BITS):
                    toggles = cycles.toggles[f'gen_phase[{s}].u_slice.g_tap[{t}].{part}[{bit}]']
                    any_bit.update(toggles)
                    if bit >= args.split_bit:
                        upper_bits.update(toggles)
            tap_changed += len(any_bit)
            tap_upper += len(upper_bits)
    print(f'plan activity: a 12-bit sum changed in {changed} sum-cycles, its bits {args.split_bit} and up in '
          f'{upper} ({100 * upper / changed:.1f}%)')
    print(f'plan activity: a tap (I and Q) changed in {tap_changed} tap-cycles, bits {args.split_bit} and up of '
          f'either sum in {tap_upper} ({100 * tap_upper / tap_changed:.1f}%)')

    # Upper gates against their lower gates, from release 3.0
    lower_opened = upper_opened = 0
    for s in range(SLICES):
        for t in range(TAPS_PER_SLICE):
            prefix = f'gen_phase[{s}].u_slice.g_tap[{t}].'
            if prefix + 'u_upper_gate.u_cell' not in gates:
                continue
            lower_opened += sum(cycles.rises.get(gates[prefix + 'u_gate.u_cell'], b''))
            upper_opened += sum(cycles.rises.get(gates[prefix + 'u_upper_gate.u_cell'], b''))
    if lower_opened:
        print(f'plan activity: the upper gates opened in {upper_opened} of the {lower_opened} tap-cycles in which '
              f'their lower gates opened ({100 * upper_opened / lower_opened:.1f}%)')


if __name__ == '__main__':
    main()
