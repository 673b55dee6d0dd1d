#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_lines import Report  # noqa: E402

KINDS = {
    "new": "new nets of the change",
    "spare ties": "new tie nets of the spare cells",
    "tapped": "released nets whose pins the change altered",
    "freed ties": "released tie nets whose pins the change altered",
    "detour pass": "released nets, same pins, routed again by the detour pass",
    "other": "released nets, same pins, other wires",
}
TIE = re.compile(r"^TIE(HI|LO)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ [A-Z]+ |\s*;$)")
DETOUR = re.compile(r"^detour round \d+: (\S+) [\d.]+ um, released [\d.]+ um$")


class Missing(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Masters of the components, and for each net its pins and the set of its wire segments."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    masters = {}
    nets = {}
    section = None
    statement = []
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                raise Missing(f"{path}: unparsed {section} statement '{text[:120]}'")
            name = plain(text.split()[1])
            if section == "COMPONENTS":
                masters[name] = text.split()[2]
                continue
            head = text.partition(" + ")[0]
            pins = frozenset((plain(instance), pin) for instance, pin in PIN.findall(head))
            match = WIRING.search(text)
            wiring = frozenset(segment.strip() for segment in match.group(1).split(" NEW ")) if match else frozenset()
            nets[name] = (pins, wiring)
    if statement or section is not None:
        raise Missing(f"{path} ends inside its {section} section")
    if not masters or not nets:
        raise Missing(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


def read_detours(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    names = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = DETOUR.match(line)
        if not match:
            raise Missing(f"{path}:{number}: unparsed line '{line[:120]}'")
        names.add(match.group(1))
    return names


def classify(name, start, final, masters, detoured, spare):
    """Kind of a net that differs between the start and the final layout, or None for an unchanged one."""
    pins, wiring = final[name]
    tie = any(TIE.match(masters.get(instance, "")) for instance, _ in pins)
    if name not in start:
        if tie and all(fnmatch.fnmatchcase(instance, spare) for instance, _ in pins):
            return "spare ties"
        return "new"
    released_pins, released_wiring = start[name]
    if pins != released_pins:
        return "freed ties" if tie else "tapped"
    if wiring != released_wiring:
        return "detour pass" if name in detoured else "other"
    return None


def main():
    parser = argparse.ArgumentParser(description="The nets that a sign-off run's frozen check counts as rerouted, "
                                     "by kind.")
    parser.add_argument("--run", required=True, type=Path, help="the sign-off folder, with report.json and frozen/")
    parser.add_argument("--detours", action="append", type=Path, default=[],
                        help="a detour report of the ECO stage, one net a line")
    parser.add_argument("--spares", default="spare_*", help="names of the spare cells")
    parser.add_argument("--nets", type=Path, help="list of every rerouted net with its kind")
    parser.add_argument("--report", required=True, type=Path)
    arguments = parser.parse_args()

    report = Report("rerouted_nets", arguments.report)
    frozen = arguments.run / "frozen"
    report.note(f"frozen check: {frozen}/start.def against {frozen}/final.def")
    try:
        figures = json.loads((arguments.run / "report.json").read_text()).get("figures", {})
        figure = figures.get("nets_rerouted")
        if not isinstance(figure, int):
            raise Missing(f"{arguments.run}/report.json has no nets_rerouted")
        _, start = read_def(frozen / "start.def")
        masters, final = read_def(frozen / "final.def")
        detoured = set()
        for path in arguments.detours:
            detoured |= read_detours(path)
            report.note(f"detour report: {path}")
    except (Missing, OSError, json.JSONDecodeError) as error:
        report.fail("rerouted.inputs", "unread", str(error))
        return report.finish()

    kinds = {}
    for name in final:
        kind = classify(name, start, final, masters, detoured, arguments.spares)
        if kind:
            kinds[name] = kind
    removed = sorted(set(start) - set(final))
    counts = Counter(kinds.values())
    width = max(len(text) for text in KINDS.values())
    report.note("")
    for kind, text in KINDS.items():
        report.note(f"  {text:<{width}}  {counts[kind]:6d}")
    report.note(f"  {'nets of the start removed':<{width}}  {len(removed):6d}")
    report.note(f"  {'all':<{width}}  {len(kinds) + len(removed):6d}")
    report.note("")
    tapped_detours = sorted(name for name in detoured if kinds.get(name) in ("tapped", "freed ties"))
    if detoured:
        report.note(f"detour pass: {len(detoured)} nets, of which {len(tapped_detours)} tapped and counted there"
                    + (f" ({', '.join(tapped_detours)})" if tapped_detours else ""))
    unseen = sorted(name for name in detoured if name not in kinds)
    if unseen:
        report.note(f"detour pass nets with the start's wires: {', '.join(unseen)}")
    for name in removed:
        kinds[name] = "removed"

    if arguments.nets:
        arguments.nets.parent.mkdir(parents=True, exist_ok=True)
        with arguments.nets.open("w") as out:
            out.write("net\tkind\tpins added\tpins removed\n")
            for name in sorted(kinds):
                pins = final[name][0] if name in final else frozenset()
                released = start[name][0] if name in start else frozenset()
                added = " ".join(f"{instance}/{pin}" for instance, pin in sorted(pins - released)) if name in start else ""
                lost = " ".join(f"{instance}/{pin}" for instance, pin in sorted(released - pins))
                out.write(f"{name}\t{kinds[name]}\t{added}\t{lost}\n")

    total = len(kinds)
    if total == figure:
        report.ok("rerouted.total", f"{total} nets", f"the frozen check's nets_rerouted {figure}")
    else:
        report.fail("rerouted.total", f"{total} nets", f"the frozen check's nets_rerouted is {figure}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
