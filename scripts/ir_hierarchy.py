#!/usr/bin/env python3
"""Static IR drop of the PE and the strip added up, at 1.25 times peak power, from both sign-off reports."""
import argparse
import json
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
PEAK_RUN = "test=workload"
PEAK_FACTOR = 1.25
TOTAL_LIMIT_PCT = 3.0
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$")
POWER = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
PE_POWER = re.compile(r"^each pe counts with the ([\d.]+) mW of its own run$")


class Missing(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")


def check(report, name, path):
    checks = report.get("checks")
    if not isinstance(checks, dict) or not isinstance(checks.get(name), dict):
        raise Missing(f"{path}: no {name} check")
    return checks[name]


def item(report, check_name, item_name, path):
    for entry in check(report, check_name, path).get("items", []):
        if entry.get("name") == item_name:
            return entry
    raise Missing(f"{path}: no item {check_name} {item_name}")


def drop(report, rail, path):
    """Worst static drop of a rail, in % of the supply and in mV, with sign-off's own status and limit."""
    entry = item(report, "ir", f"drop/{rail}", path)
    match = DROP.match(entry.get("text", ""))
    if not match:
        raise Missing(f"{path}: unreadable ir drop/{rail} '{entry.get('text')}'")
    percent, limit, millivolts, place = float(match[1]), float(match[2]), float(match[3]), match[4]
    if percent <= 0:
        raise Missing(f"{path}: ir drop/{rail} gives no drop")
    return {"pct": percent, "mv": millivolts, "limit": limit, "at": place, "status": entry.get("status"),
            "supply_v": millivolts / percent / 10.0}


def power(report, path):
    """Total power that the ir check used, and the run that gave it."""
    entry = item(report, "power", "total", path)
    match = POWER.match(entry.get("text", ""))
    if not match:
        raise Missing(f"{path}: unreadable power total '{entry.get('text')}'")
    figure = check(report, "power", path).get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise Missing(f"{path}: no power_mw figure")
    return {"mw": figure, "run": match[2], "mode": match[3], "corner": match[4]}


def level_limit(path):
    try:
        with open(path, "rb") as handle:
            value = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"{path}: {error}")
    if not isinstance(value, (int, float)):
        raise Missing(f"{path}: no [limits] ir_drop_pct")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="IR drop of both levels added up, against the specification's")
    parser.add_argument("--pe", default="build/signoff/pe/report.json")
    parser.add_argument("--strip", default="build/signoff/strip/report.json")
    parser.add_argument("--pe-limits", default="signoff/pe.limits.toml")
    parser.add_argument("--strip-limits", default="signoff/strip.limits.toml")
    args = parser.parse_args()

    misses = []
    try:
        reports = {"pe": load(args.pe), "strip": load(args.strip)}
        paths = {"pe": args.pe, "strip": args.strip}
        limits = {"pe": level_limit(args.pe_limits), "strip": level_limit(args.strip_limits)}
        drops = {level: {rail: drop(reports[level], rail, paths[level]) for rail in RAILS} for level in reports}
        powers = {level: power(reports[level], paths[level]) for level in reports}

        # The strip's analysis carries each PE at the power of the PE's own run
        notes = check(reports["strip"], "power", args.strip).get("notes", [])
        pe_power = [float(match[1]) for match in map(PE_POWER.match, notes) if match]
        if len(pe_power) != 1:
            raise Missing(f"{args.strip}: no power note for the PE instances")
    except Missing as error:
        print(f"FAIL missing: {error}")
        print("ir_hierarchy: FAIL")
        sys.exit(1)

    # Same workload and supply at both levels
    for level, figures in powers.items():
        print(f"{level}: {figures['mw']:.2f} mW on {figures['run']}, mode {figures['mode']}, corner {figures['corner']}")
        if figures["run"] != PEAK_RUN:
            misses.append(f"{level} ir analysis ran at the power of {figures['run']}, not the peak workload {PEAK_RUN}")
    if abs(pe_power[0] - powers["pe"]["mw"]) > 0.01:
        misses.append(f"strip counts each PE at {pe_power[0]} mW, the PE's own run gives {powers['pe']['mw']:.2f} mW")
    supplies = [drops[level][rail]["supply_v"] for level in drops for rail in RAILS]
    if max(supplies) - min(supplies) > 0.01 * max(supplies):
        misses.append(f"the drops are of different supplies ({', '.join(f'{value:.3f} V' for value in supplies)})")
    supply = sum(supplies) / len(supplies)

    # Each level against its own share
    print()
    print("level  rail  drop (%)  drop (mV)  limit (%)  status  worst at")
    for level in ("pe", "strip"):
        for rail in RAILS:
            figure = drops[level][rail]
            status = "PASS" if figure["status"] == "pass" and figure["pct"] <= limits[level] else "FAIL"
            if status == "FAIL":
                misses.append(f"{level} {rail} drop {figure['pct']:.3f}% against {limits[level]}%, "
                              f"sign-off item {figure['status']}")
            print(f"{level:<6} {rail:<5} {figure['pct']:>8.3f}  {figure['mv']:>9.2f}  {limits[level]:>9.2f}  "
                  f"{status:<6}  {figure['at']}")

    # Both levels added up, at 1.25 times peak power
    print()
    print(f"rail  PE (%)  strip (%)  sum (%)  x{PEAK_FACTOR} (%)  x{PEAK_FACTOR} (mV)  limit (%)  status")
    for rail in RAILS:
        at_peak = drops["pe"][rail]["pct"] + drops["strip"][rail]["pct"]
        scaled = PEAK_FACTOR * at_peak
        millivolts = PEAK_FACTOR * (drops["pe"][rail]["mv"] + drops["strip"][rail]["mv"])
        status = "PASS" if scaled <= TOTAL_LIMIT_PCT else "FAIL"
        if status == "FAIL":
            misses.append(f"{rail} drop of both levels at {PEAK_FACTOR} times peak power is {scaled:.3f}%")
        print(f"{rail:<5} {drops['pe'][rail]['pct']:>6.3f}  {drops['strip'][rail]['pct']:>9.3f}  {at_peak:>7.3f}  "
              f"{scaled:>9.3f}  {millivolts:>10.2f}  {TOTAL_LIMIT_PCT:>9.1f}  {status}")
    print(f"supply {supply:.3f} V, limit {TOTAL_LIMIT_PCT / 100 * supply * 1000:.1f} mV")

    print()
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"ir_hierarchy: {'FAIL ' + str(len(misses)) + ' misses' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
