#!/usr/bin/env python3
"""Verdict of one timed run of the testbench.

A run passes when the simulator exited cleanly, the bench's last line is
its pass line with no BENCH FAIL before it, the SDF was annotated whole, the
glitch monitor watched every clock pin of its list and saw no short pulse,
and every timing-check violation is explained: it happened while the
netlist settled from its unknown start, at a synchronizer's first flop
listed as allowed, or on a data pin within a reset's bound after that reset
fell. A violation at a clock gate or an SRAM is never explained after the
settling time, and no allowed pattern may match one. Anything the script
can't read fails the run.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

RESET_LINE = re.compile(r"^gls reset: (\w+) falls at (\d+) ps$")
GLITCH = "gls glitch: "
GLITCH_PULSE = re.compile(r"^gls glitch: (\S+) (high|low|unknown) for (\d+) ps from (\d+) ps$")
GLITCH_SUMMARY = re.compile(
    r"^gls glitch: (\d+) clock pins watched, (\d+) toggled, (\d+) pulses shorter than (\d+) ps, (\d+) unknown$")
CLOCK_PIN = re.compile(r"^(gate|sram) (\S+) (\w+) (\w+)$")
DATA_CHECKS = {"setup", "hold"}


class Unreadable(Exception):
    pass


def read_allowed(path):
    """Rows of instance pattern, checks and reason."""
    allowed = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise Unreadable(f"{path}:{number}: needs a pattern, its checks and a reason")
        pattern, checks, reason = fields
        # '*' is the only wildcard, so that bus and generate indices read as they are
        regex = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        allowed.append((pattern, regex, set(checks.split(",")), reason.strip()))
    if not allowed:
        raise Unreadable(f"{path}: no allowed instances")
    return allowed


def read_clock_pins(path):
    """Watched pins as (kind, instance, pin), from the monitor's generated list."""
    pins = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CLOCK_PIN.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: '{line}'")
        pins.append(match.groups()[:3])
    if not pins:
        raise Unreadable(f"{path}: no clock pins")
    return pins


def read_log(path, tool_line, annotated, count_line):
    """Bench lines, reset edges, glitch lines, annotation and the simulator's violation count."""
    bench = []
    resets = []
    glitches = []
    summary = None
    annotation = None
    count = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = RESET_LINE.match(line)
        if match:
            resets.append((match.group(1), int(match.group(2))))
            continue
        if line.startswith(GLITCH):
            match = GLITCH_SUMMARY.match(line)
            if match:
                if summary is not None:
                    raise Unreadable(f"{path}: two glitch summaries")
                summary = tuple(int(group) for group in match.groups())
            elif GLITCH_PULSE.match(line):
                glitches.append(line[len(GLITCH):])
            else:
                raise Unreadable(f"{path}: glitch line '{line}'")
            continue
        if tool_line.search(line):
            if annotated.search(line):
                annotation = line
            match = count_line.search(line)
            if match:
                count = int(match.group(1))
            continue
        bench.append(line)
    return bench, resets, glitches, summary, annotation, count


