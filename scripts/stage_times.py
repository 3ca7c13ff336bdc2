#!/usr/bin/env python3
"""Wall time, processor time and threads of each stage of a flow run, from the logs of scripts/timed_make.sh."""

import argparse
import collections
import datetime
import os
import re
import sys

FORMAT = "%Y-%m-%d %H:%M:%S"
SAMPLE_PERIOD = 30


def parse_time(text):
    return datetime.datetime.strptime(text, FORMAT)


def read_samples(path, root):
    processes = {}
    sample_times = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("|", 8)
            if len(fields) != 9:
                sys.exit(f"{path}:{number}: cannot parse: {line.strip()}")
            stamp, pid, ppid, elapsed, cpu, threads, cwd, envs, args = fields
            if root and not cwd.startswith(root):
                continue
            now = parse_time(stamp)
            if not sample_times or sample_times[-1] != now:
                sample_times.append(now)
            start = now - datetime.timedelta(seconds=int(elapsed))
            key = (int(pid), start)
            for earlier in (start - datetime.timedelta(seconds=step) for step in (1, 2, -1, -2)):
                if (int(pid), earlier) in processes:
                    key = (int(pid), earlier)
            record = processes.get(key)
            if record is None:
                env = dict(item.split("=", 1) for item in envs.split() if "=" in item)
                record = processes[key] = {
                    "pid": int(pid), "ppid": int(ppid), "start": key[1], "last": now, "cpu": 0,
                    "threads": 0, "env": env, "args": args, "children": []}
            record["last"] = now
            record["cpu"] = max(record["cpu"], int(cpu))
            record["threads"] = max(record["threads"], int(threads))
    if not processes:
        sys.exit(f"{path}: no flow processes{' under ' + root if root else ''}")
    return processes, sample_times


def stage_name(record):
    args = record["args"]
    env = record["env"]
    level = os.path.basename(env.get("BUILD_DIR", "")) or "-"
    script = re.search(r"(\S+)\.tcl\b", args)
    if "signoff run" in args:
        config = re.search(r"signoff/(\S+)\.toml", args)
        return (config.group(1) if config else "-"), "signoff run"
    if "yosys" in args:
        return level, "synthesis"
    if "klayout" in args:
        design = re.search(r"design_name=(\S+)", args)
        return (design.group(1) if design else level), "GDS" if "def2stream" in args else "klayout"
    if script:
        name = os.path.basename(script.group(1))
        if name == "flat_timing":
            return "flat", f"flat timing {env.get('FLAT_MODE', '')} {env.get('FLAT_CORNER', '')}".strip()
        detail = env.get("ECO_OUTPUT") or env.get("VT_OUTPUT") or env.get("CORNER") or ""
        if name == "eco" and not detail:
            detail = "6_eco"
        return level, f"{name} {detail}".strip()
    return level, os.path.basename(args.split()[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the folder with make.log and processes.log (build/times)")
    parser.add_argument("--root", default="", help="count only processes whose working folder starts with this")
    parser.add_argument("--title", default="Stage times")
    options = parser.parse_args()

    processes, sample_times = read_samples(os.path.join(options.folder, "processes.log"), options.root)
    with open(os.path.join(options.folder, "make.log")) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].endswith(" start"):
        sys.exit("make.log: no start line")
    run_start = parse_time(lines[0][:19])
    ended = [line for line in lines if re.match(r"^\S+ \S+ end -?\d+$", line)]
    run_end = parse_time(ended[-1][:19]) if ended else sample_times[-1]

    # Each process belongs to the stage of its oldest sampled ancestor.
    by_pid = collections.defaultdict(list)
    for record in processes.values():
        by_pid[record["pid"]].append(record)

    def parent(record):
        for candidate in by_pid.get(record["ppid"], []):
            if candidate["start"] <= record["start"] <= candidate["last"] + datetime.timedelta(seconds=SAMPLE_PERIOD):
                return candidate
        return None

    stages = []
    roots = {}
    for record in sorted(processes.values(), key=lambda item: item["start"]):
        ancestor = record
        while parent(ancestor) is not None:
            ancestor = parent(ancestor)
        key = (ancestor["pid"], ancestor["start"])
        if key not in roots:
            level, name = stage_name(ancestor)
            roots[key] = {"level": level, "stage": name, "start": ancestor["start"], "end": ancestor["last"],
                          "cpu": 0, "threads": 0}
            stages.append(roots[key])
        stage = roots[key]
        stage["cpu"] += record["cpu"]
        stage["end"] = max(stage["end"], record["last"])
        stage["threads"] = max(stage["threads"], record["threads"])

    def minutes(delta):
        return delta.total_seconds() / 60

    print(options.title)
    print("=" * len(options.title))
    print()
    print(f"Run from {run_start:%H:%M} to {run_end:%H:%M}, {minutes(run_end - run_start):.0f} min of wall time. "
          "Times are read from 30 s samples, so each is good to about half a minute.")
    print()
    header = ("level", "stage", "start", "wall min", "core min", "cores", "threads seen")
    rows = []
    for stage in stages:
        wall = max(minutes(stage["end"] - stage["start"]), 0.5)
        rows.append((stage["level"], stage["stage"], f"{minutes(stage['start'] - run_start):.0f}",
                     f"{wall:.0f}", f"{stage['cpu'] / 60:.0f}", f"{stage['cpu'] / 60 / wall:.1f}",
                     str(stage["threads"])))
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()

    total_cpu = sum(record["cpu"] for record in processes.values())
    wall_seconds = (run_end - run_start).total_seconds()
    print(f"Processor time {total_cpu / 3600:.1f} core hours, {total_cpu / wall_seconds:.1f} cores on average "
          f"over the run.")


if __name__ == "__main__":
    main()
