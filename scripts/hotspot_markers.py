#!/usr/bin/env python3
"""Hot spot with frame markers: the time to the first throttle, measured in simulation.

  insert BENCH SVH   paste the measurement task of SVH into a copy of the chip bench; when it
                     runs, every lane's marker lies in one slot unless +skewed is given, and
                     each lane's clock phase is drawn over a word slot (four lane clock
                     periods), not over one period
  run BINARY OUT     run the built bench over a range of seeds and write OUT/bursts.csv and
                     OUT/summary.txt
  summarize OUT      write the summary again from the logs in OUT

A run fails when a seed's log does not end in BENCH PASS, holds a line the summary cannot read,
or has fewer timed bursts than asked for.
"""

import argparse
import collections
import concurrent.futures
import csv
import pathlib
import re
import subprocess
import sys

CORE_PERIOD_NS = 8.316
BURST = re.compile(
    r'^HOTSPOT burst (\d+) length (\d+) output (\d) slot (\d+) heads ([01]{4}) turn ([01]{4}) '
    r'head_edge (\d+) rise_edge (\d+) rises ([01]{4}) cycles (-?\d+)$')


def insert(bench_path, svh_path):
    """Paste the task before the watchdog, hook it into the test case, and put every marker
    in one slot when it runs."""
    bench = pathlib.Path(bench_path)
    lines = bench.read_text().split('\n')
    task = pathlib.Path(svh_path).read_text().rstrip('\n').split('\n')

    def find(pattern):
        found = [i for i, line in enumerate(lines) if re.search(pattern, line)]
        if len(found) != 1:
            sys.exit(f'{bench}: {len(found)} lines match {pattern!r}, expected 1')
        return found[0]

    case = find(r'^\s*"drr": run_drr\(\);$')
    indent = re.match(r'\s*', lines[case]).group(0)
    lines.insert(case + 1, f'{indent}"hotspot_markers": run_hotspot_markers();')
    source = find(r'lane_source\[lane\] = new\(lane, skews\[lane\]\);')
    if not re.match(r'^\s*for \(int lane = 0; lane < 4; lane\+\+\) begin$', lines[source - 1]):
        sys.exit(f'{bench}: no lane loop before the front ends are made')
    lines.insert(source - 1, "    if (test_name == \"hotspot_markers\" && !$test$plusargs(\"skewed\")) skews = '{0, 0, 0, 0};")
    phase = find(r"^\s*lane_phase\[lane\] = real'\(random\.range\(0, 12474\)\) / 1000\.0;$")
    lines.insert(phase + 1, '      if (test_name == "hotspot_markers") lane_phase[lane] = 4.0 * lane_phase[lane];')
    watchdog = find(r'^  // watchdog$')
    lines[watchdog:watchdog] = [f'  // from {svh_path}'] + task + ['']
    bench.write_text('\n'.join(lines))


def run_seed(binary, out, seed, bursts, no_markers, skewed, pairs):
    args = [binary, f'+verilator+seed+{seed}', '+verilator+rand+reset+2', f'+seed={seed}',
            '+test=hotspot_markers', f'+bursts={bursts}', f'+period_ns={CORE_PERIOD_NS}', '+limit_us=100000']
    if no_markers:
        args.append('+no_markers')
    if skewed:
        args.append('+skewed')
    if pairs:
        args.append('+pairs')
    with open(out / f'seed{seed}.log', 'w') as log:
        return subprocess.run(args, stdout=log, stderr=subprocess.STDOUT).returncode


def read_logs(out, seeds, bursts):
    """Timed bursts of every seed, and the reasons the run fails."""
    rows = []
    failures = []
    for seed in seeds:
        path = out / f'seed{seed}.log'
        if not path.exists():
            failures.append(f'seed {seed}: no log')
            continue
        text = path.read_text().split('\n')
        found = []
        for line in text:
            if line.startswith('HOTSPOT'):
                match = BURST.match(line)
                if not match:
                    failures.append(f'seed {seed}: unread line {line!r}')
                    continue
                found.append(match)
        last = [line for line in text if line and not line.startswith('- ')]
        if not last or last[-1] != 'BENCH PASS':
            failures.append(f'seed {seed}: ends in {last[-1] if last else "nothing"!r}')
        if len(found) != bursts:
            failures.append(f'seed {seed}: {len(found)} timed bursts of {bursts}')
        previous = 'reset'
        for match in found:
            burst, length, output, slot, heads, turn, head_edge, rise_edge, rises, cycles = match.groups()
            rows.append({'seed': seed, 'burst': int(burst), 'length': int(length), 'after': previous,
                         'output': int(output), 'slot': int(slot), 'heads': heads, 'turn': turn,
                         'head_edge': int(head_edge), 'rise_edge': int(rise_edge), 'rises': rises,
                         'cycles': int(cycles)})
            previous = length
    return rows, failures


