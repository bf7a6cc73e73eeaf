#!/usr/bin/env python3
"""Run a build stage again only when the content of its inputs changes.

usage: stage.py NAME --in FILE... [--out FILE...] -- COMMAND...

The stamp build/stamps/NAME.sha256 holds the digest of the command line and
of every input file's path and content. The command runs when the digest
differs, when any output is missing, or when FORCE=1 is set in the
environment. File dates are never used, so a fresh checkout over a kept build
folder redoes exactly the stages whose inputs changed.
"""
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def digest(command, inputs):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} does not exist")
        h.update(b"\0" + name.encode() + b"\0")
        h.update(hashlib.sha256(path.read_bytes()).digest())
    return h.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    name = head[0]
    inputs, outputs, mode = [], [], None
    for word in head[1:]:
        if word in ("--in", "--out"):
            mode = word
        elif mode == "--in":
            inputs.append(word)
        elif mode == "--out":
            outputs.append(word)
        else:
            sys.exit(f"stage: unexpected argument {word}")
    if not command:
        sys.exit("stage: no command")

    stamp = Path("build/stamps") / f"{name}.sha256"
    want = digest(command, inputs)
    fresh = (stamp.is_file() and stamp.read_text().strip() == want
             and all(Path(o).exists() for o in outputs)
             and os.environ.get("FORCE") != "1")
    if fresh:
        print(f"stage {name}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    print(f"stage {name}: running", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {name}: failed with exit code {result.returncode}")
        return result.returncode
    missing = [o for o in outputs if not Path(o).exists()]
    if missing:
        print(f"stage {name}: command passed but did not write {' '.join(missing)}")
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(want + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
