#!/usr/bin/env python3
"""Picture of a placed DEF with chosen cells marked.

Standard cells are grey by density, macros green and the cells that match
the patterns red, with a square drawn round each so that a single cell
shows at the size of the die.
"""

import argparse
import fnmatch
import re
import struct
import zlib


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--mark', action='append', default=[], help='instance name pattern')
    parser.add_argument('--macro', default='fake*', help='master name pattern of macros')
    parser.add_argument('--lef', action='append', default=[], help='LEF files for the macro sizes')
    parser.add_argument('--width', type=int, default=440)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        text = open(path).read()
        for name, width, height in re.findall(r'^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S | re.M):
            sizes[name] = (float(width), float(height))

    units = 1000
    die = None
    cells = []
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace('\\', ''), master, int(x), int(y), orient))
    if die is None:
        raise SystemExit('mark_cells: no DIEAREA')

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    width = args.width
    height = int(round(width * die_height / die_width))
    scale = width / die_width
    pixels = bytearray(width * height * 3)
    density = [0] * (width * height)

    def to_pixel(x, y):
        return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)

    marked = []
    for name, master, x, y, orient in cells:
        if fnmatch.fnmatchcase(master, args.macro):
            size = sizes.get(master)
            if size is None:
                continue
            w, h = size if orient in ('N', 'S', 'FN', 'FS') else (size[1], size[0])
            x0, y1 = to_pixel(x, y)
            x1, y0 = to_pixel(x + w * units, y + h * units)
            for py in range(max(y0, 0), min(y1 + 1, height)):
                for px in range(max(x0, 0), min(x1 + 1, width)):
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes((120, 200, 120))
            continue
        px, py = to_pixel(x, y)
        if 0 <= px < width and 0 <= py < height:
            density[py * width + px] += 1
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.mark):
            marked.append((px, py))

    peak = max(density) or 1
    for index, count in enumerate(density):
        if count and pixels[index * 3] == 0:
            shade = 40 + int(120 * count / peak)
            pixels[index * 3:index * 3 + 3] = bytes((shade, shade, shade))
    for px, py in marked:
        for dy in range(-4, 5):
            for dx in range(-4, 5):
                if max(abs(dx), abs(dy)) in (0, 1, 4):
                    qx, qy = px + dx, py + dy
                    if 0 <= qx < width and 0 <= qy < height:
                        pixels[(qy * width + qx) * 3:(qy * width + qx) * 3 + 3] = bytes((255, 40, 40))
    write_png(args.out, width, height, pixels)
    print(f'mark_cells: {len(marked)} cells marked in {args.out}')


if __name__ == '__main__':
    main()
