#!/usr/bin/env python3
# ============================================================================
# stage_hash.py : content hash of a flow stage's inputs
# ============================================================================
"""Print one hash over the given inputs.

An input is a file, FILE@TITLE for the part of a make or Tcl file under the
ruled section title TITLE (up to the next one; an empty TITLE is the part
before the first), or =TEXT for a literal, such
as the hash of the stage before.
"""

import hashlib
import re
import sys

RULE = re.compile(r"^#\s*-{20,}\s*$")


def section(path, title):
    lines = open(path, encoding="utf-8").read().splitlines()
    found = []
    inside = title == ""
    for index, line in enumerate(lines):
        is_title = (index > 0 and RULE.match(lines[index - 1])
                    and index + 1 < len(lines) and RULE.match(lines[index + 1]))
        if is_title:
            inside = line.lstrip("#").strip() == title
        if inside:
            found.append(line)
    if not found:
        sys.exit(f"stage_hash: no section '{title}' in {path}")
    return "\n".join(found).encode()


def main():
    digest = hashlib.sha256()
    for item in sys.argv[1:]:
        if item.startswith("="):
            data = item[1:].encode()
        elif "@" in item:
            path, title = item.split("@", 1)
            data = section(path, title)
        else:
            data = open(item, "rb").read()
        digest.update(item.encode() + b"\0" + data + b"\0")
    print(digest.hexdigest()[:16])


if __name__ == "__main__":
    main()
