#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from change_list import ChangeListError, used_spares  # noqa: E402
from report_lines import Report  # noqa: E402
from timing_reports import ReportError, number, read_endpoints, read_summary  # noqa: E402

BALANCE_LIMIT_PS = 50.0
STAGES = [f"R{rank}->R{rank + 1}" for rank in range(1, 10)]
APART = ["input", "output", "register bus", "register port", "AXI4-Lite", "ring input", "control wires",
         "reset and clock", "scan"]

# RANK TABLE
# A path belongs to the stage of its endpoint. Rows are tried in order on the endpoint's instance path
# (a tile's own prefix u_tile_N/ taken off) and pin; the first match wins.
#
#   level  instance pattern                                       pin         group
RANKS = [
    ("any",  r".*",                                                r"SI|SE",   "scan"),
    ("tile", r"u_lane\.lane_out_(i|q|valid|frame_start|apply_hold)\b", r".*",  "R1->R2"),  # lane->lane, feeder->lane
    ("tile", r"u_lane\.(lane_out_reg_|read_out_)",                 r".*",      "register bus"),
    ("tile", r"g_beam\[\d\]\..*u_phase\.",                         r".*",      "R1->R2"),  # phase loop and its gate
    ("tile", r"g_beam\[\d\]\..*u_tracking\.(start|start_rate|slope|slope_rate)\[", r".*", "R1->R2"),  # active
    ("tile", r"g_beam\[\d\]\..*u_tracking\.u_active_gate\.",       r".*",      "R1->R2"),
    ("tile", r"g_beam\[\d\]\..*u_tracking\.(pending|g_shadow)",    r".*",      "register bus"),
    ("tile", r"sample_(i|q)_weight",                               r".*",      "R2->R3"),  # clones too
    ("tile", r"g_beam\[\d\]\..*u_sincos\.weight_",                 r".*",      "R2->R3"),
    ("tile", r"g_beam\[\d\]\..*u_cmul\.partial_",                  r".*",      "R3->R4"),
    ("tile", r"g_beam\[\d\]\..*u_cmul\.product_",                  r".*",      "R4->R5"),
    ("tile", r"reset_n_local",                                     r".*",      "reset and clock"),
    ("top",  r"u_feeder\.(lane_i|lane_q|lane_valid|lane_frame_start|channel_index|channel_valid)\b", r".*", "input"),
    ("top",  r"u_feeder\.(lane_apply_hold|lane_reg_)",             r".*",      "register bus"),
    ("top",  r"u_column_0\.sum_",                                  r".*",      "R5->R6"),
    ("top",  r"u_column_1\.sum_",                                  r".*",      "R6->R7"),
    ("top",  r"u_column_2\.sum_",                                  r".*",      "R7->R8"),
    ("top",  r"u_column_3\.sum_",                                  r".*",      "R8->R9"),
    ("top",  r"u_control_pipe\.(valid|channel)_rank\[(?P<rank>[2-9])\]", r".*", "control rank"),
    ("top",  r"u_control_pipe\.(upstream_enable|underrun|unpaired|saturated)_stage", r".*", "control wires"),
    ("top",  r"u_ring_buffer\.g_bank\[\d\]\.u_ring_bank\.u_sram",  r"wd_in.*", "ring input"),
    ("top",  r"u_ring_buffer\.g_bank\[\d\]\.u_ring_bank\.u_sram",  r".*",      "R7->R8"),  # SRAM inputs are R8
    ("top",  r"u_ring_buffer\.(read_grant|write_grant|bank_enable|bank_address)\b", r".*", "R6->R7"),  # SRAM port registers
    ("top",  r"u_ring_buffer\.(read_hit|read_pair_channel|read_attempted|read_granted)\b", r".*", "R7->R8"),
    ("top",  r"u_ring_buffer\.(pair_data|pair_channel|pair_hit|term_hit)\b", r".*", "R8->R9"),
    ("top",  r"u_ring_buffer\.(written|tag)\b",                    r".*",      "ring input"),
    ("top",  r"u_ring_output\.",                                   r".*",      "R9->R10"),
    ("top",  r"u_ring_input\.",                                    r".*",      "ring input"),
    ("top",  r"u_register_port\.",                                 r".*",      "register port"),
    ("top",  r"u_axi_lite_slave\.",                                r".*",      "AXI4-Lite"),
    ("top",  r"u_(reset|clock_divider)\.",                         r".*",      "reset and clock"),
]
PORTS = [
    (r"ring_out_.*", "output"),
    (r"s_axi_.*|axi_clk_out", "AXI4-Lite"),
    (r"scan_out.*", "scan"),
]
TILE_PREFIX = re.compile(r"^u_tile_\d+/")


def rank_table(register_port):
    """RANKS with rows for spare cells that a metal-only change took into the register port, by exact
    name, after the scan row so that their scan pins stay with the chains."""
    rows = [("top", re.escape(name) + "$", r".*", "register port") for name in register_port]
    return RANKS[:1] + rows + RANKS[1:]


