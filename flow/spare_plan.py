#!/usr/bin/env python3
# Picks the points of the spare cell clusters from the placed design that flow/payette_cwd/eco2.tcl writes out.
# Usage: spare_plan.py SPARES_JSON DESIGN_JSON CLUSTERS_JSON
import fnmatch
import json
import sys

TILE_UM = 1.0
STEP_UM = 2.0
MACRO_CLEARANCE_UM = 2.2
BIN_MARGIN_PCT = 3.0
CLUSTER_SPREAD_UM = 4.0


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def inside(point, box, margin=0.0):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def seam_mouths(macros, seam_box, depth):
    # Stacked SRAMs of one column leave a gap between them, and its two open ends are the mouths.
    boxes = [m['box'] for m in macros if inside(((m['box'][0] + m['box'][2]) / 2, (m['box'][1] + m['box'][3]) / 2),
                                               seam_box)]
    mouths = []
    for lower in boxes:
        for upper in boxes:
            if lower is upper or abs(lower[0] - upper[0]) > 0.01 or upper[1] <= lower[3]:
                continue
            if any(other[1] >= lower[3] and other[3] <= upper[1] and abs(other[0] - lower[0]) < 0.01
                   for other in boxes):
                continue
            y0, y1 = lower[3], upper[1]
            mouths.append([lower[0] - depth, y0 - depth, lower[0], y1 + depth])
            mouths.append([lower[2], y0 - depth, lower[2] + depth, y1 + depth])
    return mouths


