# Citrine-SRP timing model comparison between two releases

import argparse
import re
import sys
from pathlib import Path


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def arcs(path):
    # Every table of every timing arc, keyed by pin, related pin, arc type and table
    text = Path(path).read_text()
    found = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        pin_body = block(text, pin.end() - 1)
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            timing_body = block(pin_body, timing.end() - 1)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing_body)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', timing_body)
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|"
                                     r"fall_constraint)\s*\([^)]*\)\s*\{", timing_body):
                table_body = block(timing_body, table.end() - 1)
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not values:
                    continue
                numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
                key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational",
                       table.group(1))
                found[key] = numbers
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()
    before = arcs(options.before)
    after = arcs(options.after)
    if set(before) != set(after):
        print(f"handoff_compare: arcs differ: {sorted(set(before) ^ set(after))[:6]}")
        sys.exit(1)
    moved = []
    for key in sorted(before):
        if len(before[key]) != len(after[key]):
            print(f"handoff_compare: table sizes differ at {key}")
            sys.exit(1)
        largest = max(abs(a - b) for a, b in zip(before[key], after[key]))
        moved.append((largest, key))
    moved.sort(reverse=True)
    changed = [item for item in moved if item[0] > 0]
    if changed:
        print(f"handoff_compare: {len(before)} tables, {len(changed)} changed, largest change "
              f"{changed[0][0]:.4f} ns at {' '.join(changed[0][1])}")
    else:
        print(f"handoff_compare: {len(before)} tables, none changed")
    for largest, key in changed[:12]:
        print(f"handoff_compare: {largest:.4f} ns  {' '.join(key)}")

    # Functional ports apart, since scan data inputs are timed in shift and capture
    functional = [item for item in changed if not item[1][0].startswith(("scan_", "scan_core", "scan_fe"))]
    if functional:
        print(f"handoff_compare: {len(functional)} tables of other ports changed, largest change "
              f"{functional[0][0]:.4f} ns at {' '.join(functional[0][1])}")
    else:
        print("handoff_compare: no table of another port changed")


if __name__ == "__main__":
    main()
