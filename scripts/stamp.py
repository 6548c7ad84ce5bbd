#!/usr/bin/env python3
# Content stamp of a stage's inputs

import argparse
import hashlib
import os
import re
import sys

class StampError(Exception):
    pass


ASSIGNMENT = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?|:|::|\+)?=")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def paragraphs(path):
    """Runs of non-blank lines, each with the heading of its first line"""
    result = []
    current = []
    with open(path) as text:
        for line in text.read().splitlines() + [""]:
            if line.strip():
                current.append(line)
            elif current:
                heading = current[0][1:].strip() if current[0].startswith("#") else ""
                result.append((heading, current))
                current = []
    return result


def config_lines(path, take, leave):
    """Lines of the settings file in the paragraphs headed by take, or in all but those headed by leave"""
    found = paragraphs(path)
    headings = {heading for heading, _ in found}
    missing = [name for name in take + leave if name not in headings]
    if missing:
        raise StampError(f"{path} has no section {', '.join(repr(name) for name in missing)}")
    if take:
        chosen = [lines for heading, lines in found if heading in take]
    else:
        chosen = [lines for heading, lines in found if heading not in leave]
    return [line for lines in chosen for line in lines]


def checkout_path(path):
    """Path from the checkout's root, so that a build moved to another checkout keeps its stamps"""
    root = os.getcwd()
    full = os.path.abspath(path)
    if os.path.commonpath([root, full]) == root:
        return os.path.relpath(full, root)
    return path


def manifest(args):
    lines = []
    for path in args.files:
        if not os.path.isfile(path):
            raise StampError(f"input {path} not found")
        lines.append(f"file {file_hash(path)} {checkout_path(path)}")
    if args.config:
        text = config_lines(args.config, args.take, args.leave)
        digest = hashlib.sha256("\n".join(text).encode()).hexdigest()
        sections = "sections " + (" | ".join(args.take) if args.take else "all but " + " | ".join(args.leave))
        lines.append(f"settings {digest} {args.config} {sections}")

        # A value from the command line or the environment overrides the file's default
        names = sorted({match.group(1) for match in map(ASSIGNMENT.match, text) if match})
        for name in names:
            if name in os.environ and name not in args.ignore:
                lines.append(f"override {name}={os.environ[name]}")
    for setting in args.setting:
        lines.append("setting " + setting.replace("\n", " "))
    return lines


def label(line):
    kind, rest = line.split(" ", 1)
    if kind == "file":
        return rest.split(" ", 1)[1]
    if kind == "settings":
        return "settings in " + rest.split()[1]
    return rest.split("=", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stamp only when its inputs' content changed")
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--config", help="flow settings file")
    parser.add_argument("--take", nargs="*", default=[], help="headings of the settings sections to hash")
    parser.add_argument("--leave", nargs="*", default=[], help="headings of the settings sections to skip")
    parser.add_argument("--ignore", nargs="*", default=[], help="settings whose overrides are not hashed")
    args = parser.parse_args()
    name = os.path.basename(args.stamp).split(".")[0]

    try:
        lines = manifest(args)
    except (OSError, StampError) as error:
        print(f"stamp {name}: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    total = hashlib.sha256(text.encode()).hexdigest()
    text = f"sha256 {total}\n" + text

    old = []
    if os.path.isfile(args.stamp):
        with open(args.stamp) as stamp:
            old = stamp.read().splitlines()
    if old and old[0] == f"sha256 {total}":
        return 0

    # The stamp's date moves only here, on a change of content
    changed = [line for line in lines if line not in old[1:]]
    gone = [line for line in old[1:] if line not in lines]
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = args.stamp + ".new"
    with open(temporary, "w") as stamp:
        stamp.write(text)
    os.replace(temporary, args.stamp)
    if not old:
        print(f"stamp {name}: new")
    else:
        items = [label(line) for line in changed + gone]
        print(f"stamp {name}: changed {', '.join(dict.fromkeys(items))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
