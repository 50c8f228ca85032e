#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path

MANIFEST_NAME = "MANIFEST.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: manifest.py HANDOFF_DIR")
    folder = Path(sys.argv[1])
    if not folder.is_dir():
        sys.exit(f"manifest: {folder} is not a folder")

    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != MANIFEST_NAME)
    if not files:
        sys.exit(f"manifest: {folder} holds no files")

    # An empty view is a failed writer, never a deliverable.
    empty = [str(path.relative_to(folder)) for path in files if path.stat().st_size == 0]
    if empty:
        sys.exit("manifest: empty files in " + str(folder) + ": " + " ".join(empty))

    rows = ["file\tbytes\tsha256"]
    for path in files:
        rows.append(f"{path.relative_to(folder).as_posix()}\t{path.stat().st_size}\t{sha256(path)}")
    (folder / MANIFEST_NAME).write_text("\n".join(rows) + "\n")
    print(f"manifest: {len(files)} files in {folder / MANIFEST_NAME}")


if __name__ == "__main__":
    main()
