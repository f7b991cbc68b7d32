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