def read_report(path, columns):
    """Violations as (time, instance, check, event) in ps."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise Unreadable(f"{path}: empty, not even a header")
        try:
            index = {role: header.index(name) for role, name in columns.items()}
        except ValueError:
            raise Unreadable(f"{path}: header {header} lacks one of {sorted(columns.values())}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise Unreadable(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            try:
                time = int(row[index["time"]])
                event = int(row[index["event"]])
            except ValueError:
                raise Unreadable(f"{path}:{number}: times '{row[index['time']]}', '{row[index['event']]}'")
            check = row[index["check"]].lstrip("$")
            if not re.fullmatch(r"[a-z]+", check) or not row[index["instance"]]:
                raise Unreadable(f"{path}:{number}: check '{row[index['check']]}' on '{row[index['instance']]}'")
            rows.append((time, row[index["instance"]], check, event))
    return rows


def judge(rows, scope, allowed, resets, bounds, settle_ps, clocked):
    """Sort every violation into settling, clock, allowed, reset or unexplained."""
    kinds = {"settling": [], "clock": [], "synchronizer": [], "reset": [], "unexplained": []}
    used = {pattern: 0 for pattern, _, _, _ in allowed}
    prefix = scope + "."
    for time, instance, check, event in rows:
        if not instance.startswith(prefix):
            raise Unreadable(f"violation outside {scope}: {instance}")
        name = instance[len(prefix):]
        row = (time, name, check)
        if time < settle_ps:
            kinds["settling"].append(row)
            continue
        if name in clocked:
            kinds["clock"].append(row)
            continue
        pattern = next((p for p, regex, checks, _ in allowed if regex.fullmatch(name) and check in checks), None)
        if pattern:
            used[pattern] += 1
            kinds["synchronizer"].append(row)
            continue
        if check in DATA_CHECKS and any(fall <= event <= fall + bounds[port] for port, fall in resets):
            kinds["reset"].append(row)
            continue
        kinds["unexplained"].append(row)
    return kinds, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="run and corner, for the report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, help="file with the simulator's exit status")
    parser.add_argument("--report", required=True, help="the simulator's table of violations")
    parser.add_argument("--allowed", required=True)
    parser.add_argument("--clock-pins", required=True, help="the glitch monitor's list of pins")
    parser.add_argument("--glitch-ps", type=int, required=True, help="the monitor's shortest pulse")
    parser.add_argument("--pass-line", default="BENCH PASS", help="start of the bench's last line")
    parser.add_argument("--all-toggle", action="store_true", help="every watched pin must toggle")
    parser.add_argument("--scope", required=True, help="the netlist's instance path")
    parser.add_argument("--settle-ns", type=float, required=True)
    parser.add_argument("--reset-bound", action="append", default=[], metavar="PORT=PS", required=True)
    parser.add_argument("--tool-line", required=True, help="pattern of the simulator's own lines")
    parser.add_argument("--annotated", required=True, help="pattern of a complete annotation")
    parser.add_argument("--violations", required=True, help="pattern of the violation count")
    parser.add_argument("--columns", required=True, help="time=, instance=, check=, event= names")
    parser.add_argument("--out", required=True, help="the run's summary")
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        columns = dict(item.split("=", 1) for item in args.columns.split())
        if set(columns) != {"time", "instance", "check", "event"}:
            raise Unreadable(f"--columns '{args.columns}'")
        bounds = {port: float(ps) for port, ps in (item.split("=", 1) for item in args.reset_bound)}
        allowed = read_allowed(args.allowed)
        pins = read_clock_pins(args.clock_pins)
        clocked = {instance: kind for kind, instance, _ in pins}
        for pattern, regex, _, _ in allowed:
            for instance, kind in clocked.items():
                if regex.fullmatch(instance):
                    what = "clock gate" if kind == "gate" else "SRAM"
                    failures.append(f"allowed pattern {pattern} matches the {what} {instance}")
                    break
        for path in (args.log, args.status, args.report):
            if not Path(path).is_file():
                raise Unreadable(f"no {path}")
        status = Path(args.status).read_text().strip()
        if status != "0":
            failures.append(f"the simulator exited with {status or 'nothing'}")
        bench, resets, glitches, summary, annotation, count = read_log(
            args.log, re.compile(args.tool_line), re.compile(args.annotated), re.compile(args.violations))
        bench_lines = [line for line in bench if line.strip()]
        fails = [line for line in bench_lines if line.startswith("BENCH FAIL")]
        if fails:
            failures.append(f"{len(fails)} BENCH FAIL lines, first: {fails[0]}")
        if not bench_lines or not bench_lines[-1].strip().startswith(args.pass_line):
            last = bench_lines[-1] if bench_lines else "nothing"
            failures.append(f"the bench's last line is '{last}', not {args.pass_line}")
        if summary is None:
            failures.append("the glitch monitor gave no summary")
        else:
            watched, toggled, pulses, bound, unknown = summary
            if watched != len(pins) or bound != args.glitch_ps:
                failures.append(f"the glitch monitor watched {watched} pins for pulses under {bound} ps, "
                                f"the list has {len(pins)} and the bound is {args.glitch_ps} ps")
            if args.all_toggle and toggled != watched:
                failures.append(f"{watched - toggled} of {watched} clock pins never toggled")
            if pulses:
                first = glitches[0] if glitches else "not printed"
                failures.append(f"{pulses} pulses shorter than {bound} ps on clock pins, first: {first}")
            lines.append(f"glitches: {pulses} pulses under {bound} ps on {watched} clock pins ({toggled} toggling), "
                         f"{unknown} changes to unknown after settling")
            for glitch in glitches[1:10]:
                lines.append(f"  GLITCH {glitch}")
        if annotation is None:
            failures.append("the log shows no complete SDF annotation")
        if count is None:
            raise Unreadable(f"{args.log}: no violation count")
        for port, _ in resets:
            if port not in bounds:
                raise Unreadable(f"no bound for reset {port}")
        rows = read_report(args.report, columns)
        if len(rows) != count:
            raise Unreadable(f"{args.report} has {len(rows)} violations, the log counts {count}")
        kinds, used = judge(rows, args.scope, allowed, resets, bounds, int(args.settle_ns * 1000), clocked)
    except (Unreadable, OSError) as error:
        failures.append(f"unreadable: {error}")
        kinds = None

    if kinds is not None:
        lines.append(f"violations: {len(kinds['settling'])} while settling (first {args.settle_ns:g} ns), "
                     f"{len(kinds['synchronizer'])} at synchronizers, {len(kinds['reset'])} at reset assertion, "
                     f"{len(kinds['clock'])} at clock gates and SRAMs, {len(kinds['unexplained'])} unexplained")
        for pattern, hits in used.items():
            if hits:
                lines.append(f"  allowed {pattern}: {hits}")
        for port, fall in resets:
            lines.append(f"  {port} fell at {fall / 1000:.3f} ns")
        for time, name, check in kinds["reset"][:5]:
            lines.append(f"  reset: {check} at {name}, {time / 1000:.3f} ns")
        if kinds["clock"]:
            failures.append(f"{len(kinds['clock'])} timing-check violations at clock gates and SRAMs")
            for time, name, check in kinds["clock"][:10]:
                lines.append(f"  VIOLATION {check} at {name}, {time / 1000:.3f} ns")
        if kinds["unexplained"]:
            failures.append(f"{len(kinds['unexplained'])} timing-check violations not allowed")
            for time, name, check in kinds["unexplained"][:10]:
                lines.append(f"  VIOLATION {check} at {name}, {time / 1000:.3f} ns")
    verdict = "FAIL" if failures else "PASS"
    text = [f"{args.name}: {verdict}"] + [f"  {failure}" for failure in failures] + lines
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
