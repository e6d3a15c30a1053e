"""Small raster canvas written as PNG with numpy and zlib (matplotlib and PIL are not installed)."""

import struct
import zlib

import numpy as np

# 3x5 glyphs, rows top to bottom
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], "-": ["000", "000", "111", "000", "000"],
    "+": ["000", "010", "111", "010", "000"], " ": ["000", "000", "000", "000", "000"],
    "(": ["010", "100", "100", "100", "010"], ")": ["010", "001", "001", "001", "010"],
    ",": ["000", "000", "000", "010", "100"], "/": ["001", "001", "010", "100", "100"],
    "=": ["000", "111", "000", "111", "000"], ":": ["000", "010", "000", "010", "000"],
    "A": ["010", "101", "111", "101", "101"], "B": ["110", "101", "110", "101", "110"],
    "C": ["011", "100", "100", "100", "011"], "D": ["110", "101", "101", "101", "110"],
    "E": ["111", "100", "110", "100", "111"], "F": ["111", "100", "110", "100", "100"],
    "G": ["011", "100", "101", "101", "011"], "H": ["101", "101", "111", "101", "101"],
    "I": ["111", "010", "010", "010", "111"], "J": ["001", "001", "001", "101", "010"],
    "K": ["101", "101", "110", "101", "101"], "L": ["100", "100", "100", "100", "111"],
    "M": ["101", "111", "111", "101", "101"], "N": ["110", "101", "101", "101", "101"],
    "O": ["010", "101", "101", "101", "010"], "P": ["110", "101", "110", "100", "100"],
    "Q": ["010", "101", "101", "110", "011"], "R": ["110", "101", "110", "101", "101"],
    "S": ["011", "100", "010", "001", "110"], "T": ["111", "010", "010", "010", "010"],
    "U": ["101", "101", "101", "101", "111"], "V": ["101", "101", "101", "101", "010"],
    "W": ["101", "101", "111", "111", "101"], "X": ["101", "101", "010", "101", "101"],
    "Y": ["101", "101", "010", "010", "010"], "Z": ["111", "001", "010", "100", "111"],
    "_": ["000", "000", "000", "000", "111"],
}


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def rect(self, x0, y0, x1, y1, color, fill=False, thickness=1):
        height, width, _ = self.pixels.shape
        x0, x1 = sorted((int(round(x0)), int(round(x1))))
        y0, y1 = sorted((int(round(y0)), int(round(y1))))
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, width - 1), min(y1, height - 1)
        if fill:
            self.pixels[y0:y1 + 1, x0:x1 + 1] = color
            return
        for t in range(thickness):
            self.pixels[y0 + t, x0:x1 + 1] = color
            self.pixels[y1 - t, x0:x1 + 1] = color
            self.pixels[y0:y1 + 1, x0 + t] = color
            self.pixels[y0:y1 + 1, x1 - t] = color

    def dot(self, x, y, color, radius=1):
        self.rect(x - radius, y - radius, x + radius, y + radius, color, fill=True)

    def line(self, x0, y0, x1, y1, color):
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        for t in np.linspace(0.0, 1.0, steps):
            self.dot(x0 + (x1 - x0) * t, y0 + (y1 - y0) * t, color, radius=0)

    def text(self, x, y, string, color=(0, 0, 0), scale=2):
        for index, char in enumerate(string.upper()):
            glyph = GLYPHS.get(char, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for col, bit in enumerate(bits):
                    if bit == "1":
                        px = x + (index * 4 + col) * scale
                        py = y + row * scale
                        self.rect(px, py, px + scale - 1, py + scale - 1, color, fill=True)

    def save(self, path):
        height, width, _ = self.pixels.shape
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def sequential(value):
    """Blue to yellow to red for 0..1."""
    stops = np.array([[49, 54, 149], [69, 117, 180], [116, 173, 209], [171, 217, 233], [254, 224, 144],
                      [253, 174, 97], [244, 109, 67], [215, 48, 39], [165, 0, 38]], dtype=float)
    position = min(max(value, 0.0), 1.0) * (len(stops) - 1)
    low = int(np.floor(position))
    high = min(low + 1, len(stops) - 1)
    fraction = position - low
    return tuple(int(c) for c in stops[low] * (1 - fraction) + stops[high] * fraction)


def diverging(value):
    """Blue below zero, pale at zero, red above, for -1..1."""
    return sequential(0.5 + 0.5 * value)
