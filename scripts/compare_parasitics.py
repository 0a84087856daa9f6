#!/usr/bin/env python3
# =============================================================================
# compare_parasitics.py: estimate against routed parasitics, by net and layer
# =============================================================================

import argparse
import csv
import re
import sys

import numpy as np

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']


def fail(message):
    print(f'compare_parasitics: {message}', file=sys.stderr)
    sys.exit(1)


def read_nets(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f'{path} holds no nets')
    return {row['net']: row for row in rows}


# report_wire_length -verbose -file writes a header and one row a net, split
# by blanks: tool, net, total length, pins, vias, then the length on each
# layer in columns named M1_wl and so on.
def read_lengths(path):
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) < 8 or header[1] != 'net':
            fail(f'{path} has an unknown header: {header}')
        layer_columns = {field[:-3]: index for index, field in enumerate(header) if re.fullmatch(r'M[1-9]_wl', field)}
        if len(layer_columns) < 7:
            fail(f'{path} has layer columns {sorted(layer_columns)}')
        lengths = {}
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != len(header):
                fail(f'{path}: a row of {len(fields)} fields under {len(header)} headings: {line.strip()}')
            lengths[fields[1]] = {layer: float(fields[index]) for layer, index in layer_columns.items()}
    return lengths


# Total wire resistance of each named net, the sum of its *RES entries
def read_spef_resistance(path, names):
    wanted = set(names)
    name_map = {}
    resistance = {}
    section = None
    current = ''
    with open(path) as handle:
        for line in handle:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if line.startswith('*D_NET'):
                token = line.split()[1]
                current = name_map.get(token, token).replace('\\', '')
                if current not in wanted:
                    current = ''
                section = 'net'
                continue
            if line.startswith('*RES'):
                section = 'res'
                continue
            if line.startswith('*END'):
                section = None
                current = ''
                continue
            if line.startswith('*') and not line[1:2].isdigit():
                if section == 'map':
                    section = None
                if section == 'res':
                    section = 'net'
                continue
            if section == 'map':
                fields = line.split(None, 1)
                if len(fields) == 2:
                    name_map[fields[0]] = fields[1].strip()
            elif section == 'res' and current:
                fields = line.split()
                if len(fields) >= 4:
                    resistance[current] = resistance.get(current, 0.0) + float(fields[3])
    return resistance


def ratio_summary(values):
    values = np.array([value for value in values if np.isfinite(value)])
    if not len(values):
        return 'n/a'
    return f'{np.median(values):6.2f} {np.percentile(values, 10):6.2f} {np.percentile(values, 90):6.2f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('prefix', help='OUT prefix given to compare_parasitics.tcl')
    parser.add_argument('--spef', help='SPEF of the routed block, for the resistance of each net')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    nets = read_nets(arguments.prefix + '.nets.csv')
    lengths = read_lengths(arguments.prefix + '.lengths.csv')
    missing = [name for name in nets if name not in lengths]
    if len(missing) > len(nets) // 10:
        fail(f'{len(missing)} of {len(nets)} nets have no routed length, e.g. {missing[:3]}')
    names = [name for name in nets if name in lengths]
    resistance = read_spef_resistance(arguments.spef, names) if arguments.spef else {}
    if arguments.spef and len(resistance) < len(names) // 2:
        fail(f'only {len(resistance)} of {len(names)} nets found in {arguments.spef}')

    routed_delay = np.array([float(nets[name]['routed_delay_ps']) for name in names])
    estimate_delay = np.array([float(nets[name]['estimate_delay_ps']) for name in names])
    routed_cap = np.array([float(nets[name]['routed_cap_ff']) for name in names])
    estimate_cap = np.array([float(nets[name]['estimate_cap_ff']) for name in names])
    layer_length = np.array([[lengths[name].get(layer, 0.0) for layer in LAYERS] for name in names])
    total_length = layer_length.sum(axis=1)

    lines = []
    lines.append(f'{len(names)} nets, {int(total_length.sum())} um routed')
    lines.append('')
    lines.append('Routed length by layer')
    lines.append('')
    lines.append(f'{"layer":6} {"um":>10} {"share":>7}')
    for index, layer in enumerate(LAYERS):
        lines.append(f'{layer:6} {layer_length[:, index].sum():10.0f} {100 * layer_length[:, index].sum() / total_length.sum():6.1f}%')
    lines.append('')
    lines.append('Routed over estimated, per net: median, 10th and 90th percentile')
    lines.append('')
    with np.errstate(divide='ignore', invalid='ignore'):
        lines.append(f'wire delay        {ratio_summary(routed_delay / estimate_delay)}')
        lines.append(f'wire capacitance  {ratio_summary(routed_cap / estimate_cap)}')
    lines.append('')
    lines.append(f'sums: wire delay {routed_delay.sum():.0f} ps routed, {estimate_delay.sum():.0f} ps estimated; '
                 f'wire capacitance {routed_cap.sum():.0f} fF routed, {estimate_cap.sum():.0f} fF estimated')

    # Capacitance and resistance per um of each layer, by least squares over
    # the nets, with the layers that carry under 1% of the length left out.
    used = [index for index in range(len(LAYERS)) if layer_length[:, index].sum() > 0.01 * total_length.sum()]
    fits = [('capacitance', routed_cap, 'fF/um', 1.0)]
    if resistance:
        fits.append(('resistance', np.array([resistance.get(name, np.nan) for name in names]), 'ohm/um', 1.0))
    for label, values, unit, scale in fits:
        keep = np.isfinite(values)
        solution, residual, rank, _ = np.linalg.lstsq(layer_length[keep][:, used], values[keep] * scale, rcond=None)
        lines.append('')
        lines.append(f'Routed {label} per um of each layer, least squares over the nets ({unit})')
        lines.append('')
        for index, value in zip(used, solution):
            lines.append(f'{LAYERS[index]:6} {value:10.4f}')
        if rank < len(used):
            lines.append(f'rank {rank} of {len(used)}: the fit is underdetermined')

    text = '\n'.join(lines) + '\n'
    with open(arguments.report, 'w') as handle:
        handle.write(text)
    print(text, end='')


if __name__ == '__main__':
    main()
