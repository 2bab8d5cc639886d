#!/usr/bin/env python3
"""usage: route_markers.py SUMMARY   (fails unless the router left no marker, or signoff/pending lists them)"""
import os
import re
import sys

PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"route markers: {error}")
    match = re.fullmatch(r"router violations (\d+)\s*", text)
    if not match:
        sys.exit(f"route markers: unparsed summary {sys.argv[1]!r}: {text.strip()!r}")
    markers = int(match.group(1))
    listed = False
    if os.path.exists(PENDING):
        listed = any(line.split()[:1] == ["route_markers"] for line in open(PENDING))
    if markers and not listed:
        sys.exit(f"route markers: the router left {markers} violations, and signoff/pending does not list them")
    print(f"route markers: {markers} left" + (" (listed in signoff/pending)" if markers else ""))


main()
