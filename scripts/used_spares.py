"""List of the spare cells that a metal-only change uses, as the layout stage writes it."""

import re

ENTRY = re.compile(r"(\S+)\s+(sg13g2_\w+)\s+(\S.*)")
FIRST_STAGE_USE = re.compile(r"\bsynchroni[sz]er\W+first stage\b", re.I)


class ListError(Exception):
    pass


def read_used(path):
    """Cell, use and line number of every listed instance, in the order of the list."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ListError(f"cannot read the used spare list {path}: {error.strerror}")
    if not lines or not lines[0].startswith("#"):
        raise ListError(f"{path}:1: the list does not open with a title comment")
    used = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = ENTRY.fullmatch(text)
        if not match:
            raise ListError(f"{path}:{number}: cannot read '{text}', expected INSTANCE CELL USE")
        name, cell, use = match.groups()
        if name in used:
            raise ListError(f"{path}:{number}: {name} is listed twice")
        used[name] = (cell, use.strip(), number)
    if not used:
        raise ListError(f"{path}: the list names no spare")
    return used


def first_stage(use):
    return bool(FIRST_STAGE_USE.search(use))
