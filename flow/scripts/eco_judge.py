#!/usr/bin/env python3
# Verdict on a round's measured ECO figures: 0 met, 1 missed, 2 unreadable

import argparse
import math
import sys

SLACKS = ("setup", "tns", "hold")
COUNTS = ("slew", "capacitance", "fanout", "clock_slew")


def read_figures(path):
    sessions = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:2] != ["eco:", "measured"]:
                raise ValueError(f"line {number} is not a measured figure")
            fields = {}
            for word in words[2:]:
                key, equals, value = word.partition("=")
                if not equals or key in fields:
                    raise ValueError(f"line {number}: bad or repeated field {word}")
                fields[key] = value
            figures = {}
            for key in SLACKS:
                figures[key] = float(fields[key])
                if not math.isfinite(figures[key]):
                    raise ValueError(f"line {number}: {key} is {fields[key]}")
            for key in COUNTS:
                figures[key] = int(fields[key])
            session = f"{fields['mode']}:{fields['corner']}"
            if session in sessions:
                raise ValueError(f"line {number}: {session} measured twice")
            sessions[session] = figures
    return sessions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures")
    parser.add_argument("--sessions", required=True, help="mode:corner of every session, space separated")
    args = parser.parse_args()

    expected = args.sessions.split()
    try:
        sessions = read_figures(args.figures)
    except (OSError, KeyError, ValueError) as error:
        print(f"eco: unreadable figures in {args.figures}: {error!r}")
        return 2
    if sorted(sessions) != sorted(expected):
        print(f"eco: sessions {' '.join(sorted(sessions))} measured, {' '.join(sorted(expected))} expected")
        return 2

    missed = False
    for session in expected:
        figures = sessions[session]
        misses = [key for key in ("setup", "hold") if figures[key] < 0]
        misses += [key for key in COUNTS if figures[key] > 0]
        if misses:
            print(f"eco: {session} misses {' '.join(misses)}")
            missed = True
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
