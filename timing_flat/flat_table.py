#!/usr/bin/env python3
# =============================================================================
# flat_table.py : flat and top-alone slack by mode and corner
# =============================================================================

import argparse
import os
import sys

MODES = ("func", "win_off", "shift")
CORNERS = ("slow", "fast")


def read_result(path):
    with open(path) as result:
        words = result.read().split()
    if len(words) != 18:
        raise ValueError(f"{path}: {len(words)} fields, expected 18")
    view, mode, corner = words[0:3]
    keys = [f"{side}_{item}" for side in ("setup", "hold")
            for item in ("wns", "tns", "core", "into", "inside")]
    result = {key: None if word == "-" else float(word) for key, word in zip(keys, words[3:13])}
    result.update(registers=int(words[13]), unclocked=int(words[14]),
                  unannotated=int(words[15]), partial=int(words[16]), parasitics=words[17])
    return (view, mode, corner), result


def cell(result, key):
    return "-" if result.get(key) is None else f"{result[key]:.1f}"


def difference(flat, top, key):
    if flat.get(key) is None or top.get(key) is None:
        return "-"
    return f"{flat[key] - top[key]:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    results = {}
    problems = []
    for path in args.results:
        if not os.path.exists(path):
            problems.append(f"no result {path}")
            continue
        try:
            key, values = read_result(path)
        except ValueError as error:
            problems.append(str(error))
            continue
        results[key] = values

    lines = [f"Flat timing of lsw_top at {args.stage}, slack in ps",
             "flat: bank netlists under u_bank0 to u_bank3; top: bank Liberty view",
             "core: paths that neither start nor end at a scan port",
             "into: top registers to the banks; inside: within the banks (flat only)",
             "no RC: drivers without parasitics; part: drivers with partial parasitics", ""]
    columns = [("setup WNS", "setup_wns", 10), ("TNS", "setup_tns", 11),
               ("core", "setup_core", 8), ("into", "setup_into", 8), ("inside", "setup_inside", 8),
               ("hold WNS", "hold_wns", 9), ("TNS", "hold_tns", 9),
               ("core", "hold_core", 8), ("into", "hold_into", 8), ("inside", "hold_inside", 8)]
    header = f"{'mode':<8} {'corner':<6} {'view':<5} " + " ".join(
        f"{title:>{width}}" for title, _, width in columns) + \
        f" {'unclocked':>9} {'no RC':>6} {'part':>5}  parasitics"
    lines += [header, "-" * len(header)]
    failed = []
    for mode in MODES:
        for corner in CORNERS:
            for view in ("flat", "top"):
                result = results.get((view, mode, corner))
                if result is None:
                    continue
                lines.append(f"{mode:<8} {corner:<6} {view:<5} " + " ".join(
                    f"{cell(result, key):>{width}}" for _, key, width in columns)
                    + f" {result['unclocked']:>9} {result['unannotated']:>6} {result['partial']:>5}"
                    + f"  {result['parasitics']}")
                if view != "flat":
                    continue
                if result["setup_wns"] < 0 or result["hold_wns"] < 0:
                    failed.append(f"{mode}/{corner}")
                if result["unclocked"] > 0:
                    problems.append(f"{mode}/{corner}: {result['unclocked']} unclocked registers")
                if result["partial"] > 0:
                    problems.append(f"{mode}/{corner}: {result['partial']} drivers partly annotated, "
                                    "parasitics of another netlist")
            flat = results.get(("flat", mode, corner))
            top = results.get(("top", mode, corner))
            if flat and top:
                lines.append(f"{'':<8} {'':<6} {'diff':<5} " + " ".join(
                    f"{'' if key.endswith(('tns', 'inside')) else difference(flat, top, key):>{width}}"
                    for _, key, width in columns))
    if not any(view == "flat" for view, _, _ in results):
        problems.append("no flat result")
    # Clock arrival at the registers of clk in the flat view, beside each
    # flat session's result
    lines.append("")
    lines.append("clk arrival at the registers, flat view, late (ps): insertion delay and spread")
    lines.append(f"{'mode':8s} {'corner':6s} {'side':5s} {'registers':>9s} {'first':>8s} {'last':>8s} {'spread':>8s}")
    for path in args.results:
        key, result = read_result(path)
        view, mode, corner = key
        if view != "flat" or mode != "func":
            continue
        clock_path = os.path.splitext(path)[0] + ".clock.txt"
        if not os.path.isfile(clock_path):
            problems.append(f"{clock_path}: missing")
            continue
        with open(clock_path) as clock:
            rows = [line.split() for line in clock if line.strip()]
        if sorted(row[0] for row in rows) != ["bank", "top"] or any(len(row) != 4 for row in rows):
            problems.append(f"{clock_path}: unparsed")
            continue
        first_all = min(float(row[2]) for row in rows)
        last_all = max(float(row[3]) for row in rows)
        for side, count, first, last in rows:
            first, last = float(first), float(last)
            lines.append(f"{mode:8s} {corner:6s} {side:5s} {int(count):9d} {first:8.1f} {last:8.1f} {last - first:8.1f}")
        lines.append(f"{mode:8s} {corner:6s} {'both':5s} {'':9s} {first_all:8.1f} {last_all:8.1f} {last_all - first_all:8.1f}")

    lines.append("")
    for problem in problems:
        lines.append(f"ERROR {problem}")
    if failed or problems:
        verdict = "FLAT TIMING FAIL: " + ", ".join(
            ([f"negative slack in {', '.join(failed)}"] if failed else []) + problems[:3])
    else:
        verdict = f"FLAT TIMING PASS: {len(results)} sessions, no negative slack flat"
    lines.append(verdict)

    text = "\n".join(line.rstrip() for line in lines) + "\n"
    print(text, end="")
    with open(args.report, "w") as report:
        report.write(text)
    sys.exit(1 if failed or problems else 0)


if __name__ == "__main__":
    main()
