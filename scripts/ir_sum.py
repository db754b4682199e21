#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SUPPLY_MV = 700.0
NETS = ("VDD", "VSS")
ITEM = re.compile(r"^([0-9.]+(?:[eE][-+]?[0-9]+)?) % ")


class Missing(Exception):
    pass


def drops(path, top):
    """Per-net drop in percent of the supply, and the supply the report used."""
    if not path.is_file():
        raise Missing(f"no sign-off report at {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path} cannot be read: {error}")
    if report.get("top") != top:
        raise Missing(f"{path} is a report of {report.get('top')}, not of {top}")

    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise Missing(f"{path} has no finished ir check")
    figures = report.get("figures", {})
    for name in ("ir_drop_pct", "ir_drop_mv"):
        if not isinstance(figures.get(name), (int, float)):
            raise Missing(f"{path} has no figure {name}")

    found = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise Missing(f"{path}: the item {name} reads '{item.get('text')}', with no percentage")
        found[name[len("drop/"):]] = float(match.group(1))
    for net in NETS:
        if net not in found:
            raise Missing(f"{path} has no drop on {net}")

    # The figures are those of the worst net, so they give the supply behind
    # the percentages and must agree with the items.
    worst = max(found.values())
    if abs(worst - figures["ir_drop_pct"]) > 1e-3 * max(worst, 1e-3):
        raise Missing(f"{path}: ir_drop_pct is {figures['ir_drop_pct']}, the worst net {worst}")
    supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100 if figures["ir_drop_pct"] else SUPPLY_MV
    return found, supply


def spoil(source, folder):
    """A copy of the top's report with its VDD drop raised to the whole budget."""
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "report.json"
    shutil.copyfile(source, target)
    report = json.loads(target.read_text())
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["text"] = ITEM.sub(f"{LIMIT_PCT:.5f} % ", item["text"], count=1)
    worst = max(float(ITEM.match(item["text"]).group(1))
                for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/"))
    report["figures"]["ir_drop_pct"] = worst
    report["figures"]["ir_drop_mv"] = worst / 100 * SUPPLY_MV
    target.write_text(json.dumps(report, indent=1))
    print(f"spoiled: {target} gives the top {LIMIT_PCT:.2f}% on VDD")
    return target


def main():
    parser = argparse.ArgumentParser(description="static drop of the tile and the top added on each supply net")
    parser.add_argument("--tile", type=Path, default=Path("build/signoff/stc_tile-full/report.json"))
    parser.add_argument("--core", type=Path, default=Path("build/signoff/stc_core-full/report.json"))
    parser.add_argument("--spoil", type=Path, metavar="FOLDER",
                        help="check a copy of the top's report, written here, with its VDD drop raised")
    arguments = parser.parse_args()

    try:
        core = arguments.core
        if arguments.spoil:
            if not core.is_file():
                raise Missing(f"no sign-off report at {core} to spoil")
            core = spoil(core, arguments.spoil)
        levels = {"stc_tile": drops(arguments.tile, "stc_tile"), "stc_core": drops(core, "stc_core")}
    except Missing as reason:
        print(f"CHECK FAIL ir_sum: {reason}")
        return 1

    # SUPPLY
    failed = False
    for level, (_, supply) in levels.items():
        if abs(supply - SUPPLY_MV) > 0.01 * SUPPLY_MV:
            print(f"CHECK FAIL ir_sum: {level} counts its percentages of {supply:.1f} mV, not of {SUPPLY_MV:.0f} mV")
            failed = True

    # SUM PER NET
    for net in NETS:
        tile = levels["stc_tile"][0][net]
        top = levels["stc_core"][0][net]
        total = tile + top
        print(f"{net}: tile {tile:.3f}% and top {top:.3f}%, {total / 100 * SUPPLY_MV:.2f} mV together")
        print(f"FIGURE ir_sum_{net}_pct {total:.4f}")
        if total <= LIMIT_PCT:
            print(f"CHECK PASS ir_sum_{net}")
        else:
            print(f"CHECK FAIL ir_sum_{net}: {total:.3f}% of the supply, over {LIMIT_PCT:.0f}%")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
