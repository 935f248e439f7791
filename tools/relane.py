#!/usr/bin/env python3
"""Move the lane streams of a compiled schedule to other lanes."""

import argparse
import os
import sys


class ScheduleError(Exception):
    pass


def log(message):
    print(f"relane: {message}", flush=True)


def rotate(lines, shift, where):
    """Return the lines with lane l's stream moved to lane (l - shift) mod lanes.

    The slots, labels and slice programs stay as they are, so the result packs
    the same factor by the same rules with other entries at the lane heads.
    """
    lane_records = {}
    entries = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "lane" and len(fields) == 4:
                lane, count, wait = (int(f) for f in fields[1:])
                if lane in lane_records:
                    raise ScheduleError(f"{where}:{number}: lane {lane} given twice")
                lane_records[lane] = (count, wait)
            elif fields[0] == "e" and len(fields) == 9:
                lane, index = int(fields[1]), int(fields[2])
                entries.setdefault(lane, []).append((index, fields[3:]))
        except ValueError:
            raise ScheduleError(f"{where}:{number}: bad number in {line.strip()!r}") from None

    lanes = len(lane_records)
    if lanes == 0 or sorted(lane_records) != list(range(lanes)):
        raise ScheduleError(f"{where}: lane records do not cover lanes 0 to {lanes - 1}")
    for lane, (count, _) in lane_records.items():
        indices = [index for index, _ in entries.get(lane, [])]
        if indices != list(range(count)):
            raise ScheduleError(f"{where}: lane {lane} lists {len(indices)} entries out of order "
                                f"or against its count {count}")
    if set(entries) - set(lane_records):
        raise ScheduleError(f"{where}: entries of a lane without a lane record")

    # build the moved blocks
    source = [(lane + shift) % lanes for lane in range(lanes)]
    lane_block = [f"lane {lane} {lane_records[source[lane]][0]} {lane_records[source[lane]][1]}"
                  for lane in range(lanes)]
    entry_block = [f"e {lane} {index} {' '.join(fields)}"
                   for lane in range(lanes) for index, fields in entries.get(source[lane], [])]

    # put them where the first records of each kind stood
    output = []
    placed_lanes = placed_entries = False
    for line in lines:
        tag = line.split()[0] if line.split() else ""
        if tag == "lane":
            if not placed_lanes:
                output.extend(lane_block)
                placed_lanes = True
        elif tag == "e":
            if not placed_entries:
                output.extend(entry_block)
                placed_entries = True
        else:
            output.append(line)
    return output, source


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("schedule", help="schedule.txt of the compiler")
    parser.add_argument("-o", "--out", required=True, help="schedule.txt to write")
    parser.add_argument("--shift", type=int, default=1,
                        help="lane l takes the stream of lane l + SHIFT (default 1)")
    args = parser.parse_args(argv)

    try:
        with open(args.schedule) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split() != ["schedule", "1"]:
            raise ScheduleError(f"{args.schedule}: first record must be 'schedule 1'")
        output, source = rotate(lines, args.shift, args.schedule)
        if args.shift % len(source) == 0:
            raise ScheduleError(f"a shift of {args.shift} leaves every lane where it is")
    except (OSError, ScheduleError) as error:
        print(f"relane: error: {error}", file=sys.stderr)
        return 2

    output.insert(1, f"# lanes moved by tools/relane.py --shift {args.shift} from "
                     f"{os.path.basename(args.schedule)}")
    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(output) + "\n")
    os.replace(temporary, args.out)
    log("lane l takes the stream of lane " + ", ".join(f"{lane}: {src}" for lane, src in enumerate(source)))
    log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