def span(values):
    low, high = min(values), max(values)
    return (f'{low} to {high} cycles, {low * CORE_PERIOD_NS / 1000:.2f} to '
            f'{high * CORE_PERIOD_NS / 1000:.2f} us')


def summarize(out, seeds, bursts, title):
    rows, failures = read_logs(out, seeds, bursts)
    with open(out / 'bursts.csv', 'w', newline='') as table:
        writer = csv.DictWriter(table, fieldnames=['seed', 'burst', 'length', 'after', 'output', 'slot', 'heads',
                                                   'turn', 'head_edge', 'rise_edge', 'rises', 'cycles'])
        writer.writeheader()
        writer.writerows(rows)
    lines = [f'# {title}', f'# seeds {seeds[0]} to {seeds[-1]}, {bursts} bursts each, '
             f'{len(rows)} bursts timed', '']
    by_length = collections.defaultdict(list)
    for row in rows:
        by_length[row['length']].append(row)
    for length in sorted(by_length):
        group = by_length[length]
        lines.append(f'{length} words: {len(group)} bursts, {span([r["cycles"] for r in group])}')
        counts = collections.Counter(r['cycles'] for r in group)
        lines.append('  bursts by cycles: ' + ', '.join(f'{c} x{counts[c]}' for c in sorted(counts)))
        for after in sorted({r['after'] for r in group}):
            part = [r['cycles'] for r in group if r['after'] == after]
            lines.append(f'  after {after}: {len(part)} bursts, {span(part)}')
        together = [r['cycles'] for r in group if r['heads'].count('1') > 1]
        if together:
            lines.append(f'  first heads in two or more partitions on one edge: {len(together)} bursts, '
                         f'{span(together)}')
        else:
            lines.append('  first heads in two or more partitions on one edge: no burst')
        turns = sorted({r['turn'] for r in group})
        lines.append(f'  arbiter turns at the first head write: {" ".join(turns)}')
        lines.append(f'  start slots after a marker: {len({r["slot"] for r in group})} of 48 drawn')
    lines.append('')
    lines += [f'FAIL {failure}' for failure in failures]
    lines.append('HOTSPOT MARKERS FAIL' if failures or not rows else 'HOTSPOT MARKERS PASS')
    (out / 'summary.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[:60]))
    if len(lines) > 60:
        print(f'... {len(lines) - 60} more lines in {out / "summary.txt"}')
    return 1 if failures or not rows else 0


def seed_range(text):
    first, _, last = text.partition('-')
    return list(range(int(first), int(last or first) + 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest='command', required=True)
    paste = commands.add_parser('insert')
    paste.add_argument('bench')
    paste.add_argument('svh')
    for name in ('run', 'summarize'):
        command = commands.add_parser(name)
        if name == 'run':
            command.add_argument('binary')
            command.add_argument('--jobs', type=int, default=4)
        command.add_argument('out')
        command.add_argument('--seeds', type=seed_range, default=seed_range('1-4'))
        command.add_argument('--bursts', type=int, default=10)
        command.add_argument('--no-markers', action='store_true')
        command.add_argument('--skewed', action='store_true', help="the bench's marker skews of 0, 4, 8 and 12 words")
        command.add_argument('--pairs', action='store_true',
                             help='32 words, then 64 into the same output 3 to 20 slots after a marker')
        command.add_argument('--title', default='hot spot with frame markers')
    args = parser.parse_args()

    if args.command == 'insert':
        insert(args.bench, args.svh)
        return 0
    out = pathlib.Path(args.out)
    if args.command == 'run':
        out.mkdir(parents=True, exist_ok=True)
        for old in out.glob('seed*.log'):
            old.unlink()
        binary = str(pathlib.Path(args.binary).resolve())
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            list(pool.map(lambda seed: run_seed(binary, out, seed, args.bursts, args.no_markers, args.skewed,
                                                    args.pairs), args.seeds))
    return summarize(out, args.seeds, args.bursts, args.title)


if __name__ == '__main__':
    sys.exit(main())
