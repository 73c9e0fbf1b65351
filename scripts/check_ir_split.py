"""Static IR drop of the two levels against the block's 2% per rail, split 1.2% and 0.8%."""

import argparse
import json
import sys

SHARES = {"slice": 1.2, "top": 0.8}
BLOCK = 2.0


def drop(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        raise ValueError(f"{report_path} gives no ir_drop_pct")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    args = parser.parse_args()

    failures = []
    try:
        drops = {"slice": drop(args.slice), "top": drop(args.top)}
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL ir split: cannot check: {error}")
        sys.exit(1)

    # A slice's drop and the top's drop above it add on the same rail
    for level, share in SHARES.items():
        print(f"{level}: {drops[level]:.3f}% (share {share}%)")
        if drops[level] > share:
            failures.append(f"{level} drops {drops[level]:.3f}%, over its share of {share}%")
    total = drops["slice"] + drops["top"]
    print(f"block: {total:.3f}% (at most {BLOCK}%)")
    if total > BLOCK:
        failures.append(f"the levels add to {total:.3f}%, over {BLOCK}%")

    for message in failures:
        print(f"FAIL ir split: {message}")
    if failures:
        sys.exit(1)
    print("PASS ir split")


if __name__ == "__main__":
    main()
