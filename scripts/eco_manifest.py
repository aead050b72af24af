#!/usr/bin/env python3
# Manifest of the patched copy

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
    parser.add_argument("--manifest", default="design.json", help="manifest of the copy to rewrite")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    prefix = args.copy.rstrip("/") + "/"

    with open(prefix + args.manifest) as handle:
        manifest = json.load(handle)

    # point every source of the copy at its patched file
    manifest["files"] = [prefix + name for name in manifest["files"]]
    manifest["inc"] = [prefix + name for name in manifest["inc"]]
    bench = manifest["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    manifest["model"] = prefix + manifest["model"]

    with open(args.out, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"eco: manifest {args.out}, {len(manifest['files'])} RTL files, "
          f"{len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
