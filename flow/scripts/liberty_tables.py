#!/usr/bin/env python3
import argparse
import re
import sys

MAX_TRANSITION = 320.0

# Table templates by timing type: index 1 and index 2 of each.
TEMPLATES = {
    "check": ("related_pin_transition", "clock_slew", "constrained_pin_transition", "data_slew"),
    "clocked": ("input_net_transition", "clock_slew", "total_output_net_capacitance", "load"),
    "combinational": ("input_net_transition", "data_slew", "total_output_net_capacitance", "load"),
}


def template_of(timing_type):
    if timing_type.startswith(("setup_", "hold_")):
        return "check"
    if timing_type.endswith("_edge"):
        return "clocked"
    if timing_type == "combinational":
        return "combinational"
    raise ValueError(f"unknown timing type {timing_type}")


def read_tables(path):
    indices = {}
    arcs = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "index":
                indices[words[1]] = [float(word) for word in words[2:]]
            elif words[0] == "arc" and len(words) > 6:
                pin, timing_type, related_pin, sense, table = words[1:6]
                values = [float(word) for word in words[6:]]
                arcs.setdefault(pin, {}).setdefault((timing_type, related_pin, sense), {})[table] = values
            else:
                raise ValueError(f"{path}:{number}: can't read \"{line.strip()}\"")
    for name in ("clock_slew", "data_slew", "load"):
        if not indices.get(name):
            raise ValueError(f"{path}: no {name} index")
    if not arcs:
        raise ValueError(f"{path}: no arcs")
    return indices, arcs


def numbers(values):
    return ", ".join(f"{value:.3f}" for value in values)


def timing_group(timing_type, related_pin, sense, tables, indices, indent):
    name = template_of(timing_type)
    _, first, _, second = TEMPLATES[name]
    rows = indices[first]
    columns = indices[second]
    if timing_type.startswith(("setup_", "hold_")):
        order = ("rise_constraint", "fall_constraint")
    else:
        order = ("cell_rise", "rise_transition", "cell_fall", "fall_transition")
    lines = [f"{indent}timing() {{", f'{indent}  related_pin : "{related_pin}";', f"{indent}  timing_type : {timing_type};"]
    if sense != "-":
        lines.append(f"{indent}  timing_sense : {sense};")
    unknown = set(tables) - set(order)
    if unknown:
        raise ValueError(f"{related_pin} {timing_type} has unknown tables {', '.join(sorted(unknown))}")
    for table in order:
        # A transition goes with the delay of its own edge only.
        if table not in tables or (table.endswith("_transition") and "cell_" + table.split("_")[0] not in tables):
            continue
        values = tables[table]
        if len(values) != len(rows) * len(columns):
            raise ValueError(f"{related_pin} {timing_type} {table} has {len(values)} values for a {len(rows)} x {len(columns)} grid")
        lines.append(f"{indent}  {table}({name}) {{")
        lines.append(f'{indent}    index_1("{numbers(rows)}");')
        lines.append(f'{indent}    index_2("{numbers(columns)}");')
        body = [f'"{numbers(values[row * len(columns):(row + 1) * len(columns)])}"' for row in range(len(rows))]
        separator = ", \\\n" + indent + "           "
        lines.append(f"{indent}    values({separator.join(body)});")
        lines.append(f"{indent}  }}")
    lines.append(f"{indent}}}")
    return lines


def templates(indices):
    lines = []
    for name, (variable_1, first, variable_2, second) in TEMPLATES.items():
        lines += [
            f"  lu_table_template({name}) {{",
            f"    variable_1 : {variable_1};",
            f"    variable_2 : {variable_2};",
            f'    index_1("{numbers(indices[first])}");',
            f'    index_2("{numbers(indices[second])}");',
            "  }",
        ]
    return lines


