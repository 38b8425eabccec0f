#!/usr/bin/env python3
"""Compare the clock-to-output arcs of one block's three timing models.

usage: model_corners.py SLOW.lib TYPICAL.lib FAST.lib

A model written with several corners loaded can take another corner's
delays. Every clock-to-output table (cell_rise, cell_fall of a rising_edge
or falling_edge arc) must be present in all three models, and each of its
values must be smaller at the fast corner than at the typical, and smaller
at the typical than at the slow. Exits 1 on any miss, on models without such
arcs, or on a table that cannot be read.
"""
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the block opened at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def output_arcs(path):
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        body = text[match.end() - 1:block_end(text, match.end() - 1)]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            arc = body[timing.end() - 1:block_end(body, timing.end() - 1)]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
            if not related or not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r'\([^)]*\)\s*\{[^}]*values\("([^"]+)"\)', arc)
                if not found:
                    continue
                values = [float(value) for value in found.group(1).split(",")]
                arcs[(match.group(1), related.group(1), kind.group(1), table)] = values
    return arcs


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2])
        return 1
    corners = ("slow", "typical", "fast")
    models = {}
    for corner, path in zip(corners, sys.argv[1:]):
        try:
            models[corner] = output_arcs(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            return 1
    failures = []
    keys = set(models["slow"])
    for corner in corners[1:]:
        if set(models[corner]) != keys:
            failures.append(f"the {corner} model's clock-to-output tables differ from the slow model's")
    if not keys:
        failures.append("no clock-to-output table in the slow model")
    for key in sorted(keys & set(models["typical"]) & set(models["fast"])):
        slow, typical, fast = (models[corner][key] for corner in corners)
        if not (len(slow) == len(typical) == len(fast)):
            failures.append(f"{key[0]} {key[3]}: tables of different sizes")
            continue
        for index, (s, t, f) in enumerate(zip(slow, typical, fast)):
            if not (f < t < s):
                failures.append(f"{key[0]} {key[3]} from {key[1]} value {index}: "
                                f"slow {s}, typical {t}, fast {f}")
                break
    for failure in failures[:20]:
        print("FAIL " + failure)
    if failures:
        print(f"model corners: {len(failures)} misses")
        return 1
    worst = max(models["fast"][key][0] / models["slow"][key][0] for key in keys)
    print(f"model corners: {len(keys)} clock-to-output tables, fast < typical < slow in each; "
          f"highest fast/slow ratio at the smallest load {worst:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
