"""Copy the worst path of each sign-off timing report into one text file.

usage: worst_paths.py OUT TITLE LABEL=REPORT [LABEL=REPORT ...]

Each REPORT is a timing report of the sign-off command (for example
build/signoff/nyala_pmi/timing/func/SS/setup.rpt); the path with the least
slack is copied whole under the LABEL. A report without a path with a
slack line stops the script.
"""
import re
import sys


def worst(path):
    text = open(path).read()
    best = None
    count = 0
    for part in text.split('Startpoint:')[1:]:
        match = re.search(r'(-?\d+\.\d+)\s+slack', part)
        if not match:
            continue
        count += 1
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, ('Startpoint:' + part).rstrip() + '\n')
    if best is None:
        sys.exit('worst_paths: no path with a slack line in %s' % path)
    return best[1], count


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out, title = sys.argv[1], sys.argv[2]
    lines = [title, 'Written by runs/worst_paths.py from the reports named below.', '']
    for entry in sys.argv[3:]:
        label, path = entry.split('=', 1)
        text, count = worst(path)
        lines += ['=== %s (worst of %d paths in %s)' % (label, count, path.split('/signoff/')[-1]), '', text]
    open(out, 'w').write('\n'.join(lines))


main()
