#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KINDS = [
    (r"\.gds$", "layout (GDS)"),
    (r"\.lef$", "abstract (LEF)"),
    (r"\.lib$", "timing model (Liberty)"),
    (r"\.v$", "netlist (Verilog)"),
    (r"\.spef$", "parasitics (SPEF)"),
    (r"^constraints/", "constraints as written, sourcing sign-off's procedure file"),
    (r"\.sdc$", "constraints, every value literal"),
    (r"^scripts/clock_gate_libs\.py$", "makes the clock gates' libraries from the kit (see below)"),
    (r"\.sh$", "platform set-up script"),
    (r"\.tcl$", "layer RC for placement and global routing"),
]


# Constraints belong to the grade that their name gives, unless both grades read them. Views serve both.
def grade_of(name, common):
    if not name.endswith(".sdc") or name in common:
        return "both"
    return "1.125 GHz" if re.search(r"_1125\.", name) else "1.0625 GHz"


# A level's own files are in its folder. The project's constraints belong to every level that reads them.
def level_of(name, readers):
    folder = pathlib.PurePath(name).parts[0]
    if folder in readers:
        return folder
    levels = [level for level, files in readers.items() if name in files]
    return ",".join(levels) if levels else "all"


def describe(name):
    corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
    corner = next((corner for corner, tag in corners.items() if re.search(rf"[._]{corner}\.|_{tag}_", name)), "-")
    mode = next((mode for mode in ("func", "shift") if f".{mode}." in name), "-")
    kind = next((text for pattern, text in KINDS if re.search(pattern, name)), None)
    return corner, mode, kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--edited", required=True, type=pathlib.Path,
                        help="folder of the libraries that scripts/clock_gate_libs.py made")
    parser.add_argument("--common", nargs="*", default=[],
                        help="constraint files that both grades read, as the project names them")
    parser.add_argument("--level", required=True, nargs="+", action="append",
                        help="a level's folder, then the constraint files that its sign-off names read")
    parser.add_argument("--kit", required=True, nargs="+", action="append",
                        help="corner tag, then the kit libraries that the views of that corner were made with")
    arguments = parser.parse_args()
    folder = arguments.folder

    kit = [(pathlib.Path(lib).name, group[0]) for group in arguments.kit for lib in group[1:]]
    kit_names = {name for name, corner in kit}
    readers = {group[0]: {f"constraints/{pathlib.PurePath(path).name}" for path in group[1:]}
               for group in arguments.level}

    # hand-off files
    names = sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())
    names = [name for name in names if name != "MANIFEST.txt"]
    common = {str(pathlib.PurePath("constraints") / pathlib.PurePath(path).name) for path in arguments.common}
    rows = [(name, level_of(name, readers), grade_of(name, common), *describe(name)) for name in names]
    unknown = [row[0] for row in rows if row[-1] is None]
    if unknown:
        sys.exit(f"handoff_manifest: not a hand-off file: {' '.join(unknown)}")
    copies = [name for name in names if pathlib.Path(name).name in kit_names]
    if copies:
        sys.exit(f"handoff_manifest: kit libraries in the hand-off: {' '.join(copies)}")
    width = max(len(name) for name in names)
    level_width = max(len(row[1]) for row in rows)
    lines = ["# written by make handoff (flow/scripts/handoff_manifest.py)",
             f"{'file':<{width}}  {'level':<{level_width}}  {'grade':<10}  {'corner':<7}  {'mode':<5}  content"]
    for name, level, grade, corner, mode, kind in rows:
        lines.append(f"{name:<{width}}  {level:<{level_width}}  {grade:<10}  {corner:<7}  {mode:<5}  {kind}")
    lines.append(f"{'MANIFEST.txt':<{width}}  {'all':<{level_width}}  {'both':<10}  {'-':<7}  {'-':<5}  this list")

    # kit libraries
    edited = {path.name for path in arguments.edited.iterdir()}
    stray = edited - kit_names
    if stray:
        sys.exit(f"handoff_manifest: edited but not among the kit libraries: {' '.join(sorted(stray))}")
    width = max(len(name) for name, corner in kit)
    lines += ["",
              "# kit libraries that the views and constraints were made with, from the kit's lib/NLDM",
              "# (setup_platform.sh copies them unchanged); the edited ones are made by",
              "# scripts/clock_gate_libs.py --output FOLDER LIB..., and no kit file is handed off",
              f"{'kit library':<{width}}  {'corner':<7}  use"]
    for name, corner in kit:
        use = "edited by scripts/clock_gate_libs.py" if name in edited else "as installed"
        lines.append(f"{name:<{width}}  {corner:<7}  {use}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
