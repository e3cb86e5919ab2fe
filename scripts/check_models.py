#!/usr/bin/env python3
"""Checks that the block's timing models, given from the fast to the slow corner, slow down in that order."""

import argparse
import re
import sys


def clock_to_output(path, pin, clock):
    text = open(path).read()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    block = re.search(r'pin\("?%s"?\)\s*\{(.*?)\n    \}' % re.escape(pin), text, re.S)
    if not voltage or not block:
        raise ValueError(f"{path} has no nom_voltage or no pin {pin}")
    delays = []
    for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", block.group(1), re.S):
        if f'related_pin : "{clock}"' in timing and "timing_type : rising_edge" in timing:
            table = re.search(r"cell_rise\(\w+\)\s*\{\s*values\(([^;]*)\);", timing, re.S)
            if table:
                delays.append(min(float(value) for value in re.findall(r"-?[\d.]+", table.group(1))))
    if not delays:
        raise ValueError(f"{path}: no clock-to-output arc from {clock} to {pin}")
    return float(voltage.group(1)), min(delays)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty files, fastest corner first")
    parser.add_argument("--pin", default="link0_valid")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    try:
        figures = [(path, *clock_to_output(path, args.pin, args.clock)) for path in args.models]
    except (OSError, ValueError) as error:
        print(f"MODELS FAIL: {error}")
        return 1
    for path, voltage, delay in figures:
        print(f"model {path}: {voltage} V, {args.clock} to {args.pin} at least {delay:.1f} ps")
    status = 0
    for (faster, _, early), (slower, _, late) in zip(figures, figures[1:]):
        if not early < late:
            print(f"MODELS FAIL: {faster} is not faster than {slower} ({early:.1f} against {late:.1f} ps)")
            status = 1
    if not status:
        print("MODELS PASS: each corner's model has its own clock-to-output")
    return status


if __name__ == "__main__":
    sys.exit(main())
