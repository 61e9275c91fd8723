# Database access and PNG writing

import struct
import sys
import zlib

import odb


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        print(f"FAIL database {path} holds no design")
        sys.exit(1)
    return db, db.getChip().getBlock()


def write_png(path, image):
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"wrote {path}, {image.shape[1]} x {image.shape[0]} pixels")
