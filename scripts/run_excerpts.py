#!/usr/bin/env python3
"""Write the short excerpts of a sign-off run that runs/ keeps.

From the sign-off command's printed report it keeps each check's line, its
failing items and the verdict, without the notes. From the timing reports of
the run's folder it keeps, for each mode and corner, the worst setup and hold
path and the worst path of every other path group, by slack over all paths.
Both files say that this script wrote them and from what.
"""
import argparse
import pathlib
import re
import sys


def report_excerpt(log_text):
    lines = []
    for line in log_text.splitlines():
        if re.match(r"^(PASS|FAIL|OPEN|ERROR|N/A)\s+\S+", line) or line.startswith("SIGNOFF "):
            lines.append(line)
        elif line.startswith("        fail "):
            lines.append(line)
    if not any(line.startswith("SIGNOFF ") for line in lines):
        sys.exit("error: the report has no verdict line")
    return lines


PATH_GROUP = re.compile(r"^Path Group: (.+)$", re.M)
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", re.M)


def paths(report):
    """Every path of a timing report, as (group, slack, text) in the report's order."""
    text = report.read_text()
    found = []
    starts = [match.start() for match in re.finditer(r"^Startpoint:", text, re.M)]
    if not starts and text.strip() not in ("", "No paths found."):
        sys.exit(f"error: {report} holds no path that this script can read")
    for index, start in enumerate(starts):
        block = text[start:starts[index + 1] if index + 1 < len(starts) else len(text)]
        group = PATH_GROUP.search(block)
        slack = SLACK.search(block)
        if not group or not slack:
            sys.exit(f"error: {report} has a path without a path group or a slack line, at byte {start}")
        found.append((group.group(1).strip(), float(slack.group(1)), block[:slack.end()]))
    return found


def worst_paths(found):
    """The worst path of the report, then the worst path of each other group."""
    worst = min(found, key=lambda path: path[1])
    chosen = [worst]
    for group in dict.fromkeys(path[0] for path in found):
        if group != worst[0]:
            chosen.append(min((path for path in found if path[0] == group), key=lambda path: path[1]))
    return chosen


def ends(text):
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    return (start.group(1) if start else "?"), (end.group(1) if end else "?")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="the sign-off command's printed report")
    parser.add_argument("--out-dir", required=True, help="the run's folder (--out)")
    parser.add_argument("--run", required=True, help="name of the run, such as r09")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--dest", default="runs")
    args = parser.parse_args()

    head = f"# written by scripts/run_excerpts.py from sign-off run {args.run} (commit {args.commit})\n"
    lines = report_excerpt(pathlib.Path(args.log).read_text())
    out = pathlib.Path(args.dest)
    (out / f"{args.run}_signoff.txt").write_text(head + "\n".join(lines) + "\n")

    timing = pathlib.Path(args.out_dir) / "timing"
    if not timing.is_dir():
        sys.exit(f"error: no folder {timing}")
    rows = []
    sections = []
    for mode_dir in sorted(p for p in timing.iterdir() if p.is_dir()):
        for corner_dir in sorted(p for p in mode_dir.iterdir() if p.is_dir()):
            for kind in ("setup", "hold"):
                report = corner_dir / f"{kind}.rpt"
                if not report.exists():
                    sys.exit(f"error: no {report}")
                title = f"== {kind}, mode {mode_dir.name}, corner {corner_dir.name}"
                found = paths(report)
                if not found:
                    sections.append(f"{title}\nno constrained path")
                    rows.append(f"{mode_dir.name:6} {corner_dir.name:13} {kind:5}  no constrained path")
                    continue
                for rank, (group, slack, text) in enumerate(worst_paths(found)):
                    label = "worst path" if rank == 0 else "worst of its group"
                    sections.append(f"{title}, group {group}, {label}: slack {slack:+.4f} ns\n{text}")
                    start, end = ends(text)
                    rows.append(f"{mode_dir.name:6} {corner_dir.name:13} {kind:5}  {group:11} {slack:+9.4f}  {start} -> {end}")
    if not sections:
        sys.exit(f"error: no timing reports under {timing}")
    table = ["worst slack (ns) of each mode, corner, check and path group, the first row of each check its worst path",
             "mode   corner        check  group           slack  startpoint -> endpoint"] + rows
    (out / f"{args.run}_paths.txt").write_text(head + "\n".join(table) + "\n\n" + "\n\n".join(sections) + "\n")
    print(f"wrote {out}/{args.run}_signoff.txt and {out}/{args.run}_paths.txt")


if __name__ == "__main__":
    main()
