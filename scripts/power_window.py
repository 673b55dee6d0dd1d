#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_lines import Report  # noqa: E402

LATENCY = 10
MIN_VALID_SHARE = 0.95
TOLERANCE_NS = 0.0005
LINE = re.compile(r"^STREAM (\d+\.\d+) ([01xz]) ([01xz]) ([01xz])$")


class Missing(Exception):
    pass


# STREAM FROM THE BENCH'S RUN
def read_edges(path):
    """Each rising clock edge of the run: time in ns and the sample, ring input and ring output valid."""
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    text = path.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Missing(f"{path}: the workload run did not end in BENCH PASS")
    edges = []
    for line in text.splitlines():
        if not line.startswith("STREAM"):
            continue
        match = LINE.match(line)
        if not match:
            raise Missing(f"{path}: unparsed line '{line}'")
        edges.append((float(match.group(1)), *(match.group(k) == "1" for k in (2, 3, 4))))
    if len(edges) < 2:
        raise Missing(f"{path}: {len(edges)} clock edges")
    return edges


def derive(edges):
    """The window in which every pipeline stage holds the stream: from the edge that loads the first
    valid output to the edge that ends the last one. A flag read at an edge is the value that the
    edge samples, so an output seen valid at edge k was loaded at edge k - 1."""
    outputs = [k for k, edge in enumerate(edges) if edge[3]]
    samples = [k for k, edge in enumerate(edges) if edge[1]]
    if not outputs or not samples:
        raise Missing("no valid sample or output in the run")
    first, last = outputs[0] - 1, outputs[-1]
    beats = range(first, last)
    return {
        "from_ns": edges[first][0],
        "to_ns": edges[last][0],
        "cycles": last - first,
        "first_sample_edge": samples[0],
        "first_output_edge": outputs[0],
        "last_sample_edge": samples[-1],
        "last_output_edge": outputs[-1],
        "sample_valid": sum(edges[k + 1][1] for k in beats),
        "ring_in_valid": sum(edges[k + 1][2] for k in beats),
        "output_valid": sum(edges[k + 1][3] for k in beats),
        "period_ns": (edges[-1][0] - edges[0][0]) / (len(edges) - 1),
    }


def configured_window(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    power = tomllib.loads(path.read_text()).get("power", {})
    window = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if not isinstance(value, (int, float)):
            raise Missing(f"{path}: [power] {key} is {value!r}, not a time in ns")
        window.append(float(value))
    return window


def main():
    parser = argparse.ArgumentParser(description="The power window of each level against the workload's stream.")
    parser.add_argument("--run", required=True, help="log of the bench's workload run with the stream probe")
    parser.add_argument("--config", action="append", required=True, help="LEVEL=sign-off configuration")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    report = Report("power_window", args.out)

    try:
        edges = read_edges(args.run)
        stream = derive(edges)
    except Missing as error:
        report.fail("power_window.stream", "no stream", str(error))
        return report.finish()

    cycles = stream["cycles"]
    share = stream["sample_valid"] / cycles
    report.note(f"run {args.run}: {len(edges)} rising edges, period {stream['period_ns']:.3f} ns")
    report.note(f"valid samples at edges {stream['first_sample_edge']} to {stream['last_sample_edge']}, "
                f"valid outputs at edges {stream['first_output_edge']} to {stream['last_output_edge']}")
    report.note(f"window {stream['from_ns']:.3f} to {stream['to_ns']:.3f} ns, {cycles} cycles: "
                f"valid sample on {stream['sample_valid']}, valid ring input on {stream['ring_in_valid']}, "
                f"valid ring output on {stream['output_valid']}")

    fill = stream["first_output_edge"] - stream["first_sample_edge"]
    if fill == LATENCY:
        report.ok("power_window.fill", f"{fill} cycles", "first valid sample to first valid output")
    else:
        report.fail("power_window.fill", f"{fill} cycles", f"the pipeline fills in {LATENCY}")
    if stream["output_valid"] == cycles:
        report.ok("power_window.outputs", f"{cycles} of {cycles}", "a valid output on every beat of the window")
    else:
        report.fail("power_window.outputs", f"{stream['output_valid']} of {cycles}", "gaps in the output stream")
    verdict = report.ok if share >= MIN_VALID_SHARE else report.fail
    verdict("power_window.valid_share", f"{100 * share:.1f}%",
            f"beats with a valid sample, at least {100 * MIN_VALID_SHARE:.0f}%")

    for entry in args.config:
        level, _, path = entry.partition("=")
        try:
            start, end = configured_window(path)
        except Missing as error:
            report.fail(f"power_window.{level}", "no window", str(error))
            continue
        figure = f"{start:.3f} to {end:.3f} ns"
        if start < stream["from_ns"] - TOLERANCE_NS or end > stream["to_ns"] + TOLERANCE_NS:
            report.fail(f"power_window.{level}", figure, "leaves the stream")
        elif abs(start - stream["from_ns"]) > TOLERANCE_NS or abs(end - stream["to_ns"]) > TOLERANCE_NS:
            report.fail(f"power_window.{level}", figure, "inside the stream, but not the whole of it")
        else:
            report.ok(f"power_window.{level}", figure, f"{cycles} cycles")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
