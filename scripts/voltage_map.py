#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib

import numpy

# One panel a layer, VDD in the top row and VSS below, then a colour bar from 0 to the
# scale's top. Squares without a grid node stay white.
GAP = 8
BAR = 12


def colour(fraction):
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 200)), (0.6, (120, 200, 60)),
             (0.8, (250, 200, 40)), (1.0, (200, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_panel(path, width, height):
    panel = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    drops = []
    for row in csv.DictReader(open(path)):
        value = float(row['value (mV)'])
        if value == 0.0:
            continue
        drops.append(value)
        x0, y0, x1, y1 = (int(float(row[key])) for key in ('x0', 'y0', 'x1', 'y1'))
        panel[height - min(y1, height):height - y0, x0:min(x1, width)] = colour(value / SCALE)
    return panel, drops


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


parser = argparse.ArgumentParser()
parser.add_argument('maps', help='folder with NET.LAYER.csv from flow/ir_maps.tcl')
parser.add_argument('output')
parser.add_argument('--layers', default='M9 M7 M5 M1')
parser.add_argument('--scale', type=float, default=21.0, help='drop in mV at the top of the scale')
parser.add_argument('--width', type=int, default=353)
parser.add_argument('--height', type=int, default=259)
arguments = parser.parse_args()
SCALE = arguments.scale

layers = arguments.layers.split()
columns = len(layers)
image = numpy.full((2 * arguments.height + 3 * GAP + BAR, columns * arguments.width + (columns - 1) * GAP, 3),
                   255, dtype=numpy.uint8)
for row, net in enumerate(('VDD', 'VSS')):
    for column, layer in enumerate(layers):
        panel, drops = read_panel(f'{arguments.maps}/{net}.{layer}.csv', arguments.width, arguments.height)
        top = row * (arguments.height + GAP)
        left = column * (arguments.width + GAP)
        image[top:top + arguments.height, left:left + arguments.width] = panel
        print(f'{net} {layer}: {min(drops):.1f} to {max(drops):.1f} mV over {len(drops)} squares')

bar_top = 2 * arguments.height + 2 * GAP
for x in range(image.shape[1]):
    image[bar_top:bar_top + BAR, x] = colour(x / (image.shape[1] - 1))
write_png(arguments.output, image)
