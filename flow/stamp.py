# Content stamp of a stage's inputs

import argparse
import hashlib
import pathlib
import sys


def digest(files, settings):
    total = hashlib.sha256()
    for name in sorted(set(files)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        total.update(name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    for setting in settings:
        total.update(b"var\0" + setting.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stage stamp only when its inputs' content changes")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE that also decides the stage")
    arguments = parser.parse_args()

    stamp = pathlib.Path(arguments.stamp)
    value = digest(arguments.files, arguments.var)
    old = stamp.read_text().strip() if stamp.is_file() else ""

    # Keep the old file, and so its date, when nothing changed
    if value == old:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value + "\n")
    print(f"stamp: {stamp.name} changed, the stage runs")


if __name__ == "__main__":
    main()
