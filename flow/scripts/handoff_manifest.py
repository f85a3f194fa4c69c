#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

KINDS = [
    (r"\.gds$", "GDS", "layout (GDS)"),
    (r"\.lef$", "LEF", "abstract (LEF)"),
    (r"\.lib$", "Liberty", "timing model (Liberty)"),
    (r"\.v$", "netlist", "netlist (Verilog)"),
    (r"\.spef$", "SPEF", "parasitics (SPEF)"),
    (r"^constraints/", "constraints by mode", "constraints as written, sourcing sign-off's procedure file"),
    (r"\.sdc$", "SDC", "constraints, every value literal"),
    (r"^scripts/clock_gate_libs\.py$", "clock gate script",
     "makes the clock gates' libraries from the kit (see below)"),
    (r"\.sh$", "set-up script", "platform set-up script"),
    (r"\.tcl$", "layer RC", "layer RC for placement and global routing"),
]
MANIFEST = "MANIFEST.txt"
CHECKSUM = "MANIFEST.sha256"
SHA256 = re.compile(r"[0-9a-f]{64}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def handoff_files(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                  if path.is_file() and str(path.relative_to(folder)) not in (MANIFEST, CHECKSUM))


# Constraints belong to the grade that their name gives, unless every grade reads them. Views serve all.
def grade_of(name, common):
    if not name.endswith(".sdc") or name in common:
        return "all"
    if re.search(r"_1200\.", name):
        return "1.2 GHz"
    return "1.125 GHz" if re.search(r"_1125\.", name) else "1.0625 GHz"


# A level's own files are in its folder. The project's constraints belong to every level that reads them.
def level_of(name, readers):
    folder = pathlib.PurePath(name).parts[0]
    if folder in readers:
        return folder
    levels = [level for level, files in readers.items() if name in files]
    return ",".join(levels) if levels else "all"


def kind_of(name):
    return next(((short, text) for pattern, short, text in KINDS if re.search(pattern, name)), (None, None))


def describe(name):
    corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
    corner = next((corner for corner, tag in corners.items() if re.search(rf"[._]{corner}\.|_{tag}_", name)), "-")
    mode = next((mode for mode in ("func", "shift") if f".{mode}." in name), "-")
    return corner, mode, kind_of(name)[1]


def write(arguments):
    folder = arguments.folder
    kit = [(pathlib.Path(lib).name, group[0]) for group in arguments.kit for lib in group[1:]]
    kit_names = {name for name, corner in kit}
    readers = {group[0]: {f"constraints/{pathlib.PurePath(path).name}" for path in group[1:]}
               for group in arguments.level}

    # hand-off files
    names = handoff_files(folder)
    common = {str(pathlib.PurePath("constraints") / pathlib.PurePath(path).name) for path in arguments.common}
    rows = [(sha256(folder / name), name, level_of(name, readers), grade_of(name, common), *describe(name))
            for name in names]
    unknown = [row[1] for row in rows if row[-1] is None]
    if unknown:
        sys.exit(f"handoff_manifest: not a hand-off file: {' '.join(unknown)}")
    copies = [name for name in names if pathlib.Path(name).name in kit_names]
    if copies:
        sys.exit(f"handoff_manifest: kit libraries in the hand-off: {' '.join(copies)}")
    width = max(len(name) for name in names + [MANIFEST, CHECKSUM])
    level_width = max(len(row[2]) for row in rows)
    lines = ["# written by make handoff (flow/scripts/handoff_manifest.py)",
             f"# sha256 of every file but this list, whose own sha256 is in {CHECKSUM}, and no file is left out",
             f"{'sha256':<64}  {'file':<{width}}  {'level':<{level_width}}  {'grade':<10}  {'corner':<7}  "
             f"{'mode':<5}  content"]
    for digest, name, level, grade, corner, mode, kind in rows:
        lines.append(f"{digest}  {name:<{width}}  {level:<{level_width}}  {grade:<10}  {corner:<7}  {mode:<5}  {kind}")
    lines.append(f"{'-':<64}  {MANIFEST:<{width}}  {'all':<{level_width}}  {'all':<10}  {'-':<7}  {'-':<5}  this list")
    lines.append(f"{'-':<64}  {CHECKSUM:<{width}}  {'all':<{level_width}}  {'all':<10}  {'-':<7}  {'-':<5}  "
                 f"sha256 of this list, for sha256sum -c")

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
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    (folder / CHECKSUM).write_text(f"{sha256(folder / MANIFEST)}  {MANIFEST}\n")


# The file list ends at the first blank line, where the kit libraries begin.
def listed_files(manifest):
    listed = {}
    faults = []
    for line in manifest.read_text().splitlines():
        if not line.strip():
            break
        fields = line.split()
        if line.startswith("#") or fields[0] == "sha256":
            continue
        if len(fields) < 2:
            faults.append(line.strip())
        elif fields[1] not in (MANIFEST, CHECKSUM):
            if not SHA256.fullmatch(fields[0]) or fields[1] in listed:
                faults.append(fields[1])
            listed[fields[1]] = fields[0]
    return listed, faults


def named(names):
    return f" ({' '.join(names[:5])}{' ...' if len(names) > 5 else ''})" if names else ""


# The manifest cannot hold its own sha256, so it stands in a file of sha256sum's format beside it.
def own_checksum(folder):
    manifest = folder / MANIFEST
    try:
        fields = [line.split() for line in (folder / CHECKSUM).read_text().splitlines() if line.strip()]
    except OSError as error:
        return "FAIL", "list", f"cannot read {folder / CHECKSUM}: {error.strerror}"
    if len(fields) != 1 or len(fields[0]) != 2 or fields[0][1] != MANIFEST or not SHA256.fullmatch(fields[0][0]):
        return "FAIL", "list", f"{folder / CHECKSUM} holds no single line with the sha256 of {MANIFEST}"
    try:
        digest = sha256(manifest)
    except OSError as error:
        return "FAIL", "list", f"cannot read {manifest}: {error.strerror}"
    if digest != fields[0][0]:
        return "FAIL", "list", f"{MANIFEST} has sha256 {digest}, {CHECKSUM} gives {fields[0][0]}"
    return "PASS", "list", f"{MANIFEST} has the sha256 that {CHECKSUM} gives, {digest}"


def check(arguments):
    folder = arguments.folder
    manifest = folder / MANIFEST
    verdicts = []
    listed = {}
    try:
        listed, faults = listed_files(manifest)
        if faults:
            verdicts.append(("FAIL", "checksums", f"{len(faults)} lines of {manifest} unreadable{named(faults)}"))
        elif not listed:
            verdicts.append(("FAIL", "checksums", f"no file listed in {manifest}"))
    except OSError as error:
        verdicts.append(("FAIL", "checksums", f"cannot read {manifest}: {error.strerror}"))
    if not verdicts:
        missing = [name for name in listed if not (folder / name).is_file()]
        changed = [name for name in listed if name not in missing and sha256(folder / name) != listed[name]]
        if missing or changed:
            verdicts.append(("FAIL", "checksums", f"{len(listed)} files listed, {len(missing)} missing{named(missing)},"
                                                  f" {len(changed)} with another sha256{named(changed)}"))
        else:
            verdicts.append(("PASS", "checksums", f"{len(listed)} files listed, every one present with its sha256"))

    present = handoff_files(folder) if folder.is_dir() else []
    unlisted = [name for name in present if name not in listed]
    if not present:
        verdicts.append(("FAIL", "unlisted", f"no file in {folder}"))
    elif unlisted:
        verdicts.append(("FAIL", "unlisted", f"{len(present)} files in the folder, {len(unlisted)} not listed{named(unlisted)}"))
    else:
        verdicts.append(("PASS", "unlisted", f"{len(present)} files in the folder, every one listed"))

    verdicts.insert(0, own_checksum(folder))
    report([f"{verdict} manifest {item}: {text}" for verdict, item, text in verdicts], arguments.results)


# Each level and the set as a whole must hold every file that make handoff writes for it, and nothing else.
def views(arguments):
    folder = arguments.folder
    lines = []
    expected = set()
    for group, *names in arguments.views:
        expected.update(names)
        counts = {}
        missing = {}
        for name in names:
            kind = kind_of(name)[0]
            if kind is None:
                sys.exit(f"handoff_manifest: not a hand-off file: {name}")
            counts[kind] = counts.get(kind, 0) + 1
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                missing.setdefault(kind, []).append(pathlib.PurePath(name).name)
        for kind, files in missing.items():
            lines.append(f"FAIL views {group}: {kind} missing or empty, {len(files)} of {counts[kind]}{named(files)}")
        if not missing:
            lines.append(f"PASS views {group}: {len(names)} files, "
                         + ", ".join(f"{kind} {count}" for kind, count in counts.items()))

    present = handoff_files(folder) if folder.is_dir() else []
    extra = [name for name in present if name not in expected]
    if extra:
        lines.append(f"FAIL views extra: {len(extra)} files of no level and not of the set{named(extra)}")
    else:
        lines.append(f"PASS views extra: {len(present)} files in the folder, every one a view of a level or the set")
    report(lines, arguments.results)


def report(lines, results):
    print("\n".join(lines))
    with open(results, "a") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write FOLDER/MANIFEST.txt and its MANIFEST.sha256")
    writer.add_argument("folder", type=pathlib.Path)
    writer.add_argument("--edited", required=True, type=pathlib.Path,
                        help="folder of the libraries that scripts/clock_gate_libs.py made")
    writer.add_argument("--common", nargs="*", default=[],
                        help="constraint files that every grade reads, as the project names them")
    writer.add_argument("--level", required=True, nargs="+", action="append",
                        help="a level's folder, then the constraint files that its sign-off names read")
    writer.add_argument("--kit", required=True, nargs="+", action="append",
                        help="corner tag, then the kit libraries that the views of that corner were made with")
    checker = commands.add_parser("check", help="FOLDER against its MANIFEST.txt, and that against MANIFEST.sha256")
    checker.add_argument("folder", type=pathlib.Path)
    checker.add_argument("--results", required=True, type=pathlib.Path, help="file that the verdicts are added to")
    viewer = commands.add_parser("views", help="FOLDER against the files that each level and the set must hold")
    viewer.add_argument("folder", type=pathlib.Path)
    viewer.add_argument("--views", required=True, nargs="+", action="append",
                        help="a level, or set for the files of the whole set, then its files under FOLDER")
    viewer.add_argument("--results", required=True, type=pathlib.Path, help="file that the verdicts are added to")
    arguments = parser.parse_args()
    {"write": write, "check": check, "views": views}[arguments.command](arguments)


if __name__ == "__main__":
    main()
