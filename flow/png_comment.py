#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# png_comment.py -- copy a PNG with a text chunk naming its generator
# ----------------------------------------------------------------------------

import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: png_comment.py INPUT OUTPUT COMMENT")
    source, target, comment = sys.argv[1:]
    with open(source, "rb") as stream:
        data = stream.read()
    if not data.startswith(SIGNATURE):
        raise SystemExit(f"png_comment: {source} is no PNG")
    # The text chunk goes right after the header chunk, which is 25 bytes long.
    header_end = len(SIGNATURE) + 25
    text = chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
    with open(target, "wb") as stream:
        stream.write(data[:header_end] + text + data[header_end:])


if __name__ == "__main__":
    main()
