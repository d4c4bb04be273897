import hashlib
import struct
import sys

# GDS records whose body is a time stamp: BGNLIB and BGNSTR
STAMPED = (0x0102, 0x0502)


def gds_digest(path):
    digest = hashlib.sha256()
    data = open(path, "rb").read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError("%s: record of length %d at byte %d" % (path, length, offset))
        record = data[offset:offset + length]
        if kind in STAMPED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            return digest.hexdigest()
    raise ValueError("%s: no end of library" % path)


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    if sys.argv[1] == "--write":
        for path in sys.argv[2:]:
            print("%s  %s" % (file_digest(path), path.rsplit("/", 1)[-1]))
        return 0
    recorded = {}
    for line in open(sys.argv[1]):
        if line.strip() and not line.startswith("#"):
            value, name = line.split()
            recorded[name] = value
    failed = False
    for path in sys.argv[2:]:
        name = path.rsplit("/", 1)[-1]
        if name not in recorded:
            print("LAYOUT SUMS FAILED: %s has no recorded sum" % name)
            failed = True
            continue
        try:
            value = file_digest(path)
        except (OSError, ValueError) as error:
            print("LAYOUT SUMS FAILED: %s" % error)
            failed = True
            continue
        if value != recorded[name]:
            print("LAYOUT SUMS FAILED: %s differs from the recorded layout (%s, recorded %s)" % (path, value, recorded[name]))
            failed = True
        else:
            print("%s equals the recorded layout (%s)" % (path, value))
    print("LAYOUT SUMS FAILED" if failed else "LAYOUT SUMS PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
