#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

SIDES = ['N', 'E', 'S', 'W']
SIDE_NAMES = {'N': 'north', 'E': 'east', 'S': 'south', 'W': 'west'}
CORNERS = ['slow', 'typical', 'fast']
MODELS = [('func', 'slow'), ('func', 'typical'), ('func', 'fast'), ('shift', 'slow'), ('shift', 'fast')]
SUMMARY_ROWS = {
    'insertion, min': 'insertion_min',
    'insertion, max': 'insertion_max',
    'clock to output, min': 'out_min',
    'clock to output, max': 'out_max',
    'setup, worst input': 'setup',
    'hold, worst input': 'hold',
}


class TableError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise TableError('no file %s' % path)
    with open(path, encoding='utf-8') as handle:
        return handle.read().split('\n')


def unparsed(path, line_number, line):
    return TableError('%s:%d: unparsed line %r' % (path, line_number, line.strip()))


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TableError('%s:%d: %r is not a number' % (path, line_number, text))


# LEF

def read_lef(path):
    lines = read_lines(path)
    size = None
    pins = {}
    obstructions = {}
    state = 'top'
    pin = None
    layer = None
    macro = None
    for line_number, line in enumerate(lines, 1):
        words = line.replace(';', ' ; ').split()
        if not words:
            continue
        if state == 'top':
            if words[0] in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR'):
                continue
            if words == ['UNITS']:
                state = 'units'
            elif words[0] == 'MACRO' and len(words) == 2:
                macro = words[1]
                state = 'macro'
            elif words == ['END', 'LIBRARY']:
                state = 'done'
            else:
                raise unparsed(path, line_number, line)
        elif state == 'units':
            if words[:2] == ['DATABASE', 'MICRONS']:
                continue
            if words == ['END', 'UNITS']:
                state = 'top'
            else:
                raise unparsed(path, line_number, line)
        elif state == 'macro':
            if words[0] in ('FOREIGN', 'CLASS', 'SYMMETRY'):
                continue
            if words[0] == 'ORIGIN':
                if len(words) != 4 or number(words[1], path, line_number) or number(words[2], path, line_number):
                    raise TableError('%s:%d: the origin is not 0 0' % (path, line_number))
            elif words[0] == 'SIZE' and len(words) == 5 and words[2] == 'BY':
                size = (number(words[1], path, line_number), number(words[3], path, line_number))
            elif words[0] == 'PIN' and len(words) == 2:
                pin = {'name': words[1], 'use': 'SIGNAL', 'shapes': []}
                if pin['name'] in pins:
                    raise TableError('%s:%d: pin %s is given twice' % (path, line_number, pin['name']))
                state = 'pin'
            elif words == ['OBS']:
                layer = None
                state = 'obs'
            elif words == ['END', macro]:
                state = 'top'
            else:
                raise unparsed(path, line_number, line)
        elif state == 'pin':
            if words[0] in ('DIRECTION', 'SHAPE'):
                continue
            if words[0] == 'USE' and len(words) == 3:
                pin['use'] = words[1]
            elif words == ['PORT']:
                layer = None
                state = 'port'
            elif words == ['END', pin['name']]:
                pins[pin['name']] = pin
                state = 'macro'
            else:
                raise unparsed(path, line_number, line)
        elif state == 'port':
            if words[0] == 'LAYER' and len(words) == 3:
                layer = words[1]
            elif words[0] == 'RECT' and len(words) == 6 and layer:
                box = tuple(number(word, path, line_number) for word in words[1:5])
                pin['shapes'].append((layer, box))
            elif words == ['END']:
                state = 'pin'
            else:
                raise unparsed(path, line_number, line)
        elif state == 'obs':
            if words[0] == 'LAYER' and len(words) == 3:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[0] == 'RECT' and len(words) == 6 and layer:
                obstructions[layer].append(tuple(number(word, path, line_number) for word in words[1:5]))
            elif words == ['END']:
                state = 'macro'
            else:
                raise unparsed(path, line_number, line)
        else:
            raise unparsed(path, line_number, line)
    if state != 'done':
        raise TableError('%s: ends before END LIBRARY' % path)
    if macro != 'orxeq':
        raise TableError('%s holds macro %s, not orxeq' % (path, macro))
    if size is None:
        raise TableError('%s has no SIZE' % path)
    if not pins:
        raise TableError('%s has no pins' % path)
    return size, pins, obstructions


