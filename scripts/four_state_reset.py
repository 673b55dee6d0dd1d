#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_lines import Report  # noqa: E402

ITEMS = ["ring_out_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
         "axi_clk_out", "scan_out", "ring_out_data_idle"]
ITEM = re.compile(r"^FOUR_STATE item (\S+) samples (\d+) unknown (\d+) nonzero (\d+) first (-?\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Known control outputs after both resets, from a four-state run.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report("four_state_reset", arguments.report)
    log = Path(arguments.log)
    report.note(f"simulation log: {log}")
    if not log.is_file():
        report.fail("four_state.run", "no log", f"{log} is missing")
        sys.exit(report.finish())

    found = {}
    finished = False
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("FOUR_STATE"):
            continue
        if match := ITEM.match(line):
            found[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif line == "FOUR_STATE done":
            finished = True
        elif line.startswith(("FOUR_STATE resets ", "FOUR_STATE window ", "FOUR_STATE note ")):
            report.note(line.removeprefix("FOUR_STATE "))
        else:
            report.fail("four_state.log", "unparsed line", line)

    if not finished:
        report.fail("four_state.run", "did not finish", f"no end line in {log}")
    for name in ITEMS:
        item = f"four_state.{name}"
        if name not in found:
            report.fail(item, "not measured", "the testbench gave no figure")
            continue
        samples, unknown, nonzero, first = found[name]
        wanted = "known and zero while ring_out_valid is 0" if name == "ring_out_data_idle" else "known"
        if name == "ring_out_data_idle":
            figure = f"{unknown} unknown, {nonzero} nonzero of {samples} samples"
        else:
            figure = f"{unknown} unknown of {samples} samples"
        if samples == 0:
            report.fail(item, figure, "never sampled")
        elif unknown or nonzero:
            report.fail(item, figure, f"must be {wanted}; first at clk edge {first}")
        else:
            report.ok(item, figure, wanted)
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
