#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_lines import Report  # noqa: E402
from timing_reports import ReportError, number, read_endpoints, read_paths, read_summary  # noqa: E402

TILES = 8
CROSSING_LISTED = 10


def judge(report, name, session):
    summary = read_summary(session / "summary.txt")
    report.note(f"{name}: corner {summary.get('corner')}, constraints {summary.get('mode_sdc')}, "
                f"clocks {summary.get('clocks')}, {summary.get('tile_ports')} tile ports")
    annotation = session / "annotation.rpt"
    if annotation.is_file():
        for line in annotation.read_text().splitlines():
            report.note(f"{name}: parasitics: {line.strip()}")

    tiles = int(number(summary, "tile_instances", session))
    if tiles != TILES:
        report.fail(f"flat.{name}.link", f"{tiles} tile instances", f"expected {TILES}")

    for check, side in (("setup", "max"), ("hold", "min")):
        wns = number(summary, f"{check}_wns_ps", session)
        tns = number(summary, f"{check}_tns_ps", session)
        endpoints, _ = read_endpoints(session / f"endpoints_{side}.rpt")
        violations = sum(1 for *_, slack in endpoints if slack < 0)
        figure = f"WNS {wns:8.1f} ps  TNS {tns:10.1f} ps"
        detail = f"{violations} of {len(endpoints)} endpoints below 0"
        if not endpoints:
            report.fail(f"flat.{name}.{check}", figure, "no endpoints were timed")
        elif wns >= 0:
            report.ok(f"flat.{name}.{check}", figure, detail)
        else:
            report.fail(f"flat.{name}.{check}", figure, detail)

        paths = read_paths(session / f"crossing_{side}.rpt")
        item = f"flat.{name}.{check}_crossing"
        if not paths:
            report.fail(item, "no path", "no path crosses a tile edge")
            continue
        paths.sort(key=lambda path: path[2])
        start, end, slack = paths[0]
        if slack >= 0:
            report.ok(item, f"{slack:8.1f} ps", f"{start} -> {end}")
        else:
            report.fail(item, f"{slack:8.1f} ps", f"{start} -> {end}")
        report.note(f"{name}: worst {check} paths across a tile edge:")
        for start, end, slack in paths[:CROSSING_LISTED]:
            report.note(f"  {slack:9.1f} ps  {start} -> {end}")


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of both levels linked flat.")
    parser.add_argument("--session", action="append", default=[], metavar="NAME=FOLDER",
                        help="a timing session, named by mode and corner")
    parser.add_argument("--source", action="append", default=[], help="what each level was read from")
    parser.add_argument("--input", action="append", default=[], metavar="NAME=FILE",
                        help="a file the sessions read, which must exist")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report("flat_timing", arguments.report)
    for source in arguments.source:
        report.note(f"source: {source}")
    missing = [entry for entry in arguments.input if not Path(entry.partition("=")[2]).is_file()]
    if missing:
        report.fail("flat.inputs", f"{len(missing)} missing", ", ".join(missing))
    if not arguments.session:
        report.fail("flat.sessions", "none", "no timing session was named")
    for entry in arguments.session:
        name, _, folder = entry.partition("=")
        try:
            judge(report, name, Path(folder))
        except ReportError as error:
            report.fail(f"flat.{name}", "not read", str(error))
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
