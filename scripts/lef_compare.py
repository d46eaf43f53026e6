#!/usr/bin/env python3
"""Compare the LEF abstracts of a hardened block as the top's layout sees them."""
import argparse
import json
import re
import sys
from collections import Counter

NUMBER = re.compile(r'[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$')
HEADER = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'MANUFACTURINGGRID')
MACRO_STATEMENTS = ('CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE')
PIN_STATEMENTS = ('DIRECTION', 'USE', 'SHAPE')
OPENING = set(MACRO_STATEMENTS + PIN_STATEMENTS) | {'END', 'LAYER', 'RECT', 'POLYGON', 'PORT', 'PIN', 'OBS', 'MACRO'}


class Unreadable(Exception):
    pass


def value(word):
    return float(word) if NUMBER.match(word) else word


def text(words):
    return ' '.join(f'{w:.10g}' if isinstance(w, float) else w for w in words)


class Tokens:

    def __init__(self, path):
        self.path = path
        self.words = []
        try:
            lines = open(path).read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f'{path}: cannot read: {error}')
        for number, line in enumerate(lines, 1):
            for word in re.findall(r'"[^"]*"|#.*|;|[^\s;]+', line):
                if not word.startswith('#'):
                    self.words.append((word, number))
        self.position = 0

    def error(self, message):
        line = self.words[min(self.position, len(self.words)) - 1][1] if self.words else 0
        raise Unreadable(f'{self.path}:{line}: {message}')

    def at_end(self):
        return self.position >= len(self.words)

    def next(self):
        if self.at_end():
            self.error('unexpected end of file')
        self.position += 1
        return self.words[self.position - 1][0]

    def expect(self, word):
        found = self.next()
        if found != word:
            self.error(f'expected {word}, found {found}')

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ';':
                return tuple(value(w) for w in words)
            if word in OPENING:
                self.error(f'no ; before {word}')
            words.append(word)


def shape(tokens, keyword):
    words = tokens.statement()
    mask = ()
    if words[:1] == ('MASK',):
        mask, words = words[:2], words[2:]
    if not all(isinstance(w, float) for w in words):
        tokens.error(f'{keyword} with a word that is not a number: {text(words)}')
    if keyword == 'RECT' and len(words) != 4 or keyword == 'POLYGON' and (len(words) < 6 or len(words) % 2):
        tokens.error(f'{keyword} with {len(words)} coordinates')
    return (keyword,) + mask + words


def geometry(tokens, owner):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == 'END':
            return shapes
        if word == 'LAYER':
            layer = tokens.statement()
        elif word in ('RECT', 'POLYGON'):
            if layer is None:
                tokens.error(f'{word} before any LAYER in {owner}')
            shapes.append((layer, shape(tokens, word)))
        else:
            tokens.error(f'statement {word} in {owner} is not understood')


def pin(tokens, name):
    statements = []
    ports = []
    while True:
        word = tokens.next()
        if word == 'END':
            tokens.expect(name)
            return {'statements': sorted(statements, key=text), 'ports': ports}
        if word in PIN_STATEMENTS or word.startswith('ANTENNA'):
            statements.append((word,) + tokens.statement())
        elif word == 'PORT':
            ports.append(geometry(tokens, f'a PORT of pin {name}'))
        else:
            tokens.error(f'statement {word} in pin {name} is not understood')


def macro(tokens, name):
    found = {'statements': Counter(), 'pins': {}, 'obs': []}
    while True:
        word = tokens.next()
        if word == 'END':
            tokens.expect(name)
            return found
        if word in MACRO_STATEMENTS:
            found['statements'][(word,) + tokens.statement()] += 1
        elif word == 'PIN':
            pin_name = tokens.next()
            if pin_name in found['pins']:
                tokens.error(f'pin {pin_name} given twice')
            found['pins'][pin_name] = pin(tokens, pin_name)
        elif word == 'OBS':
            found['obs'] += geometry(tokens, f'the OBS of {name}')
        else:
            tokens.error(f'statement {word} in macro {name} is not understood')


def read_lef(path):
    tokens = Tokens(path)
    header = {}
    macros = {}
    while not tokens.at_end():
        word = tokens.next()
        if word in HEADER:
            header[word] = tokens.statement()
        elif word == 'UNITS':
            while True:
                word = tokens.next()
                if word == 'END':
                    tokens.expect('UNITS')
                    break
                units = tokens.statement()
                header[f'UNITS {word} {text(units[:1])}'] = units[1:]
        elif word == 'MACRO':
            name = tokens.next()
            if name in macros:
                tokens.error(f'macro {name} given twice')
            macros[name] = macro(tokens, name)
        elif word == 'END':
            tokens.expect('LIBRARY')
            if not tokens.at_end():
                tokens.position += 1
                tokens.error('text after END LIBRARY')
        else:
            tokens.error(f'statement {word} is not understood')
    if not macros:
        raise Unreadable(f'{path}: no MACRO')
    return header, macros


