"""Write signoff/pending rows for the items that a sign-off run failed.

Reads the run's report.json and prints one row per failed item, 'design:check:item  text', with the text the run
gave (its figure). Rows that the run named as stale ('pending/...' items) and the previous row's text that the run
appends in brackets ('[open: ...]') are left out, and so is the path of a report in the build folder. The project's own rows, for checks that signoff does not make,
are kept by hand below the generated ones.

    python3 tools/pending_rows.py build/signoff/citrine_srp/report.json
"""

import json
import re
import sys


def rows(report):
    name = report["name"]
    found = []
    for check, result in report["checks"].items():
        if result["status"] in ("pass", "n/a", "na"):
            continue
        for item in result["items"]:
            if item["status"] == "pass" or item["name"].startswith("pending/"):
                continue
            text = re.sub(r"\s*\[open: .*\]$", "", item["text"].replace("\n", " "))
            text = re.sub(r"; see /\S+", "", text)
            found.append(f"{name}:{check}:{item['name']}  {text[:400]}")
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pending_rows.py REPORT_JSON")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    if "checks" not in report or "name" not in report:
        sys.exit(f"pending_rows: {sys.argv[1]} has no checks")
    for row in rows(report):
        print(row)


if __name__ == "__main__":
    main()
