#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_lines import Report  # noqa: E402

CONTENTS = "contents.txt"
CHECKSUM_LINE = re.compile(r"([0-9a-f]{64})  \./(\S+)")
HEADER_LINE = re.compile(r"([a-z_ ]+): (.+)")


class ContentsError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def files_of(folder):
    return sorted(path.relative_to(folder).as_posix() for path in folder.rglob("*")
                  if path.is_file() and path.relative_to(folder).as_posix() != CONTENTS)


def utc(seconds):
    return datetime.fromtimestamp(seconds, timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ContentsError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


# WRITING
def write(arguments):
    folder = Path(arguments.dir)
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"{len(changed)} paths changed or untracked (git status --porcelain)"
    lines = [f"commit: {commit}",
             f"tree: {tree}",
             f"build: {Path(arguments.build).resolve()}",
             f"written: {utc(datetime.now(timezone.utc).timestamp())}"]
    for entry in arguments.layout:
        level, _, path = entry.partition("=")
        layout = Path(path)
        if not layout.is_file():
            raise ContentsError(f"no layout {layout} for {level}")
        lines.append(f"layout {level}: {layout.resolve()}, written {utc(layout.stat().st_mtime)}")
    files = files_of(folder)
    if not files:
        raise ContentsError(f"{folder} holds no files")
    lines += [f"{sha256(folder / name)}  ./{name}" for name in files]
    (folder / CONTENTS).write_text("\n".join(lines) + "\n")
    print(f"wrote {folder / CONTENTS}: commit {commit[:12]}, tree {tree}, {len(files)} files")


# CHECKING
def check(arguments):
    folder = Path(arguments.dir)
    report = Report("contents", arguments.report)
    report.note(f"hand-off {folder}, list {folder / CONTENTS}")
    try:
        text = (folder / CONTENTS).read_text()
    except OSError as error:
        report.fail("contents.read", "not read", str(error))
        return report.finish()

    header, listed, unparsed = {}, {}, []
    for number, line in enumerate(text.splitlines(), 1):
        checksum, field = CHECKSUM_LINE.fullmatch(line), HEADER_LINE.fullmatch(line)
        if checksum:
            listed[checksum.group(2)] = checksum.group(1)
        elif field and not listed:
            header[field.group(1)] = field.group(2)
        else:
            unparsed.append(f"line {number}: {line[:60]!r}")

    # HEADER
    problems = list(unparsed)
    if not re.fullmatch(r"[0-9a-f]{40}", header.get("commit", "")):
        problems.append("no commit of 40 hex digits")
    for field in ("tree", "build", "written"):
        if field not in header:
            problems.append(f"no {field} line")
    layouts = sorted(field for field in header if field.startswith("layout "))
    if not layouts:
        problems.append("no layout line")
    if problems:
        report.fail("contents.header", f"{len(problems)} problems", "; ".join(problems[:8]))
    else:
        report.ok("contents.header", f"commit {header['commit'][:12]}, tree {header['tree']}",
                  f"build {header['build']}, {', '.join(layouts)}")

    # FILES LISTED
    present = set(files_of(folder))
    missing, unlisted = sorted(set(listed) - present), sorted(present - set(listed))
    if missing or unlisted:
        detail = [f"missing {name}" for name in missing[:5]] + [f"not listed {name}" for name in unlisted[:5]]
        report.fail("contents.files", f"{len(missing)} missing, {len(unlisted)} not listed", "; ".join(detail))
    else:
        report.ok("contents.files", f"{len(listed)} files", "every file of the folder listed, and no other")

    # CHECKSUMS
    differ = [name for name in sorted(set(listed) & present) if sha256(folder / name) != listed[name]]
    if differ or not listed:
        report.fail("contents.checksums", f"{len(differ)} of {len(set(listed) & present)} differ",
                    "; ".join(differ[:8]) if listed else "no checksum listed")
    else:
        report.ok("contents.checksums", f"{len(listed)} of {len(listed)} equal", "sha256 of each file against its line")
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description="The hand-off's list of contents: written, or read back.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--dir", required=True)
    writer.add_argument("--build", required=True)
    writer.add_argument("--layout", action="append", default=[], help="LEVEL=final DEF")
    checker = commands.add_parser("check")
    checker.add_argument("--dir", required=True)
    checker.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if arguments.command == "write":
        try:
            write(arguments)
        except (ContentsError, OSError) as error:
            print(f"handoff_contents: {error}", file=sys.stderr)
            sys.exit(1)
    else:
        sys.exit(check(arguments))


if __name__ == "__main__":
    main()
