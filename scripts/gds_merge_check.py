"""Check a top's merged GDS against its partition's own GDS and the top layout it reuses."""
import argparse
import json
import sys
import time

import klayout.db as db


class Unreadable(Exception):
    pass


class Collect(db.TileOutputReceiver):

    def __init__(self):
        self.region = db.Region()

    def put(self, ix, iy, tile, region, dbu, clip):
        self.region.insert(region)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f'{path}: cannot read: {error}')
    return layout


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f'{path} has {len(tops)} top cells: {" ".join(c.name for c in tops)}')
    return tops[0]


def named_cell(layout, path, name):
    if not layout.has_cell(name):
        raise Unreadable(f'{path} has no cell {name}')
    return layout.cell(name)


def placements(layout, cell):
    found = []
    for parent in cell.each_parent_inst():
        for trans in parent.child_inst().cell_inst.each_cplx_trans():
            found.append((layout.cell(parent.parent_cell_index()).name, str(trans.to_itrans(layout.dbu))))
    return sorted(found)


def layers_in(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


def shapes(layout, cell, key, skip=None, flags=None):
    iterator = db.RecursiveShapeIterator(layout, cell, layer_index(layout, key))
    if skip is not None:
        iterator.unselect_cells([skip.cell_index()])
    if flags is not None:
        iterator.shape_flags = flags
    iterator.reset()
    return iterator


# labels are compared as sets, because the merge doubles the labels of the
# standard cells that both the top and the partition carry
def flat_texts(layout, cell, key, skip=None):
    texts = set()
    iterator = shapes(layout, cell, key, skip, db.Shapes.STexts)
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.add((text.string, str(text.trans)))
        iterator.next()
    return texts


def xor(jobs, dbu, args, outlines=None):
    tiling = db.TilingProcessor()
    tiling.dbu = dbu
    tiling.tile_size(args.tile, args.tile)
    tiling.threads = args.threads
    if outlines is not None:
        tiling.input('outlines', outlines)

    receivers = {}
    for number, (key, first, second) in enumerate(jobs):
        tiling.input(f'a{number}', first)
        tiling.input(f'b{number}', second)
        receivers[key] = Collect()
        tiling.output(f'x{number}', receivers[key])
        if outlines is None:
            script = f'_output(x{number}, (a{number} ^ b{number}) & _tile)'
        else:
            # clipping ahead of the XOR makes a tile within the partitions cost nothing
            script = f'var clip = _tile - outlines; _output(x{number}, (a{number} & clip) ^ (b{number} & clip))'
        tiling.queue(script)
    if jobs:
        tiling.execute('gds_merge_check')
    return {key: receiver.region.merged() for key, receiver in receivers.items()}


def rows(keys, differences, dbu, present=None, texts=None):
    table = []
    for key in keys:
        region = differences[key]
        row = {'layer': f'{key[0]}/{key[1]}',
               'polygons': region.count(),
               'area_um2': round(region.area() * dbu * dbu, 6),
               'examples_um': [[round(v * dbu, 4) for v in (p.bbox().left, p.bbox().bottom,
                                                             p.bbox().right, p.bbox().top)]
                               for _, p in zip(range(5), region.each())]}
        if present is not None:
            row['present'] = [key in present[0], key in present[1]]
        if texts is not None:
            first, second = texts[key]
            row['texts'] = len(first ^ second)
        found = row.get('present', [True, True])
        row['equal'] = row['polygons'] == 0 and row.get('texts', 0) == 0 and found[0] == found[1]
        table.append(row)
    return table


def check_partition(merged, partition, args):
    start = time.time()
    cells = (named_cell(merged, args.merged, args.cell), named_cell(partition, args.partition, args.cell))
    present = (layers_in(merged, cells[0]), layers_in(partition, cells[1]))
    keys = sorted(present[0] | present[1])
    jobs = [(key, shapes(merged, cells[0], key), shapes(partition, cells[1], key)) for key in keys]
    differences = xor(jobs, merged.dbu, args)
    texts = {key: (flat_texts(merged, cells[0], key), flat_texts(partition, cells[1], key)) for key in keys}
    return {'layers': rows(keys, differences, merged.dbu, present, texts),
            'seconds': round(time.time() - start, 1)}


def check_outside(merged, reference, tops, outlines, args):
    start = time.time()
    present = (layers_in(merged, tops[0]), layers_in(reference, tops[1]))
    keys = sorted(present[0] | present[1])
    jobs = [(key, shapes(merged, tops[0], key), shapes(reference, tops[1], key)) for key in keys]
    differences = xor(jobs, merged.dbu, args, outlines)
    return {'layers': rows(keys, differences, merged.dbu, present),
            'seconds': round(time.time() - start, 1)}


def check_top(merged, reference, tops, args):
    start = time.time()
    skip = (merged.cell(args.cell), reference.cell(args.cell))
    keys = sorted(layers_in(merged, tops[0]) | layers_in(reference, tops[1]))
    jobs = [(key, shapes(merged, tops[0], key, skip[0]), shapes(reference, tops[1], key, skip[1]))
            for key in keys]
    differences = xor(jobs, merged.dbu, args)
    texts = {key: (flat_texts(merged, tops[0], key, skip[0]), flat_texts(reference, tops[1], key, skip[1]))
             for key in keys}
    return {'layers': rows(keys, differences, merged.dbu, texts=texts),
            'seconds': round(time.time() - start, 1)}


def write_text(path, record):
    with open(path, 'w') as handle:
        handle.write(f'merged        {record["merged"]}\npartition     {record["partition"]}\n'
                     f'reference top {record["reference_top"]}\n\n')
        if 'error' in record:
            handle.write(f'ERROR {record["error"]}\n')
            return
        handle.write(f'top cells: {" and ".join(record["top_cells"])}\n'
                     f'placements of {record["cell"]}:\n')
        for parent, trans in record['placements']['merged']:
            handle.write(f'  {parent} {trans}\n')
        handle.write('outlines (um):\n')
        for box in record['outlines_um']:
            handle.write(f'  {box}\n')
        titles = {'partition': f'{record["cell"]} in the merged GDS against the partition GDS',
                  'outside': 'all shapes outside the outlines against the reference top',
                  'top': "the top's own shapes over the whole die against the reference top"}
        for name, title in titles.items():
            check = record['checks'][name]
            handle.write(f'\n{title} ({check["seconds"]} s)\n')
            handle.write(f'{"layer":>7} {"polygons":>9} {"xor um2":>12} {"texts":>6} present  equal\n')
            for row in check['layers']:
                present = ' '.join('yes' if p else 'no' for p in row.get('present', ())) or '-'
                handle.write(f'{row["layer"]:>7} {row["polygons"]:>9} {row["area_um2"]:>12.4f} '
                             f'{row.get("texts", "-"):>6} {present:<8} {"yes" if row["equal"] else "NO"}\n')
        handle.write(f'\n{record["result"]}\n')
        for failure in record['failures']:
            handle.write(f'  {failure}\n')


def compare(args, record):
    merged = read_layout(args.merged)
    partition = read_layout(args.partition)
    reference = read_layout(args.reference_top)
    if len({merged.dbu, partition.dbu, reference.dbu}) != 1:
        raise Unreadable(f'database units differ: {merged.dbu}, {partition.dbu} and {reference.dbu} um')
    tops = (top_cell(merged, args.merged), top_cell(reference, args.reference_top))
    cells = (named_cell(merged, args.merged, args.cell), named_cell(reference, args.reference_top, args.cell))
    named_cell(partition, args.partition, args.cell)

    failures = []
    record['top_cells'] = [cell.name for cell in tops]
    if tops[0].name != tops[1].name:
        failures.append(f'top cell {tops[0].name} in the merged GDS, {tops[1].name} in the reference')

    record['placements'] = {'merged': placements(merged, cells[0]), 'reference': placements(reference, cells[1])}
    if record['placements']['merged'] != record['placements']['reference']:
        failures.append(f'placements of {args.cell} differ from the reference top')
    own = [p for p in record['placements']['merged'] if p[0] == tops[0].name]
    if len(own) != args.instances or len(own) != len(record['placements']['merged']):
        failures.append(f'{len(record["placements"]["merged"])} placements of {args.cell} in the merged GDS, '
                        f'{len(own)} of them in {tops[0].name}, {args.instances} expected there')

    # the outlines are the partition's extent in the reference top, so a new
    # partition that grows past it shows up as a difference outside them
    outlines = db.Region()
    for instance in cells[1].each_parent_inst():
        if instance.parent_cell_index() == tops[1].cell_index():
            for trans in instance.child_inst().cell_inst.each_cplx_trans():
                outlines.insert(cells[1].bbox().transformed(trans))
    record['outlines_um'] = [[round(v * reference.dbu, 4) for v in (b.left, b.bottom, b.right, b.top)]
                             for b in (p.bbox() for p in outlines.each())]

    record['checks'] = {'partition': check_partition(merged, partition, args),
                        'outside': check_outside(merged, reference, tops, outlines, args),
                        'top': check_top(merged, reference, tops, args)}
    for name, check in record['checks'].items():
        changed = [row['layer'] for row in check['layers'] if not row['equal']]
        if changed:
            failures.append(f'{name}: layers {" ".join(changed)} differ')

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--merged', required=True, help='merged GDS of the new top')
    parser.add_argument('--partition', required=True, help="the partition's own GDS")
    parser.add_argument('--reference-top', required=True, help='GDS of the top whose layout is reused')
    parser.add_argument('--cell', required=True, help='partition cell name')
    parser.add_argument('--instances', type=int, default=4)
    parser.add_argument('--threads', type=int, default=4, choices=range(1, 5))
    parser.add_argument('--tile', type=float, default=40.0, help='tile size in um')
    parser.add_argument('--json', required=True)
    parser.add_argument('--text', required=True)
    args = parser.parse_args()
    start = time.time()
    record = {'merged': args.merged, 'partition': args.partition, 'reference_top': args.reference_top,
              'cell': args.cell}

    try:
        failures = compare(args, record)
    except (Unreadable, RuntimeError) as error:
        record['error'] = str(error)
        with open(args.json, 'w') as handle:
            json.dump(record, handle, indent=1)
        write_text(args.text, record)
        print(f'gds_merge_check: ERROR {error}')
        sys.exit(2)

    record['failures'] = failures
    record['result'] = 'FAIL' if failures else 'PASS'
    record['seconds'] = round(time.time() - start, 1)
    with open(args.json, 'w') as handle:
        json.dump(record, handle, indent=1)
        handle.write('\n')
    write_text(args.text, record)
    counts = ', '.join(f'{name} {len(check["layers"])} layers' for name, check in record['checks'].items())
    print(f'gds_merge_check: {record["result"]} {"; ".join(failures) or counts} '
          f'({len(record["placements"]["merged"])} placements, {record["seconds"]} s)')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
