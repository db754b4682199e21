#!/usr/bin/env python3
"""Puts the timing tables of flow/stc_tile/view_tables.tcl into a view that
write_timing_model wrote.

Each input's setup and hold checks become tables over the clock pin's slew and
the pin's slew, with the tile's derates. Each output's clock-to-output arc
becomes tables of delay and slew over the clock pin's slew and the load, from
the latest arrival, and a second arc beside it gives the earliest arrival, so
that the top times hold from the earliest and setup from the latest. Liberty
keeps only the first of two arcs with the same pins, type and condition, so
the two arcs carry the values of a mode, clock_to_output, that the view
defines; a timer with every mode enabled, its default, takes the latest of the
two for setup and the earliest for hold. Each output's capacitance becomes 0,
since the arcs hold the tile's own wire to the pin and a timer adds an output
pin's capacitance to the load of the net. Each input gets the cell libraries'
slew limit of 320 ps, which every cell pin behind it has, so that the top's
repair and sign-off hold the wires into the tile to it: write_timing_model
writes no limit, and OpenSTA does not apply a library's
default_max_transition to a macro's inputs.
"""
import argparse
import re
import sys
from pathlib import Path


class ViewError(Exception):
    pass


# Figures in a table line: slack max rise, max fall, min rise, min fall; an
# output line then has slew max rise, max fall, min rise, min fall.
MAX_RISE, MAX_FALL, MIN_RISE, MIN_FALL = range(4)
SLEW = 4
# The max_transition of the platform's cell pins at every corner (ps).
SLEW_LIMIT_PS = 320.0


def read_tables(paths):
    header = {}
    inputs, outputs = {}, {}
    loads = set()
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] in ("period", "clock_slews", "data_slews", "load"):
                try:
                    values = [float(value) for value in fields[1:]]
                except ValueError:
                    raise ViewError(f"{path} line {number}: {line}")
                if fields[0] == "load":
                    loads.update(values)
                elif header.setdefault(fields[0], values) != values:
                    raise ViewError(f"{path} line {number}: {fields[0]} differs from the other parts")
                continue
            width = {"input": 8, "output": 12}.get(fields[0])
            if width is None or len(fields) != width:
                raise ViewError(f"{path} line {number} is not a table line: {line}")
            if "none" in fields[4:]:
                raise ViewError(f"{path} line {number}: {fields[1]} has no finite figure")
            try:
                key = (float(fields[2]), float(fields[3]))
                figures = [float(value) for value in fields[4:]]
            except ValueError:
                raise ViewError(f"{path} line {number} does not parse: {line}")
            table = inputs if fields[0] == "input" else outputs
            if key in table.setdefault(fields[1], {}):
                raise ViewError(f"{path} line {number}: {fields[1]} at {key} is given twice")
            table[fields[1]][key] = figures
    header["loads"] = sorted(loads)
    for name in ("period", "clock_slews", "data_slews", "loads"):
        if not header.get(name):
            raise ViewError(f"the tables have no {name}")
    for table, second in ((inputs, "data_slews"), (outputs, "loads")):
        for pin, values in table.items():
            for first in header["clock_slews"]:
                for other in header[second]:
                    if (first, other) not in values:
                        raise ViewError(f"{pin} has no figure at {first} and {other}")
    if not inputs or not outputs:
        raise ViewError("the tables hold no input or no output")
    return header, inputs, outputs


def index(values):
    return ", ".join(f"{value:.4f}" for value in values)


def table(name, template, header, second, figures, indent):
    rows = []
    for first in header["clock_slews"]:
        rows.append(", ".join(f"{figures(first, other):.5f}" for other in header[second]))
    pad = " " * indent
    values = ", \\\n".join(f'{pad}  "{row}"' for row in rows)
    return (f"{pad}{name}({template}) {{\n{pad}  index_1(\"{index(header['clock_slews'])}\");\n"
            f"{pad}  index_2(\"{index(header[second])}\");\n{pad}  values( \\\n{values});\n{pad}}}\n")


