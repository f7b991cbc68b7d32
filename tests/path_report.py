import re

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def path_blocks(text):
    """(startpoint, rows) of each path in a timing report; a row is (numbers, edge, words) of a line that starts with numbers."""
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        rows = []
        for line in block.splitlines():
            tokens = line.split()
            numbers = []
            while tokens and NUMBER.match(tokens[0]):
                numbers.append(float(tokens.pop(0)))
            if numbers:
                edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else ""
                rows.append((numbers, edge, tokens))
        yield block.split()[1], rows


def session_ends(path, fail):
    """{endpoint: (slack, role, startpoint)} of a timing session's ends file."""
    found = {}
    try:
        for line in open(path):
            role, end, slack, start = line.rstrip("\n").split("\t")
            found[end] = (float(slack), role, start)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not found:
        fail(f"{path} holds no endpoint")
    return found


def signoff_ends(timing, fail):
    """{side: {endpoint: (slack, role, startpoint)}} from sign-off's sta.tsv of one mode and corner."""
    found = {"setup": {}, "hold": {}}
    path = timing / "sta.tsv"
    try:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                side = "setup" if fields[1] == "max" else "hold"
                found[side][fields[5]] = (float(fields[4]), fields[2], fields[6])
    except (OSError, IndexError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not found["setup"] or not found["hold"]:
        fail(f"{path} holds no slack")
    return found
