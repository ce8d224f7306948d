#!/usr/bin/env python3
"""Compare a metal-only change's DEF with its start"""

import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_splice  # noqa: E402

SECTIONS = ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS')
WIRING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')


class CompareError(Exception):
    """The input can't be read: the comparison has no result."""


def read_technology(path):
    """Layer order, routing layers and the layers of each via of a LEF file."""
    order = {}
    routing = set()
    vias = {}
    block = None
    kind = None
    with open(path) as source:
        for line in source:
            tokens = line.replace(';', ' ').split()
            if not tokens:
                continue
            if block is None and tokens[0] in ('PROPERTYDEFINITIONS', 'UNITS'):
                block = kind = tokens[0]
            elif block is None and tokens[0] in ('LAYER', 'VIA', 'VIARULE', 'SITE', 'MACRO') and len(tokens) >= 2:
                block, kind = tokens[1], tokens[0]
                if kind == 'LAYER':
                    order.setdefault(block, len(order))
                elif kind == 'VIA':
                    vias[block] = set()
            elif block is not None and tokens[0] == 'END' and len(tokens) == 2 and tokens[1] == block:
                block = kind = None
            elif kind == 'LAYER' and tokens[0] == 'TYPE' and len(tokens) >= 2 and tokens[1] == 'ROUTING':
                routing.add(block)
            elif kind == 'VIA' and tokens[0] == 'LAYER' and len(tokens) >= 2:
                vias[block].add(tokens[1])
    if not order or not routing:
        raise CompareError('%s: no routing layers' % path)
    return order, routing, vias


def read_def(path):
    """Split a DEF into its sections' records and its other statements."""
    with open(path) as source:
        text = source.read()
    sections = {}
    other = []
    position = 0
    pattern = re.compile(r'^(%s) (\d+) ;[^\n]*\n(.*?)^END \1\s*$' % '|'.join(SECTIONS), re.M | re.S)
    for match in pattern.finditer(text):
        other.append(text[position:match.start()])
        name, count, body = match.group(1), int(match.group(2)), match.group(3)
        if name in sections:
            raise CompareError('%s: two %s sections' % (path, name))
        records = {}
        for record in body.split(';'):
            tokens = record.split()
            if not tokens:
                continue
            if tokens[0] != '-' or len(tokens) < 2:
                raise CompareError('%s: unparsed %s record %r' % (path, name, ' '.join(tokens[:8])))
            if tokens[1] in records:
                raise CompareError('%s: %s %s appears twice' % (path, name, tokens[1]))
            records[tokens[1]] = tokens[2:]
        if len(records) != count:
            raise CompareError('%s: %s says %d records, holds %d' % (path, name, count, len(records)))
        sections[name] = records
        position = match.end()
    other.append(text[position:])
    statements = []
    for chunk in other:
        for line in chunk.split('\n'):
            line = ' '.join(line.split())
            if line and not line.startswith('#'):
                statements.append(line)
    for name in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
        if name not in sections:
            raise CompareError('%s: no %s section' % (path, name))
    sections.setdefault('VIAS', {})
    return sections, statements


def split_attributes(tokens):
    """Connections, the other attributes and the wiring statements of a net."""
    parts = [[]]
    for token in tokens:
        if token == '+':
            parts.append([])
        else:
            parts[-1].append(token)
    connections = []
    head = parts[0]
    index = 0
    while index < len(head):
        if head[index] != '(':
            raise CompareError('unparsed connection near %r' % ' '.join(head[index:index + 6]))
        close = head.index(')', index)
        connections.append(tuple(head[index + 1:close]))
        index = close + 1
    attributes = []
    wiring = []
    for part in parts[1:]:
        if part and part[0] in WIRING:
            wiring.append(part)
        else:
            attributes.append(' '.join(part))
    return sorted(connections), sorted(attributes), wiring


