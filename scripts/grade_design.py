#!/usr/bin/env python3
"""Write the design description of the 1 GHz speed grade from design.json.

Usage: grade_design.py [--check]

design_1ghz.json is design.json with the core clock's period and target at
1.0 ns; every other key (sources, bench, runs, model, macros) is the same,
since both grades are built from one RTL and tested by one bench. With
--check, the committed file is compared with what this script would write,
and a difference fails.
"""
import json
import sys

SOURCE = "design.json"
TARGET = "design_1ghz.json"
PERIOD_NS = 1.0


def build():
    design = json.load(open(SOURCE))
    clocks = design["clocks"]
    if len(clocks) != 1 or clocks[0]["port"] != "clk":
        sys.exit(f"grade_design: {SOURCE} should name one clock, clk")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    return json.dumps(design, indent=2) + "\n"


def main():
    text = build()
    if sys.argv[1:] == ["--check"]:
        try:
            current = open(TARGET).read()
        except OSError as error:
            sys.exit(f"grade_design: {TARGET} cannot be read: {error}")
        if current != text:
            sys.exit(f"grade_design: {TARGET} is out of date; run scripts/grade_design.py")
        print(f"grade_design: {TARGET} is current")
    elif sys.argv[1:]:
        sys.exit(__doc__)
    else:
        open(TARGET, "w").write(text)
        print(f"grade_design: wrote {TARGET}")


if __name__ == "__main__":
    main()
