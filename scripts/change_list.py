from pathlib import Path

SPARE_PREFIX = "spare_"


class ChangeListError(Exception):
    pass


def read_connections(path):
    """(instance, pin, net) rows of a change's connection list, tab-separated; '#' starts a comment line."""
    path = Path(path)
    if not path.is_file():
        raise ChangeListError(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() == field and field for field in fields):
            raise ChangeListError(f"{path}:{number}: unparsed line '{line[:120]}'")
        rows.append(tuple(fields))
    if not rows:
        raise ChangeListError(f"{path} lists no connection")
    return rows


def used_spares(path):
    """Exact names of the spare cells that a change connects."""
    names = sorted({instance for instance, _, _ in read_connections(path) if instance.startswith(SPARE_PREFIX)})
    if not names:
        raise ChangeListError(f"{path} connects no spare cell")
    return names
