#!/usr/bin/env python3
# Worst paths of the sign-off timing

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
COUNT = 5

NUMBER = r"(-?\d+\.\d+)"
FULL_LINE = re.compile(rf"^\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
PIN_LINE = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
STEP_LINE = re.compile(
    rf"^\s+{NUMBER}\s+{NUMBER}\s+(?:([\^v])\s+)?"
    r"(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:ideal|propagated)\)"
    r"|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism"
    r"|library (?:setup|hold) time|max_delay|min_delay|time borrowed from endpoint)$")
TOTAL_LINE = re.compile(rf"^\s+{NUMBER}\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(rf"^\s+{NUMBER}\s+slack \((MET|VIOLATED)\)$")
HEADER_LINE = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
WARNING_LINE = re.compile(r"^\[WARNING STA-\d+\] ")


class ReportError(Exception):
    pass


class TimingPath:
    def __init__(self, source, line):
        self.source = source
        self.line = line
        self.start = self.end = self.group = self.kind = None
        self.launch = []
        self.capture = []
        self.slack = None
        self.state = "header"


def entry(text):
    """Return the step that a path line holds, or None."""
    match = FULL_LINE.match(text)
    if match:
        return {"delay": float(match[4]), "time": float(match[5]), "pin": match[7], "cell": match[8], "text": text}
    match = PIN_LINE.match(text)
    if match:
        return {"delay": float(match[2]), "time": float(match[3]), "pin": match[5], "cell": match[6], "text": text}
    match = STEP_LINE.match(text)
    if match:
        return {"delay": float(match[1]), "time": float(match[2]), "step": match[4], "text": text}
    # An ideal clock's pin has a time alone, and its steps carry a slew
    match = re.match(rf"^\s+{NUMBER}\s+([\^v])\s+(\S+)\s+\((\S+)\)$", text)
    if match:
        return {"delay": 0.0, "time": float(match[1]), "pin": match[3], "cell": match[4], "text": text}
    match = STEP_LINE.match(re.sub(rf"^(\s+){NUMBER}\s+(?={NUMBER}\s+{NUMBER}\s+)", r"\1", text))
    if match:
        return {"delay": float(match[1]), "time": float(match[2]), "step": match[4], "text": text}
    return None


def parse(report):
    """Read every path of a report, failing on any line it does not know."""
    if not report.is_file():
        raise ReportError(f"no report {report}")
    paths = []
    path = None
    for number, text in enumerate(report.read_text().splitlines(), 1):
        where = f"{report}:{number}"
        text = text.rstrip()
        if text.startswith("Startpoint: "):
            if path is not None and path.state != "done":
                raise ReportError(f"{where}: path of line {path.line} ends without a slack")
            path = TimingPath(report, number)
            path.start = text.split(": ", 1)[1].split(" (")[0]
            paths.append(path)
            continue
        if path is None:
            if WARNING_LINE.match(text) or not text:
                continue
            raise ReportError(f"{where}: unparsed line before the first path: {text!r}")
        if path.state == "header":
            if text.startswith("Endpoint: "):
                path.end = text.split(": ", 1)[1].split(" (")[0]
            elif text.startswith("Path Group: "):
                path.group = text.split(": ", 1)[1]
            elif text.startswith("Path Type: "):
                path.kind = text.split(": ", 1)[1]
            elif text.startswith("Corner: "):
                path.corner = text.split(": ", 1)[1]
            elif re.match(r"^\s+\(.*\)$", text) or not text:
                pass
            elif HEADER_LINE.match(text):
                path.state = "header rule"
            else:
                raise ReportError(f"{where}: unparsed header line: {text!r}")
            continue
        if path.state == "header rule":
            if not re.match(r"^-+$", text):
                raise ReportError(f"{where}: no rule under the column names")
            path.state = "launch"
            continue
        if path.state in ("launch", "capture"):
            total = TOTAL_LINE.match(text)
            step = entry(text)
            if step:
                (path.launch if path.state == "launch" else path.capture).append(step)
            elif total and path.state == "launch" and total[2] == "data arrival time":
                path.arrival = float(total[1])
                path.state = "capture"
            elif total and path.state == "capture" and total[2] == "data required time":
                path.required = float(total[1])
                path.state = "summary"
            elif not text and path.state == "capture" and not path.capture:
                pass
            else:
                raise ReportError(f"{where}: unparsed path line: {text!r}")
            continue
        if path.state == "summary":
            slack = SLACK_LINE.match(text)
            if slack:
                path.slack = float(slack[1])
                path.met = slack[2]
                path.state = "done"
            elif not (re.match(r"^-+$", text) or TOTAL_LINE.match(text)):
                raise ReportError(f"{where}: unparsed summary line: {text!r}")
            continue
        if path.state == "done":
            if text:
                raise ReportError(f"{where}: unparsed line after the slack: {text!r}")
            continue
    if not paths:
        raise ReportError(f"{report}: no path")
    if path.state != "done":
        raise ReportError(f"{report}: path of line {path.line} ends without a slack")
    for path in paths:
        for field in ("end", "group", "kind"):
            if getattr(path, field) is None:
                raise ReportError(f"{report}:{path.line}: path without {field}")
        if abs(path.required - path.arrival - path.slack) > 0.00015 and abs(path.arrival - path.required - path.slack) > 0.00015:
            raise ReportError(f"{report}:{path.line}: slack {path.slack} does not follow from the times")
    return paths


def clock_pin(steps):
    """Return the edge time and the last pin of a clock section."""
    edge = next((step["time"] for step in steps if step.get("step", "").startswith("clock ") and "edge" in step["step"]), None)
    pins = [step for step in steps if "pin" in step]
    return edge, (pins[-1] if pins else None)


def describe(path):
    """Pick the lines that limit a path and the figures they give."""
    steps = path.launch
    external = next((index for index, step in enumerate(steps) if step.get("step") == "input external delay"), None)
    if external is not None:
        first = external
    else:
        first = next((index for index, step in enumerate(steps) if step.get("pin", "").startswith(path.start + "/")), None)
        if first is None:
            raise ReportError(f"{path.source}:{path.line}: startpoint {path.start} not on the path")
    launch_edge, launch_pin = clock_pin(steps[:first + (external is None)])
    data = [step for step in steps[first + 1:] if "pin" in step]
    if not data:
        raise ReportError(f"{path.source}:{path.line}: no data path")
    capture = [step for step in path.capture if "pin" in step]
    capture_edge, capture_pin = clock_pin(path.capture)
    largest = max(data, key=lambda step: step["delay"])
    figures = {
        "data": 1000 * (path.arrival - steps[first]["time"]),
        "stages": len(data) - 1,
        "largest": largest,
        "hold": [step for step in data if re.match(r"^hold\d+/", step["pin"])],
        "macro": [step for step in data if step["cell"].startswith("fakeregfile")],
        "endpoint": data[-1],
        "skew": None,
    }
    if launch_edge is not None and launch_pin is not None and capture_edge is not None and capture:
        launch = launch_pin["time"] - launch_edge
        captured = capture_pin["time"] - capture_edge
        figures["skew"] = (1000 * launch, 1000 * captured, 1000 * (captured - launch), external is not None)
    lines = []
    if launch_pin is not None and external is None:
        lines.append(launch_pin["text"])
    lines.extend(step["text"] for step in steps[first:first + 1] if external is not None)
    lines.append(largest["text"])
    lines.extend(step["text"] for step in figures["macro"] + figures["hold"] if step is not largest)
    if data[-1] is not largest:
        lines.append(data[-1]["text"])
    if capture_pin is not None:
        lines.append(capture_pin["text"])
    lines.extend(step["text"] for step in path.capture if step.get("step") in
                 ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
                  "max_delay", "min_delay", "output external delay"))
    # Keep the report's order and drop repeats
    order = {step["text"]: index for index, step in enumerate(steps + path.capture)}
    lines = sorted(set(lines), key=lambda text: order[text])
    return figures, lines


def section(mode, check, corner, paths):
    """Write the worst paths of one mode and check."""
    title = f"{mode}, {check} at {corner}"
    out = [title, "-" * len(title), ""]
    for rank, path in enumerate(paths, 1):
        figures, lines = describe(path)
        largest = figures["largest"]
        out.append(f"{rank}. Slack {1000 * path.slack:+.1f} ps ({path.met}), group {path.group}: "
                   f"``{path.start}`` to ``{figures['endpoint']['pin']}``.")
        stages = figures["stages"]
        notes = [f"data path {figures['data']:.1f} ps in {stages} stage{'s' * (stages != 1)}, largest "
                 f"``{largest['pin']}`` ({largest['cell']}) {1000 * largest['delay']:.1f} ps"]
        if figures["skew"]:
            launch, captured, skew, port = figures["skew"]
            if port:
                notes.append(f"input delay counted from the reference pin at {launch:.1f} ps, capture clock at "
                             f"{captured:.1f} ps ({skew:+.1f} ps)")
            else:
                notes.append(f"clock latency {launch:.1f} ps at launch and {captured:.1f} ps at capture, "
                             f"skew {skew:+.1f} ps")
        if figures["hold"]:
            count = len(figures["hold"])
            notes.append(f"{count} hold buffer{'s' * (count != 1)} on the path, "
                         f"{sum(1000 * step['delay'] for step in figures['hold']):.1f} ps")
        if figures["macro"]:
            notes.append("macro pin " + ", ".join(f"``{step['pin']}``" for step in figures["macro"]))
        out.append("   " + "; ".join(notes) + ".")
        out.append("")
        out.append("   ::")
        out.append("")
        out.extend("     " + line for line in lines)
        out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup and hold paths of the sign-off timing reports.")
    parser.add_argument("timing", type=Path, help="sign-off timing folder, holding MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--out", type=Path, help="file for the excerpts, else standard output")
    parser.add_argument("--run", default="", help="run name for the title")
    arguments = parser.parse_args()

    text = [f"Worst paths{' of run ' + arguments.run if arguments.run else ''}",
            "=" * (len("Worst paths") + (len(" of run " + arguments.run) if arguments.run else 0)), "",
            f"Written by scripts/worst_paths.py from {arguments.timing}. Times are from the sign-off reports,",
            f"which list the five worst endpoints of each path group, merged here by slack.", ""]
    try:
        for mode in MODES:
            for check, corner, kind in CHECKS:
                report = arguments.timing / mode / corner / f"{check}.rpt"
                print(f"worst_paths: reading {report}", file=sys.stderr)
                paths = parse(report)
                wrong = [path for path in paths if path.kind != kind]
                if wrong:
                    raise ReportError(f"{report}:{wrong[0].line}: path type {wrong[0].kind}, not {kind}")
                groups = sorted({path.group for path in paths})
                print(f"worst_paths: {len(paths)} paths in groups {', '.join(groups)}", file=sys.stderr)
                if len(paths) < COUNT:
                    raise ReportError(f"{report}: {len(paths)} paths, fewer than {COUNT}")
                worst = sorted(paths, key=lambda path: path.slack)[:COUNT]
                text.extend(section(mode, check, corner, worst))
    except ReportError as error:
        print(f"worst_paths: FAIL: {error}", file=sys.stderr)
        return 1

    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(text) + "\n")
        print(f"worst_paths: wrote {arguments.out}", file=sys.stderr)
    else:
        print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
