#!/usr/bin/env python3
"""Write the [frozen] table of an ECO level's sign-off configuration from the cells that its stage removed."""

import argparse
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='the released layout that the ECO starts from')
    parser.add_argument('--removed', required=True, help="the stage's list of removed cells, one a line")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    removed = [line.strip() for line in Path(args.removed).read_text().splitlines() if line.strip()]
    lines = [
        '# Written by scripts/eco/frozen_table.py (make eco1-frozen) from the ECO stage\'s list of removed cells; '
        'do not edit',
        '[frozen]',
        f'start = "{args.start}"',
        'keep = ["pins", "pin_order", "outline", "placement"]',
    ]
    if removed:
        lines.append('except = [')
        lines.extend(f'  "{name}",' for name in sorted(removed))
        lines.append(']')
        lines.append('reason = "gates of the released netlist whose every load moved to the changed logic, or '
                     'whose cone the change replaced, removed by the ECO stage once nothing read them"')
    Path(args.out).write_text('\n'.join(lines) + '\n')
    print(f'frozen: {len(removed)} removed cells listed in {args.out}')


if __name__ == '__main__':
    main()
