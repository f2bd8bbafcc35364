#!/usr/bin/env python3
# ===========================================================================
# check_power_sources.py : sign-off power sources match the grid stage
# ===========================================================================

import argparse
import sys
import tomllib
from pathlib import Path


def read_table(path):
    text = path.read_text()
    table = tomllib.loads(text).get("power", {}).get("sources")
    if not isinstance(table, dict) or not table:
        raise ValueError(f"{path} holds no [power] sources table")
    return text, table


def includes(config):
    named = tomllib.loads(config.read_text()).get("include", [])
    return [named] if isinstance(named, str) else list(named)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True, help="grid stage's power_sources.toml")
    parser.add_argument("--table", type=Path, required=True, help="committed sign-off table")
    parser.add_argument("--config", type=Path, nargs="+", required=True, help="sign-off configurations")
    args = parser.parse_args()

    for path in [args.report, args.table, *args.config]:
        if not path.is_file():
            print(f"check_power_sources: ERROR {path} is missing")
            return 2
    try:
        report_text, report = read_table(args.report)
        table_text, table = read_table(args.table)
    except (ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_power_sources: ERROR {error}")
        return 2

    failures = []

    # Points of each rail
    for net in sorted(set(report) | set(table)):
        built = [tuple(point) for point in report.get(net, [])]
        listed = [tuple(point) for point in table.get(net, [])]
        print(f"{net}: {len(built)} points in the grid stage's report, {len(listed)} in {args.table}")
        missing = [point for point in built if point not in set(listed)]
        extra = [point for point in listed if point not in set(built)]
        if missing or extra or len(built) != len(listed):
            failures.append(f"{net} sources differ: {len(missing)} of the grid's points are not listed, "
                            f"{len(extra)} listed points are not the grid's")
            for point in missing[:3]:
                print(f"  not listed: {list(point)}")
            for point in extra[:3]:
                print(f"  not the grid's: {list(point)}")

    # The committed file is the report as written
    if report_text != table_text and not failures:
        failures.append(f"{args.table} is not a copy of {args.report} (same points, other text)")

    # Each configuration reads the table and lists no sources of its own
    for config in args.config:
        if str(args.table) not in includes(config):
            failures.append(f"{config} does not include {args.table}")
        own = tomllib.loads(config.read_text()).get("power", {}).get("sources")
        if own:
            failures.append(f"{config} lists power sources of its own")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_power_sources: FAILED, {len(failures)} items")
        return 1
    print(f"check_power_sources: PASS, {args.table} is the grid stage's table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
