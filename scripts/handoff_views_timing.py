#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import ground_spef  # noqa: E402
STA = ["sta", "-threads", "4", "-no_init", "-no_splash", "-exit"]
CORNERS = {"slow": "SS", "fast": "FF"}
TIMEOUT = 3600

# The routed ECO repairs hold against these views with 5 ps of margin, so a
# view that errs by more than that can hide a hold miss from the top's
# sign-off.
LIMIT_PS = 5.0

# Tile pins that no data path crosses in func: the clock, the static test
# controls and the supplies.
UNTIMED = {"clk", "scan_en", "test_mode", "VDD", "VSS"}
SPOILED_PIN = "d_out_data[7]"
SPOILED_PS = 100.0
SHOWN = 5


class CheckError(Exception):
    pass


def digest(paths, extra=""):
    total = hashlib.sha256(extra.encode())
    for path in paths:
        total.update(str(path).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def tools():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    try:
        version = subprocess.run(["sta", "-version"], capture_output=True, text=True, timeout=60).stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"sta -version failed: {error}")
    libraries = sorted(Path(flow_home, "platforms/asap7/lib/NLDM").glob("*"))
    return version + "".join(f"{path.name} {path.stat().st_size} {path.stat().st_mtime}\n" for path in libraries)


def session(view, corner, files, out, log):
    env = dict(os.environ, VIEW=view, CORNER=corner, OUT=str(out), **{key: str(value) for key, value in files.items()})
    try:
        with open(log, "w") as handle:
            result = subprocess.run(STA + [str(ROOT / "scripts/handoff_pin_slacks.tcl")], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {view} session at {corner} timed out after {TIMEOUT} s (see {log})")
    except OSError as error:
        raise CheckError(f"sta did not start: {error}")
    if result.returncode != 0:
        failure = [line for line in Path(log).read_text().splitlines() if line.startswith("CHECK FAIL")]
        raise CheckError(failure[0].split(": ", 1)[1] if failure else
                         f"the {view} session at {corner} exited with {result.returncode} (see {log})")


def read_slacks(path, view, corner):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"view {view} corner {corner}":
        raise CheckError(f"{path} does not hold the {view} view at {corner}")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output", "bidirect"):
            raise CheckError(f"{path} line {number} is not a pin line: {line}")
        values = []
        for field in fields[2:]:
            if field == "none":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    raise CheckError(f"{path} line {number} has slack '{field}'")
        table[fields[0]] = (fields[1], values[0], values[1])
    if not table:
        raise CheckError(f"{path} holds no pin")
    return table


# Tile (r, c) faces the band on the west in column 0, on the north in row 0
# and on the east in column 3, and its neighbours elsewhere.
def kind(pin):
    match = re.fullmatch(r"g_row\[(\d)\]\.g_col\[(\d)\]\.u_tile/(\w+?)(\[\d+\])?", pin)
    if not match:
        raise CheckError(f"no tile position in the pin name {pin}")
    row, column, port = int(match.group(1)), int(match.group(2)), match.group(3)
    if port in UNTIMED:
        return None
    if port.startswith(("w_in_", "d_in_", "scan_in")):
        return "band to tile" if column == 0 else "tile to tile"
    if port.startswith("a_in_"):
        return "band to tile" if row == 0 else "tile to tile"
    if port.startswith(("w_out_", "d_out_", "scan_out")):
        return "tile to band" if column == 3 else "tile to tile"
    if port.startswith("a_out_"):
        return "tile to band" if row == 3 else "tile to tile"
    if port == "rst_n":
        return "band to tile"
    raise CheckError(f"tile pin {pin} is of no known group")


def spoil_liberty(source, target):
    text = Path(source).read_text()
    start = text.find(f'pin("{SPOILED_PIN}")')
    end = text.find("    pin(", start + 1)
    if start < 0 or end < 0:
        raise CheckError(f"no pin {SPOILED_PIN} in {source}")

    def later(match):
        rows = re.findall(r'"([^"]*)"', match.group(2))
        values = ", \\\n".join('"' + ", ".join(f"{float(value) + SPOILED_PS:.5f}" for value in row.split(",")) + '"'
                               for row in rows)
        return f"{match.group(1)}values({values});"

    block, count = re.subn(r'(cell_(?:rise|fall)\((?:template_\d+|view_delay)\) \{\s*(?:index_\d\("[^"]*"\);\s*)+)'
                           r'values\(((?:\s*\\?\s*"[^"]*",?)+)\s*\);', later, text[start:end])
    if count not in (2, 4):
        raise CheckError(f"{SPOILED_PIN} has {count} delay tables in {source}, not 2 or 4")
    Path(target).write_text(text[:start] + block + text[end:])
    print(f"spoiled: the clock-to-output of {SPOILED_PIN} in the {Path(source).name} copy is {SPOILED_PS:.0f} ps later")


def compare(corner, liberty, flat):
    misses = []
    largest = {}
    worst_slack = {}
    compared = 0
    for pin in sorted(liberty):
        group = kind(pin)
        if group is None:
            continue
        if pin not in flat:
            misses.append(f"{pin} is missing in the flat view")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            model, exact = liberty[pin][index], flat[pin][index]
            if model is None and exact is None:
                continue
            if model is None or exact is None:
                misses.append(f"{pin} {check} is timed only in the {'flat' if model is None else 'Liberty'} view")
                continue
            compared += 1
            difference = model - exact
            key = (group, check)
            low_model, low_exact = worst_slack.get(key, (model, exact))
            worst_slack[key] = (min(low_model, model), min(low_exact, exact))
            if key not in largest or abs(difference) > abs(largest[key][0]):
                largest[key] = (difference, pin, model, exact)
    for pin in sorted(set(flat) - set(liberty)):
        misses.append(f"{pin} is missing in the Liberty view")
    if not compared:
        raise CheckError("no tile pin is timed in both views")

    print(f"{corner}: {compared} pin slacks compared; Liberty view minus flat, the largest of each group:")
    for (group, check), (difference, pin, model, exact) in sorted(largest.items()):
        print(f"  {group:12s} {check:5s} {difference:+7.1f} ps at {pin} ({model:.1f} against {exact:.1f} ps)")
    print(f"{corner}: the worst slack of each group in the Liberty view and flat:")
    for (group, check), (model, exact) in sorted(worst_slack.items()):
        print(f"  {group:12s} {check:5s} {model:7.1f} against {exact:7.1f} ps, {model - exact:+.1f} ps")
    worst = max(largest.values(), key=lambda item: abs(item[0]))
    print(f"FIGURE views_timing_difference_ps_{corner} {abs(worst[0]):.1f}")
    over = sum(1 for item in largest.values() if abs(item[0]) > LIMIT_PS)
    for miss in misses[:SHOWN]:
        print(f"miss: {miss}")
    if len(misses) > SHOWN:
        print(f"miss: {len(misses) - SHOWN} more")
    if misses:
        return f"{len(misses)} pin checks in one view only, first {misses[0]}"
    if abs(worst[0]) > LIMIT_PS:
        return (f"the Liberty view differs from flat timing by {worst[0]:+.1f} ps at {worst[1]}, "
                f"over the {LIMIT_PS:.0f} ps bound, in {over} of {len(largest)} groups")
    return None


def check(arguments):
    handoff = Path(arguments.handoff).resolve()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if shutil.which("sta") is None:
        raise CheckError("sta is not on PATH")
    tile, core = handoff / "stc_tile", handoff / "stc_core"
    shared = {
        "CORE_NETLIST": core / "stc_core.v",
        "CORE_SPEF": core / "stc_core.spef",
        "SDC": core / "stc_core_func.sdc",
    }
    for path in list(shared.values()) + [tile / "stc_tile.v", tile / "stc_tile.spef"]:
        if not path.is_file():
            raise CheckError(f"no view {path}")

    failures = {}
    for corner in arguments.corners:
        liberty_view = tile / f"stc_tile_{corner}.lib"
        if not liberty_view.is_file():
            raise CheckError(f"no view {liberty_view}")
        if arguments.spoil:
            spoiled = work / f"stc_tile_{corner}_spoiled.lib"
            spoil_liberty(liberty_view, spoiled)
            liberty_view = spoiled

        # The flat session takes minutes, so its table is kept and read again
        # while none of its inputs, the platform's Liberty or sta changes.
        # Both levels' parasitics are read from copies with the coupling
        # capacitance grounded (scripts/ground_spef.py), since OpenSTA counts
        # only part of it in a SPEF read with -path.
        flat_files = dict(shared, TILE_NETLIST=tile / "stc_tile.v", TILE_SPEF=tile / "stc_tile.spef")
        key = digest(list(flat_files.values()) + [ROOT / "scripts/handoff_pin_slacks.tcl",
                                                  ROOT / "scripts/handoff_common.tcl",
                                                  ROOT / "scripts/ground_spef.py"], tools())
        flat_table = work / f"flat_{corner}.txt"
        flat_key = work / f"flat_{corner}.key"
        if not (flat_table.is_file() and flat_key.is_file() and flat_key.read_text().strip() == key):
            flat_key.unlink(missing_ok=True)
            grounded = dict(flat_files, TILE_SPEF=work / "stc_tile_grounded.spef",
                            CORE_SPEF=work / "stc_core_grounded.spef")
            for name in ("TILE_SPEF", "CORE_SPEF"):
                try:
                    nets, moved = ground_spef.ground(flat_files[name], grounded[name])
                except (ground_spef.SpefError, OSError) as error:
                    raise CheckError(f"the grounded copy of {flat_files[name]} failed: {error}")
                print(f"{corner}: {moved} coupling capacitances of {nets} nets grounded in {grounded[name]}")
            session("flat", corner, grounded, flat_table, work / f"flat_{corner}.log")
            flat_key.write_text(key + "\n")
        else:
            print(f"{corner}: flat slacks read again from {flat_table}")

        name = "liberty_spoiled" if arguments.spoil else "liberty"
        liberty_table = work / f"{name}_{corner}.txt"
        session("liberty", corner, dict(shared, TILE_LIBERTY=liberty_view), liberty_table,
                work / f"{name}_{corner}.log")

        reason = compare(corner, read_slacks(liberty_table, "liberty", corner),
                         read_slacks(flat_table, "flat", corner))
        if reason:
            failures[corner] = reason
            print(f"CHECK FAIL views_timing_{corner}: {reason}")
        else:
            print(f"CHECK PASS views_timing_{corner}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compares the tile's Liberty views with flat timing at the tile pins.")
    parser.add_argument("--handoff", default="build/handoff", help="folder of the hand-off views")
    parser.add_argument("--work", required=True, help="folder for the slack tables and logs")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--spoil", action="store_true", help="time a copy of the views with one pin made late")
    arguments = parser.parse_args()
    try:
        failures = check(arguments)
    except CheckError as error:
        print(f"CHECK FAIL views_timing: {error}")
        return 1
    except Exception as error:                # a crash is a fail, never a pass
        print(f"CHECK FAIL views_timing: crashed: {type(error).__name__}: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
