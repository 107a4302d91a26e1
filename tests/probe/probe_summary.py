"""Sum the register timing probe's lines over the bench logs of one run set.

Every log must hold exactly one probe line, each must pass, and each kind of event must be seen at
least once over the set, or the check fails.
"""
import argparse
import re
import sys

LINE = re.compile(
    r"^timing probe: (PASS|FAIL), (\d+) violations; (\d+) busy falls, (\d+) STREAMS_ACTIVE clears "
    r"\(worst ([\d.]+) ns\); (\d+) reads taken ([\d.e+]+) to ([\d.e+]+) ns after edge 7; "
    r"(\d+) BIST_RESULT reads while busy$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    failed = False
    totals = {"busy falls": 0, "STREAMS_ACTIVE clears": 0, "reads": 0, "BIST_RESULT reads while busy": 0}
    status_worst = 0.0
    read_first = None
    read_last = None
    for path in args.logs:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if line.startswith("timing probe: ")]
        summaries = [LINE.match(line) for line in lines]
        parsed = [match for match in summaries if match]
        if len(parsed) != 1:
            print(f"{path}: {len(parsed)} probe summary lines, expected 1")
            failed = True
            continue
        for line in lines:
            if not LINE.match(line):
                print(f"{path}: {line}")
        match = parsed[0]
        if match.group(1) != "PASS":
            print(f"{path}: probe FAIL with {match.group(2)} violations")
            failed = True
        totals["busy falls"] += int(match.group(3))
        totals["STREAMS_ACTIVE clears"] += int(match.group(4))
        totals["reads"] += int(match.group(6))
        totals["BIST_RESULT reads while busy"] += int(match.group(9))
        status_worst = max(status_worst, float(match.group(5)))
        if int(match.group(6)) > 0:
            first, last = float(match.group(7)), float(match.group(8))
            read_first = first if read_first is None else min(read_first, first)
            read_last = last if read_last is None else max(read_last, last)
    for kind, count in totals.items():
        if count == 0:
            print(f"no {kind} seen over {len(args.logs)} logs")
            failed = True
    reads = "none" if read_first is None else f"{read_first:.3f} to {read_last:.3f} ns"
    print(f"register timing: {'FAIL' if failed else 'PASS'} over {len(args.logs)} runs: "
          f"{totals['busy falls']} busy falls, {totals['STREAMS_ACTIVE clears']} STREAMS_ACTIVE clears "
          f"(worst {status_worst:.3f} ns after the C16I edge), {totals['reads']} reads taken {reads} after "
          f"edge 7, {totals['BIST_RESULT reads while busy']} BIST_RESULT reads while busy")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
