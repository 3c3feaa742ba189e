"""Copy of a SPEF file without the nets named in a list."""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}

    # The name map comes first, so a net's index is known by the time its section starts.
    names = {}
    kept = 0
    removed = 0
    skipping = False
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            if line.startswith("*D_NET "):
                key = line.split()[1]
                name = plain(names.get(key, key))
                skipping = name in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            elif skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            elif line.startswith("*") and not kept and not removed:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
            if not skipping:
                target.write(line)

    print(f"{arguments.target}: {kept} nets kept, {removed} left out of {len(dropped)} listed")
    if skipping:
        print(f"{arguments.source} ends inside a net", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
