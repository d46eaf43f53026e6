"""Draw the top's placement with its spare clusters and the spares a change took, to a PNG."""
import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_plan import lef_cells, read_def, read_taken  # noqa: E402

# drawing layers: fill, frame, dither pattern (0 solid, 1 hollow)
STYLES = {
    'die': (0xffffff, 0x000000, 1),
    'cell': (0xc8c8c8, 0xc8c8c8, 0),
    'partition': (0xe4ecf4, 0x5070a0, 0),
    'memory': (0xa8c8e8, 0x3060a0, 0),
    'cluster': (0xf0a030, 0xd07800, 1),
    'free': (0xe08000, 0xe08000, 0),
    'taken': (0xd01010, 0xd01010, 0),
    'mark': (0xd01010, 0xd01010, 1),
    'text': (0x202020, 0x202020, 0),
}
ROTATED = ('E', 'W', 'FE', 'FW')


def die_area(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if match:
                return [int(v) for v in match.groups()]
            if line.startswith('COMPONENTS'):
                break
    sys.exit(f'spare_picture: {path}: no DIEAREA')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--taken', help='the spares that a change took, as JSON')
    parser.add_argument('--partition', action='append', default=[], help='cell of a hardened partition')
    parser.add_argument('--filler', default=r'^(FILLER|DECAP|TAPCELL)')
    parser.add_argument('--png', required=True)
    parser.add_argument('--width', type=int, default=1600)
    args = parser.parse_args()

    sizes, _ = lef_cells(args.lef)
    units, components, _, _ = read_def(args.def_file)
    die = [v / units for v in die_area(args.def_file)]
    taken = read_taken(args.taken)[0] if args.taken else {}
    placed = {c[0] for c in components}
    missing = sorted(set(taken) - placed)
    if missing:
        sys.exit(f'spare_picture: taken spares not in {args.def_file}: ' + ' '.join(missing))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('redm_top_spares')
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLES)}

    def box(name, x0, y0, x1, y1):
        top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))

    # die, blocks and cells
    box('die', *die)
    clusters = defaultdict(list)
    counts = defaultdict(int)
    partitions = set(args.partition)
    for name, cell, x, y, orientation in components:
        if cell not in sizes:
            sys.exit(f'spare_picture: no LEF size for {cell} ({name})')
        width, height = sizes[cell]
        if orientation in ROTATED:
            width, height = height, width
        if name.startswith('spare_'):
            clusters[name.split('_')[1]].append((x, y, x + width, y + height))
            kind = 'taken' if name in taken else 'free'
        elif cell in partitions:
            kind = 'partition'
        elif height > 1.0:
            kind = 'memory'
        elif re.match(args.filler, cell):
            continue
        else:
            kind = 'cell'
        counts[kind] += 1
        box(kind, x, y, x + width, y + height)
    if partitions and not counts['partition']:
        sys.exit('spare_picture: no instance of ' + ' '.join(sorted(partitions)))

    # A cluster is a few microns across, so it is drawn as its cells' extent
    # and a margin; a taken spare gets a ring of its own to be seen at all.
    margin = 1.5
    extents = {}
    for name, cells in sorted(clusters.items()):
        extents[name] = (min(c[0] for c in cells) - margin, min(c[1] for c in cells) - margin,
                         max(c[2] for c in cells) + margin, max(c[3] for c in cells) + margin)
        box('cluster', *extents[name])
    ring = 3.0
    for name, cell, x, y, orientation in components:
        if name in taken:
            cx, cy = x + sizes[cell][0] / 2, y + sizes[cell][1] / 2
            box('mark', cx - ring, cy - ring, cx + ring, cy + ring)

    # names of the clusters that lend spares, each at the first place beside
    # its cluster that is clear of other marks and names
    label = db.TextGenerator.default_generator()
    occupied = db.Region(top.begin_shapes_rec(layers['mark'])) + db.Region(top.begin_shapes_rec(layers['cluster']))
    for name in sorted({n.split('_')[1] for n in taken}):
        x0, y0, x1, y1 = extents[name]
        text = label.text(name, layout.dbu, 4.0 / label.dheight())
        width = text.bbox().width() * layout.dbu
        height = text.bbox().height() * layout.dbu
        own = db.Region(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
        places = [(x0, y1 + 1.0), (x1 + 1.0, y0), (x0 - width - 1.0, y0), (x0, y0 - height - 1.0),
                  (x1 + 1.0, y1 + 1.0), (x0 - width - 1.0, y0 - height - 1.0)]
        for x, y in places:
            moved = text.moved(db.DVector(x, y).to_itype(layout.dbu))
            area = db.Region(moved.bbox().enlarged(300))
            if (occupied - own).interacting(area).is_empty():
                break
        else:
            moved = text.moved(db.DVector(*places[0]).to_itype(layout.dbu))
        occupied.insert(moved.bbox())
        top.shapes(layers['text']).insert(moved)

    # legend under the die
    entries = [('partition', 'partition'), ('memory', 'memory macro'), ('cell', 'standard cell'),
               ('cluster', f'spare cluster ({len(clusters)})'), ('free', f'free spare ({counts["free"]})'),
               ('mark', f'taken spare ({counts["taken"]})')]
    step = (die[2] - die[0]) / len(entries)
    size = 6.0
    y = die[1] - 14.0
    for number, (kind, text) in enumerate(entries):
        x = die[0] + number * step
        box(kind, x, y, x + size, y + size)
        if kind == 'mark':
            box('taken', x + 2.0, y + 2.0, x + size - 2.0, y + size - 2.0)
        words = label.text(text, layout.dbu, 5.0 / label.dheight())
        top.shapes(layers['text']).insert(words.moved(db.DVector(x + size + 2.0, y).to_itype(layout.dbu)))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('cell-box-visible', 'false')
    index = view.show_layout(layout, False)
    view.clear_layers()
    # the first entry of the list is drawn on top
    for name in reversed(list(STYLES)):
        fill, frame, pattern = STYLES[name]
        node = lay.LayerPropertiesNode()
        node.source = f'{layers_number(layout, layers[name])}@{index + 1}'
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 2 if name in ('mark', 'cluster', 'die') else 1
        view.insert_layer(view.begin_layers(), node)
    view.max_hier()
    view.zoom_fit()
    extent = top.dbbox()
    height = int(args.width * extent.height() / extent.width())
    view.save_image(args.png, args.width, height)
    print(f'{args.png}: {args.width} x {height} px, {len(clusters)} clusters, {counts["free"]} free and '
          f'{counts["taken"]} taken spares')


def layers_number(layout, index):
    info = layout.get_info(index)
    return f'{info.layer}/{info.datatype}'


if __name__ == '__main__':
    main()