def classify(endpoint, cell, ranks=RANKS):
    if cell == "output":
        for pattern, group in PORTS:
            if re.fullmatch(pattern, endpoint):
                return group
        return None
    instance, _, pin = endpoint.rpartition("/")
    level = "tile" if TILE_PREFIX.match(instance) else "top"
    local = TILE_PREFIX.sub("", instance)
    for where, pattern, pin_pattern, group in ranks:
        if where not in ("any", level):
            continue
        match = re.match(pattern, local)
        if match and re.fullmatch(pin_pattern, pin):
            if group == "control rank":
                rank = int(match.group("rank"))
                return f"R{rank - 1}->R{rank}"
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack per pipeline stage from flat timing.")
    parser.add_argument("--session", required=True, help="folder of the flat timing session (func, SS)")
    parser.add_argument("--source", action="append", default=[], help="what each level was read from")
    parser.add_argument("--used-spares", type=Path, help="a metal-only change's connection list (instance, pin, "
                        "net); its spare_* instances rank as register-port registers")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report("stage_balance", arguments.report)
    session = Path(arguments.session)
    report.note(f"flat timing session: {session}")
    for source in arguments.source:
        report.note(f"source: {source}")
    try:
        summary = read_summary(session / "summary.txt")
        if summary.get("corner") != "ss" or not summary.get("mode_sdc", "").endswith(".func.sdc"):
            raise ReportError(f"the session is {summary.get('corner')} with {summary.get('mode_sdc')}, "
                              "not func at SS")
        report.note(f"corner {summary['corner']}, constraints {summary['mode_sdc']}, clocks {summary['clocks']}, "
                    f"setup WNS {number(summary, 'setup_wns_ps', session)} ps")
        endpoints, warnings = read_endpoints(session / "endpoints_max.rpt")
        for warning in warnings:
            report.note(warning)
    except ReportError as error:
        report.fail("stage.timing", "not read", str(error))
        sys.exit(report.finish())

    ranks = RANKS
    spares = []
    if arguments.used_spares:
        try:
            spares = used_spares(arguments.used_spares)
        except ChangeListError as error:
            report.fail("stage.used_spares", "not read", str(error))
            sys.exit(report.finish())
        ranks = rank_table(spares)
        report.note(f"used spare cells, ranked as register port by name ({arguments.used_spares}): {' '.join(spares)}")

    worst = {}
    counts = {}
    unranked = []
    for endpoint, cell, slack in endpoints:
        group = classify(endpoint, cell, ranks)
        if group is None:
            unranked.append(endpoint)
            continue
        counts[group] = counts.get(group, 0) + 1
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, endpoint)

    if not endpoints:
        report.fail("stage.endpoints", "none", "the endpoint report is empty")
    elif unranked:
        report.fail("stage.rank_table", f"{len(unranked)} of {len(endpoints)} endpoints unranked",
                    ", ".join(unranked[:5]))
    else:
        report.ok("stage.rank_table", f"all {len(endpoints)} endpoints ranked")

    for stage in STAGES:
        if stage in worst:
            slack, endpoint = worst[stage]
            report.ok(f"stage.{stage}", f"{slack:9.1f} ps", f"measured, {counts[stage]} endpoints, worst {endpoint}")
        else:
            report.fail(f"stage.{stage}", "not measured", "no endpoint of this stage")

    measured = [worst[stage][0] for stage in STAGES if stage in worst]
    if len(measured) == len(STAGES):
        spread = max(measured) - min(measured)
        figure = f"{spread:9.1f} ps"
        detail = f"largest minus smallest stage slack, limit {BALANCE_LIMIT_PS:.0f} ps"
        if spread <= BALANCE_LIMIT_PS:
            report.ok("stage.balance", figure, detail)
        else:
            report.fail("stage.balance", figure, detail)
    else:
        report.fail("stage.balance", "not measured", f"{len(STAGES) - len(measured)} stages have no endpoints")

    for group in ("input", "output"):
        if group in worst:
            slack, endpoint = worst[group]
            report.ok(f"stage.{group}", f"{slack:9.1f} ps",
                      f"measured, reported apart, {counts[group]} endpoints, worst {endpoint}")
        else:
            report.fail(f"stage.{group}", "not measured", "no endpoint of this group")

    report.note("groups reported apart and not in the balance:")
    for group in APART[2:]:
        if group in worst:
            slack, endpoint = worst[group]
            report.note(f"  {group:<16} {slack:9.1f} ps  {counts[group]} endpoints, worst {endpoint}")
        else:
            report.note(f"  {group:<16} no endpoints")
    if spares:
        ends = [endpoint for endpoint, _, _ in endpoints if endpoint.rpartition("/")[0] in spares]
        report.note(f"endpoints on used spare cells: {len(ends)}" + (f" ({', '.join(ends)})" if ends else ""))
    for endpoint in unranked:
        report.note(f"unranked: {endpoint}")
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
