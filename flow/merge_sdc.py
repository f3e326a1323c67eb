#!/usr/bin/env python3
# Constraints of each sign-off mode in one file

import sys
import tomllib
from pathlib import Path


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
            parts.append(sdc_path.read_text())
        out_path.write_text("".join(parts))
        print(f"sdc: wrote {out_path} from {len(mode['sdc'])} files")


if __name__ == "__main__":
    main()
