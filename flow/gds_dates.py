import mmap
import struct
import sys

# KLayout stamps the time of writing into each BGNLIB and BGNSTR record, so
# a layout streamed again from an unchanged DEF would differ in its bytes
# from the one that sign-off judged. Every such date is set to one value.
BGNLIB = 0x0102
BGNSTR = 0x0502
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def main(path):
    dated = 0
    with open(path, "r+b") as handle, mmap.mmap(handle.fileno(), 0) as data:
        at = 0
        size = len(data)
        while at + 4 <= size:
            length, kind = struct.unpack_from(">HH", data, at)
            if length < 4:
                if length == 0 and kind == 0:
                    break  # padding after ENDLIB
                sys.exit("%s: record of length %d at byte %d" % (path, length, at))
            if kind in (BGNLIB, BGNSTR):
                if length != 4 + len(FIXED):
                    sys.exit("%s: date record of length %d at byte %d" % (path, length, at))
                data[at + 4:at + length] = FIXED
                dated += 1
            at += length
        if dated == 0:
            sys.exit("%s: no library or structure record" % path)
    print("%s: %d dates fixed" % (path, dated))


if __name__ == "__main__":
    main(sys.argv[1])
