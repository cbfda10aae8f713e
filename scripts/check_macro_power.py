#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib

TOLERANCE_MW = 0.005


def typed_power(config, macro, seen=()):
    with open(config, "rb") as file:
        data = tomllib.load(file)
    value = data.get("power", {}).get("macro_mw", {}).get(macro)
    if value is not None:
        return value, config
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        if include in seen:
            continue
        value, where = typed_power(include, macro, seen + (config,))
        if value is not None:
            return value, where
    return None, config


def main():
    parser = argparse.ArgumentParser(description="hold a top's figure of a partition's power to the partition's own sign-off run")
    parser.add_argument("config", help="the top's sign-off configuration")
    parser.add_argument("report", help="report.json of the partition's whole run")
    parser.add_argument("--macro", default="psc_port")
    args = parser.parse_args()

    try:
        typed, where = typed_power(args.config, args.macro)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_macro_power: FAIL, cannot read {args.config}: {error}")
        return 1
    if not isinstance(typed, (int, float)) or isinstance(typed, bool):
        print(f"check_macro_power: FAIL, {args.config} gives no number for [power] macro_mw.{args.macro}")
        return 1

    try:
        with open(args.report) as file:
            report = json.load(file)
        verdict = report["verdict"]
        measured = report["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_macro_power: FAIL, cannot read the power of {args.report}: {error!r}")
        print(f"  typed {typed:.3f} mW in {where}")
        return 1
    if not isinstance(measured, (int, float)) or isinstance(measured, bool):
        print(f"check_macro_power: FAIL, {args.report} gives no number for power_mw ({measured!r})")
        return 1

    print(f"check_macro_power: {args.macro} typed {typed:.3f} mW in {where}, "
          f"measured {measured:.3f} mW in {args.report} ({verdict})")
    # a partial or failed run measures nothing that the top may count on
    if verdict != "PASS":
        print(f"check_macro_power: FAIL, the partition's run is {verdict}, not SIGNOFF PASS")
        return 1
    difference = typed - measured
    if abs(difference) > TOLERANCE_MW:
        print(f"check_macro_power: FAIL, off by {difference:+.3f} mW (at most {TOLERANCE_MW} mW); "
              f"set macro_mw.{args.macro} = {measured:.2f}")
        return 1
    print("check_macro_power: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
