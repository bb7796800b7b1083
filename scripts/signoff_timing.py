#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path


def read_configuration(path, tables=None):
    tables = [] if tables is None else tables
    table = tomllib.loads(Path(path).read_text())
    tables.append(table)
    included = table.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        read_configuration(name, tables)
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        tables = read_configuration(arguments.config)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL signoff-timing: can't read {arguments.config}: {error}")
        return 1
    level = tables[0].get("name", Path(arguments.config).stem)
    corners = list(dict.fromkeys(corner["name"] for table in tables for corner in table.get("corner", [])))
    modes = [mode for table in tables for mode in table.get("mode", [])]
    if not corners or not modes:
        print(f"FAIL signoff-timing: {arguments.config} lists no corner or no mode")
        return 1

    try:
        report = json.loads(Path(arguments.report).read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL signoff-timing: can't read the figures of {arguments.report}: {error}")
        return 1
    if report.get("name") != level:
        print(f"FAIL signoff-timing: {arguments.report} is a report of {report.get('name')}, "
              f"the configuration is {level}")
        return 1

    # TABLE
    rows = []
    missing = []
    for mode in modes:
        for corner in mode.get("corners", corners):
            row = [mode["name"], corner]
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode['name']}_{corner}_ns"
                value = figures.get(key)
                if isinstance(value, (int, float)) and not isinstance(value, bool):
                    row.append(f"{value:+.3f}")
                else:
                    row.append("-")
                    missing.append(key)
            rows.append(row)

    print(f"Slack in ns from {arguments.report} ({level}, {report.get('verdict')})")
    widths = [max(len(row[column]) for row in rows + [["mode", "corner", "setup", "hold"]]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(["mode", "corner", "setup", "hold"], widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)

    for key in missing:
        print(f"FAIL signoff-timing: no figure {key} in {arguments.report}")
    if missing:
        return 1
    print(f"DONE signoff-timing: {len(rows)} modes and corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