def pin_side(pin, size):
    if len(pin['shapes']) != 1:
        raise TableError('pin %s has %d shapes, not one' % (pin['name'], len(pin['shapes'])))
    layer, (x0, y0, x1, y1) = pin['shapes'][0]
    width, height = size
    edges = [side for side, hit in (('W', x0 == 0), ('E', x1 == width), ('S', y0 == 0), ('N', y1 == height)) if hit]
    if len(edges) != 1:
        raise TableError('pin %s at %g %g %g %g touches %d edges of the outline' % (pin['name'], x0, y0, x1, y1, len(edges)))
    side = edges[0]
    along = (y0 + y1) / 2 if side in 'EW' else (x0 + x1) / 2
    return side, layer, along


def split_bus(name):
    match = re.match(r'^(.+)\[(\d+)\]$', name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_ranges(bits):
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ','.join('%d' % high if high == low else '%d:%d' % (high, low) for high, low in runs)


def bus_label(base, bits):
    if bits == [None]:
        return '``%s``' % base
    if None in bits:
        raise TableError('%s is both a bus and a single pin' % base)
    return '``%s[%s]``' % (base, bit_ranges(bits))


# Buses that interleave along a side share one row
def pin_groups(placed):
    spans = {}
    for along, name in placed:
        base, bit = split_bus(name)
        span = spans.setdefault(base, {'low': along, 'high': along, 'bits': []})
        span['low'] = min(span['low'], along)
        span['high'] = max(span['high'], along)
        span['bits'].append(bit)
    groups = []
    for base, span in sorted(spans.items(), key=lambda item: item[1]['low']):
        if groups and span['low'] <= groups[-1]['high']:
            group = groups[-1]
            group['high'] = max(group['high'], span['high'])
        else:
            group = {'low': span['low'], 'high': span['high'], 'buses': []}
            groups.append(group)
        group['buses'].append((base, span['bits']))
    return groups


def layer_list(layers):
    metals = sorted(int(layer[1:]) for layer in layers if re.match(r'^M\d+$', layer))
    others = [layer for layer in layers if not re.match(r'^M\d+$', layer)]
    words = list(others)
    runs = []
    for metal in metals:
        if runs and runs[-1][1] == metal - 1:
            runs[-1][1] = metal
        else:
            runs.append([metal, metal])
    for low, high in runs:
        words.append('M%d' % low if low == high else 'M%d to M%d' % (low, high))
    if len(words) == 1:
        return words[0]
    return ', '.join(words[:-1]) + ' and ' + words[-1]


def pins_text(size, pins, obstructions, run):
    signal = [pin for pin in pins.values() if pin['use'] not in ('POWER', 'GROUND')]
    supply = [pin for pin in pins.values() if pin['use'] in ('POWER', 'GROUND')]
    placed = {}
    for pin in signal:
        side, layer, along = pin_side(pin, size)
        placed.setdefault((side, layer), []).append((along, pin['name']))

    rows = []
    for side in SIDES:
        for (pin_side_name, layer), members in sorted(placed.items()):
            if pin_side_name != side:
                continue
            for group in pin_groups(sorted(members)):
                labels = [bus_label(base, bits) for base, bits in group['buses']]
                count = sum(len(bits) for base, bits in group['buses'])
                rows.append([side, layer, ', '.join(labels), str(count), span(group['low'], group['high'])])
    text = [list_table('Signal pins of run %s' % run,
                       ['Side', 'Layer', 'Pins', 'Count', 'Position (µm)'], rows, [6, 7, 55, 8, 24])]
    empty = [SIDE_NAMES[side] for side in SIDES if not any(key[0] == side for key in placed)]
    sentence = ('The abstract has %d signal pins. Positions are pin centres from the lower left corner '
                'of the outline, x on the north and south sides and y on the east and west sides. '
                'Buses that interleave along a side share a row.' % len(signal))
    if empty:
        sentence += ' No signal pin lies on the %s side%s.' % (' or '.join(empty), 's' if len(empty) > 1 else '')
    text.append(paragraph(sentence))

    rows = []
    for pin in sorted(supply, key=lambda pin: pin['name']):
        for layer in sorted({shape[0] for shape in pin['shapes']}):
            boxes = [box for shape_layer, box in pin['shapes'] if shape_layer == layer]
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in boxes)
            horizontal = all(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in boxes)
            if vertical == horizontal:
                raise TableError('supply pin %s on %s mixes vertical and horizontal shapes' % (pin['name'], layer))
            widths = {round(x1 - x0 if vertical else y1 - y0, 3) for x0, y0, x1, y1 in boxes}
            centres = sorted(round((x0 + x1) / 2 if vertical else (y0 + y1) / 2, 3) for x0, y0, x1, y1 in boxes)
            spans = {(round(y0, 3), round(y1, 3)) if vertical else (round(x0, 3), round(x1, 3)) for x0, y0, x1, y1 in boxes}
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            axis, cross = ('x', 'y') if vertical else ('y', 'x')
            if len(steps) == 1:
                where = '%s = %.3f to %.3f, pitch %.3f' % (axis, centres[0], centres[-1], steps.pop())
            else:
                where = '%s = %s' % (axis, ', '.join('%.3f' % centre for centre in centres))
            extent = '; '.join('%s = %.3f to %.3f' % (cross, low, high) for low, high in sorted(spans))
            rows.append([pin['name'], layer, '%d %s' % (len(boxes), 'vertical' if vertical else 'horizontal'),
                         ', '.join('%.3f' % width for width in sorted(widths)), where, extent])
    if not rows:
        raise TableError('the abstract has no supply pins')
    text.append(list_table('Supply pins of run %s' % run,
                           ['Net', 'Layer', 'Straps', 'Width (µm)', 'Centres (µm)', 'Length (µm)'], rows,
                           [8, 7, 14, 11, 36, 24]))

    shared = {}
    for layer, boxes in obstructions.items():
        shared.setdefault(tuple(sorted(boxes)), []).append(layer)
    sentences = []
    for boxes, layers in sorted(shared.items(), key=lambda item: item[1]):
        areas = ' and '.join('x = %.3f to %.3f, y = %.3f to %.3f' % (x0, x1, y0, y1) for x0, y0, x1, y1 in boxes)
        sentences.append('%s over %s' % (layer_list(layers), areas))
    if sentences:
        text.append(paragraph('The abstract obstructs %s (µm).' % '; '.join(sentences)))
    return text


