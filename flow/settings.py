# Flow settings reader

import re


def parse(word):
    if word.startswith("{") and word.endswith("}"):
        return [parse(item) for item in word[1:-1].split()]
    try:
        return float(word) if re.search(r"[.eE]", word) else int(word)
    except ValueError:
        return word


def load(path):
    """Read the 'set NAME VALUE' lines of a Tcl settings file."""
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = parse(match.group(2))
    return values
