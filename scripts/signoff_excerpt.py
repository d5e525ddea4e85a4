#!/usr/bin/env python3
"""Excerpts of sign-off runs' output for runs/: each check's verdict line, the figures and the
final verdict of each run, in the order given. A log that holds several runs is cut at the
last line that names the run's configuration (--start), and each excerpt ends at its verdict.

  python3 scripts/signoff_excerpt.py --commit C --out runs/FILE.txt \
      [--drop-reason CHECK ...] "TITLE=LOG" "TITLE=LOG@START" ...

--drop-reason leaves out the reason on a named check's N/A line, where it names a folder outside
the project, and says so in the excerpt.
"""
import argparse
import re
import sys

KEEP = re.compile(r'^(signoff \d|PASS |FAIL |N/A |SIGNOFF |figures:|\s+fail )')


def excerpt(path, start, drop):
    with open(path, errors='replace') as log:
        lines = log.read().splitlines()
    if start:
        marks = [n for n, line in enumerate(lines) if start in line]
        if not marks:
            sys.exit(f'{path}: no line holds {start!r}')
        lines = lines[marks[-1]:]
    kept = []
    for line in lines:
        if KEEP.match(line):
            line = re.sub(r'; logs in .*', '', line)
            fields = line.split(None, 2)
            if fields[0] == 'N/A' and len(fields) == 3 and fields[1] in drop:
                line = line[:line.index(fields[2])] + '(reason left out: it names a folder outside the project)'
            kept.append(line)
            if line.startswith('SIGNOFF '):
                return kept
    sys.exit(f'{path}: the run has no verdict line')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--commit', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--drop-reason', action='append', default=[], metavar='CHECK')
    parser.add_argument('runs', nargs='+', help='TITLE=LOG or TITLE=LOG@START')
    args = parser.parse_args()
    parts = []
    for run in args.runs:
        title, _, where = run.partition('=')
        path, _, start = where.partition('@')
        if not title or not path:
            sys.exit(f'cannot read {run!r}')
        parts.append((title, excerpt(path, start, args.drop_reason)))
    with open(args.out, 'w') as out:
        out.write(f'Excerpts of sign-off runs on a clean checkout of commit {args.commit}, written by\n'
                  'scripts/signoff_excerpt.py: each check\'s verdict line, the figures and the\n'
                  'final verdict of each run, copied from its output. Notes are left out.\n\n')
        for title, lines in parts:
            out.write(f'== {title}\n' + '\n'.join(lines) + '\n\n')


if __name__ == '__main__':
    main()
