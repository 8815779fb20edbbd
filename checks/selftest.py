#!/usr/bin/env python3
# =============================================================================
# selftest.py : each check against its good and bad inputs
# =============================================================================

import os
import re
import shlex
import subprocess
import sys

CASES = "tests/cases"
ITEM = re.compile(r"^(PASS|FAIL)\s+(\S+)")


def floorplan(level, variant):
    environment = {
        "CHECK_LEVEL": level,
        "CHECK_DEF": f"{CASES}/floorplan_{level}_{variant}.def",
        "CHECK_SETTINGS": f"{CASES}/{level}_settings.tcl",
        "CHECK_LEFS": f"{CASES}/lsw_bank_stub.lef" if level == "top" else "",
    }
    command = shlex.split(os.environ.get("CHECK_SHELL", "openroad")) + ["-exit", "checks/floorplan.tcl"]
    return f"floorplan {level} {variant}", command, environment


def vt(name):
    return f"vt {name}", [sys.executable, "checks/vt_mix.py", f"{CASES}/{name}"], {}


def ir(bank, top):
    return (f"ir {os.path.basename(top)}",
            [sys.executable, "checks/ir_split.py", f"{CASES}/{bank}", f"{CASES}/{top}"], {})


# Each case with the exact set of items that must fail, or none to pass
TABLE = [
    (floorplan("bank", "good"), set()),
    (floorplan("bank", "utilisation"), {"utilisation"}),
    (floorplan("bank", "orientation"), {"orientation/u_extract.u_node.u_macro",
                                        "keepout/u_extract.u_node.u_macro"}),
    (floorplan("bank", "halo"), {"halo/u_extract.u_node.u_macro"}),
    (floorplan("bank", "pin_side"), {"pin_side/all"}),
    (floorplan("bank", "pin_layer"), {"pin_layer/all"}),
    (floorplan("bank", "scan_chains"), {"scan_chains"}),
    (floorplan("bank", "scan_unchained"), {"scan_unchained"}),
    (floorplan("bank", "scan_stage1"), {"scan_excluded", "scan_end"}),
    (floorplan("bank", "scan_enable"), {"scan_enable"}),
    (floorplan("bank", "supply_layer"), {"supply_layers"}),
    (floorplan("bank", "signal_layer"), {"signal_layers"}),
    (floorplan("bank", "spare_missing"), {"spare_groups"}),
    (floorplan("bank", "spare_tied"), {"spare_tied"}),
    (floorplan("bank", "spare_grid"), {"spare_grid"}),
    (floorplan("bank", "spare_halo"), {"spare_placement", "halo/u_extract.u_node.u_macro"}),
    (floorplan("top", "good"), set()),
    (floorplan("top", "channel"), {"channel/u_bank1.east", "channel/u_bank3.east"}),
    (floorplan("top", "outline"), {"outline_ratio"}),
    (floorplan("top", "orientation"), {"orientation/u_bank2"}),
    (floorplan("top", "memory_orientation"), {"keepout/u_payload.u_macro", "orientation/u_payload.u_macro"}),
    (floorplan("top", "pin_side"), {"pin_side/ring_"}),
    (floorplan("top", "egress_layer"), {"pin_layer/out_"}),
    (floorplan("top", "supply_mesh"), {"supply_mesh"}),
    (floorplan("top", "spare_power"), {"spare_powered"}),
    (floorplan("top", "spare_clock"), {"spare_clock"}),
    (floorplan("top", "spare_open"), {"spare_open"}),
    (floorplan("top", "spare_overlap"), {"spare_placement"}),
    (floorplan("top", "missing"), {"run"}),
    (vt("vt_good.v"), set()),
    (vt("floorplan_bank_good.def"), set()),
    (vt("vt_slvt.v"), {f"slvt/{CASES}/vt_slvt.v"}),
    (vt("vt_unparsed.v"), {f"slvt/{CASES}/vt_unparsed.v"}),
    (vt("vt_missing.v"), {f"slvt/{CASES}/vt_missing.v"}),
    (ir("ir_bank.json", "ir_top.json"), set()),
    (ir("ir_bank.json", "ir_top_high.json"), {"ir_sum"}),
    (ir("ir_bank.json", "ir_top_not_run.json"), {"ir/lsw_top", "ir_sum"}),
    (ir("ir_bank.json", "ir_top_missing.json"), {"ir/lsw_top", "ir_sum"}),
]


def run(command, environment):
    merged = dict(os.environ)
    merged.update(environment)
    try:
        result = subprocess.run(command, env=merged, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, set(), str(error)
    failed = set()
    for line in result.stdout.splitlines():
        match = ITEM.match(line)
        if match and match.group(1) == "FAIL":
            failed.add(match.group(2))
    return result.returncode, failed, result.stdout + result.stderr


def main():
    wrong = 0
    print(f"{'case':34} {'expected':10} {'result':10} failed items")
    for (name, command, environment), expected in TABLE:
        code, failed, output = run(command, environment)
        if expected:
            good = code == 1 and failed == expected
        else:
            good = code == 0 and not failed
        wrong += not good
        verdict = "as expected" if good else "WRONG"
        print(f"{name:34} {'fail' if expected else 'pass':10} {verdict:10} "
              f"{' '.join(sorted(failed)) or '-'}")
        if not good:
            print(f"  exit {code}, expected to fail: {' '.join(sorted(expected)) or 'nothing'}")
            for line in output.splitlines()[-15:]:
                print(f"  | {line}")
    if wrong:
        print(f"checks self-test: FAIL ({wrong} of {len(TABLE)} cases)")
        return 1
    print(f"checks self-test: PASS ({len(TABLE)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
