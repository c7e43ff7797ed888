#!/usr/bin/env python3
"""Write the short excerpts of a sign-off run that runs/ keeps.

From the sign-off command's printed report it keeps each check's line, its
failing items and the verdict, without the notes; from the run's folder it
keeps the worst setup and hold path of each mode and corner. Both files say
that this script wrote them and from what.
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


def first_path(report):
    """The first full path of a timing report, from its Startpoint to its slack line."""
    text = report.read_text()
    start = text.find("Startpoint:")
    if start < 0:
        return None
    end = text.find("slack (", start)
    if end < 0:
        sys.exit(f"error: {report} has a path without a slack line")
    end = text.find("\n", end)
    return text[start:end if end >= 0 else len(text)]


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
    sections = []
    for mode_dir in sorted(p for p in timing.iterdir() if p.is_dir()):
        for corner_dir in sorted(p for p in mode_dir.iterdir() if p.is_dir()):
            for kind in ("setup", "hold"):
                report = corner_dir / f"{kind}.rpt"
                if not report.exists():
                    sys.exit(f"error: no {report}")
                path = first_path(report)
                title = f"== {kind}, mode {mode_dir.name}, corner {corner_dir.name}"
                sections.append(title + "\n" + (path if path else "no constrained path"))
    if not sections:
        sys.exit(f"error: no timing reports under {timing}")
    (out / f"{args.run}_paths.txt").write_text(head + "\n\n".join(sections) + "\n")
    print(f"wrote {out}/{args.run}_signoff.txt and {out}/{args.run}_paths.txt")


if __name__ == "__main__":
    main()