class Shapes:
    """Wiring statements of a net as a multiset of elements."""

    def __init__(self, technology, def_vias):
        self.order, self.routing, lef_vias = technology
        self.via_layers = dict(lef_vias)
        for name, tokens in def_vias.items():
            layers = set()
            for index, token in enumerate(tokens):
                if token == 'LAYERS':
                    layers.update(tokens[index + 1:index + 4])
                elif token in ('RECT', 'POLYGON') and index + 1 < len(tokens):
                    layers.add(tokens[index + 1])
            self.via_layers[name] = layers

    def elements(self, wiring):
        found = collections.Counter()
        for statement in wiring:
            status = statement[0]
            pieces = [[]]
            for token in statement[1:]:
                if token == 'NEW':
                    pieces.append([])
                else:
                    pieces[-1].append(token)
            for piece in pieces:
                for element in self.piece_elements(piece):
                    found[(status,) + element] += 1
        return found

    def piece_elements(self, tokens):
        if not tokens or tokens[0] not in self.order:
            raise CompareError('wiring starts without a layer: %r' % ' '.join(tokens[:6]))
        layer = tokens[0]
        index = 1
        rule = ''
        if index < len(tokens) and tokens[index] == 'TAPER':
            rule = 'TAPER'
            index += 1
        elif index < len(tokens) and tokens[index] == 'TAPERRULE':
            rule = 'TAPERRULE ' + tokens[index + 1]
            index += 2
        if index < len(tokens) and tokens[index] == 'STYLE':
            rule += ' STYLE ' + tokens[index + 1]
            index += 2
        point = None
        mask = ''
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise CompareError('unparsed point %r' % ' '.join(tokens[index:close + 1]))
                x = int(values[0]) if values[0] != '*' else point[0]
                y = int(values[1]) if values[1] != '*' else point[1]
                extension = values[2] if len(values) == 3 else ''
                current = (x, y, extension)
                if point is not None:
                    ends = tuple(sorted([point, current]))
                    yield ('segment', layer, rule, mask) + ends
                point = current
                mask = ''
                index = close + 1
            elif token == 'MASK':
                mask = tokens[index + 1]
                index += 2
            elif token == 'RECT':
                values = tokens[index + 2:index + 6]
                if tokens[index + 1] != '(' or tokens[index + 6] != ')' or point is None:
                    raise CompareError('unparsed RECT %r' % ' '.join(tokens[index:index + 7]))
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                yield ('rect', layer, mask, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                mask = ''
                index += 7
            elif token == 'VIRTUAL':
                values = tokens[index + 2:index + 4]
                x = int(values[0]) if values[0] != '*' else point[0]
                y = int(values[1]) if values[1] != '*' else point[1]
                yield ('virtual', layer, point[:2], (x, y))
                point = (x, y, '')
                index += 5
            elif token in self.via_layers:
                if point is None:
                    raise CompareError('via %s without a point' % token)
                orientation = ''
                if index + 1 < len(tokens) and tokens[index + 1] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                    orientation = tokens[index + 1]
                    index += 1
                yield ('via', token, orientation, mask, point[0], point[1])
                others = [name for name in self.via_layers[token]
                          if name != layer and name in self.routing]
                if others:
                    layer = others[0]
                point = (point[0], point[1], '')
                mask = ''
                index += 1
            else:
                raise CompareError('unparsed wiring token %r in %r' % (token, ' '.join(tokens[:12])))

    def top_layer(self, element):
        if element[1] == 'via':
            return max(self.order[name] for name in self.via_layers[element[2]] if name in self.order)
        return self.order[element[2]]


def describe(element):
    status, kind = element[0], element[1]
    if kind == 'segment':
        layer, rule, mask, start, end = element[2:]
        return '%s segment (%d %d)-(%d %d)%s' % (layer, start[0], start[1], end[0], end[1], ' ' + rule if rule else '')
    if kind == 'via':
        name, orientation, mask, x, y = element[2:]
        return 'via %s at (%d %d)' % (name, x, y)
    if kind == 'rect':
        return '%s rect (%d %d)-(%d %d)' % ((element[2],) + element[4:])
    return ' '.join(str(part) for part in element[1:])


def first_difference(removed, added):
    parts = []
    if removed:
        parts.append('removed ' + describe(sorted(removed)[0]))
    if added:
        parts.append('added ' + describe(sorted(added)[0]))
    return ', '.join(parts)


def segment_length(element):
    if element[1] != 'segment':
        return 0
    start, end = element[-2], element[-1]
    return abs(start[0] - end[0]) + abs(start[1] - end[1])


class Trimming:
    """Rules for a trimmed net: the start's wiring less what served only the
    removed pins stays exactly, and nothing new dangles."""

    def __init__(self, arguments, before, after, statements, held_above):
        units = None
        for line in statements:
            match = re.match(r'^UNITS DISTANCE MICRONS (\d+) ;', line)
            if match:
                units = int(match.group(1))
        if units is None:
            raise CompareError('%s: no UNITS statement' % arguments.changed)
        if not arguments.lef:
            raise CompareError('trimmed nets need the cells\' LEF files (--lef)')
        self.units = units
        technology = def_splice.Technology(arguments.tech_lef, units)
        self.macros = def_splice.read_macros(arguments.lef, units)
        self.before = def_splice.Wiring(technology, before['VIAS'])
        self.after = def_splice.Wiring(technology, after['VIAS'])
        self.components = after['COMPONENTS']
        self.ports = after['PINS']
        self.held_above = held_above

    def pins(self, connections):
        cells = {}
        ports = {}
        for instance, pin in connections:
            if instance == 'PIN':
                ports[pin] = def_splice.port_boxes(self.ports.get(pin, []))
            elif instance in self.components:
                cells[instance] = def_splice.placement(self.components[instance])
        return def_splice.pin_shapes(connections, cells, ports, self.macros)

    def check(self, old_tokens, new_tokens):
        """Return (faults, notes) for one net."""
        connections, _, old_wiring = def_splice.split_net(old_tokens)
        connections, _, new_wiring = def_splice.split_net(new_tokens)
        pins = self.pins(connections)
        old = self.before.elements(old_wiring)
        new = self.after.elements(new_wiring)

        # what trimming must remove, wiring above the held layer staying
        pieces = self.before.split(old, self.before.joints(old))
        high = {index for index, piece in enumerate(pieces) if self.before.top_layer(piece) > self.held_above}
        links = self.before.links(pieces, pins)
        gone = set(self.before.prune(pieces, pins, high, links))
        cut_points = self.before.dangling_ends(pieces, pins, gone, high, links)
        stubs = set(self.before.prune(pieces, pins)) & high
        kept = [piece for index, piece in enumerate(pieces) if index not in gone]
        pruned = [piece for index, piece in enumerate(pieces) if index in gone]

        # both sides cut at every joint of either
        points = self.before.joints(old)
        for layer, found in self.after.joints(new).items():
            points[layer] |= found
        kept_keys = collections.Counter(piece.key() for piece in self.before.split(kept, points))
        pruned_keys = collections.Counter(piece.key() for piece in self.before.split(pruned, points))
        new_pieces = self.after.split(new, points)
        new_keys = collections.Counter(piece.key() for piece in new_pieces)
        top = {piece.key(): self.after.top_layer(piece) for piece in new_pieces}

        faults = []
        missing = kept_keys - new_keys
        if missing:
            faults.append('%d pieces that serve remaining pins are gone (%s)'
                          % (sum(missing.values()), describe(sorted(missing)[0])))
        added = new_keys - kept_keys
        high_added = [key for key in added if top[key] > self.held_above]
        if high_added:
            faults.append('%d pieces added above the held layer (%s)' % (len(high_added), describe(high_added[0])))
        left = pruned_keys & new_keys
        new_split = self.after.split(new, self.after.joints(new))
        new_high = {index for index, piece in enumerate(new_split) if self.after.top_layer(piece) > self.held_above}
        new_links = self.after.links(new_split, pins)
        dangling = self.after.prune(new_split, pins, new_high, new_links)
        if dangling:
            faults.append('%d pieces of its wiring serve no pin (%s)'
                          % (len(dangling), describe(new_split[dangling[0]].key())))

        # each stub kept above the held layer must lead to a pin again
        open_ends = self.after.dangling_ends(new_split, pins, set(dangling), new_high, new_links)
        if open_ends:
            _, layer, point, _ = open_ends[0]
            faults.append('%d stub ends join no branch and lead nowhere (on %s at (%d %d))'
                          % (len(open_ends), layer, point[0], point[1]))
        notes = {
            'removed': sum(segment_length(key) * count for key, count in (pruned_keys - left).items()),
            'added': sum(segment_length(key) * count for key, count in added.items()),
            'branched': any(key[1] != 'rect' for key in added),
            'patches': sum(count for key, count in added.items() if key[1] == 'rect'),
            'bare': not kept,
            'stubs': len(stubs),
            'cut_points': len(cut_points),
            'stub_length': sum(segment_length(pieces[index].key()) for index in stubs),
        }
        return faults, notes


def compare(arguments):
    started = time.time()
    technology = read_technology(arguments.tech_lef)
    before, before_statements = read_def(arguments.start)
    print('def_compare: read %s (%.0f s)' % (arguments.start, time.time() - started))
    after, after_statements = read_def(arguments.changed)
    print('def_compare: read %s (%.0f s)' % (arguments.changed, time.time() - started))
    held_above = technology[0].get(arguments.held_above)
    if held_above is None:
        raise CompareError('layer %s is not in %s' % (arguments.held_above, arguments.tech_lef))

    faults = []

    def fault(message):
        faults.append(message)
        if len(faults) <= arguments.show:
            print('def_compare: DIFFERENCE %s' % message)

    # statements outside the sections
    if before_statements != after_statements:
        difference = [line for line in before_statements if line not in after_statements][:1] + \
                     [line for line in after_statements if line not in before_statements][:1]
        fault('statements outside the sections differ: %r' % difference)
    else:
        print('def_compare: %d statements outside the sections identical' % len(before_statements))

    # vias: the start's stay, new ones may come
    for name, tokens in before['VIAS'].items():
        if after['VIAS'].get(name) != tokens:
            fault('via %s changed or removed' % name)
    added_vias = sorted(set(after['VIAS']) - set(before['VIAS']))

    # components, pins and special nets record by record
    for section in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
        old, new = before[section], after[section]
        count = len(faults)
        for name in sorted(set(old) | set(new)):
            if name not in new:
                fault('%s: %s removed' % (section, name))
            elif name not in old:
                fault('%s: %s added' % (section, name))
            elif section == 'SPECIALNETS':
                if sorted(' '.join(old[name]).split(' NEW ')) != sorted(' '.join(new[name]).split(' NEW ')):
                    fault('%s: %s changed' % (section, name))
            elif old[name] != new[name]:
                fault('%s: %s changed: %s -> %s' % (section, name, ' '.join(old[name][:12]), ' '.join(new[name][:12])))
        if len(faults) == count:
            print('def_compare: %-11s %7d identical' % (section.lower(), len(old)))

    # the nets that the change trimmed, where given
    trimmed = set()
    if arguments.trimmed:
        with open(arguments.trimmed) as source:
            for line in source:
                fields = line.split()
                if fields and not fields[0].startswith('#'):
                    trimmed.add(fields[0])
    trimming = Trimming(arguments, before, after, before_statements, held_above) if trimmed else None

    # nets: untouched ones identical, touched ones identical above the routing
    before_shapes = Shapes(technology, before['VIAS'])
    after_shapes = Shapes(technology, after['VIAS'])
    old_nets, new_nets = before['NETS'], after['NETS']
    touched = {}
    untouched = 0
    rerouted = 0
    kept_old_wiring = 0
    branched = 0
    metal = collections.Counter()
    net_metal = {}
    trim_notes = collections.Counter()
    count = len(faults)
    for name in sorted(set(old_nets) | set(new_nets)):
        old = split_attributes(old_nets[name]) if name in old_nets else None
        new = split_attributes(new_nets[name]) if name in new_nets else None
        old_elements = before_shapes.elements(old[2]) if old else collections.Counter()
        new_elements = after_shapes.elements(new[2]) if new else collections.Counter()
        if old and new and old[0] == new[0]:
            untouched += 1
            if old[1] != new[1]:
                fault('net %s: attributes changed: %s -> %s' % (name, old[1], new[1]))
            if old_elements != new_elements:
                lost = old_elements - new_elements
                gained = new_elements - old_elements
                fault('net %s is untouched and its wiring changed: %d shapes removed, %d added (%s)'
                      % (name, sum(lost.values()), sum(gained.values()), first_difference(lost, gained)))
            continue
        if not old:
            touched[name] = 'new'
        elif not new:
            touched[name] = 'removed'
        elif set(old[0]) <= set(new[0]):
            touched[name] = 'gained'
        else:
            touched[name] = 'lost'
        if name in trimmed:
            if touched[name] != 'lost':
                fault('net %s is listed as trimmed and did not lose pins' % name)
            else:
                trim_faults, notes = trimming.check(old_nets[name], new_nets[name])
                for message in trim_faults:
                    fault('net %s (trimmed): %s' % (name, message))
                metal['removed'] += notes['removed']
                metal['added'] += notes['added']
                net_metal[name] = ('trimmed', notes['removed'], notes['added'], notes['cut_points'])
                for key in ('branched', 'bare', 'stubs', 'stub_length', 'patches', 'cut_points'):
                    trim_notes[key] += notes[key]
                trim_notes['stub_nets'] += notes['stubs'] > 0
                trim_notes['nets'] += 1
        else:
            lost = old_elements - new_elements
            gained = new_elements - old_elements
            removed = sum(segment_length(key) * value for key, value in lost.items())
            added = sum(segment_length(key) * value for key, value in gained.items())
            metal['removed'] += removed
            metal['added'] += added
            net_metal[name] = ({'lost': 'whole', 'gained': 'branched'}.get(touched[name], touched[name]),
                               removed, added, 0)
            if touched[name] == 'lost':
                rerouted += 1
        high_old = collections.Counter({key: value for key, value in old_elements.items()
                                        if before_shapes.top_layer(key) > held_above})
        high_new = collections.Counter({key: value for key, value in new_elements.items()
                                        if after_shapes.top_layer(key) > held_above})
        if high_old != high_new:
            lost = high_old - high_new
            gained = high_new - high_old
            fault('net %s (%s): wiring above %s changed: %d shapes removed, %d added (%s)'
                  % (name, touched[name], arguments.held_above, sum(lost.values()), sum(gained.values()),
                     first_difference(lost, gained)))
        if touched[name] == 'gained':
            missing = old_elements - new_elements
            if missing:
                fault('net %s only gained pins and lost %d shapes of its wiring (%s)'
                      % (name, sum(missing.values()), first_difference(missing, None)))
            else:
                kept_old_wiring += 1
            if new_elements - old_elements:
                branched += 1
    if len(faults) == count:
        print('def_compare: nets %d before, %d after: %d untouched, identical on every layer'
              % (len(old_nets), len(new_nets), untouched))

    kinds = collections.Counter(touched.values())
    print('def_compare: %d touched nets (%s): %d rerouted whole, %d trimmed, %d branched, %d new'
          % (len(touched), ', '.join('%d %s' % (kinds[k], k) for k in sorted(kinds)),
             rerouted, trim_notes['nets'], branched, kinds['new']))
    if rerouted + trim_notes['nets'] + branched + kinds['new'] + kinds['removed'] != len(touched):
        fault('%d touched nets fit none of the kinds above'
              % (len(touched) - rerouted - trim_notes['nets'] - branched - kinds['new'] - kinds['removed']))
    print('def_compare: wiring above %s of the touched nets identical: %s'
          % (arguments.held_above, 'yes' if not any('wiring above' in f for f in faults) else 'no'))
    if kinds['gained']:
        print('def_compare: %d of %d nets that only gained pins keep their old wiring'
              % (kept_old_wiring, kinds['gained']))
    if trim_notes['nets']:
        print('def_compare: trimmed nets: %d with branches, %d patches added, %d with none of their old wiring left'
              % (trim_notes['branched'], trim_notes['patches'], trim_notes['bare']))
        if trim_notes['stub_nets']:
            print('def_compare: %d trimmed nets keep %d pieces above %s that served only removed pins '
                  '(%.3f um of wire), now reached from %d cut points'
                  % (trim_notes['stub_nets'], trim_notes['stubs'], arguments.held_above,
                     trim_notes['stub_length'] / trimming.units, trim_notes['cut_points']))
    units = trimming.units if trimming else 1000
    print('def_compare: metal of the touched nets: %.3f um of wire removed, %.3f um added'
          % (metal['removed'] / units, metal['added'] / units))
    if arguments.net_report:
        with open(arguments.net_report, 'w') as target:
            target.write('# net kind removed_um added_um stub_cut_points\n')
            for name, (kind, removed, added, cut_points) in sorted(net_metal.items()):
                target.write('%s %s %.3f %.3f %d\n' % (name, kind, removed / units, added / units, cut_points))
    if added_vias:
        print('def_compare: %d vias added: %s' % (len(added_vias), ' '.join(added_vias[:10])))

    # the list of touched nets, where given, must name exactly these
    if arguments.touched:
        listed = {}
        with open(arguments.touched) as source:
            for line in source:
                fields = line.split()
                if fields and not fields[0].startswith('#'):
                    listed[fields[0]] = fields[1] if len(fields) > 1 else ''
        for name in sorted(set(listed) - set(touched)):
            fault('net %s is listed as touched, and its pins are those of the start' % name)
        for name in sorted(set(touched) - set(listed)):
            fault('net %s changed its pins and is not listed as touched' % name)

    if faults:
        print('def_compare: FAIL, %d differences' % len(faults))
        return 1
    print('def_compare: PASS')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='DEF before the change')
    parser.add_argument('changed', help='DEF after the change')
    parser.add_argument('--tech-lef', required=True, help='technology LEF, for layer order and vias')
    parser.add_argument('--lef', action='append', default=[], help='cell or macro LEF, for trimmed nets (repeat)')
    parser.add_argument('--trimmed', help='trimmed nets, the first column of the trim report')
    parser.add_argument('--held-above', default='M5', help='highest layer that the change may use (default M5)')
    parser.add_argument('--touched', help='list of touched nets, one "NET KIND" a line, to check against')
    parser.add_argument('--net-report', help='file for the wire removed and added on each touched net')
    parser.add_argument('--show', type=int, default=20, help='differences to print (default 20)')
    arguments = parser.parse_args()
    try:
        sys.exit(compare(arguments))
    except (CompareError, def_splice.SpliceError, OSError, ValueError, IndexError, KeyError) as error:
        print('def_compare: ERROR, no comparison: %s' % (error or type(error).__name__))
        sys.exit(2)


if __name__ == '__main__':
    main()
