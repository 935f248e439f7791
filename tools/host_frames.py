#!/usr/bin/env python3
"""Check the host port's frame figures in doc/host.rst against a measured run."""

import re
import sys


def fail(message):
    print(f"host-frames: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: host_frames.py RUN_LOG HOST_RST")
    log_name, doc_name = sys.argv[1:]

    # measured frames by window and direction
    measured = {}
    pattern = re.compile(r"^rate: (.+) (write|read) frame, 256 words: (\d+) bytes (?:in|out), (\d+) usb clocks, status 00")
    with open(log_name) as log:
        for line in log:
            match = pattern.match(line)
            if match:
                measured[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
    print(f"host-frames: {len(measured)} measured frames in {log_name}")

    # rows of the Rates table: case, bytes, usb clocks or a range
    rows = {}
    row_pattern = re.compile(r"^(write|read) frame, 256 words(?:, n = (\d))?\s+([\d,]+) (?:in|out)\s+([\d,]+)(?: to ([\d,]+))?\s*$")
    with open(doc_name) as doc:
        for line in doc:
            match = row_pattern.match(line)
            if match:
                low = int(match.group(4).replace(",", ""))
                high = int(match.group(5).replace(",", "")) if match.group(5) else low
                rows[(match.group(1), match.group(2))] = (int(match.group(3).replace(",", "")), low, high)
    print(f"host-frames: {len(rows)} frame rows in {doc_name}")

    # the MAC window answers in its second cycle (n = 3), the SRAM window in its third (n = 4)
    checks = [
        (("MAC TX window", "write"), ("write", None)),
        (("MAC TX window", "read"), ("read", "3")),
        (("CPU SRAM window", "write"), ("write", "4")),
        (("CPU SRAM window", "read"), ("read", "4")),
    ]
    failed = 0
    for key, row in checks:
        if key not in measured:
            fail(f"no measured {key[1]} frame of the {key[0]}")
        if row not in rows:
            fail(f"no table row for a {row[0]} frame" + (f" at n = {row[1]}" if row[1] else ""))
        size, clocks = measured[key]
        table_size, low, high = rows[row]
        good = size == table_size and low <= clocks <= high
        failed += not good
        print(f"host-frames: {key[0]} {key[1]}: {size} bytes in {clocks} usb clocks, table {table_size} bytes in "
              f"{low}" + (f" to {high}" if high != low else "") + (" ok" if good else " MISMATCH"))
    if failed:
        fail(f"{failed} table figures differ from the measurement")
    print("host-frames: PASS")


if __name__ == "__main__":
    main()
