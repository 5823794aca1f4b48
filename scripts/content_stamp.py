#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes.

Make rules depend on the stamp, so a stage reruns when a file's content or a
setting changes, and not when a checkout only touches dates.
"""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: content_stamp.py STAMP [--text WORDS] FILE...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    arguments = sys.argv[2:]
    while arguments:
        item = arguments.pop(0)
        if item == "--text":
            digest.update(b"text\0" + arguments.pop(0).encode() + b"\0")
            continue
        path = Path(item)
        if not path.is_file():
            sys.exit(f"content_stamp: missing input {item}")
        digest.update(b"file\0" + item.encode() + b"\0" + path.read_bytes() + b"\0")
    value = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)


if __name__ == "__main__":
    main()
