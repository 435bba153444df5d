#!/usr/bin/env python3
import argparse
import collections
import sys

RECORD_DIGITS = 9


class BadInput(Exception):
    pass


def read_hex(path, digits):
    values = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise BadInput("%s: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != digits:
            raise BadInput("%s:%d: '%s' is not %d hex digits" % (path, number, text, digits))
        try:
            values.append(int(text, 16))
        except ValueError:
            raise BadInput("%s:%d: '%s' is not hexadecimal" % (path, number, text))
    return values


# east record: mvx[35:28] mvy[27:23] layer[22] x[21:11] y[10:0]
def unpack(record):
    return (record >> 22) & 1, (record >> 11) & 0x7FF, record & 0x7FF


def measure(records):
    layers = {}
    for index, record in enumerate(records):
        layer, x, y = unpack(record)
        if (x, y) in layers:
            raise BadInput("record %d repeats pixel x %d y %d" % (index, x, y))
        layers[x, y] = layer

    above = [(layer, layers[x, y - 1]) for (x, y), layer in layers.items() if (x, y - 1) in layers]
    left = [(layer, layers[x - 1, y]) for (x, y), layer in layers.items() if (x - 1, y) in layers]
    if not above:
        raise BadInput("no pixel has a pixel above it, so there is nothing to compare")

    lines = collections.defaultdict(lambda: [0, 0])
    for (x, y), layer in layers.items():
        if (x, y - 1) in layers:
            lines[y][0] += 1
            lines[y][1] += layer != layers[x, y - 1]

    return {
        "records": len(records),
        "layer_one": sum(layers.values()),
        "above_pairs": len(above),
        "above_changes": sum(a != b for a, b in above),
        "left_pairs": len(left),
        "left_changes": sum(a != b for a, b in left),
        "lines": dict(lines),
    }


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="share of east records whose layer differs from the pixel above")
    parser.add_argument("records", help="expect.hex of a case, one 36-bit east record a line")
    parser.add_argument("--counts", help="the case's counts.hex, whose fourth value is the record count")
    parser.add_argument("--min", type=float, help="fail when the share from the pixel above is below this percent")
    parser.add_argument("--by-line", action="store_true", help="print the share of each line")
    options = parser.parse_args()

    try:
        records = read_hex(options.records, RECORD_DIGITS)
        if not records:
            raise BadInput("%s: no records" % options.records)
        if options.counts:
            counts = read_hex(options.counts, 8)
            if len(counts) < 4:
                raise BadInput("%s: %d values, the record count is the fourth" % (options.counts, len(counts)))
            if counts[3] != len(records):
                raise BadInput("%s holds %d records, %s says %d" % (options.records, len(records),
                                                                     options.counts, counts[3]))
        figures = measure(records)
    except BadInput as error:
        print("layer_changes: %s" % error, file=sys.stderr)
        return 2

    share = percent(figures["above_changes"], figures["above_pairs"])
    print("records %d, layer 1 in %d (%.1f%%)" % (
        figures["records"], figures["layer_one"], percent(figures["layer_one"], figures["records"])))
    print("layer differs from the pixel above: %d of %d pixels (%.1f%%)" % (
        figures["above_changes"], figures["above_pairs"], share))
    print("layer differs from the pixel to the left: %d of %d pixels (%.1f%%)" % (
        figures["left_changes"], figures["left_pairs"],
        percent(figures["left_changes"], figures["left_pairs"])))
    shares = {y: percent(changed, total) for y, (total, changed) in figures["lines"].items()}
    print("lines below another line: %d, their share from %.1f%% to %.1f%%" % (
        len(shares), min(shares.values()), max(shares.values())))
    if options.by_line:
        for y in sorted(shares):
            total, changed = figures["lines"][y]
            print("  y %4d: %d of %d pixels (%.1f%%)" % (y, changed, total, shares[y]))

    if options.min is not None and share < options.min:
        print("layer_changes: %.1f%% of pixels change layer from the pixel above, below the %.1f%% asked for" % (
            share, options.min), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
