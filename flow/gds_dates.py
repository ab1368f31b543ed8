"""Clear the modification and access dates that a GDS writer stamps on the library and on every cell, so
that a stream of the same layout is the same file."""

import sys

BGNLIB = 0x01
BGNSTR = 0x05


def clear_dates(data):
    out = bytearray(data)
    position = 0
    stamped = 0
    while position + 4 <= len(out):
        length = int.from_bytes(out[position:position + 2], "big")
        if length < 4 or position + length > len(out):
            raise SystemExit(f"gds_dates: bad record length {length} at byte {position}")
        record = out[position + 2]
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit(f"gds_dates: date record of {length} bytes at byte {position}")
            out[position + 4:position + 28] = bytes(24)
            stamped += 1
        position += length
        if record == 0x04:  # ENDLIB
            break
    if stamped == 0:
        raise SystemExit("gds_dates: no library or cell header found")
    return bytes(out), stamped


def main():
    path = sys.argv[1]
    with open(path, "rb") as file:
        data = file.read()
    cleared, count = clear_dates(data)
    with open(path, "wb") as file:
        file.write(cleared)
    print(f"gds_dates: {count} date records cleared in {path}")


if __name__ == "__main__":
    main()
