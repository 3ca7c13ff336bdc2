#!/usr/bin/env python3
"""Compares the slice insertion that the top's clock tree was built to with the
routed slice's, before the top's ECO rounds, which read the final views but do
not move the tree.

Usage: insertion_compare.py EARLY FINAL TOLERANCE_PS REPORT

EARLY and FINAL each hold one figure in ps, the mean clock arrival at the
slice's register clock pins that views.tcl writes at SS. The report gives both
and their difference; the exit status is 1 when they differ by more than the
tolerance (the slice feeds would then need rebalancing on the final views,
which the flow does not do), and 2 when a file is missing or unreadable.
"""
import sys


def read_figure(path):
    try:
        with open(path) as handle:
            words = handle.read().split()
    except OSError as error:
        sys.exit(f"insertion_compare: FAIL, {path}: {error.strerror}")
    if len(words) != 1:
        sys.exit(f"insertion_compare: FAIL, {path} holds {len(words)} words, not one figure")
    try:
        return float(words[0])
    except ValueError:
        sys.exit(f"insertion_compare: FAIL, {path}: '{words[0]}' is not a figure")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    early_path, final_path, tolerance, report = sys.argv[1:]
    early = read_figure(early_path)
    final = read_figure(final_path)
    tolerance = float(tolerance)
    difference = early - final
    verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
    lines = [
        "Slice clock insertion, SS, mean over the register clock pins",
        f"early views (the top's tree is built to it): {early:.1f} ps",
        f"final views (routed slice):                  {final:.1f} ps",
        f"difference: {difference:+.1f} ps, tolerance {tolerance:.0f} ps: {verdict}",
    ]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
