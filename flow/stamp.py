#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""

import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP [--text WORDS] FILE...")
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    words = iter(sys.argv[2:])
    for word in words:
        if word == "--text":
            digest.update(b"text\0" + next(words).encode() + b"\0")
            continue
        path = pathlib.Path(word)
        if not path.is_file():
            sys.exit(f"stamp: {word} is missing")
        digest.update(word.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    # Touch the stamp only when the inputs changed, so make redoes only what they feed.
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
