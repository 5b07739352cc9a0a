#!/usr/bin/env python3
"""Class the worst setup paths of a level by cause, from grade/path_report.tcl's JSON."""
import argparse
import json
import re
import sys

BUFFER = re.compile(r'^(BUF|INV|HB)')
REGISTER = re.compile(r'^(DFF|SDF|ICG)')


def path_figures(check):
    points = check['source_path']
    cells = []
    wire_um = 0.0
    wire_ps = 0.0
    macro_hop_um = 0.0
    fanout_cells = 0
    previous = None
    for point in points:
        x = point.get('x', 0.0) * 1e6
        y = point.get('y', 0.0) * 1e6
        arrival = point.get('arrival', 0.0) * 1e12
        cell = point.get('cell', '')
        pin = point.get('pin', '')
        is_output = 'capacitance' in point
        if previous is not None and not is_output:
            hop = abs(x - previous[0]) + abs(y - previous[1])
            wire_um += hop
            wire_ps += max(0.0, arrival - previous[2])
            if cell.startswith('fakeram') or cell == 'clu_channel' or previous[3]:
                macro_hop_um = max(macro_hop_um, hop)
        if is_output and point.get('instance'):
            cells.append(cell)
            if point.get('capacitance', 0.0) * 1e15 > 12.0:
                fanout_cells += 1
        previous = (x, y, arrival, cell.startswith('fakeram') or cell == 'clu_channel')
    logic = [cell for cell in cells if not BUFFER.match(cell) and not REGISTER.match(cell)
             and not cell.startswith('fakeram') and cell != 'clu_channel']
    buffers = [cell for cell in cells if BUFFER.match(cell)]
    slvt = [cell for cell in cells if cell.endswith('_SL')]
    first = points[0]
    last = points[-1]
    span = abs(first.get('x', 0) - last.get('x', 0)) * 1e6 + abs(first.get('y', 0) - last.get('y', 0)) * 1e6
    data_ps = check['data_arrival_time'] * 1e12 - points[0].get('arrival', 0.0) * 1e12
    return {
        'slack_ps': check['slack'] * 1e12,
        'group': check['path_group'],
        'start': check['startpoint'],
        'end': check['endpoint'],
        'cells': len(cells),
        'logic': len(logic),
        'buffers': len(buffers),
        'slvt': len(slvt),
        'heavy': fanout_cells,
        'wire_um': wire_um,
        'span_um': span,
        'wire_ps': wire_ps,
        'data_ps': max(data_ps, 1e-3),
        'macro_hop_um': macro_hop_um,
    }


def classify(figures, long_wire_um, deep_logic):
    """Placement or floorplan where the path crosses the level or a macro pin lies far from its logic, logic
    depth where many logic stages remain, else sizing and threshold (weak or LVT drivers, unbuffered shared
    nets, whose detours the wire figure shows)."""
    if figures['span_um'] >= long_wire_um or figures['macro_hop_um'] >= 30.0:
        return 'placement'
    if figures['logic'] >= deep_logic:
        return 'logic depth'
    return 'sizing'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--json', required=True)
    parser.add_argument('--count', type=int, default=100)
    parser.add_argument('--long-wire-um', type=float, required=True)
    parser.add_argument('--deep-logic', type=int, default=14)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        checks = json.load(handle)['checks']
    paths = [path_figures(check) for check in checks if check.get('path_group') != 'asynchronous']
    if len(paths) < args.count:
        sys.exit(f'{len(paths)} paths in {args.json}, {args.count} wanted')
    paths.sort(key=lambda path: path['slack_ps'])
    worst = paths[:args.count]
    classes = {}
    with open(args.out, 'w') as out:
        out.write('class        slack_ps  cells logic slvt heavy  wire_um  span_um wire_pct  start -> end\n')
        for path in worst:
            name = classify(path, args.long_wire_um, args.deep_logic)
            classes.setdefault(name, []).append(path)
            out.write(f"{name:12s} {path['slack_ps']:8.1f} {path['cells']:6d} {path['logic']:5d} {path['slvt']:4d} "
                      f"{path['heavy']:5d} {path['wire_um']:8.1f} {path['span_um']:8.1f} "
                      f"{100 * path['wire_ps'] / path['data_ps']:8.1f}  {path['start']} -> {path['end']}\n")
        out.write('\n')
        for name in ('sizing', 'placement', 'logic depth'):
            members = classes.get(name, [])
            if members:
                first = members[0]
                out.write(f"summary {name:12s} {len(members):3d} paths, worst {first['slack_ps']:.1f} ps "
                          f"{first['start']} -> {first['end']}\n")
            else:
                out.write(f"summary {name:12s}   0 paths\n")
    print(open(args.out).read().split('\n\n')[-1].strip())


if __name__ == '__main__':
    main()
