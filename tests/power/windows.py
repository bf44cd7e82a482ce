#!/usr/bin/env python3
"""Window of a bench run, and the activity file of a window."""

import argparse
import itertools
import re
import sys
from pathlib import Path

NET_LINE = re.compile(r"(\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC )(\d+)(\)\)\s*)")


class Miss(Exception):
    pass


def bench_log(path):
    """Verdict, figures and error lines of one bench run. The verdict follows
    the bench's own rule: the last line that is neither a figure nor the
    simulator's report must be BENCH PASS."""
    path = Path(path)
    if not path.exists():
        raise Miss(f"no log {path}")
    lines = path.read_text(errors="replace").splitlines()
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            fields = line.split()
            try:
                if len(fields) != 3:
                    raise ValueError
                figures[fields[1]] = float(fields[2])
            except ValueError:
                raise Miss(f"{path}: unreadable line '{line}'") from None
    verdicts = [line for line in lines if not line.startswith(("- ", "FIGURE "))]
    errors = [line for line in lines if line.startswith(("error:", "BENCH FAIL", "%Error", "%Fatal"))]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not errors
    return passed, figures, errors


def figure(figures, name, path):
    if name not in figures:
        raise Miss(f"{path}: no FIGURE {name}")
    return figures[name]


def command_window(arguments):
    try:
        passed, figures, errors = bench_log(arguments.log)
        if not passed:
            raise Miss(f"{arguments.log}: the RTL run failed ({errors[0] if errors else 'no verdict'})")
        start = figure(figures, "window_start_ns", arguments.log)
        end = figure(figures, "window_end_ns", arguments.log)
    except Miss as miss:
        print(f"power: {miss}", file=sys.stderr)
        return 1
    print(f"+window_start_ns={start:.3f} +window_end_ns={end:.3f}")
    return 0


def command_saif(arguments):
    """Both files come from the same trace declarations, so their lines pair
    up one to one, and a bit that was high at the window's start loses the
    toggle that the writer counted for it."""
    corrected = 0
    with open(arguments.raw) as raw, open(arguments.start) as start, open(arguments.out, "w") as out:
        for number, (line, first) in enumerate(itertools.zip_longest(raw, start), 1):
            match = NET_LINE.fullmatch(line or "")
            begin = NET_LINE.fullmatch(first or "")
            if match and begin and begin.group(2) == match.group(2):
                if begin.group(3) == "1":
                    line = f"{match.group(1)}{int(match.group(3)) - 1}{match.group(4)}"
                    corrected += 1
            elif line is None or first is None or match or begin or (
                    line != first and not (line.startswith("(DURATION") and first.startswith("(DURATION"))):
                print(f"power: line {number} of {arguments.start} does not pair with {arguments.raw}",
                      file=sys.stderr)
                return 1
            out.write(line)
    print(f"power: {corrected} bits high at the window's start")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window", help="plusargs of the window chosen in a passing RTL run")
    window.add_argument("log")
    window.set_defaults(handler=command_window)
    saif = commands.add_parser("saif", help="activity file without the toggles of the start state")
    saif.add_argument("raw")
    saif.add_argument("start")
    saif.add_argument("out")
    saif.set_defaults(handler=command_saif)
    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
