"""Writes a level's hand-off SDC of one mode from the file list that sign-off reads for
that mode, or, with --check, fails unless a delivered file is exactly what it would write.

usage: handoff_sdc.py CONFIG MODE FILE [--check]

CONFIG is the level's sign-off configuration; its [[mode]] table of that name lists the
SDC files, which are joined in their order behind a header that names them.
"""
import sys
import tomllib
from pathlib import Path


def fail(text):
    print(f"HANDOFF FAIL: {text}")
    sys.exit(1)


def mode_text(config, mode):
    with open(config, "rb") as stream:
        modes = tomllib.load(stream).get("mode", [])
    files = [entry.get("sdc", []) for entry in modes if entry.get("name") == mode]
    if len(files) != 1 or not files[0]:
        fail(f"{config} has no single [[mode]] {mode} with SDC files")
    parts = [f"# Hand-off SDC, mode {mode}: {' then '.join(files[0])}, as sign-off reads them.\n"
             f"# Written by flow/scripts/handoff_sdc.py from {config}.\n"]
    for name in files[0]:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"cannot read {name}")
        text = path.read_text()
        parts.append(f"\n# {name}\n{text}" + ("" if text.endswith("\n") else "\n"))
    return "".join(parts), files[0]


def main(argv):
    if len(argv) not in (3, 4) or (len(argv) == 4 and argv[3] != "--check"):
        fail("usage: handoff_sdc.py CONFIG MODE FILE [--check]")
    config, mode, target = argv[:3]
    text, files = mode_text(config, mode)
    if len(argv) == 4:
        path = Path(target)
        if not path.is_file():
            fail(f"cannot read {target}")
        if path.read_text() != text:
            fail(f"{path.name} is not the {mode} mode of {config} ({' + '.join(files)})")
        print(f"HANDOFF SDC {path.name}: the {mode} mode's files of {config}, {' + '.join(files)}")
        return
    Path(target).write_text(text)


if __name__ == "__main__":
    main(sys.argv[1:])
