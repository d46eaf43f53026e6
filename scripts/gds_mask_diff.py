"""Compare two GDS files layer by layer, by the XOR of their flattened top cells."""
import argparse
import json
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db


def layer_names(path):
    """Name of each GDS layer/datatype in a KLayout layer properties file."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f'gds_mask_diff: {path}: cannot read: {error}')
    for entry in root.iter('properties'):
        source = re.match(r'\s*(\d+)/(\d+)', entry.findtext('source') or '')
        if not source:
            continue
        words = re.sub(r'^\s*\d+\s*/\s*\d+\s*', '', entry.findtext('name') or '').split()
        if not words:
            continue
        purpose = ' '.join(words[1:]).lower()
        key = (int(source.group(1)), int(source.group(2)))
        names[key] = words[0] if purpose in ('', 'drawing') else f'{words[0]}.{purpose}'
    if not names:
        sys.exit(f'gds_mask_diff: {path}: no layers')
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f'gds_mask_diff: {path}: cannot read: {error}')
    if top_name:
        if not layout.has_cell(top_name):
            sys.exit(f'gds_mask_diff: {path} has no cell {top_name}')
        top = layout.cell(top_name)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f'gds_mask_diff: {path} has {len(tops)} top cells, name one with --top: '
                     + ' '.join(c.name for c in tops))
        top = tops[0]
    return layout, top


def flat_counts(layout, top):
    """Shapes of each layer as the flattened top cell holds them."""
    placements = defaultdict(int)
    placements[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += count * instance.cell_inst.size()
    counts = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for index, count in placements.items():
            counts[(info.layer, info.datatype)] += count * layout.cell(index).shapes(layer).size()
    return counts


def flat_texts(layout, top, layer):
    texts = Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def placements(cell):
    """Each child cell's placements, by name, in terms that do not depend on the file."""
    found = defaultdict(Counter)
    for instance in cell.each_inst():
        array = instance.cell_inst
        found[instance.cell.name][(str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb)] += 1
    return found


class Hierarchy:
    """Proves a layer of two top cells equal, one cell pair at a time.

    A cell pair is equal on a layer when its own shapes and texts there are
    identical, and its children that reach the layer are the same cells at
    the same placements and equal in turn. Children without the layer are
    left out, since a change in routing adds and removes via cells. Failing that proof is no finding,
    only a reason to XOR the flattened layer."""

    def __init__(self, old, new, old_layers, new_layers):
        self.old, self.new = old, new
        self.old_layers, self.new_layers = old_layers, new_layers
        self.placements = {}
        self.proved = {}

    def same_placements(self, name, child):
        if name not in self.placements:
            self.placements[name] = (placements(self.old.cell(name)), placements(self.new.cell(name)))
        old, new = self.placements[name]
        return old.get(child) == new.get(child)

    def equal(self, name, key):
        if (name, key) in self.proved:
            return self.proved[(name, key)]
        old_cell, new_cell = self.old.cell(name), self.new.cell(name)
        old_layer, new_layer = self.old_layers[key], self.new_layers[key]
        result = self.same_shapes(old_cell.shapes(old_layer), new_cell.shapes(new_layer))
        if result:
            children = {self.old.cell(c).name for c in old_cell.each_child_cell()
                        if not self.old.cell(c).bbox(old_layer).empty()}
            children |= {self.new.cell(c).name for c in new_cell.each_child_cell()
                         if not self.new.cell(c).bbox(new_layer).empty()}
            result = all(self.old.has_cell(child) and self.new.has_cell(child)
                         and self.same_placements(name, child) and self.equal(child, key)
                         for child in sorted(children))
        self.proved[(name, key)] = result
        return result

    @staticmethod
    def same_shapes(old, new):
        if old.size() != new.size():
            return False
        if old.is_empty():
            return True
        texts = [Counter((t.text.string, str(t.text.trans)) for t in shapes.each(db.Shapes.STexts))
                 for shapes in (old, new)]
        return texts[0] == texts[1] and (db.Region(old) ^ db.Region(new)).is_empty()


