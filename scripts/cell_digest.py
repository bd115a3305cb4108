#!/usr/bin/env python3
import argparse
import hashlib
import sys

GENERATOR = "scripts/cell_digest.py"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER"}
UNPLACED_ROW = "unplaced"

# PROPERTY ARGUMENTS
# Number of tokens each component property takes. The digest keeps none of them; they are parsed
# only so that a property cannot swallow a placement. HALO and PROPERTY take a variable count.
FIXED_ARGUMENTS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1,
                   "ROUTEHALO": 3}


class DigestError(Exception):
    pass


# DEF READING

def component_section(path):
    """Returns the declared count, the split lines of the section and its first line number."""
    try:
        stream = open(path, encoding="utf-8", errors="surrogateescape")
    except OSError as error:
        raise DigestError("cannot read %s: %s" % (path, error.strerror))
    with stream:
        declared = None
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields[:1] == ["COMPONENTS"]:
                if len(fields) != 3 or fields[2] != ";" or not fields[1].isdigit():
                    raise DigestError("%s:%d: cannot parse the COMPONENTS line" % (path, number))
                declared = int(fields[1])
                start = number + 1
                break
        if declared is None:
            raise DigestError("%s has no COMPONENTS section" % path)

        lines = []
        for number, line in enumerate(stream, start):
            fields = line.split()
            if fields[:2] == ["END", "COMPONENTS"]:
                return declared, lines, start
            if fields and not fields[0].startswith("#"):
                lines.append((number, fields))
        raise DigestError("%s: COMPONENTS section has no END COMPONENTS" % path)


def integer(token):
    if token.lstrip("-").isdigit():
        return int(token)
    raise ValueError("not an integer: %s" % token)