def rewrite(skeleton, indices, arcs):
    """The skeleton with new table templates and new timing on its data pins."""
    output = []
    ports = []          # name, direction, bit range or None
    bit_ranges = {}
    depth = 0
    skip_depth = None   # inside a group that is left out
    templates_written = False
    bus_type = None
    bus = None
    pin = None
    for line in skeleton:
        stripped = line.strip()
        change = line.count("{") - line.count("}")
        if skip_depth is not None:
            depth += change
            if depth < skip_depth:
                skip_depth = None
            continue

        # TEMPLATES AND BUS TYPES
        if depth == 1 and stripped.startswith("lu_table_template("):
            skip_depth = depth + 1
            depth += change
            continue
        if depth == 1 and re.match(r"(type|cell)\s*\(", stripped) and not templates_written:
            output += templates(indices)
            templates_written = True
        match = re.match(r'type\s*\("?([^")]+)"?\)\s*\{', stripped)
        if depth == 1 and match:
            bus_type = match.group(1)
            bit_ranges[bus_type] = {}
        match = re.match(r"bit_(from|to)\s*:\s*(-?\d+)", stripped)
        if bus_type and match:
            bit_ranges[bus_type][match.group(1)] = int(match.group(2))

        # BUSES AND PINS
        match = re.match(r'bus\("([^"]+)"\)\s*\{', stripped)
        if match:
            bus = {"name": match.group(1), "direction": None, "type": None, "depth": depth + 1}
        match = re.match(r"bus_type\s*:\s*(\S+);", stripped)
        if bus and match:
            bus["type"] = match.group(1)
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin = {"name": match.group(1), "direction": None, "clock": False, "depth": depth + 1}
        match = re.match(r"direction\s*:\s*(\w+);", stripped)
        if match and (pin or bus):
            (pin or bus)["direction"] = match.group(1)
        if pin and re.match(r"clock\s*:\s*true;", stripped):
            pin["clock"] = True

        # A clock pin keeps its clock tree paths, every other pin loses its timing.
        if pin and not pin["clock"] and stripped.startswith("timing()"):
            skip_depth = depth + 1
            depth += change
            continue

        depth += change
        if pin and depth < pin["depth"]:
            indent = line[:len(line) - len(line.lstrip())] + "  "
            if pin["direction"] == "input":
                output.append(f"{indent}max_transition : {MAX_TRANSITION:.1f};")
            for (timing_type, related_pin, sense), tables in sorted(arcs.pop(pin["name"], {}).items()):
                output += timing_group(timing_type, related_pin, sense, tables, indices, indent)
            if bus is None:
                ports.append((pin["name"], pin["direction"], None))
            pin = None
        elif bus and depth < bus["depth"]:
            ports.append((bus["name"], bus["direction"], bit_ranges.get(bus["type"])))
            bus = None
        output.append(line.rstrip("\n"))
    if not templates_written:
        raise ValueError("the skeleton has no cell")
    if arcs:
        raise ValueError(f"no pin in the skeleton for {', '.join(sorted(arcs))}")
    return output, ports


def wrapper(cell, ports):
    names = [name for name, _, _ in ports]
    lines = [f"module {cell}_wrapper ({', '.join(names)});"]
    for name, direction, width in ports:
        if direction not in ("input", "output"):
            raise ValueError(f"port {name} has direction {direction}")
        bits = f"[{width['from']}:{width['to']}] " if width else ""
        lines.append(f"  {direction} {bits}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_block ({connections});")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Liberty view of a hardened level with characterized tables")
    parser.add_argument("skeleton", help="Liberty from write_timing_model: header, bus types, pins and capacitances")
    parser.add_argument("tables", help="characterized arcs")
    parser.add_argument("output", help="Liberty to write")
    parser.add_argument("--wrapper", help="Verilog with one instance of the cell, for the read-back check")
    arguments = parser.parse_args()

    indices, arcs = read_tables(arguments.tables)
    arc_count = sum(len(groups) for groups in arcs.values())
    with open(arguments.skeleton) as stream:
        skeleton = stream.readlines()
    cells = [match.group(1) for match in (re.search(r'^\s*cell\s*\("([^"]+)"\)', line) for line in skeleton) if match]
    if len(cells) != 1:
        raise ValueError(f"{arguments.skeleton} holds {len(cells)} cells, expected one")
    lines, ports = rewrite(skeleton, indices, arcs)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if arguments.wrapper:
        with open(arguments.wrapper, "w") as stream:
            stream.write("\n".join(wrapper(cells[0], ports)) + "\n")
    print(f"liberty_tables: {arc_count} timing groups on {len(ports)} ports written to {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"liberty_tables: {error}", file=sys.stderr)
        sys.exit(1)
