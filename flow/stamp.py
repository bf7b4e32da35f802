#!/usr/bin/env python3
"""Content stamp of a flow stage."""

import hashlib
import os
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP FILE... [+VARIABLE...]")
    stamp = sys.argv[1]
    files = [name for name in sys.argv[2:] if not name.startswith("+")]
    variables = {name[1:] for name in sys.argv[2:] if name.startswith("+")}

    # Hash each file and the settings that its scripts read
    digest = hashlib.sha256()
    for name in files:
        with open(name, "rb") as handle:
            content = handle.read()
        digest.update(name.encode() + b"\0" + content + b"\0")
        if name.endswith(".tcl") or name.endswith(".py"):
            text = content.decode()
            variables.update(re.findall(r"env\((\w+)\)", text))
            variables.update(re.findall(r"environ\[\"(\w+)\"\]", text))
    for variable in sorted(variables):
        digest.update(f"{variable}={os.environ.get(variable, '')}\0".encode())
    value = digest.hexdigest() + "\n"

    # Rewrite the stamp only on a change, so that make sees content and not dates
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)
        print(f"{stamp}: inputs changed")


if __name__ == "__main__":
    main()
