"""Give the synthesized netlist's alias buffers a fixed order and fixed names.

insbuf puts a buffer on each direct connection between two nets. The order in which it meets those connections is not
the same from one Yosys run to the next, so two runs on the same inputs gave the same buffers under different instance
names, and placement then differed. synth.tcl names these buffers alias_buffer_<n>; this script rewrites their
instances in the netlist sorted by their output net, then their input net, and numbers them in that order. Nothing else
in the netlist changes.

Usage: python3 flow/alias_buffers.py NETLIST
"""
import re
import sys

INSTANCE = re.compile(r"^  (\S+) alias_buffer_\d+ \(\n    \.A\(([^\n]*)\),\n    \.X\(([^\n]*)\)\n  \);\n", re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    found = INSTANCE.findall(text)
    total = text.count(" alias_buffer_")
    if len(found) != total:
        sys.exit(f"alias_buffers: {path}: {total} alias buffers named, {len(found)} in the expected form")
    ordered = iter(sorted(found, key=lambda item: (item[2], item[1], item[0])))
    numbers = iter(range(len(found)))

    def rewrite(_match):
        master, source, target = next(ordered)
        return f"  {master} alias_buffer_{next(numbers)} (\n    .A({source}),\n    .X({target})\n  );\n"

    text = INSTANCE.sub(rewrite, text)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"alias_buffers: {len(found)} alias buffers put in order in {path}")


if __name__ == "__main__":
    main()
