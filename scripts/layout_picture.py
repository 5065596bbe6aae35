import struct
import sys
import zlib

from openroad import Design, Tech

db_path, png_path = sys.argv[-2], sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = 4.0
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1
pixels = bytearray([16, 16, 16] * width * height)

# one colour a unit, macros grey
colours = {
    "u_input": (230, 160, 40), "u_cost": (240, 220, 60), "u_left_path": (80, 200, 120),
    "u_path_ul": (60, 160, 230), "u_path_u": (120, 120, 250), "u_path_ur": (180, 110, 240),
    "u_select": (240, 90, 90), "u_fallback": (240, 140, 140), "u_convert": (250, 120, 60),
    "u_output": (250, 80, 170), "u_regfile": (90, 220, 220), "u_config_sync": (60, 190, 190),
}

def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) / dbu * scale)
    x1 = int((box.xMax() - die.xMin()) / dbu * scale)
    y0 = int((box.yMin() - die.yMin()) / dbu * scale)
    y1 = int((box.yMax() - die.yMin()) / dbu * scale)
    for y in range(max(y0, 0), min(y1 + 1, height)):
        row = (height - 1 - y) * width
        for x in range(max(x0, 0), min(x1 + 1, width)):
            pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

macro_colour = (150, 150, 150)
drawn = set()
core = block.getCoreArea()
fill(core, (40, 40, 40))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), macro_colour)
        drawn.add("macros")
        continue
    name = inst.getName()
    units = [part for part in name.replace("/", ".").split(".") if part.startswith("u_")]
    colour = colours.get(units[0]) if units else None
    if colour is None:
        continue
    fill(inst.getBBox(), colour)
    drawn.add(units[0])

# legend below the die, one entry for each unit drawn
# glyphs of 5 by 9 dots, the last two rows below the baseline
font = {
    "a": "..... ..... .###. ....# .#### #...# .#### ..... .....",
    "b": "#.... #.... ####. #...# #...# #...# ####. ..... .....",
    "c": "..... ..... .#### #.... #.... #.... .#### ..... .....",
    "d": "....# ....# .#### #...# #...# #...# .#### ..... .....",
    "e": "..... ..... .###. #...# ##### #.... .###. ..... .....",
    "f": "..##. .#... ####. .#... .#... .#... .#... ..... .....",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... ####. #...# #...# #...# #...# ..... .....",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###. ..... .....",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#. ..... .....",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###. ..... .....",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.# ..... .....",
    "n": "..... ..... ####. #...# #...# #...# #...# ..... .....",
    "o": "..... ..... .###. #...# #...# #...# .###. ..... .....",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #.... ..... .....",
    "s": "..... ..... .#### #.... .###. ....# ####. ..... .....",
    "t": ".#... .#... ####. .#... .#... .#... ..##. ..... .....",
    "u": "..... ..... #...# #...# #...# #...# .#### ..... .....",
    "v": "..... ..... #...# #...# #...# .#.#. ..#.. ..... .....",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#. ..... .....",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...# ..... .....",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... ##### ..... .....",
    "_": "..... ..... ..... ..... ..... ..... ..... ##### .....",
}
dot = 3
advance = 6 * dot
line_height = 12 * dot
margin = 4 * dot
entries = [(unit, colour) for unit, colour in colours.items() if unit in drawn]
if "macros" in drawn:
    entries.append(("macros", macro_colour))
column_width = 2 * line_height + max(len(unit) for unit, _ in entries) * advance
columns = max(1, (width - 2 * margin) // column_width)
legend_rows = -(-len(entries) // columns)
canvas_height = height + 2 * margin + legend_rows * line_height
pixels += bytearray([16, 16, 16] * width * (canvas_height - height))

def paint(x, y, size_x, size_y, colour):
    for row in range(y, y + size_y):
        pixels[3 * (row * width + x):3 * (row * width + x + size_x)] = bytes(colour) * size_x

for index, (unit, colour) in enumerate(entries):
    x = margin + (index // legend_rows) * column_width
    y = height + margin + (index % legend_rows) * line_height
    paint(x, y + 2 * dot, 7 * dot, 7 * dot, colour)
    for position, character in enumerate(unit):
        for row, bits in enumerate(font[character].split()):
            for column, bit in enumerate(bits):
                if bit == "#":
                    paint(x + 10 * dot + position * advance + column * dot, y + row * dot, dot, dot, (220, 220, 220))

# png with one filter byte a row
raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(canvas_height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, canvas_height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
