#!/usr/bin/env python3
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

USAGE = "usage: stamp.py KEY [--config MK... (--only | --except) PATTERN...] -- FILE..."

ASSIGNMENT = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=")


# Assignments of a makefile, with their continuation lines, whose names match (or miss) the patterns.
# A setting that no later stage claims thus lands in the first stage's key and reruns the whole flow.
def config_lines(path, patterns, keep_matching):
    chosen = []
    keep = False
    continued = False
    for line in Path(path).read_text().splitlines():
        if not continued:
            match = ASSIGNMENT.match(line)
            if match:
                matched = any(fnmatch.fnmatch(match.group(1), pattern) for pattern in patterns)
                keep = matched == keep_matching
            elif not line.strip() or line.lstrip().startswith("#"):
                keep = False
            else:
                keep = not keep_matching
        if keep:
            chosen.append(line)
        continued = line.endswith("\\")
    return chosen


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(USAGE)
    key = Path(argv[1])
    split = argv.index("--")
    options, files = argv[2:split], argv[split + 1:]

    # Several --config files are read in turn, as make includes them.
    configs = []
    while len(options) >= 2 and options[0] == "--config":
        configs.append(options[1])
        options = options[2:]

    digest = hashlib.sha256()
    if configs or options:
        if not configs or not options or options[0] not in ("--only", "--except"):
            sys.exit(USAGE)
        for config in configs:
            for line in config_lines(config, options[1:], options[0] == "--only"):
                digest.update(line.encode() + b"\n")
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing")
        digest.update(name.encode() + b"\0" + path.read_bytes())

    # The key is rewritten only on a change, so make sees a new date only then.
    value = digest.hexdigest() + "\n"
    if key.is_file() and key.read_text() == value:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(value)
    print(f"{key.name}: inputs changed")


if __name__ == "__main__":
    main(sys.argv)
