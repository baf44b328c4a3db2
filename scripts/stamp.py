#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs."""
# The stamp file is rewritten only when the digest of the listed files and settings changes, so that make redoes a
# stage when the content of its inputs changes and not when only their dates do.
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        sys.exit("usage: stamp.py STAMP FILE... -- SETTING...")
    stamp = sys.argv[1]
    split = sys.argv.index("--")
    files = sys.argv[2:split]
    settings = sys.argv[split + 1:]
    digest = hashlib.sha256()
    lines = []
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp {stamp}: input {name} is missing")
        with open(name, "rb") as handle:
            file_digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{file_digest}  {name}")
    for setting in settings:
        lines.append(f"setting {setting}")
    digest.update("\n".join(lines).encode())
    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old == text:
        print(f"stamp {os.path.basename(stamp)}: inputs unchanged")
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    print(f"stamp {os.path.basename(stamp)}: inputs changed, stage will run")


if __name__ == "__main__":
    main()
