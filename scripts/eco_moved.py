#!/usr/bin/env python3
"""What a routed ECO round moved: the extracted capacitance of each net that
the round did not touch, before and after it.

Reads the SPEF that the round read, the SPEF of its final stage and the list of
the nets that it touched (6_eco_touched_nets.txt, written by
flow/stc_core/eco_close.tcl), and writes a report of the untouched nets whose
total capacitance changed by more than the threshold, the largest first. A
missing or unparsed input stops it with an error.

    eco_moved.py BEFORE.spef AFTER.spef TOUCHED.txt REPORT [THRESHOLD_FF]
"""
import sys


def fail(message):
    sys.exit(f"eco_moved: {message}")


def read_caps(path):
    """Total capacitance in fF of every net in a SPEF, by name."""
    scale = None
    names = {}
    caps = {}
    in_map = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                units = {"PF": 1000.0, "FF": 1.0}
                if len(fields) != 3 or fields[2] not in units:
                    fail(f"{path}: unparsed unit line: {line.strip()}")
                scale = float(fields[1]) * units[fields[2]]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line[:2] in {f"*{digit}" for digit in "0123456789"}:
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path}: unparsed name map line: {line.strip()}")
                names[fields[0]] = fields[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    fail(f"{path}: unparsed net line: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                caps[name] = float(fields[2]) * scale
            elif in_map and line.strip():
                in_map = False
    if not caps:
        fail(f"{path}: no net found")
    return caps


def main():
    if len(sys.argv) not in (5, 6):
        fail(__doc__.strip().splitlines()[-1].strip())
    before_path, after_path, touched_path, report_path = sys.argv[1:5]
    threshold = float(sys.argv[5]) if len(sys.argv) == 6 else 0.5
    try:
        with open(touched_path) as handle:
            touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    except OSError as error:
        fail(f"cannot read {touched_path}: {error}")
    before = read_caps(before_path)
    after = read_caps(after_path)
    common = [name for name in before if name in after and name not in touched]
    if not common:
        fail("no untouched net is in both parasitics files")
    moved = []
    for name in common:
        change = after[name] - before[name]
        if abs(change) > threshold:
            moved.append((abs(change), change, before[name], name))
    moved.sort(reverse=True)
    lost = sum(1 for name in before if name not in after and name not in touched)
    summary = (f"{len(moved)} of {len(common)} untouched nets changed capacitance by more than "
               f"{threshold} fF")
    if moved:
        summary += f", at most {moved[0][1]:+.2f} fF ({moved[0][3]}, {moved[0][2]:.2f} fF before)"
    summary += (f"; {len(touched)} nets touched; {lost} nets of the first file are not in the second "
                "(nets that the round deleted).")
    with open(report_path, "w") as handle:
        handle.write(f"# {summary}\n")
        handle.write(f"# before: {before_path}\n# after: {after_path}\n")
        handle.write("# net, fF before, change in fF\n")
        for _, change, cap, name in moved[:200]:
            handle.write(f"{name:70s} {cap:9.2f} {change:+8.2f}\n")
    print(f"eco_moved: {summary}")


if __name__ == "__main__":
    main()
