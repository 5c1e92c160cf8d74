# Citrine-SRP release 1.1 sources: a patched copy of the release's

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

TREES = ["rtl", "tb", "model", "tests"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = Path(options.out)

    # Copy the release's sources
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for tree in TREES:
        shutil.copytree(tree, out / tree, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    print(f"eco1_sources: {', '.join(TREES)} copied to {out}", flush=True)

    # Apply the patch, which must apply exactly
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-F", "0", "-d", str(out), "-i",
                             str(Path(options.patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        print(result.stderr, end="")
        print(f"eco1_sources: {options.patch} does not apply exactly", flush=True)
        sys.exit(1)

    # Point the design file at the copy
    design = json.load(open("design.json"))
    prefix = out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["model"] = prefix + design["model"]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    with open(out / "design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco1_sources: {out / 'design.json'} names the patched files", flush=True)


if __name__ == "__main__":
    main()