def one_side(reference, candidate):
    reference, candidate = Counter(reference), Counter(candidate)
    return sorted(reference - candidate, key=str), sorted(candidate - reference, key=str)


def shape_text(item):
    layer, geometry = item
    return f'{text(layer)} {text(geometry)}'


def compare_shapes(owner, reference, candidate):
    differences = []
    only_reference, only_candidate = one_side(reference, candidate)
    differences += [f'{owner}: {shape_text(s)} only in the reference' for s in only_reference]
    differences += [f'{owner}: {shape_text(s)} only in the candidate' for s in only_candidate]
    return differences


def ports(pin):
    return sorted(tuple(sorted(map(str, port))) for port in pin['ports'])


def compare_macro(name, reference, candidate):
    differences = []
    only_reference, only_candidate = one_side(reference['statements'], candidate['statements'])
    differences += [f'macro {name}: {text(s)} only in the reference' for s in only_reference]
    differences += [f'macro {name}: {text(s)} only in the candidate' for s in only_candidate]

    for pin_name in sorted(set(reference['pins']) | set(candidate['pins'])):
        owner = f'pin {pin_name}'
        if pin_name not in candidate['pins']:
            differences.append(f'{owner}: only in the reference')
            continue
        if pin_name not in reference['pins']:
            differences.append(f'{owner}: only in the candidate')
            continue
        old, new = reference['pins'][pin_name], candidate['pins'][pin_name]
        if old['statements'] != new['statements']:
            differences.append(f'{owner}: {"; ".join(map(text, old["statements"]))} in the reference, '
                               f'{"; ".join(map(text, new["statements"]))} in the candidate')
        shapes = compare_shapes(owner, [s for port in old['ports'] for s in port],
                                [s for port in new['ports'] for s in port])
        differences += shapes
        if not shapes and ports(old) != ports(new):
            differences.append(f'{owner}: the same shapes, grouped into ports differently '
                               f'({len(old["ports"])} and {len(new["ports"])} ports)')

    differences += compare_shapes('OBS', reference['obs'], candidate['obs'])
    return differences


def compare(reference, candidate):
    (old_header, old_macros), (new_header, new_macros) = reference, candidate
    differences = []
    for key in sorted(set(old_header) | set(new_header)):
        old, new = old_header.get(key), new_header.get(key)
        if old != new:
            differences.append(f'{key}: {"absent" if old is None else text(old)} in the reference, '
                               f'{"absent" if new is None else text(new)} in the candidate')
    for name in sorted(set(old_macros) | set(new_macros)):
        if name not in new_macros:
            differences.append(f'macro {name}: only in the reference')
        elif name not in old_macros:
            differences.append(f'macro {name}: only in the candidate')
        else:
            differences += compare_macro(name, old_macros[name], new_macros[name])
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--reference', required=True, help='LEF that the top was laid out with')
    parser.add_argument('--candidate', required=True, help='LEF of the new layout')
    parser.add_argument('--json', help='write the result here')
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except Unreadable as error:
        print(f'lef_compare: ERROR {error}')
        sys.exit(2)
    differences = compare(reference, candidate)

    for line in differences:
        print(line)
    macros = sorted(reference[1])
    pins = sum(len(m['pins']) for m in reference[1].values())
    shapes = sum(len(port) for m in reference[1].values() for p in m['pins'].values() for port in p['ports'])
    obs = sum(len(m['obs']) for m in reference[1].values())
    result = 'FAIL' if differences else 'PASS'
    print(f'lef_compare: {result} {" ".join(macros)}, {pins} pins with {shapes} shapes and {obs} OBS shapes '
          f'in the reference, {len(differences)} difference{"" if len(differences) == 1 else "s"} '
          'with the candidate')

    if args.json:
        record = {'reference': args.reference, 'candidate': args.candidate, 'result': result,
                  'macros': macros, 'pins': pins, 'pin_shapes': shapes, 'obs_shapes': obs,
                  'differences': differences}
        with open(args.json, 'w') as handle:
            json.dump(record, handle, indent=1)
            handle.write('\n')
    sys.exit(1 if differences else 0)


if __name__ == '__main__':
    main()
