import re
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
KNOWN = [
    re.compile(r"^$"),
    re.compile(r"^\s*Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
    re.compile(r"^(max|min)_delay/(setup|hold) group .+$"),
    re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] .*$"),
    re.compile(r"^No paths found\.$"),
]
PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def read_summary(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing: the timing session did not run or stopped")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(maxsplit=1)
        if len(words) != 2:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
        values[words[0]] = words[1]
    if values.get("complete") != "yes":
        raise ReportError(f"{path}: the session did not finish")
    return values


def read_endpoints(path):
    """[(endpoint pin, cell, slack in ps)] of an endpoint report, and the warnings in it."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    endpoints = []
    warnings = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ENDPOINT.match(line)
        if match:
            endpoints.append((match.group(1), match.group(2), float(match.group(5))))
        elif line.startswith("[WARNING"):
            warnings.append(line)
        elif not any(pattern.match(line) for pattern in KNOWN):
            raise ReportError(f"{path}:{number}: unparsed line '{line[:120]}'")
    return endpoints, warnings


def read_paths(path):
    """[(startpoint, endpoint, slack in ps)] of a full path report."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    paths = []
    start = end = None
    for line in path.read_text().splitlines():
        if match := PATH_START.match(line):
            start = match.group(1)
        elif match := PATH_END.match(line):
            end = match.group(1)
        elif match := PATH_SLACK.match(line):
            if start is None or end is None:
                raise ReportError(f"{path}: a slack without its start and end point")
            paths.append((start, end, float(match.group(1))))
            start = end = None
    if start is not None:
        raise ReportError(f"{path}: a path without its slack")
    return paths


def number(values, key, path):
    try:
        return float(values[key])
    except (KeyError, ValueError):
        raise ReportError(f"{path}: no number for {key}")
