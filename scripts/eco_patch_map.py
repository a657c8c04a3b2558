"""Draw where an ECO's patch cells sit among the spares of the strip

Usage: python3 scripts/eco_patch_map.py ECO.def SPARES.txt OUT.png [Y_MAX_UM]

ECO.def is the stage's layout (or the base, for the spares' places) and SPARES.txt the stage's
reports/eco_spares.txt (patch cell, spare, master a line). The picture shows the area from y = 0 to Y_MAX_UM
(60 um unless given) at 2.5 pixels a micron: free spares grey, patch flops red, patch gates blue, and the
registers of the base that the patch's endpoints name (u_bridge.response_data, u_apb, the ports' handshake
registers and the response clock gate) green. Exits 1 when the
DEF has no spare or a listed spare is missing from it.
"""
import re
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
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
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(1)
    y_max = float(sys.argv[4]) if len(sys.argv) == 5 else 60.0
    units = 1000
    places = {}
    die_x = 0
    with open(sys.argv[1]) as handle:
        inside = False
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die_x = max(numbers[0::2])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    name = match.group(1)
                    if name.startswith(('spare_', 'u_bridge.response_data', 'u_apb.', 'u_key.ready_seen',
                                        'u_query.ready', 'u_index.query_done', 'u_bridge.u_response_gate')):
                        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    spares = {name: place for name, place in places.items() if name.startswith('spare_')}
    if not spares:
        print('eco_patch_map: the DEF has no spare')
        sys.exit(1)
    used = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 3:
                continue
            spare = words[-2]
            if spare not in spares:
                print(f'eco_patch_map: {spare} is not in the DEF')
                sys.exit(1)
            used[spare] = words[-1]
    scale = 2.5
    width = int(die_x / units * scale) + 1
    height = int(y_max * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def dot(x, y, colour, size):
        px = int(x * scale)
        py = height - 1 - int(y * scale)
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                if 0 <= px + dx < width and 0 <= py + dy < height:
                    offset = ((py + dy) * width + px + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)

    for name, (x, y, master) in places.items():
        if name.startswith('u_'):
            dot(x, y, (60, 170, 60), 0)
    for name, (x, y, master) in spares.items():
        if name not in used:
            dot(x, y, (170, 170, 170), 1)
    for name, master in used.items():
        x, y, _ = spares[name]
        flop = master.startswith('SDF')
        dot(x, y, (210, 30, 30) if flop else (30, 60, 210), 2 if flop else 1)
    write_png(sys.argv[3], pixels, width, height)
    print(f'eco_patch_map: {len(used)} patch cells of {len(spares)} spares drawn in {width} x {height} pixels')


if __name__ == '__main__':
    main()
