#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class HandoffError(Exception):
    pass


# FILES
# Each hand-off file with what it is made from and the flow stage whose stamp
# names that run. Copies take the source as it is. The others are written by
# the hand-off scripts from the source named.
def files(tile_views, tile_results, core_results):
    tile_odb = f"{tile_results}/6_final.odb"
    core_odb = f"{core_results}/6_final.odb"
    return [
        ("stc_tile/stc_tile.lef", "copy", f"{tile_views}/stc_tile.lef", "stc_tile final_views"),
        ("stc_tile/stc_tile_slow.lib", "copy", f"{tile_views}/stc_tile_slow.lib", "stc_tile final_views"),
        ("stc_tile/stc_tile_typical.lib", "copy", f"{tile_views}/stc_tile_typical.lib", "stc_tile final_views"),
        ("stc_tile/stc_tile_fast.lib", "copy", f"{tile_views}/stc_tile_fast.lib", "stc_tile final_views"),
        ("stc_tile/stc_tile.gds", "copy", f"{tile_results}/6_final.gds", "stc_tile final"),
        ("stc_tile/stc_tile.v", "copy", f"{tile_results}/6_final.v", "stc_tile final"),
        ("stc_tile/stc_tile.spef", "copy", f"{tile_results}/6_final.spef", "stc_tile final"),
        ("stc_tile/stc_tile_func.sdc", "handoff_constraints.tcl", f"{tile_odb} and signoff/stc_tile.toml",
         "stc_tile final"),
        ("stc_tile/stc_tile_shift.sdc", "handoff_constraints.tcl", f"{tile_odb} and signoff/stc_tile.toml",
         "stc_tile final"),
        ("stc_tile/stc_tile_scan_chains.csv", "handoff_scan.py", tile_odb, "stc_tile final"),
        ("stc_tile/stc_tile_scan_cells.csv", "handoff_scan.py", tile_odb, "stc_tile final"),
        ("stc_core/stc_core.lef", "handoff_abstract.tcl", core_odb, "stc_core eco"),
        ("stc_core/stc_core.gds", "copy", f"{core_results}/6_final.gds", "stc_core eco"),
        ("stc_core/stc_core.v", "copy", f"{core_results}/6_final.v", "stc_core eco"),
        ("stc_core/stc_core.spef", "copy", f"{core_results}/6_final.spef", "stc_core eco"),
        ("stc_core/stc_core_func.sdc", "handoff_constraints.tcl", f"{core_odb} and signoff/stc_core.toml",
         "stc_core eco"),
        ("stc_core/stc_core_shift.sdc", "handoff_constraints.tcl", f"{core_odb} and signoff/stc_core.toml",
         "stc_core eco"),
        ("stc_core/stc_core_scan_chains.csv", "handoff_scan.py", core_odb, "stc_core eco"),
        ("stc_core/stc_core_scan_cells.csv", "handoff_scan.py", core_odb, "stc_core eco"),
    ]


STAMPS = {
    "stc_tile final": "build/stc_tile/stamps/final.sha256",
    "stc_tile final_views": "build/stc_tile/stamps/final_views.sha256",
    "stc_core eco": "build/stc_core/stamps/eco.sha256",
}


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


# One extraction serves every timing corner while the platform's RC rules
# hold a single process corner, so the flow's SPEF is handed off as it is.
def extraction_corners():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise HandoffError("FLOW_HOME is not set")
    rules = Path(flow_home) / "platforms/asap7/rcx_patterns.rules"
    if not rules.is_file():
        raise HandoffError(f"no RC rules at {rules}")
    match = re.search(r"^DensityRate\s+(\d+)", rules.read_text(), re.M)
    if not match:
        raise HandoffError(f"{rules} has no DensityRate line")
    return int(match.group(1)), rules


def collect(arguments):
    corners, rules = extraction_corners()
    if corners != 1:
        raise HandoffError(f"{rules} holds {corners} extraction corners, so a SPEF must be extracted for each")
    out = Path(arguments.out)
    for target, maker, source, _ in files(arguments.tile_views, arguments.tile_results, arguments.core_results):
        if maker != "copy":
            continue
        if not Path(source).is_file():
            raise HandoffError(f"no {source} for {target}")
        (out / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, out / target)
    print(f"copied the flow's views into {out}")


def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def manifest(arguments):
    out = Path(arguments.out)
    listed = files(arguments.tile_views, arguments.tile_results, arguments.core_results)
    expected = {target for target, _, _, _ in listed}
    present = {str(path.relative_to(out)) for path in out.rglob("*") if path.is_file()} - {"manifest.txt"}
    if expected - present:
        raise HandoffError(f"missing from {out}: {', '.join(sorted(expected - present))}")
    if present - expected:
        raise HandoffError(f"not a hand-off file: {', '.join(sorted(present - expected))}")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all", "--",
                                        "rtl", "constraints", "flow", "scripts", "signoff").splitlines()]
    lines = [f"commit {commit}"]
    if changed:
        lines.append(f"uncommitted changes at collection in {len(changed)} files: {', '.join(changed)}")
    else:
        lines.append("no uncommitted change in rtl, constraints, flow, scripts or signoff at collection")
    if arguments.runs:
        lines.append(f"runs {arguments.runs}")
    lines.append(f"collected {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC")
    corners, rules = extraction_corners()
    lines.append(f"parasitics: the flow's extraction with {rules.name}, {corners} corner, for SS, TT and FF alike")
    lines.append("")

    lines.append("stage stamps")
    for stage, stamp in STAMPS.items():
        path = ROOT / stamp
        if not path.is_file():
            raise HandoffError(f"no stamp {stamp}, so stage {stage} has not run to its end")
        written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        lines.append(f"{stage:22s} {path.read_text().strip()}  {written:%Y-%m-%d %H:%M} UTC")
    lines.append("")

    lines.append(f"{'file':34s} {'bytes':>11s}  {'sha256':64s}  stage, made from")
    for target, maker, source, stage in listed:
        path = out / target
        if path.stat().st_size == 0:
            raise HandoffError(f"{target} is empty")
        origin = f"copy of {source}" if maker == "copy" else f"scripts/{maker} on {source}"
        lines.append(f"{target:34s} {path.stat().st_size:11d}  {sha256(path)}  {stage}, {origin}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"wrote {out / 'manifest.txt'} ({len(listed)} files)")


def main():
    parser = argparse.ArgumentParser(description="Copies the flow's views and writes the hand-off manifest.")
    parser.add_argument("step", choices=["collect", "manifest"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--tile-results", required=True)
    parser.add_argument("--core-results", required=True)
    parser.add_argument("--runs", default="", help="run names, as in the run table")
    arguments = parser.parse_args()
    try:
        collect(arguments) if arguments.step == "collect" else manifest(arguments)
    except (HandoffError, OSError) as error:
        print(f"handoff {arguments.step}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
