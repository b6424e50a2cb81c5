#!/usr/bin/env python3
# ============================================================================
# gate_report.py : clock gates, their flops and enable activity
# ============================================================================
"""Counts the flops behind every clock gate of a netlist and joins the
enable activity that the workload run printed. A gate's share is the part of
the root clock's cycles in which it passes a clock edge; the root clock's
cycles are those of the gates that it clocks directly, the most of any gate.

usage: gate_report.py NETLIST ACTIVITY_LOG [--min-flops N]
"""
import re
import sys
from collections import defaultdict


def read_netlist(path):
    text = open(path).read()
    cells = re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S)
    gate_output = {}
    clock_loads = defaultdict(int)
    for cell in cells:
        master, name, body = cell.group(1), cell.group(2).lstrip('\\'), cell.group(3)
        pins = dict(re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', body))
        pins = {pin: net.strip().lstrip('\\') for pin, net in pins.items()}
        if master.startswith('ICG'):
            gate_output[name] = pins.get('GCLK')
        elif re.match(r'(DFF|SDF)', master):
            clock_loads[pins.get('CLK')] += 1
    if not gate_output:
        sys.exit(f'gate_report: no clock gate in {path}')
    return {gate: clock_loads.get(net, 0) for gate, net in gate_output.items()}


def read_activity(path):
    activity = {}
    for line in open(path):
        match = re.match(r'GATE_ACTIVITY (\S+)\.u_activity (\d+) (\d+)', line)
        if match:
            path_name = re.sub(r'^[^.]+\.dut\.', '', match.group(1))
            activity[path_name] = (int(match.group(2)), int(match.group(3)))
    if not activity:
        sys.exit(f'gate_report: no GATE_ACTIVITY line in {path}')
    return activity


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    flops = read_netlist(sys.argv[1])
    activity = read_activity(sys.argv[2])
    root_cycles = max(cycles for _, cycles in activity.values())
    missing = []
    rows = []
    for gate in sorted(flops):
        rtl_name = re.sub(r'\.u_icg$', '', gate)
        if rtl_name not in activity:
            missing.append(rtl_name)
            continue
        enabled, _ = activity[rtl_name]
        rows.append((rtl_name, flops[gate], 100.0 * enabled / root_cycles if root_cycles else 0.0))
    print(f"{'gate':60s} {'flops':>6s} {'clocked %':>9s}")
    for name, count, share in rows:
        print(f'{name:60s} {count:6d} {share:9.1f}')
    gated = sum(count for name, count, _ in rows)
    weighted = sum(count * share for _, count, share in rows) / gated if gated else 0.0
    print(f'gates {len(rows)} flops behind them {gated} flop-weighted share of clocked cycles {weighted:.1f}%')
    if missing:
        print('gate_report: no activity for ' + ', '.join(missing))
        sys.exit(1)


if __name__ == '__main__':
    main()
