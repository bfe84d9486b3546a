#!/usr/bin/env python3
"""Static drop map

Reads the node voltages of one supply net (CSV with the columns Instance,
Terminal, Layer, X location, Y location, Voltage, as analyze_power_grid writes
them), draws the worst drop in each bin over the die as a PNG, and prints the
worst nodes of each floorplan region.
"""
import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# Map a fraction of the scale to blue, green, yellow and red
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 30, 120)), (0.33, (0, 160, 90)), (0.66, (240, 220, 0)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    # The die and the regions come from the caller, so that no copy of the
    # floorplan here goes stale when the outline changes (flow/tsu/place.mk:
    # DIE_AREA, TSU_SOUTH_CHANNEL; flow/tsu_port/place.mk: the partition's DIE_AREA).
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=float, default=0.0, help="percent at full red; 0 takes the worst")
    parser.add_argument("--regions", required=True,
                        help="name:ymin:ymax,... for the per-region worst nodes, e.g. "
                             "south:0:4.32,partitions:4.32:62.1,band:62.1:153.9 for the top")
    args = parser.parse_args()

    # Read the nodes
    print(f"ir_map: reading {args.voltages}")
    nodes = []
    with open(args.voltages, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) < 6 or "Voltage" not in header[-1]:
            sys.exit(f"ir_map: {args.voltages} has no voltage header")
        for row in reader:
            if len(row) < 6:
                sys.exit(f"ir_map: unparsed line {row}")
            voltage = float(row[5])
            drop = voltage if args.ground else args.supply - voltage
            nodes.append((float(row[3]), float(row[4]), 100.0 * drop / args.supply, row[0]))
    if not nodes:
        sys.exit("ir_map: no nodes")
    worst = max(nodes, key=lambda node: node[2])
    print(f"ir_map: {len(nodes)} nodes, worst {worst[2]:.2f}% at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f})")

    # Report the worst nodes by region
    for region in args.regions.split(","):
        name, low, high = region.split(":")
        inside = [node for node in nodes if float(low) <= node[1] < float(high)]
        if not inside:
            print(f"ir_map: region {name}: no nodes")
            continue
        inside.sort(key=lambda node: -node[2])
        mean = sum(node[2] for node in inside) / len(inside)
        print(f"ir_map: region {name}: {len(inside)} nodes, mean {mean:.2f}%, worst "
              + ", ".join(f"{node[2]:.2f}% {node[3]} ({node[0]:.1f}, {node[1]:.1f})" for node in inside[:3]))

    # Bin the worst drop and draw the map, north up
    width = int(args.die[0] / args.bin) + 1
    height = int(args.die[1] / args.bin) + 1
    grid = [[-1.0] * width for _ in range(height)]
    for x, y, drop, _ in nodes:
        column = min(max(int(x / args.bin), 0), width - 1)
        row = min(max(height - 1 - int(y / args.bin), 0), height - 1)
        grid[row][column] = max(grid[row][column], drop)
    scale = args.scale if args.scale > 0 else worst[2]
    zoom = 4
    rows = []
    for values in grid:
        pixels = []
        for value in values:
            rgb = (255, 255, 255) if value < 0 else colour(value / scale)
            pixels.extend(rgb * zoom)
        rows.extend([pixels] * zoom)
    write_png(args.png, width * zoom, height * zoom, rows)
    print(f"ir_map: wrote {args.png}, full scale {scale:.2f}% (red), white where no node lies")


if __name__ == "__main__":
    main()
