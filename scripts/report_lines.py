from pathlib import Path


class Report:
    """PASS and FAIL lines on the terminal and, with the notes, in the report file."""

    def __init__(self, name, path):
        self.name = name
        self.path = Path(path)
        self.lines = []
        self.items = []

    def note(self, text):
        self.lines.append(text)

    def line(self, verdict, item, figure, detail=""):
        text = f"{verdict} {item:<32} {figure}" + (f"  ({detail})" if detail else "")
        print(text, flush=True)
        self.lines.append(text)
        self.items.append((verdict, item))

    def ok(self, item, figure, detail=""):
        self.line("PASS", item, figure, detail)

    def fail(self, item, figure, detail=""):
        self.line("FAIL", item, figure, detail)

    def finish(self):
        failed = [item for verdict, item in self.items if verdict != "PASS"]
        if not self.items:
            self.line("FAIL", f"{self.name}.items", "nothing was checked")
            failed = [f"{self.name}.items"]
        summary = f"{self.name}: {len(self.items)} items, {len(failed)} failed"
        self.lines.append(summary)
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        print(f"{summary}; wrote {self.path}")
        return 1 if failed else 0