def rewrite(text, header, inputs, outputs):
    period = header["period"][0]
    templates = (
        "  lu_table_template(view_check) {\n"
        "    variable_1 : related_pin_transition;\n"
        "    variable_2 : constrained_pin_transition;\n"
        f"    index_1(\"{index(header['clock_slews'])}\");\n"
        f"    index_2(\"{index(header['data_slews'])}\");\n"
        "  }\n"
        "  lu_table_template(view_delay) {\n"
        "    variable_1 : input_net_transition;\n"
        "    variable_2 : total_output_net_capacitance;\n"
        f"    index_1(\"{index(header['clock_slews'])}\");\n"
        f"    index_2(\"{index(header['loads'])}\");\n"
        "  }\n")
    anchor = "  lu_table_template(template_1)"
    if text.count(anchor) != 1:
        raise ViewError("the view has no single lu_table_template(template_1)")
    # write_timing_model writes a second template with the same axis for the
    # outputs whose driver is of another flavour, such as a hold buffer of
    # the R flavour at the pin. Such copies become template_1.
    definition = re.compile(r"  lu_table_template\((template_[0-9]+)\) \{\n((?:    [^\n]*\n)*?)  \}\n")
    bodies = {name: body for name, body in definition.findall(text)}
    for name, body in bodies.items():
        if name == "template_1":
            continue
        if body != bodies["template_1"]:
            raise ViewError(f"the view's {name} differs from template_1")
        text = text.replace(f"  lu_table_template({name}) {{\n{body}  }}\n", "", 1)
        text = text.replace(f"({name}) {{", "(template_1) {")
    if "max_transition" in text:
        raise ViewError("the view already has a slew limit")
    if text.count('  time_unit                      : "1ps";\n') != 1:
        raise ViewError("the view's time unit is not a single 1ps")
    text = text.replace(anchor, templates + anchor, 1)
    # The supply pins, which the view lists as inputs, get none.
    text, limited = re.subn(r'(\n    pin\("(?!VDD"|VSS")[^"]+"\) \{\n      direction : input;\n)',
                            rf"\g<1>      max_transition : {SLEW_LIMIT_PS:.1f};\n", text)
    if limited != len(inputs) + 1:
        raise ViewError(f"{limited} input pins got a slew limit, not the {len(inputs)} inputs and the clock")
    cell = '  cell ("stc_tile") {\n'
    if text.count(cell) != 1:
        raise ViewError("the view has no single cell stc_tile")
    text = text.replace(cell, cell + "    mode_definition(clock_to_output) {\n"
                        "      mode_value(latest) {\n      }\n      mode_value(earliest) {\n      }\n    }\n", 1)

    checks = re.compile(r'(?P<head>      timing\(\) \{\n        related_pin : "clk";\n        timing_type : (?P<type>setup_rising|hold_rising);\n)'
                        r'        rise_constraint\(scalar\) \{\n          values\("[^"]*"\);\n        \}\n'
                        r'        fall_constraint\(scalar\) \{\n          values\("[^"]*"\);\n        \}\n      \}\n')
    arcs = re.compile(r'      timing\(\) \{\n        related_pin : "clk";\n        timing_type : rising_edge;\n'
                      r'(?:        (?:cell|rise|fall)_(?:rise|fall|transition)\(template_1\) \{\n'
                      r'          index_1\("[^"]*"\);\n          values\("[^"]*"\);\n        \}\n){4}      \}\n')
    output_capacitance = re.compile(r"(\n      direction : output;\n      capacitance : )[0-9.]+;")
    pin_start = re.compile(r'^    pin\("([^"]+)"\) \{\n', re.M)
    starts = list(pin_start.finditer(text))
    if not starts:
        raise ViewError("the view has no pin")
    pieces = [text[:starts[0].start()]]
    done_inputs, done_outputs = set(), set()
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        pin, block = match.group(1), text[match.start():end]
        if pin in inputs:
            figures = inputs[pin]

            def check(found):
                if found.group("type") == "setup_rising":
                    rise = lambda c, d: period - figures[(c, d)][MAX_RISE]
                    fall = lambda c, d: period - figures[(c, d)][MAX_FALL]
                else:
                    rise = lambda c, d: -figures[(c, d)][MIN_RISE]
                    fall = lambda c, d: -figures[(c, d)][MIN_FALL]
                return (found.group("head") + table("rise_constraint", "view_check", header, "data_slews", rise, 8)
                        + table("fall_constraint", "view_check", header, "data_slews", fall, 8) + "      }\n")

            block, count = checks.subn(check, block)
            if count != 2:
                raise ViewError(f"input {pin} has {count} check arcs in the view, not a setup and a hold")
            done_inputs.add(pin)
        elif pin in outputs:
            figures = outputs[pin]

            def arc(found):
                def group(mode, rise_delay, fall_delay, rise_slew, fall_slew):
                    return ('      timing() {\n        related_pin : "clk";\n        timing_type : rising_edge;\n'
                            f'        mode(clock_to_output, "{mode}");\n'
                            + table("cell_rise", "view_delay", header, "loads", rise_delay, 8)
                            + table("rise_transition", "view_delay", header, "loads", rise_slew, 8)
                            + table("cell_fall", "view_delay", header, "loads", fall_delay, 8)
                            + table("fall_transition", "view_delay", header, "loads", fall_slew, 8)
                            + "      }\n")
                return (group("latest",
                              lambda c, l: period - figures[(c, l)][MAX_RISE],
                              lambda c, l: period - figures[(c, l)][MAX_FALL],
                              lambda c, l: figures[(c, l)][SLEW + MAX_RISE],
                              lambda c, l: figures[(c, l)][SLEW + MAX_FALL])
                        + group("earliest",
                                lambda c, l: figures[(c, l)][MIN_RISE],
                                lambda c, l: figures[(c, l)][MIN_FALL],
                                lambda c, l: figures[(c, l)][SLEW + MIN_RISE],
                                lambda c, l: figures[(c, l)][SLEW + MIN_FALL]))

            block, count = output_capacitance.subn(r"\g<1>0.0000;", block)
            if count != 1:
                raise ViewError(f"output {pin} has {count} capacitance figures in the view, not one")
            block, count = arcs.subn(arc, block)
            if count != 1:
                raise ViewError(f"output {pin} has {count} clock-to-output arcs in the view, not one")
            done_outputs.add(pin)
        pieces.append(block)
    missing = (set(inputs) - done_inputs) | (set(outputs) - done_outputs)
    if missing:
        raise ViewError(f"{len(missing)} pins of the tables are not in the view, first {sorted(missing)[0]}")
    text = "".join(pieces)
    left = len(re.findall(r"constraint\(scalar\)|(?<!lu_table_template)\(template_1\) \{", text))
    if left:
        raise ViewError(f"{left} tables of the view are left without figures from the tables")
    return text, len(done_inputs), len(done_outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", help="the view that write_timing_model wrote")
    parser.add_argument("out", help="the view to write")
    parser.add_argument("tables", nargs="+", help="the parts of the tables of flow/stc_tile/view_tables.tcl")
    arguments = parser.parse_args()
    try:
        header, inputs, outputs = read_tables(arguments.tables)
        text, checked, driven = rewrite(Path(arguments.model).read_text(), header, inputs, outputs)
    except (ViewError, OSError) as error:
        print(f"view_tables: {error}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text(text)
    print(f"view_tables: {arguments.out}: checks of {checked} inputs and arcs of {driven} outputs from the tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
