#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Prints the SDC files that a sign-off mode reads.")
    parser.add_argument("config", help="sign-off configuration, such as signoff/stc_core.toml")
    parser.add_argument("mode")
    arguments = parser.parse_args()
    try:
        with open(arguments.config, "rb") as handle:
            modes = tomllib.load(handle).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"handoff_modes: {error}", file=sys.stderr)
        return 1
    files = [mode.get("sdc", []) for mode in modes if mode.get("name") == arguments.mode]
    if len(files) != 1 or not files[0]:
        print(f"handoff_modes: {arguments.config} has no single mode {arguments.mode} with SDC files", file=sys.stderr)
        return 1
    for name in files[0]:
        if not Path(name).is_file():
            print(f"handoff_modes: mode {arguments.mode} reads {name}, which is missing", file=sys.stderr)
            return 1
    print(" ".join(files[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
