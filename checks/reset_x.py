#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_x.py: file list of the four-state reset run
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# Shared cell wrappers, with no bytecode left in the source folder
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import write_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL")
    arguments = parser.parse_args()
    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    design = json.load(open(os.path.join(root, "design.json")))
    sources = [os.path.join(root, name) for name in design["files"]]

    # Patched copy for the failing case
    if arguments.patch:
        copy = os.path.join(work, "rtl_copy")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(os.path.join(copy, "rtl"))
        for source in sources:
            shutil.copy(source, os.path.join(copy, "rtl"))
        with open(os.path.abspath(arguments.patch)) as patch:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch"], cwd=copy, stdin=patch,
                                    capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            print("reset x: FAIL, the patch does not apply")
            print(result.stderr.strip())
            return 1
        sources = [os.path.join(copy, "rtl", os.path.basename(source)) for source in sources]

    # Kit cells named in the RTL
    masters = set()
    for source in sources:
        masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", open(source).read(), re.M))
    cells = os.path.join(work, "cells.v")
    model_files, missing = write_cells([(master,) for master in masters], arguments.kit, cells)
    if missing:
        print("reset x: FAIL, no model for " + " ".join(missing))
        return 1

    macros = sorted(os.path.join(root, "models", name)
                    for name in os.listdir(os.path.join(root, "models")) if name.endswith(".v"))
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(model_files + [cells] + macros + sources
                               + [os.path.join(root, "checks", "reset_x_tb.sv")]) + "\n")
    print(f"reset x: {len(sources)} RTL files, {len(masters)} kit cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
