#!/usr/bin/env python3
import re
import sys

# Each pad covers the four M9 straps of its net. The points run along each strap 1.75 um
# apart and stay inside the pad.
PAD = 16.0
STRAP_SHIFTS = (-6.0, -2.0, 2.0, 6.0)
ALONG = [-7.0 + 1.75 * step for step in range(9)]


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r'\s*set\s+(\w+)\s+([-0-9.]+)\s*$', line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def centres(first, pitch, size):
    position = first
    while position + PAD / 2 <= size:
        yield position
        position += pitch


def main():
    settings = read_settings(sys.argv[1] if len(sys.argv) > 1 else 'flow/settings.tcl')
    pitch = settings['bump_pitch']
    rows = list(centres(settings['bump_row'], pitch, settings['die_height']))
    for net, column in (('VDD', settings['bump_column_vdd']), ('VSS', settings['bump_column_vss'])):
        print(f'sources.{net} = [')
        for x in centres(column, pitch, settings['die_width']):
            for y in rows:
                for shift in STRAP_SHIFTS:
                    points = ', '.join(f'["M9", {x + shift:.2f}, {y + along:.2f}]' for along in ALONG)
                    print(f'    {points},')
        print(']')


if __name__ == '__main__':
    main()
