#!/usr/bin/env python3
"""Usage: clock_breakdown.py DATA OUT (DATA from flow/clock_breakdown.tcl)."""
import collections
import csv
import json
import os
import re
import statistics
import sys

PS = 1e12
HOLD = re.compile(r'^hold[0-9]+$')
STAGES = ['3_place', '4_cts', '5_route', '6_eco', '6_final']
STAGE_NAMES = {'3_place': 'placement', '4_cts': 'clock tree', '5_route': 'global route', '6_eco': 'ECO', '6_final': 'final'}
CLASSES = ['scan link', 'SRAM input', 'port path', 'register, same unit', 'register, between units']
MARGINS = [0, 10]
DERATE_LATE = 1.05
DERATE_EARLY = 0.95



# The SRAM gates are the 8x gate; every other clock gate is one of the RTL's.
SRAM_GATE = 'ICGx8DC'


def is_rtl_gate(master):
    return master.startswith('ICG') and not master.startswith(SRAM_GATE)

def plain(name):
    return name.replace('\\', '')


def instance(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else ''


def unit(name):
    return name.split('.')[0]


def checks(path):
    text = open(path).read()
    decoder = json.JSONDecoder()
    found = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return found
        document, index = decoder.raw_decode(text, index)
        found.extend(document['checks'])


def table(title, header, rows, widths=None):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1']
    if widths:
        lines.append('   :widths: ' + ' '.join(str(w) for w in widths))
    lines.append('')
    for row in [header] + rows:
        lines.append('   * - ' + str(row[0]))
        for cell in row[1:]:
            lines.append('     - ' + str(cell))
    return '\n'.join(lines) + '\n'


def write_csv(path, header, rows):
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def spread(values, digits=1):
    if not values:
        return '', '', ''
    return (f'{min(values):.{digits}f}', f'{statistics.mean(values):.{digits}f}', f'{max(values):.{digits}f}')


# CLOCK PATHS OF A CHECK
def clock_view(check):
    """Skew as the check sees it, common point and its level, the derates' cost on the uncommon segments, and skew without derates."""
    source = check['source_clock_path']
    target = check['target_clock_path']
    launch = source[-1]['arrival'] * PS if source else None
    capture = target[-1]['arrival'] * PS if target else None
    skew = capture - launch if source and target else None
    common = -1
    for index, (first, second) in enumerate(zip(source, target)):
        if first['pin'] != second['pin']:
            break
        common = index
    credit = abs(check['crpr']) * PS
    if common < 0 or check['source_clock'] != check['target_clock']:
        return skew, '', '', 0.0, credit, skew
    late_launch = check['path_type'] == 'max'
    launch_segment = (source[-1]['arrival'] - source[common]['arrival']) * PS
    capture_segment = (target[-1]['arrival'] - target[common]['arrival']) * PS
    if late_launch:
        cost = launch_segment * (1 - 1 / DERATE_LATE) + capture_segment * (1 / DERATE_EARLY - 1)
    else:
        cost = launch_segment * (1 / DERATE_EARLY - 1) + capture_segment * (1 - 1 / DERATE_LATE)
    nominal = skew + credit + cost if late_launch else skew - credit - cost
    return skew, source[common]['pin'], common // 2, cost, credit, nominal


def gates_on(points):
    return [point['instance'] for point in points if point.get('cell', '').startswith('ICG') and point['pin'].endswith('/GCLK')]


def branch(points):
    gates = gates_on(points)
    return gates[-1] if gates else 'free'


def path_class(check, cells):
    start, end = check['startpoint'], check['endpoint']
    inner = [point for point in check['source_path'] if point['pin'] not in (start, end)]
    if end.endswith('/SI') and re.search(r'/QN?$', start) and all(HOLD.match(point['instance']) for point in inner):
        return 'scan link'
    if cells.get(instance(end), '').startswith('fakeram'):
        return 'SRAM input'
    if '/' not in start or '/' not in end:
        return 'port path'
    if unit(instance(start)) == unit(instance(end)):
        return 'register, same unit'
    return 'register, between units'


def chain_delays(check, owner):
    """Early delay through each hold chain on the path, from its first buffer's input to its last buffer's output."""
    found = {}
    for point in check['source_path']:
        if HOLD.match(point['instance']):
            root = owner[point['instance']]
            first, last = found.get(root, (point['arrival'], point['arrival']))
            found[root] = (first, point['arrival'])
    return {root: (last - first) * PS for root, (first, last) in found.items()}


def main():
    data, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    sections = []

    # HOLD BUFFERS BY STAGE
    stage_buffers = {}
    for stage in STAGES:
        with open(f'{data}/hold_buffers_{stage}.csv') as handle:
            stage_buffers[stage] = {plain(row['instance']): row['master'] for row in csv.DictReader(handle)}
    final = stage_buffers['6_final']
    origin = {}
    rows = []
    previous = {}
    for stage in STAGES:
        current = stage_buffers[stage]
        added = [name for name in current if name not in previous]
        removed = [name for name in previous if name not in current]
        resized = [name for name in current if name in previous and previous[name] != current[name]]
        for name in added:
            origin[name] = stage
        kept = [name for name in added if name in final]
        masters = collections.Counter(final[name] for name in kept)
        rows.append([STAGE_NAMES[stage], len(current), len(added), len(removed), len(resized), len(kept),
                     masters.get('BUFx2_ASAP7_75t_R', 0), masters.get('BUFx4_ASAP7_75t_R', 0),
                     masters.get('BUFx2_ASAP7_75t_SL', 0)])
        previous = current
    write_csv(f'{out}/hold_buffers_by_stage.csv',
              ['stage', 'in database', 'new names', 'names gone', 'master changed', 'new and in final',
               'BUFx2_R in final', 'BUFx4_R in final', 'BUFx2_SL in final'], rows)
    stage_rows = rows

    # HOLD CHAINS AND THEIR ENDPOINTS
    with open(f'{data}/hold_chains.csv') as handle:
        chains = {plain(row['root']): {'driver': plain(row['driver']), 'buffers': [plain(b) for b in row['buffers'].split()],
                                       'loads': [plain(l) for l in row['loads'].split()]} for row in csv.DictReader(handle)}
    owner = {buffer: root for root, chain in chains.items() for buffer in chain['buffers']}
    cells = {}
    sessions = {}
    for mode in ['func', 'shift']:
        for corner in ['ff', 'ss']:
            found = checks(f'{data}/hold_chain_paths_{mode}_{corner}.json')
            for check in found:
                for point in check['source_path'] + check['source_clock_path'] + check['target_clock_path']:
                    cells[point['instance']] = point.get('cell', '')
            sessions[mode, corner] = found

    # Each chain's endpoints, with the worst path through it at each corner; the path's mode follows its class.
    endpoints = collections.defaultdict(dict)
    for (mode, corner), found in sessions.items():
        for check in found:
            delays = chain_delays(check, owner)
            if not delays:
                continue
            kind = path_class(check, cells)
            if (kind == 'scan link') != (mode == 'shift'):
                continue
            skew, common, level, cost, credit, nominal = clock_view(check)
            slack = check['slack'] * PS
            for root, delay in delays.items():
                record = endpoints[root].setdefault(check['endpoint'], {'class': kind, 'start': check['startpoint'], 'mode': mode})
                previous_slack = record.get(f'slack_{corner}')
                if previous_slack is None or slack < previous_slack:
                    record.update({f'slack_{corner}': slack, f'delay_{corner}': delay, f'skew_{corner}': skew, f'nominal_{corner}': nominal,
                                   f'common_{corner}': common, f'ocv_{corner}': cost, 'start': check['startpoint'],
                                   'holds': len(delays)})

    rows = []
    chain_rows = []
    for root, chain in chains.items():
        records = endpoints.get(root, {})
        kinds = {record['class'] for record in records.values()}
        # A chain whose endpoints fall in several classes counts in the class of the endpoint that needs it most at FF.
        margins = [(record.get('slack_ff', 1e9) - (record.get('delay_ff') or 0.0), record['class']) for record in records.values()]
        kind = min(margins)[1] if margins else 'not timed'
        chain['class'] = kind
        chain['classes'] = len(kinds)
        chain['mode'] = 'shift' if kind == 'scan link' else 'func'
        asked = {}
        for margin in MARGINS:
            corners = []
            for corner in ['ff', 'ss']:
                values = [record[f'slack_{corner}'] - record[f'delay_{corner}'] for record in records.values()
                          if record.get(f'slack_{corner}') is not None and record.get(f'delay_{corner}') is not None]
                if values and min(values) < margin:
                    corners.append(corner.upper())
            asked[margin] = ' and '.join(corners) if corners else 'neither'
        chain['asked'] = asked
        stages = collections.Counter(origin.get(buffer, '?') for buffer in chain['buffers'])
        chain_rows.append([root, chain['driver'], len(chain['buffers']), ' '.join(f'{s}:{n}' for s, n in sorted(stages.items())),
                           kind, chain['mode'], len(records), asked[0], asked[10]])
        for end, record in records.items():
            rows.append([root, end, record['start'], record['class'], record.get('mode', ''), record.get('holds', ''),
                         *[f'{record.get(key):.2f}' if isinstance(record.get(key), float) else '' for key in
                           ['slack_ff', 'delay_ff', 'slack_ss', 'delay_ss', 'skew_ff', 'nominal_ff', 'ocv_ff']],
                         record.get('common_ff', '')])
    write_csv(f'{out}/hold_chains.csv', ['root', 'driver', 'buffers', 'stages', 'class', 'mode', 'endpoints',
                                         'asked below 0 ps', 'asked below 10 ps'], chain_rows)
    write_csv(f'{out}/hold_endpoints.csv', ['chain root', 'endpoint', 'startpoint', 'class', 'mode', 'chains on path',
                                            'slack FF', 'chain delay FF', 'slack SS', 'chain delay SS', 'skew FF', 'skew FF without derates',
                                            'OCV cost FF', 'common point FF'], rows)

    # By class
    kinds_seen = [kind for kind in CLASSES] + sorted({chain['class'] for chain in chains.values()} - set(CLASSES))
    class_rows = []
    for kind in kinds_seen:
        members = [chain for chain in chains.values() if chain['class'] == kind]
        if not members:
            continue
        buffers = sum(len(chain['buffers']) for chain in members)
        ends = {}
        for root, chain in chains.items():
            for end, record in endpoints.get(root, {}).items():
                if record['class'] != kind:
                    continue
                if end not in ends or record.get('slack_ff', 1e9) < ends[end].get('slack_ff', 1e9):
                    ends[end] = record
        skews = [record['skew_ff'] for record in ends.values() if record.get('skew_ff') is not None]
        nominals = [record['nominal_ff'] for record in ends.values() if record.get('nominal_ff') is not None]
        stages = collections.Counter(origin.get(buffer) for chain in members for buffer in chain['buffers'])
        class_rows.append([kind, len(members), sum(1 for chain in members if chain['classes'] > 1), len(ends), buffers, *[stages.get(stage, 0) for stage in STAGES[:4]],
                           f'{statistics.mean(skews):.1f}' if skews else 'n/a', f'{max(skews):.1f}' if skews else 'n/a',
                           f'{min(skews):.1f}' if skews else 'n/a', *spread(nominals)])
    write_csv(f'{out}/hold_buffers_by_class.csv', ['class', 'chains', 'chains of several classes', 'endpoints', 'buffers', 'from placement', 'from tree stage',
                                                   'from global route', 'from ECO', 'skew FF mean', 'skew FF max',
                                                   'skew FF min', 'without derates min', 'without derates mean',
                                                   'without derates max'], class_rows)

    # By mode and corner
    corner_rows = []
    for mode in ['shift', 'func']:
        for asked in ['FF', 'SS', 'FF and SS', 'neither']:
            row = [mode, asked]
            for margin in MARGINS:
                members = [chain for chain in chains.values() if chain['mode'] == mode and chain['asked'][margin] == asked]
                row += [len(members), sum(len(chain['buffers']) for chain in members)]
            corner_rows.append(row)
    write_csv(f'{out}/hold_buffers_by_corner.csv', ['mode', 'asked for by', 'chains below 0', 'buffers below 0',
                                                    'chains below 10', 'buffers below 10'], corner_rows)

    # CLOCK TREE BRANCHES
    port_registers = set()
    with open(f'{data}/port_registers.txt') as handle:
        for line in handle:
            port_registers.add(plain(line.split()[1]))
    tree = {}
    outliers = {}
    for corner in ['ss', 'tt', 'ff']:
        with open(f'{data}/tree_nodes_{corner}.csv') as handle:
            nodes = {plain(row['instance']): row for row in csv.DictReader(handle)}
        with open(f'{data}/tree_sinks_{corner}.csv') as handle:
            sinks = list(csv.DictReader(handle))
        groups = collections.defaultdict(list)
        gate_sinks = collections.defaultdict(list)
        described = []
        for sink in sinks:
            name = plain(sink['pin'])
            chain = []
            parent = plain(sink['parent'])
            while parent in nodes:
                chain.append(parent)
                parent = plain(nodes[parent]['parent'])
            chain.reverse()
            rtl_gates = [node for node in chain if is_rtl_gate(nodes[node]['master'])]
            sram_gates = [node for node in chain if nodes[node]['master'].startswith(SRAM_GATE)]
            late = float(sink['late'])
            level = int(sink['level'])
            record = (late, level)
            if sink['clock'] == 'ring_clk':
                kind = 'ring_clk'
            elif sram_gates:
                kind = 'SRAM gates'
            elif rtl_gates:
                kind = 'gated: ' + unit(instance(name))
                gate_sinks[rtl_gates[-1]].append(late)
            else:
                kind = 'free'
            groups[kind].append(record)
            if sink['clock'] == 'clk':
                groups['all of clk'].append(record)
                if kind.startswith('gated: '):
                    groups['gated, all units'].append(record)
            if instance(name) in port_registers:
                groups['port registers, ' + sink['clock']].append(record)
            # Stage delays along the way, to tell what makes an outlier.
            stages = []
            above = None
            for node in chain:
                row = nodes[node]
                wire = float(row['input_late']) - (float(nodes[above]['output_late']) if above else 0.0)
                stages.append((node, row['master'], float(row['output_late']) - float(row['input_late']), wire, int(row['fanout'])))
                above = node
            last = nodes[chain[-1]] if chain else None
            last_wire = late - float(last['output_late']) if last else late
            distance = abs(float(sink['x']) - float(last['x'])) + abs(float(sink['y']) - float(last['y'])) if last else 0.0
            described.append({'pin': name, 'clock': sink['clock'], 'kind': kind, 'level': level, 'late': late,
                              'gate': rtl_gates[-1] if rtl_gates else (sram_gates[-1] if sram_gates else ''),
                              'stages': stages, 'last_wire': last_wire, 'distance': distance,
                              'driver': chain[-1] if chain else '', 'fanout': int(last['fanout']) if last else 0})
        gate_rows = []
        for gate, arrivals in gate_sinks.items():
            gate_rows.append((gate, float(nodes[gate]['output_late']), max(arrivals) - min(arrivals), len(arrivals), int(nodes[gate]['level'])))
        tree[corner] = (groups, gate_rows, nodes)
        clk_sinks = [sink for sink in described if sink['clock'] == 'clk']
        clk_sinks.sort(key=lambda sink: sink['late'])
        outliers[corner] = (clk_sinks[:10], clk_sinks[-10:][::-1], clk_sinks)

    tree_rows = {}
    for corner in ['ss', 'tt', 'ff']:
        groups, gate_rows, nodes = tree[corner]
        rows = []
        order = ['all of clk', 'free', 'gated, all units'] + sorted(kind for kind in groups if kind.startswith('gated: ')) + \
            ['SRAM gates', 'port registers, clk', 'ring_clk', 'port registers, ring_clk']
        for kind in order:
            if kind not in groups:
                continue
            arrivals = [record[0] for record in groups[kind]]
            levels = [record[1] for record in groups[kind]]
            gate_outputs = []
            gate_skews = []
            gates = 0
            if kind.startswith('gated'):
                wanted = kind[len('gated: '):] if kind.startswith('gated: ') else None
                chosen = [row for row in gate_rows if wanted is None or unit(row[0]) == wanted]
                gates = len(chosen)
                gate_outputs = [row[1] for row in chosen]
                gate_skews = [row[2] for row in chosen]
            elif kind == 'SRAM gates':
                sram = [node for node, row in nodes.items() if row['master'].startswith(SRAM_GATE)]
                gates = len(sram)
                gate_outputs = [float(nodes[node]['output_late']) for node in sram]
            rows.append([kind, len(arrivals), gates or '', f'{min(levels)}-{max(levels)}', *spread(arrivals),
                         f'{max(arrivals) - min(arrivals):.1f}', '/'.join(spread(gate_outputs)), '/'.join(spread(gate_skews))])
        tree_rows[corner] = rows
        write_csv(f'{out}/clock_branches_{corner}.csv', ['branch', 'sinks', 'gates', 'levels', 'insertion min', 'insertion mean',
                                                         'insertion max', 'skew', 'gate output min/mean/max',
                                                         'skew under each gate min/mean/max'], rows)
        write_csv(f'{out}/clock_gates_{corner}.csv', ['gate', 'output insertion', 'skew of its sinks', 'sinks', 'level'],
                  sorted(gate_rows, key=lambda row: row[1]))

    # What sets an outlier apart: its level count against the usual one, and the two stages furthest from the usual
    # delay, a cell against others of its master and a wire against others at its depth.
    def usual(clk_sinks):
        cell_delay = collections.defaultdict(list)
        wire_delay = collections.defaultdict(list)
        for sink in clk_sinks:
            for depth, (node, master, delay, wire, fanout) in enumerate(sink['stages']):
                cell_delay[master].append(delay)
                wire_delay[depth].append(wire)
            wire_delay['last'].append(sink['last_wire'])
        return ({master: statistics.median(values) for master, values in cell_delay.items()},
                {depth: statistics.median(values) for depth, values in wire_delay.items()},
                statistics.median([sink['level'] for sink in clk_sinks]))

    outlier_rows = {}
    for corner in ['ff', 'ss']:
        early, late, clk_sinks = outliers[corner]
        cell_median, wire_median, level_median = usual(clk_sinks)
        rows = []
        for label, group in [('latest', late), ('earliest', early)]:
            for sink in group:
                notes = []
                if sink['level'] != level_median:
                    notes.append(f"{sink['level'] - level_median:+.0f} levels against {level_median:.0f}")
                excess = []
                for depth, (node, master, delay, wire, fanout) in enumerate(sink['stages']):
                    excess.append((delay - cell_median[master], f'{node} ({master.split("_")[0]}, fanout {fanout}) {delay:.1f} ps'))
                    excess.append((wire - wire_median[depth], f'wire into {node} {wire:.1f} ps'))
                excess.append((sink['last_wire'] - wire_median['last'],
                               f"last wire {sink['last_wire']:.1f} ps over {sink['distance']:.1f} um"))
                excess.sort(key=lambda item: item[0], reverse=(label == 'latest'))
                notes += [f'{text} ({value:+.1f})' for value, text in excess[:2]]
                rows.append([label, sink['pin'], sink['kind'], sink['gate'], sink['level'], f"{sink['late']:.1f}", '; '.join(notes)])
        outlier_rows[corner] = rows
        write_csv(f'{out}/clock_outliers_{corner}.csv', ['end', 'sink', 'branch', 'nearest gate', 'levels', 'late arrival', 'what sets it apart'], rows)

    # WORST PATHS
    def path_rows(found, mode_of):
        rows = []
        for check in found:
            skew, common, level, cost, credit, nominal = clock_view(check)
            launch = check['source_clock_path'][-1]['arrival'] * PS if check['source_clock_path'] else None
            capture = check['target_clock_path'][-1]['arrival'] * PS if check['target_clock_path'] else None
            rows.append({'mode': mode_of(check), 'corner': check['corner'], 'group': check['path_group'],
                         'startpoint': check['startpoint'], 'endpoint': check['endpoint'], 'slack': check['slack'] * PS,
                         'launch clock': launch, 'capture clock': capture, 'skew': skew, 'common point': common,
                         'common level': level, 'crpr': credit, 'ocv cost': cost, 'skew without derates': nominal,
                         'launch branch': branch(check['source_clock_path']), 'capture branch': branch(check['target_clock_path']),
                         'class': path_class(check, cells),
                         'uncommon gates': ' '.join(sorted(set(gates_on(check['source_clock_path'][(level or 0) * 2 + 1:]) +
                                                             gates_on(check['target_clock_path'][(level or 0) * 2 + 1:]))))})
        return rows

    setup = checks(f'{data}/setup_worst_func_ss.json')
    for check in setup:
        check['corner'] = 'SS'
    setup_rows = path_rows(setup, lambda check: 'func')
    merged = {}
    for mode in ['func', 'shift']:
        for corner in ['ff', 'ss']:
            for check in checks(f'{data}/hold_worst_{mode}_{corner}.json'):
                check['corner'] = corner.upper()
                key = (check['startpoint'], check['endpoint'], corner)
                if key in merged:
                    if abs(merged[key][0]['slack'] - check['slack']) < 1e-15:
                        merged[key][1].add(mode)
                        continue
                    if merged[key][0]['slack'] <= check['slack']:
                        continue
                merged[key] = (check, {mode})
    hold = sorted(merged.values(), key=lambda item: item[0]['slack'])[:100]
    modes = {id(check): ' and '.join(sorted(found)) for check, found in hold}
    hold_rows = path_rows([check for check, found in hold], lambda check: modes[id(check)])
    fields = ['mode', 'corner', 'group', 'class', 'startpoint', 'endpoint', 'slack', 'launch clock', 'capture clock', 'skew',
              'common point', 'common level', 'crpr', 'ocv cost', 'skew without derates', 'launch branch', 'capture branch', 'uncommon gates']
    for name, rows in [('setup_paths_func_ss.csv', setup_rows), ('hold_paths_worst.csv', hold_rows)]:
        write_csv(f'{out}/{name}', fields, [[f'{row[field]:.2f}' if isinstance(row[field], float) else row[field]
                                              for field in fields] for row in rows])

    def path_summary(rows):
        skews = sorted(row['skew'] for row in rows if row['skew'] is not None)
        costs = [row['ocv cost'] for row in rows]
        nominals = sorted(row['skew without derates'] for row in rows if row['skew without derates'] is not None)
        quartiles = statistics.quantiles(skews, n=4) if len(skews) > 3 else [0, 0, 0]
        levels = collections.Counter(row['common level'] for row in rows)
        branches = collections.Counter()
        for row in rows:
            for side in ['launch branch', 'capture branch']:
                branches[row[side]] += 1
        commons = collections.Counter(row['common point'] for row in rows)
        same = sum(1 for row in rows if row['launch branch'] == row['capture branch'])
        return {'slack': spread([row['slack'] for row in rows]), 'skew': (skews[0], *quartiles, skews[-1]),
                'negative skew': sum(1 for skew in skews if skew < 0), 'ocv': spread(costs), 'nominal': spread(nominals),
                'crpr': spread([row['crpr'] for row in rows]), 'levels': sorted(levels.items(), key=lambda item: (item[0] == '', item[0])),
                'branches': branches.most_common(8), 'commons': commons.most_common(6), 'same branch': same,
                'classes': collections.Counter(row['class'] for row in rows).most_common(),
                'mix': collections.Counter((row['mode'], row['corner'], row['group']) for row in rows).most_common()}

    summaries = {'setup': path_summary(setup_rows), 'hold': path_summary(hold_rows)}
    with open(f'{out}/summary.json', 'w') as handle:
        json.dump({'stages': stage_rows, 'classes': class_rows, 'corners': corner_rows, 'tree': tree_rows,
                   'outliers': outlier_rows, 'paths': summaries}, handle, indent=1, default=str)

    # TABLES
    text = []
    text.append(table('Hold buffers by the stage that added them',
                      ['Stage', 'In database', 'New names', 'Names gone', 'Master changed', 'New and in final',
                       'BUFx2_R', 'BUFx4_R', 'BUFx2_SL'], stage_rows))
    text.append(table('Hold buffers by path class (skew at FF: capture minus launch clock arrival, ps)',
                      ['Class', 'Chains', 'Of several classes', 'Endpoints', 'Buffers', 'Placement', 'Tree stage', 'Global route', 'ECO',
                       'Skew mean', 'Skew max', 'Skew min', 'No derates min', 'No derates mean', 'No derates max'], class_rows))
    text.append(table('Hold chains by the mode and corner whose check asks for them',
                      ['Mode', 'Asked for by', 'Chains (below 0 ps)', 'Buffers (below 0 ps)',
                       'Chains (below 10 ps)', 'Buffers (below 10 ps)'], corner_rows))
    for corner in ['ss', 'tt', 'ff']:
        text.append(table(f'Clock branches at {corner.upper()} (late arrivals, ps)',
                          ['Branch', 'Sinks', 'Gates', 'Levels', 'Min', 'Mean', 'Max', 'Skew',
                           'Gate output min/mean/max', 'Skew under each gate min/mean/max'], tree_rows[corner]))
    for corner in ['ff', 'ss']:
        text.append(table(f'Latest and earliest sinks of clk at {corner.upper()}',
                          ['End', 'Sink', 'Branch', 'Nearest gate', 'Levels', 'Late arrival', 'What sets it apart'],
                          outlier_rows[corner]))
    for name, summary in summaries.items():
        rows = [['slack min/mean/max', '/'.join(summary['slack'])],
                ['skew min, quartiles, max', ', '.join(f'{value:.1f}' for value in summary['skew'])],
                ['paths with negative skew', summary['negative skew']],
                ['CRPR credit min/mean/max', '/'.join(summary['crpr'])],
                ['OCV cost on the uncommon segments min/mean/max', '/'.join(summary['ocv'])],
                ['skew without derates min/mean/max', '/'.join(summary['nominal'])],
                ['common point level (count)', ', '.join(f'{level}: {count}' for level, count in summary['levels'])],
                ['launch and capture under the same gate or both free', summary['same branch']],
                ['branches that recur (launch and capture ends)', ', '.join(f'{gate} ({count})' for gate, count in summary['branches'])],
                ['common points that recur', ', '.join(f'{pin} ({count})' for pin, count in summary['commons'])],
                ['classes', ', '.join(f'{kind} ({count})' for kind, count in summary['classes'])],
                ['mode, corner and group', ', '.join(f'{" ".join(key)} ({count})' for key, count in summary['mix'])]]
        text.append(table(f'The 100 worst {name} paths', ['Figure', 'Value'], rows))
    with open(f'{out}/tables_generated.rst', 'w') as handle:
        handle.write('\n'.join(text))


if __name__ == '__main__':
    main()
