#!/usr/bin/env python3
"""Trim and splice the wiring of a metal-only change in DEF"""

import argparse
import collections
import copy
import re
import sys

WIRING_START = re.compile(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b')
ATTRIBUTE = re.compile(r'\+ [A-Z]+')
WIRING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path) as source:
        return source.read().split('\n')


def find_section(lines, name, path):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r'^%s \d+ ;' % name, line):
            start = index
        elif start is not None and line.strip() == 'END ' + name:
            end = index
            break
    if start is None or end is None:
        raise SpliceError('%s: no %s section' % (path, name))
    return start, end


def net_records(lines, start, end, path):
    """Map each net name to the (first, last) lines of its record."""
    records = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.lstrip().startswith('- '):
            raise SpliceError('%s:%d: expected a net, read %r' % (path, index + 1, line[:80]))
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
            if index >= end:
                raise SpliceError('%s:%d: net record has no end' % (path, first + 1))
        name = line.split()[1]
        if name in records:
            raise SpliceError('%s:%d: net %s appears twice' % (path, first + 1, name))
        records[name] = (first, index)
        index += 1
    return records


def connections(text):
    head = text.split('+', 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def wiring_spans(text):
    """Character spans of the regular wiring statements in one record."""
    end = text.rindex(';')
    marks = [match.start() for match in ATTRIBUTE.finditer(text) if match.start() < end]
    spans = []
    for number, mark in enumerate(marks):
        if WIRING_START.match(text, mark):
            finish = marks[number + 1] if number + 1 < len(marks) else end
            spans.append((mark, finish))
    return spans


def wiring_text(text):
    return [text[a:b].rstrip() for a, b in wiring_spans(text)]


def strip_wiring(text):
    for a, b in reversed(wiring_spans(text)):
        text = text[:a] + text[b:]
    return text


def read_touched(path):
    kinds = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) < 2 or fields[1] not in ('gained', 'lost', 'new'):
                raise SpliceError('%s:%d: expected NET gained|lost|new, read %r' % (path, number, line))
            if fields[0] in kinds:
                raise SpliceError('%s:%d: net %s listed twice' % (path, number, fields[0]))
            kinds[fields[0]] = fields[1]
    if not kinds:
        raise SpliceError('%s lists no net' % path)
    return kinds


def read_branches(path):
    branches = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 3:
                raise SpliceError('%s:%d: expected BRANCH NET PINS, read %r' % (path, number, line))
            branches.append((fields[0], fields[1], fields[2:]))
    return branches


def read_trimmed(path):
    """Names in the first column of a trim report; '#' starts a comment."""
    names = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and not fields[0].startswith('#'):
                names.append(fields[0])
    return names


def via_definitions(lines, path):
    try:
        start, end = find_section(lines, 'VIAS', path)
    except SpliceError:
        return {}, None
    text = ' '.join(lines[start + 1:end])
    vias = {}
    for record in text.split(';'):
        tokens = record.split()
        if tokens and tokens[0] == '-':
            vias[tokens[1]] = ' '.join(tokens)
    return vias, (start, end)


def as_continuation(statement):
    """Turn '+ ROUTED layer ...' into 'NEW layer ...'."""
    return WIRING_START.sub('NEW', statement, count=1)


def indent(statements):
    lines = []
    for statement in statements:
        for part in statement.split('\n'):
            part = part.strip()
            if part:
                lines.append('      ' + part)
    return lines


# Geometry of wiring and pins, in DEF units

