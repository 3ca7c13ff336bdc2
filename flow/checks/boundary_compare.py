#!/usr/bin/env python3
import argparse
import sys

GROUPS = ["req", "wgt", "miss", "fill", "psum", "ctl"]
JUDGED = {"SS": ["setup"], "TT": ["setup", "hold"], "FF": ["hold"]}


class Unreadable(Exception):
    pass


def number(text):
    return None if text == "-" else float(text)


def read_pins(path, view, mode, corner):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    data = {"pins": {}, "groups": {}, "means": {}, "references": [], "order": []}
    expected = f"boundary_pins {view} {mode} {corner}"
    if not lines or lines[0] != expected:
        raise Unreadable(f"{path} does not start with \"{expected}\"")
    ended = False
    for number_of_line, line in enumerate(lines[1:], start=2):
        words = line.split()
        where = f"{path}:{number_of_line}"
        if ended:
            raise Unreadable(f"{where}: text after the end line")
        try:
            if words[0] == "period" and len(words) == 2:
                data["period"] = float(words[1])
            elif words[0] == "uncertainty" and len(words) == 2:
                data["uncertainty"] = float(words[1])
            elif words[0] == "reference" and len(words) == 3:
                data["references"].append((words[1], words[2]))
            elif words[0] == "mean" and len(words) == 3:
                data["means"][words[1]] = float(words[2])
            elif words[0] == "group" and len(words) == 8:
                slice_name, group, direction = words[1:4]
                data["groups"][(slice_name, group, direction)] = [number(word) for word in words[4:8]]
            elif words[0] == "pin" and len(words) == 4 and words[3] == "clock":
                data["pins"][words[1]] = (words[2], "clock", "clock")
                data["order"].append(words[1])
            elif words[0] == "pin" and len(words) == 5:
                data["pins"][words[1]] = (words[2], number(words[3]), number(words[4]))
                data["order"].append(words[1])
            elif words[0] == "end" and len(words) == 3:
                ended = True
                if int(words[1]) != len(data["pins"]) or int(words[2]) != len(data["groups"]):
                    raise Unreadable(f"{where}: the end line counts {words[1]} pins and {words[2]} groups, "
                                     f"the file holds {len(data['pins'])} and {len(data['groups'])}")
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{where}: unparsed line \"{line}\"")
    if not ended:
        raise Unreadable(f"{path} has no end line, so its session stopped early")
    if "period" not in data or "uncertainty" not in data:
        raise Unreadable(f"{path} has no period or uncertainty")
    return data


