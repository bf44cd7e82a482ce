#!/usr/bin/env python3
"""Models of the clock gate sizes in a netlist, from the model of ICGx1 in tb/models."""

import re
import sys
from pathlib import Path

TEMPLATE = "ICGx1_ASAP7_75t_L"


def main():
    template_path, netlist, out = sys.argv[1:4]
    template = Path(template_path).read_text()
    if f"module {TEMPLATE}" not in template:
        sys.exit(f"power: no module {TEMPLATE} in {template_path}")
    masters = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.MULTILINE)))
    if not masters:
        sys.exit(f"power: no clock gates in {netlist}")
    text = f"// written by tests/power/clock_gates.py from {template_path}\n"
    for master in masters:
        text += template.replace(f"module {TEMPLATE}", f"module {master}") + "\n"
    Path(out).write_text(text)
    print(f"power: clock gate models {', '.join(masters)}")


if __name__ == "__main__":
    main()
