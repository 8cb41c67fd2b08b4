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
    clocks = ["", "", ""]
    if any(item.get("step") == "clock network delay (ideal)" for item in path.launch):
        clocks = ["ideal", "ideal", ""]
    elif figures["skew"] is not None:
        launch, capture, skew, _ = figures["skew"]
        clocks = [f"{launch:.1f}", f"{capture:.1f}", f"{skew:+.1f}"]
    # The early and late derates differ by 10%, which reconvergence takes back on the shared branch
    crpr = abs(step(path, "clock reconvergence pessimism"))
    check = -step(path, "library setup time") if path.kind == "max" else step(path, "library hold time")
    return [name, f"{1000 * path.slack:+.1f}", f"{figures['data']:.1f}", str(figures["stages"]), *clocks,
            f"{crpr:.1f}", f"{crpr / 0.10:.0f}", f"{check:.1f}", str(len(figures["hold"])),
            f"``{path.start}``", f"``{path.end}``"]


HEADER = ["group", "slack", "data path", "stages", "launch", "capture", "skew", "reconvergence", "shared branch",
          "setup or hold", "hold cells", "start", "end"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    rows = []
    with tempfile.TemporaryDirectory() as work:
        for index, (name, text) in enumerate(sections(arguments.report).items()):
            part = Path(work) / f"{index}.rpt"
            part.write_text("\n".join(text) + "\n")
            paths = parse(part)
            clocked = [path for path in paths if path.group == "clk"] or paths
            rows.append(row(name, min(clocked, key=lambda item: item.slack)))
    lines = []
    if arguments.run:
        lines += [f"Run ``{arguments.run}``, written by ``scripts/path_groups.py`` from {arguments.report.name}.", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for cells in [HEADER] + rows:
        lines += [f"   * - {cells[0]}"] + [f"     - {cell}".rstrip() for cell in cells[1:]]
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
