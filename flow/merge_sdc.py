#!/usr/bin/env python3
# Constraints of each sign-off mode in one file

import re
import sys
import tomllib
from pathlib import Path

# A constraints file that reads another beside it, as revision B's reads revision A's
SOURCE_BESIDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")


def inline(path, depth=0):
    """Return a constraints file's text with each file that it sources from its own folder written in place,
    since the merged file stands in another folder."""
    if depth > 8:
        sys.exit(f"sdc: {path} sources files more than 8 deep")
    lines = []
    for line in path.read_text().splitlines(keepends=True):
        match = SOURCE_BESIDE.match(line)
        if not match:
            lines.append(line)
            continue
        sourced = path.parent / match.group(1)
        if not sourced.is_file():
            sys.exit(f"sdc: {path} sources {sourced}, which is missing")
        lines.append(f"# From {sourced.name}, which {path.name} sources\n")
        lines.append(inline(sourced, depth + 1))
        lines.append(f"# End of {sourced.name}\n")
    return "".join(lines)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: merge_sdc.py SIGNOFF_TOML NAME OUT_DIR")
    config_path, name, out_dir = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    root = config_path.resolve().parent.parent
    config = tomllib.loads(config_path.read_text())
    modes = config.get("mode", [])
    if not modes:
        sys.exit(f"sdc: {config_path} lists no [[mode]]")

    out_dir.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        out_path = out_dir / f"{name}_{mode['name']}.sdc"
        parts = [f"# {name}, {mode['name']} mode\n"]

        for sdc in mode["sdc"]:
            sdc_path = root / sdc
            if not sdc_path.is_file():
                sys.exit(f"sdc: {sdc_path}, listed for mode {mode['name']}, is missing")
            parts.append(f"\n# From {sdc}\n")
            parts.append(inline(sdc_path))
        out_path.write_text("".join(parts))
        print(f"sdc: wrote {out_path} from {len(mode['sdc'])} files")


if __name__ == "__main__":
    main()