def parse_component(tokens):
    """Returns (name, master, x, y, orientation, status) of one statement without its ';'."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("a component starts with '- name master'")
    name, master = tokens[1], tokens[2]
    status = None
    x = y = orientation = None
    i = 3
    while i < len(tokens):
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise ValueError("unexpected '%s'" % tokens[i])
        keyword = tokens[i + 1]
        i += 2
        if keyword in PLACEMENTS or keyword == "UNPLACED":
            if status is not None:
                raise ValueError("second placement %s after %s" % (keyword, status))
            status = keyword
            if keyword == "UNPLACED" and (i >= len(tokens) or tokens[i] != "("):
                continue
            location = tokens[i:i + 5]
            if len(location) != 5 or location[0] != "(" or location[3] != ")" \
                    or location[4] not in ORIENTATIONS:
                raise ValueError("%s needs '( x y ) orientation'" % keyword)
            x, y = integer(location[1]), integer(location[2])
            orientation = location[4]
            i += 5
        elif keyword in FIXED_ARGUMENTS:
            i += FIXED_ARGUMENTS[keyword]
            if i > len(tokens) or "+" in tokens[i - FIXED_ARGUMENTS[keyword]:i]:
                raise ValueError("%s is short of arguments" % keyword)
        elif keyword == "HALO":
            if i < len(tokens) and tokens[i] == "SOFT":
                i += 1
            for token in tokens[i:i + 4]:
                integer(token)
            if i + 4 > len(tokens):
                raise ValueError("HALO needs four values")
            i += 4
        elif keyword == "PROPERTY":
            start = i
            while i < len(tokens) and tokens[i] != "+":
                i += 1
            if i == start or (i - start) % 2:
                raise ValueError("PROPERTY needs name and value pairs")
        else:
            raise ValueError("unknown property + %s" % keyword)
    if status is None:
        status = "UNPLACED"
    return name, master, x, y, orientation, status


def split_quoted(fields):
    """Joins a quoted PROPERTY value split by whitespace back into one token."""
    joined = []
    open_quote = None
    for field in fields:
        if open_quote is not None:
            open_quote.append(field)
            if field.endswith('"'):
                joined.append(" ".join(open_quote))
                open_quote = None
        elif field.startswith('"') and (len(field) == 1 or not field.endswith('"')):
            open_quote = [field]
        else:
            joined.append(field)
    if open_quote is not None:
        raise ValueError("unterminated string")
    return joined


def read_components(path):
    declared, lines, first_line = component_section(path)
    components = []
    statement = []
    statement_line = first_line
    for number, fields in lines:
        if not statement:
            statement_line = number
        statement.extend(fields)
        if statement[-1] != ";":
            continue
        try:
            tokens = statement[:-1]
            if any('"' in token for token in tokens):
                tokens = split_quoted(tokens)
            if ";" in tokens:
                raise ValueError("two statements in one")
            components.append(parse_component(tokens))
        except ValueError as error:
            raise DigestError("%s:%d: cannot parse component: %s (%s)"
                              % (path, statement_line, error, " ".join(statement)[:200]))
        statement = []
    if statement:
        raise DigestError("%s:%d: component without ';' before END COMPONENTS"
                          % (path, statement_line))
    if len(components) != declared:
        raise DigestError("%s: COMPONENTS says %d, the section holds %d"
                          % (path, declared, len(components)))
    names = set()
    for component in components:
        if component[0] in names:
            raise DigestError("%s: component %s appears twice" % (path, component[0]))
        names.add(component[0])
    return components


# DIGEST

def row_key(y):
    return UNPLACED_ROW if y is None else str(y)


def row_order(key):
    return (1, 0) if key == UNPLACED_ROW else (0, int(key))


def component_line(component):
    name, master, x, y, orientation, status = component
    if x is None:
        return "%s %s - - - %s" % (name, master, status)
    return "%s %s %d %d %s %s" % (name, master, x, y, orientation, status)


def rows_of(components):
    grouped = {}
    for component in components:
        grouped.setdefault(row_key(component[3]), []).append(component_line(component))
    rows = {}
    for key, lines in grouped.items():
        lines.sort()
        text = "".join(line + "\n" for line in lines)
        digest = hashlib.sha256(text.encode("utf-8", "surrogateescape")).hexdigest()
        rows[key] = (len(lines), digest)
    return rows


def row_text(rows):
    return "".join("row %s %d %s\n" % (key, rows[key][0], rows[key][1])
                   for key in sorted(rows, key=row_order))


def total_of(rows):
    count = sum(entry[0] for entry in rows.values())
    return count, hashlib.sha256(row_text(rows).encode("ascii")).hexdigest()


def write_digest(arguments):
    rows = rows_of(read_components(arguments.def_file))
    count, digest = total_of(rows)
    command = "%s write --def %s --out %s --source %s" % (
        GENERATOR, arguments.def_file, arguments.out, quoted(arguments.source))
    text = "# Generated file, do not edit. Made by: %s. Source: %s\n" % (command, arguments.source)
    text += ("# row <y in DEF units> <components> "
             "<sha256 of the sorted lines 'name master x y orientation status'>\n")
    text += row_text(rows)
    text += "total %d %s\n" % (count, digest)
    try:
        with open(arguments.out, "w") as stream:
            stream.write(text)
    except OSError as error:
        raise DigestError("cannot write %s: %s" % (arguments.out, error.strerror))
    print("cell digest: wrote %s (%d cells in %d rows)" % (arguments.out, count, len(rows)))
    return 0


def quoted(text):
    if text and all(character.isalnum() or character in "._-/:" for character in text):
        return text
    return "'%s'" % text.replace("'", "'\\''")


def read_digest(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise DigestError("cannot read %s: %s" % (path, error.strerror))
    rows = {}
    total = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if total is not None:
                raise ValueError("line after the total")
            if fields[0] == "row" and len(fields) == 4:
                row_order(fields[1])
                if fields[1] in rows:
                    raise ValueError("row %s twice" % fields[1])
                rows[fields[1]] = (int(fields[2]), fields[3])
            elif fields[0] == "total" and len(fields) == 3:
                total = (int(fields[1]), fields[2])
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise DigestError("%s:%d: %s" % (path, number, error))
    if total is None:
        raise DigestError("%s has no total line" % path)

    # The total is checked against the rows so that a hand-edited row is caught as a broken digest.
    if total_of(rows) != total:
        raise DigestError("%s: the total line does not match its rows" % path)
    return rows


def check_digest(arguments):
    before = read_digest(arguments.digest)
    after = rows_of(read_components(arguments.def_file))
    count, _ = total_of(after)
    if before == after:
        print("cell digest: SAME (%d cells in %d rows)" % (count, len(after)))
        return 0

    changed = [key for key in set(before) | set(after) if before.get(key) != after.get(key)]
    for key in sorted(changed, key=row_order):
        old_count = before.get(key, (0, None))[0]
        new_count = after.get(key, (0, None))[0]
        note = "" if old_count != new_count else ", content changed"
        print("row %s: %d cells before, %d after%s" % (key, old_count, new_count, note))
    print("cell digest: DIFFERENT (%d of %d rows; %d cells before, %d after)"
          % (len(changed), len(set(before) | set(after)), total_of(before)[0], count))
    return 1


def main():
    parser = argparse.ArgumentParser(
        description="Digest of the placed components of a DEF, one hash per placement row (y).")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the digest of a DEF")
    write.add_argument("--def", dest="def_file", required=True, help="DEF file")
    write.add_argument("--out", required=True, help="digest file to write")
    write.add_argument("--source", required=True,
                       help="what the DEF is, written into the digest (release, commit)")
    check = commands.add_parser(
        "check", help="compare a DEF with a digest; exit 0 same, 1 different, 2 error")
    check.add_argument("--def", dest="def_file", required=True, help="DEF file")
    check.add_argument("--digest", required=True, help="digest written by 'write'")
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            return write_digest(arguments)
        return check_digest(arguments)
    except DigestError as error:
        print("cell digest: ERROR: %s" % error, file=sys.stderr)
        return 2
    except Exception as error:
        print("cell digest: ERROR: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
