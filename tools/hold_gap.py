#!/usr/bin/env python3
"""Compare two files of tools/hold_gap.tcl: the gap between the estimated and the extracted hold slack.

    python3 tools/hold_gap.py ESTIMATE EXTRACTED [CORNER]

Prints, for each corner, the worst slack of each file, the gap (estimate minus extracted) over the
endpoints that both list at its median, 99th percentile and largest, the five largest gaps, and every
endpoint under 0.05 ns in the extracted file. Exits with 1 when a file has an unparsed line or the
two share no endpoint.
"""
import sys


def load(path):
    slacks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"hold_gap: {path}:{number}: unparsed line: {line.rstrip()}")
            try:
                slacks[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                sys.exit(f"hold_gap: {path}:{number}: unparsed slack: {line.rstrip()}")
    return slacks


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    estimate, extracted = load(sys.argv[1]), load(sys.argv[2])
    corners = sorted({corner for corner, _ in extracted})
    if len(sys.argv) == 4:
        corners = [sys.argv[3]]
    shared = 0
    for corner in corners:
        print(f"{corner}: worst estimate {estimate.get((corner, 'worst'), float('nan')):.4f} ns, "
              f"extracted {extracted.get((corner, 'worst'), float('nan')):.4f} ns")
        gaps = sorted((estimate[key] - extracted[key], key[1], estimate[key], extracted[key])
                      for key in extracted if key[0] == corner and key[1] != "worst" and key in estimate)
        if not gaps:
            continue
        shared += len(gaps)
        values = [gap[0] for gap in gaps]
        print(f"  {len(gaps)} endpoints in both: gap median {values[len(values) // 2]:.4f} ns, "
              f"99th percentile {values[int(len(values) * 0.99)]:.4f} ns, largest {values[-1]:.4f} ns")
        for gap, endpoint, before, after in reversed(gaps[-5:]):
            print(f"  gap {gap:.4f} ns  {endpoint}  estimate {before:.4f}  extracted {after:.4f}")
        for gap, endpoint, before, after in gaps:
            if after < 0.05:
                print(f"  under 0.05 ns extracted: {endpoint}  estimate {before:.4f}  extracted {after:.4f}")
    if shared == 0:
        sys.exit("hold_gap: the two files share no endpoint")


if __name__ == "__main__":
    main()
