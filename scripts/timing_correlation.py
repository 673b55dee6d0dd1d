#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_lines import Report  # noqa: E402
from timing_reports import ReportError, number, read_endpoints, read_summary  # noqa: E402

MODES = ("func", "shift")
# check, corner of the sign-off run, side of its end list, the flow session's end report
CHECKS = (("hold", "FF", "min", "hold_ff.rpt"), ("setup", "SS", "max", "setup_ss.rpt"))
# The stage summary prints tenths of a picosecond.
SUMMARY_ROUNDING_PS = 0.051

STAGE_ROW = re.compile(r"^(?:(func|flow) +)?(ss|ff) +setup wns +(-?[\d.]+) ps +tns +(-?[\d.]+) ps +"
                       r"hold wns +(-?[\d.]+) ps +tns +(-?[\d.]+) ps$")
SLACK_KINDS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


# SIGN-OFF END LISTS
def signoff_ends(path, side):
    """{end: slack in ps} of one side of a sign-off session's end list, checked against its worst row."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    ends = {}
    worst = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) > 1 and fields[1] == side:
            try:
                worst = float(fields[2]) * 1000 if len(fields) == 3 else None
            except ValueError:
                worst = None
            if worst is None:
                raise ReportError(f"{path}:{line_number}: unparsed line '{line[:120]}'")
        elif fields[0] == "slack" and len(fields) > 1 and fields[1] == side:
            if len(fields) != 7 or fields[2] not in SLACK_KINDS[side]:
                raise ReportError(f"{path}:{line_number}: unparsed line '{line[:120]}'")
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                raise ReportError(f"{path}:{line_number}: no slack in '{line[:120]}'")
            end = fields[5]
            ends[end] = min(slack, ends.get(end, slack))
    if not ends:
        raise ReportError(f"{path}: no {side} slack rows")
    if worst is None:
        raise ReportError(f"{path}: no worst {side} row")
    least = min(ends.values())
    if abs(least - worst) > 0.001:
        raise ReportError(f"{path}: the worst {side} row reads {worst:.3f} ps, the end list {least:.3f} ps")
    return ends


# FLOW SESSION
def flow_ends(path):
    """{end: slack in ps} of the flow session's end report; an end in several path groups takes its least."""
    endpoints, _ = read_endpoints(path)
    if not endpoints:
        raise ReportError(f"{path}: no ends")
    ends = {}
    for end, _, slack in endpoints:
        ends[end] = min(slack, ends.get(end, slack))
    return ends


def stage_rows(path):
    """{(label, corner): (setup, hold)} of the flow's stage summary, the label 'flow' where the test
    controls were left free."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    rows = {}
    for line in path.read_text().splitlines():
        match = STAGE_ROW.match(line)
        if match:
            label, corner, setup, _, hold, _ = match.groups()
            rows[(label or "flow", corner)] = (float(setup), float(hold))
    for corner in ("ss", "ff"):
        if ("flow", corner) not in rows:
            raise ReportError(f"{path}: no timing row of corner {corner}")
    return rows


def repeats_stage(report, level, rows, summary, path):
    """The func session must read the stage summary's worst slacks, or it is not the flow's timing."""
    differences = []
    for (label, corner), (setup, hold) in sorted(rows.items()):
        prefix = "flow_" if label == "flow" else ""
        for check, stage in (("setup", setup), ("hold", hold)):
            session = number(summary, f"{prefix}{corner}_{check}_ps", path)
            differences.append((abs(session - stage), f"{label} {corner} {check}", stage, session))
    largest = max(differences)
    figure = f"{len(differences)} rows within {largest[0]:.2f} ps"
    if largest[0] <= SUMMARY_ROUNDING_PS:
        report.ok(f"correlation.{level}.session", figure, "the stage summary's worst slacks, repeated")
    else:
        report.fail(f"correlation.{level}.session", figure,
                    f"{largest[1]}: stage {largest[2]:+.1f} ps, session {largest[3]:+.2f} ps")


# COMPARISON
def compare(report, level, mode, check, corner, signoff, flow, count):
    item = f"correlation.{level}.{mode}.{check}_{corner.lower()}"
    worst = sorted(signoff.items(), key=lambda entry: (entry[1], entry[0]))[:count]
    missing = [end for end, _ in worst if end not in flow]
    report.note(f"{level} {mode}, {check} at {corner}, the {len(worst)} worst ends at sign-off (ps):")
    report.note(f"  {'sign-off':>9} {'flow':>9} {'flow less sign-off':>19}  end")
    differences = []
    for end, slack in worst:
        if end in flow:
            difference = flow[end] - slack
            differences.append(difference)
            report.note(f"  {slack:+9.2f} {flow[end]:+9.2f} {difference:+19.2f}  {end}")
        else:
            report.note(f"  {slack:+9.2f} {'-':>9} {'-':>19}  {end}")
    if missing:
        report.fail(item, f"{len(missing)} of {len(worst)} ends", f"not timed by the flow session: {missing[0]}")
        return
    largest = max(differences, key=abs)
    figure = f"largest {largest:+.2f} ps, mean {statistics.mean(differences):+.2f} ps"
    report.ok(item, figure, f"{len(worst)} ends compared")


def main():
    parser = argparse.ArgumentParser(description="The flow's final timing against sign-off on the worst ends.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off run folder, with timing/")
    parser.add_argument("--stage-summary", required=True, type=Path, help="summary.rpt of the flow's final stage")
    parser.add_argument("--session", action="append", default=[], metavar="MODE=FOLDER",
                        help="the flow's final session repeated in each mode")
    parser.add_argument("--ends", type=int, default=20)
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = Report("timing_correlation", args.report)
    level = args.level
    sessions = dict(entry.split("=", 1) for entry in args.session)
    for source in args.source:
        report.note(f"source: {source}")
    report.note(f"sign-off: {args.signoff}; flow: {args.stage_summary} and its session in each mode")

    for mode in MODES:
        if mode not in sessions:
            report.fail(f"correlation.{level}.{mode}", "no session", "the flow's session of this mode was not given")
            continue
        folder = Path(sessions[mode])
        try:
            summary = read_summary(folder / "summary.txt")
            report.note(f"{level} {mode}: constraints {summary.get('mode_sdc')}, database {summary.get('database')}, "
                        f"parasitics {summary.get('parasitics')}")
            if mode == "func":
                repeats_stage(report, level, stage_rows(args.stage_summary), summary, folder / "summary.txt")
        except ReportError as error:
            report.fail(f"correlation.{level}.{mode}.inputs", "unreadable", str(error))
            continue
        for check, corner, side, name in CHECKS:
            try:
                signoff = signoff_ends(args.signoff / "timing" / mode / corner / "sta.tsv", side)
                flow = flow_ends(folder / name)
            except ReportError as error:
                report.fail(f"correlation.{level}.{mode}.{check}_{corner.lower()}", "unreadable", str(error))
                continue
            compare(report, level, mode, check, corner, signoff, flow, args.ends)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
