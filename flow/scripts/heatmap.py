#!/usr/bin/env python3
import argparse
import csv

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("csv_file", help="gui::dump_heatmap output: x0,y0,x1,y1,value in um and percent")
parser.add_argument("png")
parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
args = parser.parse_args()

boxes = []
with open(args.csv_file) as handle:
    reader = csv.reader(handle)
    next(reader)
    for row in reader:
        boxes.append([float(value) for value in row])

width = max(box[2] for box in boxes)
height = max(box[3] for box in boxes)
image = lay.PixelBuffer(int(width * args.scale) + 1, int(height * args.scale) + 1)
image.fill(0xffffffff)


# blue through green and yellow to red, dark red above 100%
def colour(value):
    stops = [(0, (40, 40, 160)), (50, (40, 170, 60)), (80, (240, 220, 40)), (100, (220, 30, 30)), (150, (90, 0, 0))]
    value = max(0.0, min(150.0, value))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            rgb = [round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb)]
            return 0xff000000 | (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0xff5a0000


rows = image.height()
for x0, y0, x1, y1, value in boxes:
    pixel = colour(value)
    for x in range(int(x0 * args.scale), int(x1 * args.scale)):
        for y in range(int(y0 * args.scale), int(y1 * args.scale)):
            image.set_pixel(x, rows - 1 - y, pixel)
image.write_png(args.png)
print(f"{args.png}: {len(boxes)} tiles, {width:.1f} x {height:.1f} um")