def main():
    spares = json.load(open(sys.argv[1]))
    design = json.load(open(sys.argv[2]))
    core = design['core']
    seam_box = design['regions']['seam']
    slice_box = design['regions']['slice']
    bin_um = spares['bin_um']
    radius = spares['plan_radius_um']
    mouths = seam_mouths(design['macros'], seam_box, spares['mouth_um'])

    # CLUSTER AREA
    areas = design['master_areas']
    cluster_area = {}
    for domain, kinds in spares['kinds'].items():
        inputs = sum(count * design['master_inputs'][master] for master, count in kinds.items())
        ties = -(-inputs // spares['pins_per_tie'])
        cluster_area[domain] = sum(count * areas[master] for master, count in kinds.items()) + \
            ties * areas[spares['tie_cell']]

    # BINS
    bins = {}
    for entry in design['bins']:
        bins[(entry['i'], entry['j'])] = entry

    def bin_of(point):
        i = int((point[0] - core[0]) // bin_um)
        j = int((point[1] - core[1]) // bin_um)
        return bins.get((i, j))

    # CANDIDATE POINTS
    candidates = []
    y = core[1] + STEP_UM / 2
    while y <= core[3] - STEP_UM / 2:
        x = core[0] + STEP_UM / 2
        while x <= core[2] - STEP_UM / 2:
            point = (round(x, 3), round(y, 3))
            x += STEP_UM
            if inside(point, seam_box, -STEP_UM):
                domain = 'seam'
            elif point[0] <= slice_box[0] - STEP_UM and not inside(point, seam_box, STEP_UM):
                domain = 'aon'
            else:
                continue
            if any(inside(point, m['box'], MACRO_CLEARANCE_UM) for m in design['macros']):
                continue
            if any(inside(point, mouth, CLUSTER_SPREAD_UM) for mouth in mouths):
                continue
            # The legalizer spreads a cluster over a few microns, so every bin that it may reach must have room
            # for all of it.
            reached = [bin_of((point[0] + dx, point[1] + dy)) for dx in (-CLUSTER_SPREAD_UM, 0, CLUSTER_SPREAD_UM)
                       for dy in (-CLUSTER_SPREAD_UM, 0, CLUSTER_SPREAD_UM)]
            if bin_of(point) is None or bin_of(point)['free'] < 0.5 * bin_um * bin_um:
                continue
            if any(entry is not None and entry['free'] > 0 and
                   100.0 * (entry['used'] + cluster_area[domain]) / entry['free'] >
                   spares['bin_max_pct'] - BIN_MARGIN_PCT for entry in reached):
                continue
            candidates.append({'point': point, 'domain': domain})
        y += STEP_UM

    # CELLS IN TILES
    tiles = {}
    for cell in design['cells']:
        key = (cell['domain'], int(cell['x'] // TILE_UM), int(cell['y'] // TILE_UM))
        tile = tiles.setdefault(key, {'count': 0, 'x': 0.0, 'y': 0.0})
        tile['count'] += 1
        tile['x'] += cell['x']
        tile['y'] += cell['y']
    for tile in tiles.values():
        tile['x'] /= tile['count']
        tile['y'] /= tile['count']
    # A tile's cells lie within one tile's width of its mean, which the radius allows for.
    reach_of = {}
    span = int(radius // TILE_UM) + 1
    for index, candidate in enumerate(candidates):
        covered = []
        ci = int(candidate['point'][0] // TILE_UM)
        cj = int(candidate['point'][1] // TILE_UM)
        for i in range(ci - span, ci + span + 1):
            for j in range(cj - span, cj + span + 1):
                key = (candidate['domain'], i, j)
                tile = tiles.get(key)
                if tile and manhattan(candidate['point'], (tile['x'], tile['y'])) <= radius - TILE_UM:
                    covered.append(key)
        reach_of[index] = covered

    # SEEDS
    # Each unit of the data flow gets the candidate nearest the middle of its cells first.
    clusters = []
    uncovered = dict((key, tile['count']) for key, tile in tiles.items())

    def take(index, unit):
        candidate = candidates[index]
        clusters.append({'domain': candidate['domain'], 'x': candidate['point'][0], 'y': candidate['point'][1],
                         'unit': unit, 'seed': bool(unit), 'index': index})
        for key in reach_of[index]:
            uncovered.pop(key, None)

    for unit, pattern in spares['units']:
        if pattern.startswith('group:'):
            members = [c for c in design['cells'] if c['group'] == pattern[6:]]
        else:
            members = [c for c in design['cells'] if fnmatch.fnmatchcase(c['name'], pattern)]
        if not members:
            sys.exit('no cell of unit %s (%s)' % (unit, pattern))
        total = sum(c['area'] for c in members)
        middle = (sum(c['x'] * c['area'] for c in members) / total, sum(c['y'] * c['area'] for c in members) / total)
        seam_area = sum(c['area'] for c in members if c['domain'] == 'seam')
        domain = 'seam' if seam_area > total / 2 else 'aon'
        choices = [i for i, c in enumerate(candidates) if c['domain'] == domain]
        if not choices:
            sys.exit('no candidate point for unit %s' % unit)
        best = min(choices, key=lambda i: (manhattan(candidates[i]['point'], middle), candidates[i]['point']))
        if any(manhattan(candidates[best]['point'], (c['x'], c['y'])) < radius for c in clusters):
            print('Unit %s shares a cluster near (%.1f, %.1f)' % (unit, middle[0], middle[1]))
            continue
        take(best, unit)

    # COVER
    # Then the candidate that covers the most uncovered cells, until every cell is covered.
    while uncovered:
        gains = []
        for index in reach_of:
            gain = sum(uncovered.get(key, 0) for key in reach_of[index])
            if gain > 0:
                gains.append((gain, -candidates[index]['point'][0], -candidates[index]['point'][1], index))
        if not gains:
            left = sum(uncovered.values())
            places = ', '.join('%s (%.1f, %.1f)' % (key[0], tiles[key]['x'], tiles[key]['y']) for key in sorted(uncovered))
            sys.exit('%d cells in %d tiles lie beyond every candidate point: %s' % (left, len(uncovered), places))
        take(max(gains)[3], '')

    # PRUNING
    # Greedy cover ends with clusters that take slivers left by others. Each cluster whose cells every other
    # cluster already covers is dropped, the least needed first; the units' own clusters stay.
    covered_by = {}
    for cluster in clusters:
        covered_by[cluster['index']] = set(reach_of[cluster['index']])
    while True:
        counts = {}
        for keys in covered_by.values():
            for key in keys:
                counts[key] = counts.get(key, 0) + 1
        spare_ones = [c for c in clusters if not c['seed'] and all(counts[key] > 1 for key in covered_by[c['index']])]
        if not spare_ones:
            break
        drop = min(spare_ones, key=lambda c: (len(covered_by[c['index']]), c['x'], c['y']))
        clusters.remove(drop)
        del covered_by[drop['index']]

    # LABELS
    # A cover cluster is named after the unit of the data flow with the most cells within its reach.
    def unit_of(cell):
        for unit, pattern in spares['units']:
            if pattern.startswith('group:') and cell['group'] == pattern[6:]:
                return unit
            if not pattern.startswith('group:') and fnmatch.fnmatchcase(cell['name'], pattern):
                return unit
        return 'other'

    for cluster in clusters:
        if cluster['unit']:
            continue
        counts = {}
        for cell in design['cells']:
            if cell['domain'] == cluster['domain'] and \
                    manhattan((cell['x'], cell['y']), (cluster['x'], cluster['y'])) <= radius:
                unit = unit_of(cell)
                counts[unit] = counts.get(unit, 0) + 1
        cluster['unit'] = max(sorted(counts), key=lambda u: counts[u]) if counts else 'other'

    order = sorted(clusters, key=lambda c: (c['domain'] != 'aon', c['x'], c['y']))
    for number, cluster in enumerate(order):
        cluster['name'] = 'c%02d' % number
        del cluster['index']
    json.dump({'clusters': order, 'mouths': mouths, 'cluster_area_um2': cluster_area}, open(sys.argv[3], 'w'),
              indent=1)
    print('Candidate points: %d, clusters: %d always-on and %d seam' % (
        len(candidates), sum(c['domain'] == 'aon' for c in order), sum(c['domain'] == 'seam' for c in order)))
    for cluster in order:
        print('  %s %-4s (%6.1f, %5.1f) %s' % (cluster['name'], cluster['domain'], cluster['x'], cluster['y'],
                                              cluster['unit']))


main()