def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def orient_box(box, orientation, width=0, height=0):
    """Turn a box by a DEF orientation. With the cell's width and height the
    result is moved back to the first quadrant, as for a placed cell."""
    x0, y0, x1, y1 = box
    if orientation == 'N':
        points = [(x0, y0), (x1, y1)]
    elif orientation == 'S':
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orientation == 'FN':
        points = [(width - x0, y0), (width - x1, y1)]
    elif orientation == 'FS':
        points = [(x0, height - y0), (x1, height - y1)]
    elif orientation == 'W':
        points = [(height - y0, x0), (height - y1, x1)]
    elif orientation == 'E':
        points = [(y0, width - x0), (y1, width - x1)]
    elif orientation == 'FW':
        points = [(y0, x0), (y1, x1)]
    elif orientation == 'FE':
        points = [(height - y0, width - x0), (height - y1, width - x1)]
    else:
        raise SpliceError('unknown orientation %s' % orientation)
    (a, b), (c, d) = points
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def lef_text(path):
    """LEF text without comments and quoted strings, split into lines of tokens."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r'"[^"]*"', ' ', text, flags=re.S)
    lines = []
    for line in text.split('\n'):
        tokens = line.split('#', 1)[0].replace(';', ' ; ').split()
        if tokens:
            lines.append(tokens)
    return lines


class Technology:
    """Layers, wire widths and via shapes from the technology LEF."""

    def __init__(self, path, units):
        self.order = {}
        self.routing = set()
        self.width = {}
        self.area = {}
        self.vias = {}
        block = kind = None
        layer = None
        for tokens in lef_text(path):
            if block is None and tokens[0] in ('PROPERTYDEFINITIONS', 'UNITS'):
                block = kind = tokens[0]
            elif block is None and tokens[0] in ('LAYER', 'VIA', 'VIARULE', 'SITE', 'MACRO', 'NONDEFAULTRULE') \
                    and len(tokens) >= 2:
                block, kind = tokens[1], tokens[0]
                if kind == 'LAYER':
                    self.order.setdefault(block, len(self.order))
                elif kind == 'VIA':
                    self.vias[block] = []
            elif block is not None and tokens[0] == 'END' and len(tokens) >= 2 and tokens[1] == block:
                block = kind = None
            elif kind == 'LAYER' and tokens[:2] == ['TYPE', 'ROUTING']:
                self.routing.add(block)
            elif kind == 'LAYER' and tokens[0] == 'WIDTH' and block not in self.width:
                self.width[block] = round(float(tokens[1]) * units)
            elif kind == 'LAYER' and tokens[0] == 'AREA' and block not in self.area:
                self.area[block] = float(tokens[1]) * units * units
            elif kind == 'VIA' and tokens[0] == 'LAYER':
                layer = tokens[1]
            elif kind == 'VIA' and tokens[0] == 'RECT':
                values = [round(float(value) * units) for value in tokens[1:5]]
                self.vias[block].append((layer, tuple(values)))
        if not self.routing:
            raise SpliceError('%s: no routing layers' % path)
        for name in self.routing:
            if name not in self.width:
                raise SpliceError('%s: routing layer %s has no width' % (path, name))


def read_macros(paths, units):
    """Pin shapes of each cell: {macro: (width, height, {pin: [(layer, box)]})}."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        size = (0, 0)
        origin = (0, 0)
        pins = {}
        depth = 0
        pending = []
        skipping = False
        for tokens in lef_text(path):
            if pending or tokens[0] == 'POLYGON':
                pending.extend(tokens)
                if ';' not in tokens:
                    continue
                tokens, pending = pending, []
            if macro is None:
                if tokens[0] == 'PROPERTYDEFINITIONS':
                    skipping = True
                elif tokens[:2] == ['END', 'PROPERTYDEFINITIONS']:
                    skipping = False
                elif tokens[0] == 'MACRO' and not skipping:
                    macro, pins, size, origin = tokens[1], {}, (0, 0), (0, 0)
                continue
            if tokens[0] == 'END' and len(tokens) >= 2 and tokens[1] == macro:
                if origin != (0, 0):
                    pins = {name: [(layer, (b[0] + origin[0], b[1] + origin[1], b[2] + origin[0], b[3] + origin[1]))
                                   for layer, b in shapes] for name, shapes in pins.items()}
                macros[macro] = (size[0], size[1], pins)
                macro = pin = None
            elif tokens[0] == 'SIZE':
                size = (round(float(tokens[1]) * units), round(float(tokens[3]) * units))
            elif tokens[0] == 'ORIGIN':
                origin = (round(float(tokens[1]) * units), round(float(tokens[2]) * units))
            elif pin is None and tokens[0] == 'PIN':
                pin, depth = tokens[1], 0
                pins.setdefault(pin, [])
            elif pin is not None and tokens[0] == 'END' and depth == 0 and tokens[1:2] == [pin]:
                pin = None
            elif pin is not None and tokens[0] == 'PORT':
                depth = 1
            elif pin is not None and tokens[0] == 'END':
                depth = 0
            elif pin is not None and depth and tokens[0] == 'LAYER':
                layer = tokens[1]
            elif pin is not None and depth and tokens[0] in ('RECT', 'POLYGON'):
                numbers = [token for token in tokens[1:] if token != ';']
                if numbers[0] == 'MASK':
                    numbers = numbers[2:]
                values = [round(float(value) * units) for value in numbers]
                xs, ys = values[0::2], values[1::2]
                pins[pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return macros


def def_via_shapes(tokens):
    """Metal and cut shapes of a via of a DEF VIAS section, as (layer, box)."""
    shapes = []
    if '+' not in tokens:
        return shapes
    fields = {}
    index = tokens.index('+')
    while index < len(tokens):
        if tokens[index] == '+':
            key = tokens[index + 1]
            values = []
            index += 2
            while index < len(tokens) and tokens[index] != '+':
                values.append(tokens[index])
                index += 1
            if key in ('RECT', 'POLYGON'):
                numbers = [int(value) for value in values[1:] if value not in ('(', ')')]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((values[0], (min(xs), min(ys), max(xs), max(ys))))
            else:
                fields[key] = values
        else:
            index += 1
    if 'VIARULE' in fields:
        cut_x, cut_y = (int(value) for value in fields['CUTSIZE'])
        space_x, space_y = (int(value) for value in fields['CUTSPACING'])
        bottom, cut, top = fields['LAYERS']
        enclosure = [int(value) for value in fields['ENCLOSURE']]
        rows, columns = (int(value) for value in fields.get('ROWCOL', ['1', '1']))
        origin = [int(value) for value in fields.get('ORIGIN', ['0', '0'])]
        offset = [int(value) for value in fields.get('OFFSET', ['0', '0', '0', '0'])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            x, y = origin[0] + ox, origin[1] + oy
            shapes.append((layer, (round(x - half_x - ex), round(y - half_y - ey),
                                   round(x + half_x + ex), round(y + half_y + ey))))
        shapes.append((cut, (round(origin[0] - half_x), round(origin[1] - half_y),
                             round(origin[0] + half_x), round(origin[1] + half_y))))
    return shapes


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


class Element:
    """One segment, via or patch of a net's wiring."""

    def __init__(self, kind, status, layer, rule, mask, path, **values):
        self.kind = kind
        self.status = status
        self.layer = layer
        self.rule = rule
        self.mask = mask
        self.path = path
        self.__dict__.update(values)

    def key(self):
        if self.kind == 'segment':
            return (self.status, 'segment', self.layer, self.rule, self.mask) + tuple(sorted([self.start, self.end]))
        if self.kind == 'via':
            return (self.status, 'via', self.name, self.orientation, self.mask, self.x, self.y)
        return (self.status, 'rect', self.layer, self.mask) + self.box

    def text(self):
        head = self.layer + (' ' + self.rule if self.rule else '')
        if self.mask:
            raise SpliceError('masked wiring is not written')
        if self.kind == 'segment':
            return '%s %s %s' % (head, point_text(self.start), point_text(self.end))
        if self.kind == 'via':
            return '%s ( %d %d ) %s%s' % (head, self.x, self.y, self.name,
                                          ' ' + self.orientation if self.orientation else '')
        x, y = self.point
        b = self.box
        return '%s ( %d %d ) RECT ( %d %d %d %d )' % (head, x, y, b[0] - x, b[1] - y, b[2] - x, b[3] - y)


def point_text(point):
    return '( %d %d%s )' % (point[0], point[1], ' ' + point[2] if point[2] else '')


class Wiring:
    """Reads a net's wiring statements into elements with their shapes."""

    def __init__(self, technology, def_vias):
        self.technology = technology
        self.via_shapes = {name: list(shapes) for name, shapes in technology.vias.items()}
        for name, tokens in def_vias.items():
            self.via_shapes[name] = def_via_shapes(tokens)

    def elements(self, statements):
        """Split statements (lists of tokens, each led by its status) into
        elements; paths are numbered in the order read."""
        found = []
        path = 0
        for statement in statements:
            status = statement[0]
            pieces = [[]]
            for token in statement[1:]:
                if token == 'NEW':
                    pieces.append([])
                else:
                    pieces[-1].append(token)
            for piece in pieces:
                found.extend(self.path_elements(piece, status, path))
                path += 1
        return found

    def path_elements(self, tokens, status, path):
        order = self.technology.order
        if not tokens or tokens[0] not in order:
            raise SpliceError('wiring starts without a layer: %r' % ' '.join(tokens[:6]))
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
            raise SpliceError('wiring with a STYLE is not read: %r' % ' '.join(tokens[:8]))
        point = None
        mask = ''
        elements = []
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise SpliceError('unparsed point %r' % ' '.join(tokens[index:close + 1]))
                x = int(values[0]) if values[0] != '*' else point[0]
                y = int(values[1]) if values[1] != '*' else point[1]
                current = (x, y, values[2] if len(values) == 3 else '')
                if point is not None:
                    if point[0] != x and point[1] != y:
                        raise SpliceError('diagonal wire %r' % ' '.join(tokens[:12]))
                    elements.append(Element('segment', status, layer, rule, mask, path, start=point, end=current))
                point = current
                mask = ''
                index = close + 1
            elif token == 'MASK':
                mask = tokens[index + 1]
                index += 2
            elif token == 'RECT':
                values = tokens[index + 2:index + 6]
                if tokens[index + 1] != '(' or tokens[index + 6] != ')' or point is None:
                    raise SpliceError('unparsed RECT %r' % ' '.join(tokens[index:index + 7]))
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                elements.append(Element('rect', status, layer, rule, mask, path, point=point[:2], box=box))
                mask = ''
                index += 7
            elif token in self.via_shapes:
                if point is None:
                    raise SpliceError('via %s without a point' % token)
                orientation = ''
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                    orientation = tokens[index + 1]
                    index += 1
                elements.append(Element('via', status, layer, rule, mask, path, name=token,
                                        orientation=orientation, x=point[0], y=point[1]))
                metals = sorted({name for name, _ in self.via_shapes[token] if name in self.technology.routing},
                                key=order.get)
                if layer in metals:
                    others = [name for name in metals if name != layer]
                    layer = others[0] if others else layer
                point = (point[0], point[1], '')
                mask = ''
                index += 1
            else:
                raise SpliceError('unparsed wiring token %r in %r' % (token, ' '.join(tokens[:12])))
        return elements

    def shapes(self, element):
        """Metal of an element as (layer, box); a via also gives its ends."""
        if element.kind == 'rect':
            return [(element.layer, element.box)]
        if element.kind == 'via':
            result = []
            for layer, box in self.via_shapes[element.name]:
                if layer in self.technology.routing:
                    if element.orientation:
                        box = orient_box(box, element.orientation)
                    result.append((layer, (box[0] + element.x, box[1] + element.y,
                                           box[2] + element.x, box[3] + element.y)))
            return result
        half = self.technology.width[element.layer] // 2
        (x0, y0, e0), (x1, y1, e1) = sorted([element.start, element.end])
        e0 = int(e0) if e0 else half
        e1 = int(e1) if e1 else half
        if y0 == y1:
            return [(element.layer, (x0 - e0, y0 - half, x1 + e1, y1 + half))]
        return [(element.layer, (x0 - half, y0 - e0, x1 + half, y1 + e1))]

    def ends(self, element):
        """The ends of a segment or via, each as (layer, point, boxes)."""
        if element.kind == 'via':
            shapes = self.shapes(element)
            layers = sorted({layer for layer, _ in shapes}, key=self.technology.order.get)
            return [(layer, (element.x, element.y), [shape for shape in shapes if shape[0] == layer])
                    for layer in layers]
        half = self.technology.width[element.layer] // 2
        result = []
        for x, y, extension in (element.start, element.end):
            reach = max(half, int(extension)) if extension else half
            result.append((element.layer, (x, y), [(element.layer, (x - reach, y - reach, x + reach, y + reach))]))
        return result

    def top_layer(self, element):
        if element.kind == 'via':
            return max(self.technology.order[layer] for layer, _ in self.via_shapes[element.name]
                       if layer in self.technology.order)
        return self.technology.order[element.layer]

    def split(self, elements, points):
        """Split each segment where a point of its layer lies inside it."""
        result = []
        for element in elements:
            if element.kind != 'segment':
                result.append(element)
                continue
            (x0, y0, e0), (x1, y1, e1) = sorted([element.start, element.end])
            if y0 == y1:
                cuts = sorted({x for x, y in points.get(element.layer, ()) if y == y0 and x0 < x < x1})
                stops = [(x0, y0, e0)] + [(x, y0, '') for x in cuts] + [(x1, y1, e1)]
            else:
                cuts = sorted({y for x, y in points.get(element.layer, ()) if x == x0 and y0 < y < y1})
                stops = [(x0, y0, e0)] + [(x0, y, '') for y in cuts] + [(x1, y1, e1)]
            if not cuts:
                result.append(element)
                continue
            for start, end in zip(stops, stops[1:]):
                part = Element('segment', element.status, element.layer, element.rule, element.mask, element.path,
                               start=start, end=end)
                part.parent = element
                result.append(part)
        return result

    def joints(self, elements):
        """Points where a via or a segment's end lies, by layer."""
        points = collections.defaultdict(set)
        for element in elements:
            if element.kind == 'via':
                for layer, _ in self.shapes(element):
                    points[layer].add((element.x, element.y))
            elif element.kind == 'segment':
                points[element.layer].add(element.start[:2])
                points[element.layer].add(element.end[:2])
        return points

    def links(self, elements, pins):
        """For each element, what each of its ends meets: a list of (others,
        pinned, layer, point, boxes). Ends meet where they share a point on
        a layer, so the elements must be split at their joints first. A
        patch has one entry, for what it overlaps, with no point."""
        at_point = collections.defaultdict(set)
        ends = []
        for index, element in enumerate(elements):
            if element.kind == 'rect':
                ends.append(None)
                continue
            ends.append(self.ends(element))
            for layer, point, _ in ends[-1]:
                at_point[(layer,) + point].add(index)

        def on_pin(boxes):
            return any(layer == pin_layer and overlap(box, pin_box)
                       for layer, box in boxes for pin in pins for pin_layer, pin_box in pin)

        result = []
        for index, element in enumerate(elements):
            if ends[index] is None:
                boxes = self.shapes(element)
                others = {other for other, other_ends in enumerate(ends) if other_ends is not None
                          and any(a == c and overlap(b, d) for a, b in boxes for c, d in self.shapes(elements[other]))}
                result.append([(others, on_pin(boxes), element.layer, None, boxes)])
            else:
                result.append([(at_point[(layer,) + point] - {index}, on_pin(boxes), layer, point, boxes)
                               for layer, point, boxes in ends[index]])
        return result

    def prune(self, elements, pins, held=(), links=None):
        """Indices of the elements that trimming removes. A segment or via
        goes while one of its ends meets no other remaining segment or via
        and touches no pin. A patch goes once it overlaps no remaining
        segment or via and no pin, and holds no end itself, since it only
        adds area to the wire under it. Elements in 'held' never go."""
        if links is None:
            links = self.links(elements, pins)
        count = len(elements)
        alive = [True] * count
        changed = True
        while changed:
            changed = False
            for index in range(count):
                if alive[index] and index not in held and \
                        any(not pinned and not any(alive[other] for other in others)
                            for others, pinned, _, _, _ in links[index]):
                    alive[index] = False
                    changed = True
        return [index for index in range(count) if not alive[index]]

    def line_ends(self, elements, gone):
        """Points where kept metal would end inside its old wire: an end of a
        kept segment or via that meets a removed segment of the same layer,
        as (layer, point)."""
        removed = set()
        for index in gone:
            element = elements[index]
            if element.kind == 'segment':
                removed.add((element.layer,) + element.start[:2])
                removed.add((element.layer,) + element.end[:2])
        found = set()
        for index, element in enumerate(elements):
            if index in gone or element.kind == 'rect':
                continue
            for layer, point, _ in self.ends(element):
                if (layer,) + point in removed:
                    found.add((layer, point))
        return sorted(found, key=lambda end: (self.technology.order[end[0]], end[1]))

    def dangling_ends(self, elements, pins, gone, held, links=None):
        """Ends of held elements that meet nothing left and no pin, after
        the elements in 'gone' are removed: (index, layer, point, boxes)."""
        if links is None:
            links = self.links(elements, pins)
        found = []
        for index in sorted(held):
            if index in gone or elements[index].kind == 'rect':
                continue
            for others, pinned, layer, point, boxes in links[index]:
                if not pinned and not any(other not in gone for other in others):
                    found.append((index, layer, point, boxes))
        return found

    def patches(self, pieces, gone, pins, skip=()):
        """Patches that bring the metal left at a cut back to the layer's
        minimum area. Each lies along a removed segment, inside the metal
        that was there, so it keeps to the track and its spacing. Cuts in
        'skip', as (layer, x, y), get none."""
        kept = [index for index in range(len(pieces)) if index not in gone]
        shapes = [self.shapes(piece) for piece in pieces]
        kept_ends = {(layer,) + point for index in kept if pieces[index].kind != 'rect'
                     for layer, point, _ in self.ends(pieces[index])}
        cuts = {(layer,) + point for index in gone if pieces[index].kind != 'rect'
                for layer, point, _ in self.ends(pieces[index])} & kept_ends
        cuts -= set(skip)
        added = []
        for layer, x, y in sorted(cuts):
            if layer not in self.technology.area:
                continue

            # the metal still joined to the cut on its layer
            on_layer = [box for index in kept for shape_layer, box in shapes[index] if shape_layer == layer]
            island = [box for box in on_layer if overlap(box, (x, y, x, y))]
            grown = True
            while grown:
                grown = False
                for box in on_layer:
                    if box not in island and any(overlap(box, other) for other in island):
                        island.append(box)
                        grown = True
            if any(pin_layer == layer and overlap(pin_box, box)
                   for pin in pins for pin_layer, pin_box in pin for box in island):
                continue
            if union_area(island) >= self.technology.area[layer]:
                continue

            # grow a patch along a removed segment that ends at the cut
            old = [box for index in range(len(pieces)) for shape_layer, box in shapes[index] if shape_layer == layer]
            for index in sorted(gone):
                piece = pieces[index]
                if piece.kind == 'segment' and piece.layer == layer and (x, y) in (piece.start[:2], piece.end[:2]):
                    far = piece.end if piece.start[:2] == (x, y) else piece.start
                    box = self.patch_box(layer, x, y, far, island, old)
                    if box:
                        added.append(Element('rect', piece.status, layer, '', '', None, point=(x, y), box=box))
                        break
            else:
                raise SpliceError('the metal left at (%d %d) on %s is under its minimum area, and no removed '
                                  'segment there can carry a patch' % (x, y, layer))
        return added

    def patch_box(self, layer, x, y, far, island, old):
        """The shortest box from (x, y) towards 'far', as wide as the wire
        and within the old metal, that gives the island its minimum area."""
        half = self.technology.width[layer] // 2
        along_x = far[0] != x
        sign = 1 if (far[0] > x if along_x else far[1] > y) else -1

        # how far the old metal reaches along the track
        reach = 0
        extended = True
        while extended:
            extended = False
            for box in old:
                if along_x and box[1] <= y - half and y + half <= box[3]:
                    low, high = sorted((sign * (box[0] - x), sign * (box[2] - x)))
                elif not along_x and box[0] <= x - half and x + half <= box[2]:
                    low, high = sorted((sign * (box[1] - y), sign * (box[3] - y)))
                else:
                    continue
                if low <= reach < high:
                    reach, extended = high, True

        for length in range(half, reach + 1):
            if along_x:
                box = (min(x, x + sign * length), y - half, max(x, x + sign * length), y + half)
            else:
                box = (x - half, min(y, y + sign * length), x + half, max(y, y + sign * length))
            if union_area(island + [box]) >= self.technology.area[layer]:
                return box
        return None

    def components(self, elements, pins):
        """Groups of pins joined by the elements, as lists of pin indices."""
        nodes = [self.shapes(element) for element in elements] + [list(pin) for pin in pins]
        parent = list(range(len(nodes)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for i in range(len(nodes)):
            for j in range(i + 1, len(nodes)):
                if root(i) != root(j) and any(a == c and overlap(b, d) for a, b in nodes[i] for c, d in nodes[j]):
                    parent[root(j)] = root(i)
        groups = collections.defaultdict(list)
        wired = {root(index) for index in range(len(elements))}
        for number in range(len(pins)):
            groups[root(len(elements) + number)].append(number)
        return [members for key, members in groups.items() if key in wired], \
               [members for key, members in groups.items() if key not in wired]


def split_net(tokens):
    """Connections, other attributes and wiring statements of a DEF net record."""
    parts = [[]]
    for token in tokens:
        if token == '+':
            parts.append([])
        else:
            parts[-1].append(token)
    pins = re.findall(r'\( (\S+) (\S+) \)', ' '.join(parts[0]))
    attributes = []
    wiring = []
    for part in parts[1:]:
        if part and part[0] in WIRING:
            wiring.append(part)
        else:
            attributes.append(' '.join(part))
    return pins, attributes, wiring


def placement(tokens):
    """Cell, place and orientation from a COMPONENTS record after its name."""
    for keyword in ('PLACED', 'FIXED', 'COVER'):
        if keyword in tokens:
            index = tokens.index(keyword)
            return tokens[0], int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return None


def port_boxes(tokens):
    """Shapes of a PINS record, from its LAYER and PLACED statements."""
    shapes = []
    layers = []
    for index, token in enumerate(tokens):
        if token == 'LAYER':
            numbers = [int(value) for value in tokens[index + 2:index + 10] if value not in ('(', ')')][:4]
            layers.append((tokens[index + 1], tuple(numbers)))
        elif token in ('PLACED', 'FIXED', 'COVER'):
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            for layer, box in layers:
                b = orient_box(box, orientation)
                shapes.append((layer, (b[0] + x, b[1] + y, b[2] + x, b[3] + y)))
            layers = []
    return shapes


def section_records(lines, section, names, path):
    """Token lists, after the name, of the named records of a DEF section."""
    start, end = find_section(lines, section, path)
    found = {}
    for record in '\n'.join(lines[start + 1:end]).split(';'):
        tokens = record.split()
        if len(tokens) >= 2 and tokens[1] in names:
            found[tokens[1]] = tokens[2:]
    return found


def placements(lines, names, path):
    """Cell, place and orientation of the named components."""
    found = {}
    for name, tokens in section_records(lines, 'COMPONENTS', names, path).items():
        found[name] = placement(tokens)
        if found[name] is None:
            raise SpliceError('%s: component %s is not placed' % (path, name))
    return found


def port_shapes(lines, names, path):
    """Shapes of the named top-level pins."""
    return {name: port_boxes(tokens) for name, tokens in section_records(lines, 'PINS', names, path).items()}


def pin_shapes(pins, cells, ports, macros):
    """Shapes of each of a net's pins, from the cells' LEF and the DEF's PINS."""
    result = []
    for instance, pin in pins:
        if instance == 'PIN':
            if pin not in ports:
                raise SpliceError('pin %s has no shape' % pin)
            result.append(ports[pin])
            continue
        if instance not in cells:
            raise SpliceError('component %s is not placed' % instance)
        macro, x, y, orientation = cells[instance]
        name = pin.replace('\\', '')
        if macro not in macros or name not in macros[macro][2]:
            raise SpliceError('no LEF shape for %s/%s (%s)' % (instance, pin, macro))
        width, height, macro_pins = macros[macro]
        shapes = []
        for layer, box in macro_pins[name]:
            b = orient_box(box, orientation, width, height)
            shapes.append((layer, (b[0] + x, b[1] + y, b[2] + x, b[3] + y)))
        result.append(shapes)
    return result


def def_units(lines, path):
    for line in lines[:200]:
        match = re.match(r'^UNITS DISTANCE MICRONS (\d+) ;', line)
        if match:
            return int(match.group(1))
    raise SpliceError('%s has no UNITS line' % path)


def length(elements):
    return sum(abs(e.start[0] - e.end[0]) + abs(e.start[1] - e.end[1]) for e in elements if e.kind == 'segment')


def trim(arguments):
    kinds = read_touched(arguments.touched)
    patched = read_lines(arguments.patched)
    units = def_units(patched, arguments.patched)
    technology = Technology(arguments.tech_lef, units)
    if arguments.held_above not in technology.order:
        raise SpliceError('layer %s is not in %s' % (arguments.held_above, arguments.tech_lef))
    held_above = technology.order[arguments.held_above]
    macros = read_macros(arguments.lef, units)
    patched_nets = net_records(patched, *find_section(patched, 'NETS', arguments.patched), arguments.patched)
    vias, _ = via_definitions(patched, arguments.patched)
    wiring = Wiring(technology, {name: text.split()[2:] for name, text in vias.items()})

    def record(name):
        first, last = patched_nets[name]
        return '\n'.join(patched[first:last + 1])

    # pick the nets that lose pins and are to be trimmed
    chosen = {}
    for name, kind in sorted(kinds.items()):
        if kind != 'lost':
            continue
        if name not in patched_nets:
            raise SpliceError('touched net %s is not in %s' % (name, arguments.patched))
        text = record(name)
        pins, attributes, statements = split_net(text.replace(';', ' ').split()[2:])
        if any(attribute.split()[0] in ('NONDEFAULTRULE', 'SHIELDNET') for attribute in attributes if attribute):
            raise SpliceError('net %s has a non-default rule or shield, which trimming does not read' % name)
        elements = wiring.elements(statements)
        high = any(wiring.top_layer(element) > held_above for element in elements)
        if arguments.mode == 'all' or high:
            chosen[name] = (text, pins, statements, elements, high)

    # place the pins of those nets
    instances = {instance for _, pins, _, _, _ in chosen.values() for instance, _ in pins if instance != 'PIN'}
    ports = {pin for _, pins, _, _, _ in chosen.values() for instance, pin in pins if instance == 'PIN'}
    cells = placements(patched, instances, arguments.patched)
    port_boxes = port_shapes(patched, ports, arguments.patched) if ports else {}

    edits = {}
    report = []
    high_cuts = []
    stub_ends = []
    short_of_pins = []
    whole = []
    kept_line_ends = []
    totals = collections.Counter()
    for name, (text, pins, statements, elements, high) in sorted(chosen.items()):
        shapes = pin_shapes(pins, cells, port_boxes, macros)
        pieces = wiring.split(elements, wiring.joints(elements))
        gone = set(wiring.prune(pieces, shapes))
        high = {index for index, piece in enumerate(pieces) if wiring.top_layer(piece) > held_above}
        above = [pieces[index] for index in sorted(gone & high)]
        if above and arguments.high_stubs == 'stop':
            high_cuts.append((name, above))
            continue

        # A cut inside a wire leaves a line end where the old metal went on,
        # beside neighbours that were spaced for a wire running past, so it
        # can break end-of-line and corner spacing to untouched nets. Such a
        # net stays whole for the router to replace, unless it has wiring
        # above the held layer, which must stay.
        line_ends = wiring.line_ends(pieces, gone)
        if line_ends and not high:
            whole.append((name, line_ends))
            continue

        # Keep the wiring above the held layer and note where it now ends
        # in the air. Each such end is a cut point that a new pin's branch
        # must reach, so it gets no patch of its own.
        cut_points = []
        if above:
            links = wiring.links(pieces, shapes)
            gone = set(wiring.prune(pieces, shapes, high, links))
            for index, layer, point, boxes in wiring.dangling_ends(pieces, shapes, gone, high, links):
                if technology.order[layer] > held_above:
                    raise SpliceError('net %s: its wiring above %s ends on %s at (%d %d) with no pin, '
                                      'where no branch below %s can reach it'
                                      % (name, arguments.held_above, layer, point[0], point[1],
                                         arguments.held_above))
                box = (min(b[0] for _, b in boxes), min(b[1] for _, b in boxes),
                       max(b[2] for _, b in boxes), max(b[3] for _, b in boxes))
                cut_points.append((layer, point, box))
            totals['stubs'] += 1
            totals['cut_points'] += len(cut_points)
        line_ends = wiring.line_ends(pieces, gone)
        cut_set = {(layer,) + point for layer, point, _ in cut_points}
        kept_line_ends.extend((name, layer, point) for layer, point in line_ends if (layer,) + point not in cut_set)
        patches = wiring.patches(pieces, gone, shapes, [(layer,) + point for layer, point, _ in cut_points]) \
            if gone else []
        kept = [piece for index, piece in enumerate(pieces) if index not in gone]
        wired, loose = wiring.components(kept, shapes)
        pin_groups = [[pins[number] for number in group] for group in wired]
        loose_pins = sum(len(group) for group in loose)
        if len(cut_points) > loose_pins:
            short_of_pins.append((name, cut_points, loose_pins))
        for layer, point, box in cut_points:
            stub_ends.append((name, layer, point, box))
        report.append((name, len(pieces), len(gone), length([pieces[i] for i in gone]) / units,
                       len(pins), sum(len(group) for group in pin_groups), len(pin_groups), bool(high),
                       len(above), length(above) / units, len(patches), len(cut_points)))
        totals['patches'] += len(patches)
        totals['nets'] += 1
        totals['pruned'] += len(gone)
        totals['high'] += bool(high)
        totals['open'] += len(pin_groups) > 1
        totals['bare'] += not kept
        if not gone:
            continue

        # write the kept elements, whole paths as they stood
        by_path = collections.defaultdict(list)
        for index, piece in enumerate(pieces):
            by_path[piece.path].append(index)
        texts = []
        path_tokens = []
        for statement in statements:
            current = [statement[0]]
            path_tokens.append(current)
            for token in statement[1:]:
                if token == 'NEW':
                    current = [statement[0]]
                    path_tokens.append(current)
                else:
                    current.append(token)
        for path, members in sorted(by_path.items()):
            if not any(index in gone for index in members):
                texts.append((path_tokens[path][0], ' '.join(path_tokens[path][1:])))
                continue
            items = []
            for index in members:
                if index in gone:
                    continue
                piece = pieces[index]
                parent = getattr(piece, 'parent', None)
                last = items[-1] if items else None
                if parent is not None and getattr(last, 'parent', None) is parent and last.end == piece.start:
                    last.end = piece.end
                    continue
                if parent is not None:
                    piece = copy.copy(piece)
                items.append(piece)
            texts.extend((item.status, item.text()) for item in items)
        texts.extend((patch.status, patch.text()) for patch in patches)
        body = strip_wiring(text).rstrip()[:-1].rstrip()
        lines = [line.rstrip() for line in body.split('\n') if line.strip()]
        status = None
        for piece_status, piece_text in texts:
            if piece_status != status:
                lines.append('      + %s %s' % (piece_status, piece_text))
                status = piece_status
            else:
                lines.append('      NEW ' + piece_text)
        lines[-1] += ' ;'
        edits[patched_nets[name]] = lines

    # no trimmed net may lose wiring above the held layer
    for name, above in high_cuts:
        piece = above[0]
        where = piece.name if piece.kind == 'via' else piece.layer + ' segment'
        x, y = (piece.x, piece.y) if piece.kind == 'via' else piece.start[:2]
        print('def_splice: %s would lose %d pieces above %s, the first %s at (%d %d)'
              % (name, len(above), arguments.held_above, where, x, y))
    if high_cuts:
        raise SpliceError('trimming would remove wiring above %s from %d nets: %s'
                          % (arguments.held_above, len(high_cuts), ' '.join(name for name, _ in high_cuts)))

    # each cut point needs a pin that no wire reaches yet, to branch from
    for name, cut_points, loose_pins in short_of_pins:
        layer, point, _ = cut_points[0]
        print('def_splice: %s keeps %d stub ends above %s, the first on %s at (%d %d), and has %d pins without '
              'wiring to branch from' % (name, len(cut_points), arguments.held_above, layer, point[0], point[1],
                                         loose_pins))
    if short_of_pins:
        raise SpliceError('%d nets keep stubs above %s that no new pin can reach: %s'
                          % (len(short_of_pins), arguments.held_above,
                             ' '.join(name for name, _, _ in short_of_pins)))

    output = []
    index = 0
    for first, last in sorted(edits) + [(len(patched), len(patched))]:
        output.extend(patched[index:first])
        if first < len(patched):
            output.extend(edits[(first, last)])
            index = last + 1
    with open(arguments.out, 'w') as target:
        target.write('\n'.join(output))

    with open(arguments.report, 'w') as target:
        target.write('# net pieces pruned pruned_um pins pins_wired pin_groups above_%s stub_pieces stub_um patches '
                     'stub_ends\n' % arguments.held_above)
        for name, pieces, gone, microns, pins, pins_wired, groups, high, stubs, stub_microns, patches, ends in report:
            target.write('%s %d %d %.3f %d %d %d %s %d %.3f %d %d\n'
                         % (name, pieces, gone, microns, pins, pins_wired, groups, 'yes' if high else 'no',
                            stubs, stub_microns, patches, ends))
    if arguments.stubs:
        with open(arguments.stubs, 'w') as target:
            target.write('# net layer x y xlo ylo xhi yhi\n')
            for name, layer, point, box in stub_ends:
                target.write('%s %s %d %d %d %d %d %d\n' % ((name, layer) + tuple(point) + tuple(box)))
    elif stub_ends:
        raise SpliceError('%d stub ends and no file for them (--stubs)' % len(stub_ends))
    lost = sum(1 for kind in kinds.values() if kind == 'lost')
    print('def_splice: %d of %d nets that lose pins trimmed (%d with wiring above %s), %d pieces pruned'
          % (totals['nets'], lost, totals['high'], arguments.held_above, totals['pruned']))
    print('def_splice: after trimming, %d nets have their pins in several groups, %d have no wiring left'
          % (totals['open'], totals['bare']))
    print('def_splice: %d nets that lose pins are left whole for the router, since trimming would end their '
          'kept metal inside their old wire' % len(whole))
    for name, line_ends in whole:
        layer, point = line_ends[0]
        print('def_splice: %s is routed whole: trimming would leave %d line ends in its old wire, the first on %s '
              'at (%d %d)' % (name, len(line_ends), layer, point[0], point[1]))
    if kept_line_ends:
        print('def_splice: %d line ends stay in the old wire of nets with wiring above %s, where a branch does '
              'not end' % (len(kept_line_ends), arguments.held_above))
        for name, layer, point in kept_line_ends[:40]:
            print('def_splice: %s keeps a line end on %s at (%d %d)' % (name, layer, point[0], point[1]))
    print('def_splice: %d patches bring the metal left at cuts to its minimum area' % totals['patches'])
    if totals['stubs']:
        print('def_splice: %d nets keep wiring above %s that serves no remaining pin, as stubs with %d cut points'
              % (totals['stubs'], arguments.held_above, totals['cut_points']))
        for name, layer, point, _ in stub_ends[:40]:
            print('def_splice: %s stub cut on %s at (%d %d)' % (name, layer, point[0], point[1]))
    print('def_splice: wrote %s and %s' % (arguments.out, arguments.report))


def splice(arguments):
    kinds = read_touched(arguments.touched)
    branches = read_branches(arguments.branches) if arguments.branches else []
    trimmed = set(read_trimmed(arguments.trimmed)) if arguments.trimmed else set()
    for name in trimmed:
        if kinds.get(name) != 'lost':
            raise SpliceError('trimmed net %s is not listed as losing pins' % name)

    patched = read_lines(arguments.patched)
    routed = read_lines(arguments.routed)
    patched_nets = net_records(patched, *find_section(patched, 'NETS', arguments.patched), arguments.patched)
    routed_nets = net_records(routed, *find_section(routed, 'NETS', arguments.routed), arguments.routed)

    def record(lines, records, name):
        first, last = records[name]
        return '\n'.join(lines[first:last + 1])

    # Collect the routed wiring of each rerouted net and each branch. A held
    # net has no regular wiring in the session; a trimmed net left without
    # wiring was routed whole there.
    replaced = {}
    appended = {}
    fragment = []
    stub_branches = 0
    for name, kind in sorted(kinds.items()):
        if name not in patched_nets:
            raise SpliceError('touched net %s is not in %s' % (name, arguments.patched))
        if kind == 'gained':
            continue
        if name in trimmed and (name not in routed_nets or not wiring_text(record(routed, routed_nets, name))):
            continue
        if name not in routed_nets:
            raise SpliceError('net %s (%s) is not in %s' % (name, kind, arguments.routed))
        text = record(routed, routed_nets, name)
        if connections(text) != connections(record(patched, patched_nets, name)):
            raise SpliceError('net %s has other pins in %s than in %s' % (name, arguments.routed, arguments.patched))
        statements = wiring_text(text)
        if not statements and len(connections(text)) > 1:
            raise SpliceError('net %s (%s) has no wiring in %s' % (name, kind, arguments.routed))
        replaced[name] = statements
        fragment.append(text)
    for branch, parent, pins in branches:
        if kinds.get(parent) != 'gained' and parent not in trimmed:
            raise SpliceError('branch %s belongs to %s, which neither gained pins nor was trimmed' % (branch, parent))
        if parent in replaced:
            raise SpliceError('branch %s belongs to %s, which was routed whole' % (branch, parent))
        if branch not in routed_nets:
            raise SpliceError('branch %s of %s is not in %s' % (branch, parent, arguments.routed))
        text = record(routed, routed_nets, branch)
        parent_pins = set(connections(record(patched, patched_nets, parent)))
        ports = {('PIN', pin[len('PIN/'):]) for pin in pins if pin.startswith('PIN/')}
        found = set(connections(text))
        for pin in sorted(found - ports):
            if pin not in parent_pins:
                raise SpliceError('branch %s reaches %s %s, which is no pin of %s' % (branch, pin[0], pin[1], parent))
        missing = sorted(ports - found)
        if missing:
            raise SpliceError('branch %s of %s lacks its stub port %s in %s'
                              % (branch, parent, missing[0][1], arguments.routed))
        if ports:
            stub_branches += 1
        statements = wiring_text(text)
        if not statements:
            raise SpliceError('branch %s of %s has no wiring in %s' % (branch, parent, arguments.routed))
        appended.setdefault(parent, []).extend(as_continuation(s) for s in statements)
        fragment.append(text)
    for name, kind in kinds.items():
        if kind == 'gained' and name not in appended:
            raise SpliceError('gained net %s has no branch in %s' % (name, arguments.branches))

    # add the vias that the new wiring uses and the patched DEF lacks
    patched_vias, patched_via_lines = via_definitions(patched, arguments.patched)
    routed_vias, _ = via_definitions(routed, arguments.routed)
    used = set()
    for statements in list(replaced.values()) + list(appended.values()):
        for statement in statements:
            used.update(token for token in statement.split() if token in routed_vias)
    new_vias = []
    for name in sorted(used):
        if name in patched_vias:
            if patched_vias[name] != routed_vias[name]:
                raise SpliceError('via %s differs between %s and %s' % (name, arguments.patched, arguments.routed))
        else:
            new_vias.append(routed_vias[name])
    if new_vias and patched_via_lines is None:
        raise SpliceError('%s has no VIAS section for %d new vias' % (arguments.patched, len(new_vias)))

    # rewrite the touched records
    edits = {}
    for name, statements in replaced.items():
        body = strip_wiring(record(patched, patched_nets, name)).rstrip()[:-1].rstrip()
        lines = [line.rstrip() for line in body.split('\n') if line.strip()]
        lines += indent(statements)
        lines[-1] += ' ;'
        edits[patched_nets[name]] = lines
    for name, statements in appended.items():
        text = record(patched, patched_nets, name)
        spans = wiring_spans(text)
        if not spans:
            if name not in trimmed:
                raise SpliceError('gained net %s has no wiring in %s' % (name, arguments.patched))
            body = text.rstrip()[:-1].rstrip()
            lines = [line.rstrip() for line in body.split('\n') if line.strip()]
            lines += indent(['+ ROUTED ' + statements[0][len('NEW '):]] + statements[1:])
            lines[-1] += ' ;'
            edits[patched_nets[name]] = lines
            continue
        end = spans[-1][1]
        lines = [line.rstrip() for line in text[:end].rstrip().split('\n') if line.strip()]
        lines += indent(statements)
        rest = text[end:].strip()
        if rest == ';':
            lines[-1] += ' ;'
        else:
            lines.append('      ' + rest)
        edits[patched_nets[name]] = lines

    output = []
    index = 0
    spans = sorted(edits)
    via_start, via_end = patched_via_lines if patched_via_lines else (None, None)
    for first, last in spans + [(len(patched), len(patched))]:
        while index < first:
            line = patched[index]
            if index == via_start and new_vias:
                count = int(line.split()[1]) + len(new_vias)
                line = 'VIAS %d ;' % count
            if index == via_end and new_vias:
                output.extend('    %s ;' % via for via in new_vias)
            output.append(line)
            index += 1
        if first < len(patched):
            output.extend(edits[(first, last)])
            index = last + 1
    with open(arguments.out, 'w') as target:
        target.write('\n'.join(output))

    if arguments.wiring:
        with open(arguments.wiring, 'w') as target:
            target.write('NETS %d ;\n%s\nEND NETS\n' % (len(fragment), '\n'.join(fragment)))

    counts = {kind: sum(1 for k in kinds.values() if k == kind) for kind in ('gained', 'lost', 'new')}
    whole_lost = sum(1 for name in replaced if kinds[name] == 'lost')
    print('def_splice: %d nets routed whole (%d that lost pins, %d new), %d trimmed nets kept their wiring'
          % (len(replaced), whole_lost, counts['new'], len(trimmed - set(replaced))))
    print('def_splice: %d branches joined to %d nets (%d that gained pins, %d trimmed), %d of them to stubs, '
          '%d vias added' % (len(branches), len(appended), sum(1 for name in appended if kinds[name] == 'gained'),
                             sum(1 for name in appended if name in trimmed), stub_branches, len(new_vias)))
    print('def_splice: wrote %s' % arguments.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    trimming = commands.add_parser('trim', help='cut from nets that lose pins the wiring that served only those pins')
    trimming.add_argument('--patched', required=True, help='patched DEF, before routing')
    trimming.add_argument('--touched', required=True, help='touched nets, one "NET gained|lost|new" a line')
    trimming.add_argument('--tech-lef', required=True, help='technology LEF')
    trimming.add_argument('--lef', action='append', default=[], help='cell or macro LEF (repeat)')
    trimming.add_argument('--held-above', default='M5', help='highest layer that trimming may cut (default M5)')
    trimming.add_argument('--mode', choices=('all', 'high'), default='all',
                          help='trim every net that loses pins, or only those with wiring above the held layer')
    trimming.add_argument('--high-stubs', choices=('stop', 'branch'), default='stop',
                          help='where trimming reaches wiring above the held layer: stop, or keep that wiring as a '
                               'stub whose cut point a new pin must branch to')
    trimming.add_argument('--stubs', help='list of stub cut points, one "NET LAYER X Y XLO YLO XHI YHI" a line')
    trimming.add_argument('--out', required=True, help='patched DEF with the trimmed nets')
    trimming.add_argument('--report', required=True, help='list of trimmed nets with their counts')

    splicing = commands.add_parser('splice', help='splice routed wiring into the patched DEF')
    splicing.add_argument('--patched', required=True, help='patched (and trimmed) DEF, before routing')
    splicing.add_argument('--routed', required=True, help='DEF written after routing the touched nets')
    splicing.add_argument('--touched', required=True, help='touched nets, one "NET gained|lost|new" a line')
    splicing.add_argument('--trimmed', help='trimmed nets, the first column of the trim report')
    splicing.add_argument('--branches', help='branch nets, one "BRANCH NET PINS" a line')
    splicing.add_argument('--out', required=True, help='spliced DEF')
    splicing.add_argument('--wiring', help='DEF NETS section with the routed nets alone')

    arguments = parser.parse_args()
    try:
        if arguments.command == 'trim':
            trim(arguments)
        else:
            splice(arguments)
    except (SpliceError, OSError) as error:
        print('def_splice: ERROR %s' % error)
        sys.exit(1)


if __name__ == '__main__':
    main()