def shown(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def slice_label(name):
    return "slice " + name.removeprefix("u_slice")


# The top's share used, from one view's extreme edge and the flat mean
def share(data, flat, key):
    slice_name, _, direction = key
    edge = data["groups"].get(key, [None, None])[1]
    mean = flat["means"].get(slice_name)
    if edge is None or mean is None:
        return None
    if direction == "input":
        return edge - mean
    return flat["period"] + mean - flat["uncertainty"] - edge


def table(flat, own, mode, corner):
    slices = sorted({key[0] for key in flat["groups"]} | {key[0] for key in own["groups"]})
    lines = [f".. Top's share used at the slice ports in ps, {mode} mode at {corner}, flat and in the top's own timing.",
             ".. Both count from the mean clock arrival at the slice's registers in flat timing.", ""]
    widths = [14, 6] + [6] * len(GROUPS)
    rule = "  ".join("=" * width for width in widths)
    for direction, title in (("input", "Slice inputs"), ("output", "Slice outputs")):
        def row(cells):
            return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()
        lines += [rule, row([title, "Timing"] + GROUPS), rule]
        budgets = []
        for group in GROUPS:
            found = [flat["groups"][key][0] for key in flat["groups"]
                     if key[1] == group and key[2] == direction and flat["groups"][key][0] is not None]
            budgets.append(shown(max(found), 0) if found else "-")
        lines.append(row(["budget", ""] + budgets))
        for slice_name in slices:
            for label, data in (("flat", flat), ("own", own)):
                cells = [shown(share(data, flat, (slice_name, group, direction)), 0) for group in GROUPS]
                lines.append(row([slice_label(slice_name), label] + cells))
        lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--own", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--limit", type=float, default=5.0)
    arguments = parser.parse_args()
    mode, corner, limit = arguments.mode, arguments.corner, arguments.limit
    title = f"boundary_timing {mode} {corner}"

    lines = []
    failures = []

    def fail(kind, text):
        failures.append(kind)
        lines.append(f"FAIL {text}")

    def finish():
        verdict = f"FAIL ({', '.join(sorted(set(failures)))})" if failures else "PASS"
        lines.append(f"{title}: {verdict}")
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        failing = [line for line in lines if line.startswith("FAIL")]
        for line in failing[:10]:
            print(line)
        if len(failing) > 10:
            print(f"... {len(failing) - 10} more FAIL lines in {arguments.report}")
        print(lines[-1])
        sys.exit(1 if failures else 0)

    judged = JUDGED.get(corner)
    if judged is None:
        fail("arguments", f"corner {corner}, expected SS, TT or FF")
        finish()
    lines.append(f"slice pin slacks at {corner} in the {mode} mode, own timing against flat timing, "
                 f"judged on {' and '.join(judged)} within {limit:g} ps")
    lines.append(f"flat {arguments.flat}")
    lines.append(f"own  {arguments.own}")
    try:
        flat = read_pins(arguments.flat, "flat", mode, corner)
        own = read_pins(arguments.own, "own", mode, corner)
    except Unreadable as error:
        fail("inputs", str(error))
        finish()

    # Each view takes the register nearest its own mean as the port reference.
    # Where they differ, the port paths differ by the two registers' skew,
    # which the pins below then show.
    for view, data in (("flat", flat), ("own", own)):
        for clock, pin in data["references"]:
            lines.append(f"port reference {clock} at {pin} in {view} timing")
    if not flat["references"] or not own["references"]:
        fail("reference", "a view has no port reference, so its port delays count from the clock source")
    if abs(flat["period"] - own["period"]) > 1e-3:
        fail("reference", f"periods differ, flat {flat['period']} ps, own {own['period']} ps")

    only_flat = sorted(set(flat["pins"]) - set(own["pins"]))
    only_own = sorted(set(own["pins"]) - set(flat["pins"]))
    for name, where in [(name, "flat") for name in only_flat] + [(name, "own") for name in only_own]:
        fail("pins", f"{name} is listed in {where} timing only")

    differences = {side: [] for side in ("setup", "hold")}
    counts = {"clock": 0, "none": 0, "compared": 0}
    lines.append("")
    for name in flat["order"]:
        if name not in own["pins"]:
            continue
        direction, flat_setup, flat_hold = flat["pins"][name]
        own_direction, own_setup, own_hold = own["pins"][name]
        if direction != own_direction:
            fail("pins", f"{name} is an {direction} flat and an {own_direction} in the own view")
            continue
        if "clock" in (flat_setup, own_setup):
            if flat_setup != own_setup:
                fail("pins", f"{name} is in a clock network in one view only")
            counts["clock"] += 1
            continue
        timed = False
        for side, flat_slack, own_slack in (("setup", flat_setup, own_setup), ("hold", flat_hold, own_hold)):
            if flat_slack is None and own_slack is None:
                continue
            if side in judged:
                timed = True
            if flat_slack is None or own_slack is None:
                if side in judged:
                    where, slack = ("own", own_slack) if flat_slack is None else ("flat", flat_slack)
                    fail("one_side", f"{name} {direction} {side}: paths in {where} timing only, slack {slack:.2f} ps")
                continue
            difference = own_slack - flat_slack
            differences[side].append((abs(difference), name, direction, own_slack, flat_slack, difference))
            if side in judged and abs(difference) > limit:
                fail("difference", f"{name} {direction} {side}: own {own_slack:.2f} ps, flat {flat_slack:.2f} ps, "
                                   f"difference {difference:+.2f} ps")
        counts["compared" if timed else "none"] += 1

    for side in judged:
        lines.append("")
        lines.append(f"ten largest {side} differences (own - flat, ps)")
        lines.append(f"{'pin':<30} {'dir':<6} {'own':>9} {'flat':>9} {'difference':>11}")
        for _, name, direction, own_slack, flat_slack, difference in sorted(differences[side], reverse=True)[:10]:
            lines.append(f"{name:<30} {direction:<6} {own_slack:9.2f} {flat_slack:9.2f} {difference:+11.2f}")
    for side in ("setup", "hold"):
        if side not in judged and differences[side]:
            _, name, _, _, _, difference = max(differences[side])
            lines.append(f"not judged: {side}, largest difference {difference:+.2f} ps at {name}")

    lines.append("")
    lines.append(f"pins: {len(flat['pins'])} listed, {counts['clock']} in a clock network, "
                 f"{counts['none']} without {' or '.join(judged)} paths, {counts['compared']} compared")
    if counts["compared"] == 0:
        fail("pins", "no slice pin was compared")

    try:
        with open(arguments.table, "w") as stream:
            stream.write(table(flat, own, mode, corner) + "\n")
        lines.append(f"share table in {arguments.table}")
    except OSError as error:
        fail("table", f"{arguments.table}: {error.strerror}")

    worst = {side: max(differences[side])[5] if differences[side] else None for side in judged}
    lines.append("largest " + ", ".join(f"{side} difference {shown(value, 2)} ps" for side, value in worst.items()))
    finish()


if __name__ == "__main__":
    main()
