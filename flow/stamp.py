#!/usr/bin/env python3
"""Content stamp of a flow stage."""

import hashlib
import os
import re
import sys

SCRIPTS = (".tcl", ".sdc", ".py", ".sh")
READS = re.compile(r"env\((\w+)\)|environ\[[\"'](\w+)[\"']\]|(?:environ\.get|getenv)\([\"'](\w+)[\"']")
INDIRECT = re.compile(r"env\(\$(\w+)\)|(?:environ\[|environ\.get\(|getenv\()(?![\"'])")
UNDER = re.compile(r"env\((\w+)\)/([\w/.-]+)")
RUNS = re.compile(r"(?<![\w$)/.-])(/?[\w.-]+(?:/[\w.-]+)*\.(?:tcl|sdc|py))\b")


def fail(message):
    sys.exit(f"stamp.py: {message}")


# Settings that a script reads, and files that it sources or runs
def scan(name, text, environment):
    code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    names = {next(group for group in match if group) for match in READS.findall(code)}

    # Resolve env($variable) through the list that the loop takes it from
    for match in INDIRECT.finditer(code):
        loop = match.group(1) and re.search(rf"foreach\s+{match.group(1)}\s+\{{([^}}]*)\}}", code)
        if not loop:
            fail(f"{name} reads a setting that is named at run time ({match.group(0)})")
        names.update(loop.group(1).split())

    # Follow scripts named in the text, and kit files under a directory setting
    files = [path for path in RUNS.findall(code) if os.path.isfile(path)]
    for variable, rest in UNDER.findall(code):
        path = os.path.join(environment.get(variable, ""), rest)
        if environment.get(variable) and os.path.isfile(path):
            files.append(path)
    return names, files


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP FILE... [+VARIABLE...]")
    stamp = sys.argv[1]
    pending = [name for name in sys.argv[2:] if not name.startswith("+")]
    variables = {name[1:] for name in sys.argv[2:] if name.startswith("+")}
    environment = os.environ

    # Hash each file by content, and the scripts that it sources or runs
    digest = hashlib.sha256()
    done = set()
    settled = set()
    while pending or variables - settled:
        for name in pending:
            if name in done:
                continue
            done.add(name)
            if not os.path.isfile(name):
                fail(f"{stamp}: input {name} does not exist")
            with open(name, "rb") as handle:
                content = handle.read()
            digest.update(name.encode() + b"\0" + content + b"\0")
            # Kit scripts by content only, since their helpers read settings by name at run time
            if name.endswith(SCRIPTS) and not os.path.isabs(name):
                names, files = scan(name, content.decode(), environment)
                variables.update(names)
                pending.extend(files)
        pending = []

        # Hash each setting, and the files that its value names
        for variable in sorted(variables - settled):
            settled.add(variable)
            value = environment.get(variable, "")
            digest.update(f"{variable}={value}\0".encode())
            for word in value.split():
                if "/" not in word or os.path.isdir(word):
                    continue
                if not os.path.isfile(word):
                    fail(f"{stamp}: {variable} names {word}, which does not exist")
                pending.append(word)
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
