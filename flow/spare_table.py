#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

columns = ["name", "cell", "domain", "x_um", "y_um", "orientation"]
switched_prefix = "u_trk/"
kinds = ["inv", "nand2", "nor2", "a21o", "mux2", "dff"]
spare_pattern = re.compile(r"(?P<prefix>u_trk/)?spare_g(?P<group>\d{3})_(?P<kind>" + "|".join(kinds) + r")_(?P<index>\d+)")
tie_pattern = re.compile(r"(?P<prefix>u_trk/)?spare_g(?P<group>\d{3})_tielo_(?P<index>\d+)")
candidate = re.compile(r"(?:^|/)spare_g\d")
tie_master = "sg13g2_tielo"
tie_pin = "L_LO"
orientations = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class TableError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def domain_of(name):
    return "PD_TRK" if name.startswith(switched_prefix) else "PD_AO"


def role(name):
    """'spare', 'tie' or None for a plain instance name; TableError for a name that looks like a
    spare's but breaks the naming"""
    if spare_pattern.fullmatch(name):
        return "spare"
    if tie_pattern.fullmatch(name):
        return "tie"
    if candidate.search(name):
        raise TableError(f"{name} does not follow the spare naming")
    return None


def group_of(name):
    found = spare_pattern.fullmatch(name) or tie_pattern.fullmatch(name)
    return (domain_of(name), found.group("group"))


def read_components(path):
    """units and components of a DEF: (dbu, {name: (master, status, x, y, orientation)})"""
    dbu = None
    components = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(text.split()[3])
                elif re.match(r"COMPONENTS\s+\d+\s*;", text):
                    inside = True
                continue
            if text == "END COMPONENTS":
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            words = joined.split()
            if words[0] != "-":
                raise TableError(f"{path}: unparsed component line: {joined[:80]}")
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", joined)
            if placed:
                components[plain(words[1])] = (words[2], placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4))
            else:
                components[plain(words[1])] = (words[2], "UNPLACED", None, None, None)
        else:
            raise TableError(f"{path}: no complete COMPONENTS section")
    if dbu is None:
        raise TableError(f"{path}: no UNITS DISTANCE MICRONS line")
    return dbu, components


def table_rows(path):
    dbu, components = read_components(path)
    rows = []
    for name, (master, status, x, y, orientation) in sorted(components.items()):
        if role(name) != "spare":
            continue
        if status == "UNPLACED":
            raise TableError(f"{path}: spare {name} is not placed")
        rows.append([name, master, domain_of(name), f"{x / dbu:.3f}", f"{y / dbu:.3f}", orientation])
    return rows


def read_table(path):
    """rows of a spare table, each checked against the naming; a missing or unreadable table is an
    error, and a header alone is an empty table"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"spare table: {error}")
    if not lines or lines[0].split(",") != columns:
        raise TableError(f"spare table {path}: the first line must be {','.join(columns)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        where = f"spare table {path} line {number}"
        if len(fields) != len(columns):
            raise TableError(f"{where}: {len(fields)} fields, expected {len(columns)}")
        row = dict(zip(columns, fields))
        name = row["name"]
        try:
            if role(name) != "spare":
                raise TableError(f"{name} is not a spare's name")
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
        except (TableError, ValueError) as error:
            raise TableError(f"{where}: {error}")
        if row["domain"] != domain_of(name):
            raise TableError(f"{where}: {name} is in {domain_of(name)}, not {row['domain']}")
        if row["orientation"] not in orientations or not row["cell"]:
            raise TableError(f"{where}: bad cell or orientation")
        if name in rows:
            raise TableError(f"{where}: {name} listed twice")
        row["kind"] = spare_pattern.fullmatch(name).group("kind")
        rows[name] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description="table of the spare cells of a placed DEF")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rows = table_rows(args.design)
    except (OSError, TableError) as error:
        print(f"spare table: {error}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    partial = f"{args.out}.{os.getpid()}"
    with open(partial, "w") as handle:
        handle.write(",".join(columns) + "\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    os.replace(partial, args.out)
    domains = {domain: sum(row[2] == domain for row in rows) for domain in ("PD_AO", "PD_TRK")}
    print(f"spare table: {len(rows)} spares ({domains['PD_AO']} in PD_AO, {domains['PD_TRK']} in PD_TRK) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