# SUMMARY OF THE MODELS

def read_summary(path):
    lines = read_lines(path)
    sections = {}
    section = None
    for line_number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        title = re.match(r'^(slow|fast|typical) corner( in shift)?, times in ps, clock to output at ([\d.]+) fF', line)
        if title:
            key = ('shift' if title.group(2) else 'func', title.group(1))
            if key in sections:
                raise TableError('%s:%d: a second section for %s %s' % (path, line_number, *key))
            section = {'clocks': None, 'rows': {}}
            sections[key] = section
            continue
        if section is None:
            raise unparsed(path, line_number, line)
        if section['clocks'] is None:
            clocks = line.split()
            if not clocks or not all(re.match(r'^clk_\w+$', clock) for clock in clocks):
                raise unparsed(path, line_number, line)
            section['clocks'] = clocks
            continue
        label = next((label for label in SUMMARY_ROWS if line.startswith(label + ' ')), None)
        if label is None:
            raise unparsed(path, line_number, line)
        kind = SUMMARY_ROWS[label]
        if kind in section['rows']:
            raise TableError('%s:%d: %s given twice' % (path, line_number, label))
        words = line[len(label):].split()
        values = []
        for clock in section['clocks']:
            if not words:
                raise TableError('%s:%d: no %s figure for %s' % (path, line_number, label, clock))
            word = words.pop(0)
            if word == '-':
                values.append(None)
                continue
            value = number(word, path, line_number)
            if kind.startswith('insertion'):
                values.append(value)
            elif not words:
                raise TableError('%s:%d: no port after %s' % (path, line_number, word))
            else:
                values.append((value, words.pop(0)))
        if words:
            raise unparsed(path, line_number, line)
        section['rows'][kind] = dict(zip(section['clocks'], values))
    for key in MODELS:
        if key not in sections:
            raise TableError('%s has no section for the %s model at %s' % (path, *key))
        missing = [label for label, kind in SUMMARY_ROWS.items() if kind not in sections[key]['rows']]
        if missing:
            raise TableError('%s: the %s model at %s lacks %s' % (path, key[0], key[1], ', '.join(missing)))
    extra = [key for key in sections if key not in MODELS]
    if extra:
        raise TableError('%s has a section for an unknown model: %s %s' % (path, *extra[0]))
    return sections


