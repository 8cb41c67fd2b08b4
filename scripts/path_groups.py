#!/usr/bin/env python3
# Path groups of sched, as a table

import argparse
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worst_paths import ReportError, describe, parse  # noqa: E402


def sections(report):
    """Split the report at its group markers."""
    if not report.is_file():
        raise ReportError(f"no report {report}")
    found = {}
    name = None
    for text in report.read_text().splitlines():
        if text.startswith("==== "):
            name = text[5:]
            found[name] = []
        elif name is None:
            if text.strip():
                raise ReportError(f"{report}: text before the first group: {text!r}")
        else:
            found[name].append(text)
    if not found:
        raise ReportError(f"{report}: no group")
    return found


def step(path, name):
    return next((1000 * item["delay"] for item in path.capture if item.get("step") == name), 0.0)


def row(name, path):
    figures, _ = describe(path)
    clocks = "| - | - | - "
    if any(item.get("step") == "clock network delay (ideal)" for item in path.launch):
        clocks = "| ideal | ideal | - "
    elif figures["skew"] is not None:
        launch, capture, skew, _ = figures["skew"]
        clocks = f"| {launch:.1f} | {capture:.1f} | {skew:+.1f} "
    hold = len(figures["hold"])
    # The early and late derates differ by 10%, which reconvergence takes back on the shared branch
    crpr = step(path, "clock reconvergence pessimism")
    return (f"| {name} | {1000 * path.slack:+.1f} | {figures['data']:.1f} | {figures['stages']} {clocks}| "
            f"{abs(crpr):.1f} | {abs(crpr) / 0.10:.0f} | "
            f"{-step(path, 'library setup time') if path.kind == 'max' else step(path, 'library hold time'):.1f} | "
            f"{hold} | {path.start} | {path.end} |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    lines = []
    if arguments.run:
        lines += [f"Run {arguments.run}, from {arguments.report.name}.", ""]
    lines += ["| group | slack | data path | stages | launch | capture | skew | CRPR | shared branch | setup or hold | hold cells | start | end |",
              "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    with tempfile.TemporaryDirectory() as work:
        for index, (name, text) in enumerate(sections(arguments.report).items()):
            part = Path(work) / f"{index}.rpt"
            part.write_text("\n".join(text) + "\n")
            paths = parse(part)
            clocked = [path for path in paths if path.group == "clk"] or paths
            path = min(clocked, key=lambda item: item.slack)
            lines.append(row(name, path))
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"path_groups: wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"path_groups: FAIL: {error}")
        sys.exit(1)