class TileSum(db.TileOutputReceiver):

    def __init__(self):
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, region, dbu, clip):
        self.area += region.area()
        self.box += region.bbox()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--top', help='top cell of both files (default: the single top cell of each)')
    parser.add_argument('--layers', required=True, help='KLayout layer properties, for the layer names')
    parser.add_argument('--json', required=True)
    parser.add_argument('--text', required=True)
    parser.add_argument('--expect-unchanged', nargs='+', default=[], metavar='LAYER',
                        help='layer names (M3, M3.pin) or layer/datatype (30/0) that must not change')
    parser.add_argument('--tile', type=float, default=40.0, help='tile size in um')
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    names = layer_names(args.layers)
    by_name = {name.lower(): key for key, name in names.items()}
    expected = []
    for item in args.expect_unchanged:
        number = re.fullmatch(r'(\d+)/(\d+)', item)
        if number:
            expected.append((int(number.group(1)), int(number.group(2))))
        elif item.lower() in by_name:
            expected.append(by_name[item.lower()])
        else:
            sys.exit(f'gds_mask_diff: no layer {item} in {args.layers}')

    old, old_top = read_layout(args.old, args.top)
    new, new_top = read_layout(args.new, args.top)
    if abs(old.dbu - new.dbu) > 1e-12:
        sys.exit(f'gds_mask_diff: database units differ ({old.dbu} and {new.dbu} um)')

    # the same layer list in both layouts, so one index serves both
    keys = sorted({(i.layer, i.datatype) for layout in (old, new)
                   for i in (layout.get_info(n) for n in layout.layer_indexes())})
    old_layers = {key: old.layer(*key) for key in keys}
    new_layers = {key: new.layer(*key) for key in keys}
    old_counts = flat_counts(old, old_top)
    new_counts = flat_counts(new, new_top)

    # layers that the hierarchy proves equal need no XOR
    proof = Hierarchy(old, new, old_layers, new_layers)
    proved = set()
    if old_top.name == new_top.name:
        proved = {key for key in keys if proof.equal(old_top.name, key)}

    # One tiling pass does every other layer. The tiles keep the flattened
    # shapes of a few tens of microns at a time, so memory stays near that of
    # the two hierarchical layouts.
    tiling = db.TilingProcessor()
    tiling.dbu = old.dbu
    tiling.tile_size(args.tile, args.tile)
    tiling.threads = args.threads
    sums = {key: TileSum() for key in keys}
    for number, key in enumerate(keys):
        if key in proved:
            continue
        tiling.input(f'a{number}', old, old_top.cell_index(), old_layers[key])
        tiling.input(f'b{number}', new, new_top.cell_index(), new_layers[key])
        tiling.output(f'x{number}', sums[key])
        tiling.queue(f'_output(x{number}, (a{number} ^ b{number}) & _tile)')
    if len(proved) < len(keys):
        tiling.execute('gds_mask_diff')

    rows = []
    for key in keys:
        old_texts = new_texts = Counter()
        if key not in proved:
            old_texts = flat_texts(old, old_top, old_layers[key])
            new_texts = flat_texts(new, new_top, new_layers[key])
        box = sums[key].box
        rows.append({
            'layer': names.get(key, f'{key[0]}/{key[1]}'),
            'gds': f'{key[0]}/{key[1]}',
            'shapes_old': old_counts[key],
            'shapes_new': new_counts[key],
            'xor_area_um2': round(sums[key].area * old.dbu * old.dbu, 6),
            'xor_box_um': None if box.empty() else [round(v * old.dbu, 3) for v in
                                                   (box.left, box.bottom, box.right, box.top)],
            'texts_differ': sum(((old_texts - new_texts) + (new_texts - old_texts)).values()),
            'changed': sums[key].area > 0 or old_texts != new_texts,
            'method': 'hierarchy' if key in proved else 'xor',
        })
    failed = [r['layer'] for r, key in zip(rows, keys) if r['changed'] and key in expected]
    record = {
        'old': args.old, 'new': args.new, 'top': [old_top.name, new_top.name],
        'layers': rows,
        'changed': [r['layer'] for r in rows if r['changed']],
        'expect_unchanged': [names.get(key, f'{key[0]}/{key[1]}') for key in expected],
        'changed_against_expectation': failed,
        'seconds': round(time.time() - start, 1),
    }
    with open(args.json, 'w') as handle:
        json.dump(record, handle, indent=1)
        handle.write('\n')
    with open(args.text, 'w') as handle:
        handle.write(f'old {args.old} ({old_top.name})\nnew {args.new} ({new_top.name})\n\n')
        handle.write(f'{"layer":<14} {"gds":>7} {"old shapes":>11} {"new shapes":>11} {"xor um2":>12} changed\n')
        for r in rows:
            handle.write(f'{r["layer"]:<14} {r["gds"]:>7} {r["shapes_old"]:>11} {r["shapes_new"]:>11} '
                         f'{r["xor_area_um2"]:>12.4f} {"yes" if r["changed"] else "no"}\n')
        handle.write(f'\nchanged: {" ".join(record["changed"]) or "none"}\n')
    print(f'gds_mask_diff: {len(rows)} layers, changed: {" ".join(record["changed"]) or "none"} '
          f'({record["seconds"]} s)')
    if failed:
        sys.exit(f'gds_mask_diff: expected unchanged, but changed: {" ".join(failed)}')


if __name__ == '__main__':
    main()