def latency_text(sections, run):
    rows = []
    for mode in ('func', 'shift'):
        clocks = []
        for corner in CORNERS:
            if (mode, corner) in sections:
                clocks += [clock for clock in sections[(mode, corner)]['clocks'] if clock not in clocks]
        for clock in sorted(clocks, key=lambda clock: (clock != 'clk_fast', clock)):
            row = ['``%s``' % clock, mode]
            for corner in CORNERS:
                if (mode, corner) not in sections:
                    row.append('no model')
                    continue
                figures = sections[(mode, corner)]['rows']
                low = figures['insertion_min'].get(clock)
                high = figures['insertion_max'].get(clock)
                if low is None or high is None:
                    raise TableError('the %s model at %s has no insertion delay for %s' % (mode, corner, clock))
                row.append('%.1f to %.1f' % (low, high))
            rows.append(row)
    text = [list_table('Clock insertion delay (ps) at the clock ports, run %s' % run,
                       ['Port', 'Mode', 'slow', 'typical', 'fast'], rows, [16, 10, 24, 24, 24])]
    text.append(paragraph('Each cell gives the minimum and the maximum insertion delay of the port, as written '
                          'in the model of that mode and corner.'))
    return text


# SCAN CHAINS

def read_chains(path):
    lines = read_lines(path)
    chains = []
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        header = re.match(r'^chain (\d+) domain (\w+) length (\d+) parity (odd|even)$', line)
        if header:
            index, domain, length, parity = int(header.group(1)), header.group(2), int(header.group(3)), header.group(4)
            if index != len(chains):
                raise TableError('%s:%d: chain %d follows chain %d' % (path, line_number, index, len(chains) - 1))
            if parity != ('odd' if length % 2 else 'even'):
                raise TableError('%s:%d: parity %s for length %d' % (path, line_number, parity, length))
            chains.append({'index': index, 'domain': domain, 'length': length, 'members': 0})
            continue
        member = re.match(r'^  (\d+) (\S+)$', line)
        if member and chains:
            chain = chains[-1]
            if int(member.group(1)) != chain['members']:
                raise TableError('%s:%d: position %s in chain %d, expected %d'
                                 % (path, line_number, member.group(1), chain['index'], chain['members']))
            chain['members'] += 1
            continue
        raise unparsed(path, line_number, line)
    if not chains:
        raise TableError('%s lists no chains' % path)
    for chain in chains:
        if chain['members'] != chain['length']:
            raise TableError('%s: chain %d lists %d flops for length %d'
                             % (path, chain['index'], chain['members'], chain['length']))
    return chains


def scan_text(chains, run):
    rows = []
    for chain in chains:
        index = chain['index']
        rows.append([str(index), '``scan_in[%d]``' % index, '``scan_out[%d]``' % index, chain['domain'],
                     '{:,}'.format(chain['length']), 'inverted' if chain['length'] % 2 else 'as shifted in'])
    text = [list_table('Scan chains of run %s' % run,
                       ['Chain', 'Input', 'Output', 'Functional clock', 'Length', 'Data at the output'], rows,
                       [8, 16, 16, 18, 10, 20])]
    total = sum(chain['length'] for chain in chains)
    longest = max(chain['length'] for chain in chains)
    text.append(paragraph('The %d chains hold %s scan flops, and the longest has %s. A chain of odd length '
                          'delivers its data inverted, because every flop passes QN to the next.'
                          % (len(chains), '{:,}'.format(total), '{:,}'.format(longest))))
    return text


# RST

def span(low, high):
    if low == high:
        return '%.3f' % low
    return '%.3f to %.3f' % (low, high)


def paragraph(text):
    return textwrap.fill(text, width=88, break_on_hyphens=False)


def list_table(title, header, rows, widths):
    lines = ['.. list-table:: %s' % title, '   :header-rows: 1', '   :widths: %s' % ' '.join(map(str, widths)), '']
    for row in [header] + rows:
        if len(row) != len(header):
            raise TableError('a row of "%s" has %d cells for %d columns' % (title, len(row), len(header)))
        for position, cell in enumerate(row):
            lines.append('   %s %s' % ('* -' if position == 0 else '  -', cell))
    return '\n'.join(lines)


def page(sources, run, blocks):
    comment = ['.. Generated by scripts/integration_tables.py from %s' % sources,
               '   of the build of run %s. Rerun the script on a new build instead of editing this file.' % run]
    return '\n'.join(comment) + '\n\n' + '\n\n'.join(blocks) + '\n'


def shown(path, build):
    relative = os.path.relpath(os.path.abspath(path), os.path.abspath(build))
    if relative.startswith(os.pardir):
        return os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
    return relative


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description='Pin, clock latency and scan chain tables of the integration notes')
    parser.add_argument('--build', required=True, help='build folder that holds views/ and reports/')
    parser.add_argument('--run', required=True, help='name of the run that made the build, quoted in the tables')
    parser.add_argument('--scan-chains', help='chain list, by default reports/scan_chains.txt of the build')
    parser.add_argument('--out', default=os.path.join(root, 'doc', 'generated'), help='folder of the generated files')
    args = parser.parse_args()

    lef = os.path.join(args.build, 'views', 'orxeq.lef')
    summary = os.path.join(args.build, 'views', 'summary.txt')
    chain_list = args.scan_chains or os.path.join(args.build, 'reports', 'scan_chains.txt')

    # Every input is read before any file is written
    try:
        size, pins, obstructions = read_lef(lef)
        pages = {
            'pins.rst': page(shown(lef, args.build), args.run, pins_text(size, pins, obstructions, args.run)),
            'latency.rst': page(shown(summary, args.build), args.run, latency_text(read_summary(summary), args.run)),
            'scan.rst': page(shown(chain_list, args.build), args.run, scan_text(read_chains(chain_list), args.run)),
        }
    except TableError as error:
        print('integration_tables: %s' % error, file=sys.stderr)
        return 1

    # OUTPUT
    os.makedirs(args.out, exist_ok=True)
    for name, text in pages.items():
        with open(os.path.join(args.out, name + '.new'), 'w', encoding='utf-8') as handle:
            handle.write(text)
    for name in pages:
        os.replace(os.path.join(args.out, name + '.new'), os.path.join(args.out, name))
    print('integration_tables: wrote %s' % ', '.join(os.path.join(args.out, name) for name in pages))
    return 0


if __name__ == '__main__':
    sys.exit(main())
