#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Manifest and checks of a level's hand-off folder
# ============================================================================
"""Write MANIFEST.rst for build/handoff/LEVEL, after checking the folder.

Every file that the hand-off should hold must be there and not empty, and
the folder may hold no other file. A copy must equal the file that it was
copied from, and a file that a sign-off report lists among its inputs must
have the hash that the report gives. The level's own sign-off must have
passed. Any failed check, or one that cannot run, leaves no manifest and
exits with 1.
"""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
import textwrap

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift", "mbist")
NETS = ("VDD", "VSS")
MANIFEST = "MANIFEST.rst"


def entries(level, build, final, target, signoff, blocks):
    """Each file of the hand-off: its name, the files it comes from (for a
    copy, the one it copies), whether it is a copy, what it holds and the
    step that makes it or its source."""
    route = final
    maps = f"{build}/unit_checks/ir"
    found = []

    def add(name, sources, copied, what, step):
        found.append(dict(name=name, sources=sources, copied=copied, what=what, step=step))

    gds = "GDS of the final layout"
    if blocks:
        gds += f", with the instances of {', '.join(blocks)} merged from their own GDS"
    add(f"{level}.gds", [f"{route}/6_final.gds"], True,
        gds + "; the register-file SRAMs are empty cells, as the kit has no layout for them",
        f"make {target} (flow/stages.mk, KLayout's def2stream.py)")
    add(f"{level}.lef", [f"{route}/{level}.lef"], True, "Abstract of the routed level",
        f"make {target} (flow/route_views.tcl, write_abstract_lef in the slow corner's session)")
    for corner, tag in CORNERS:
        add(f"{level}_{corner}.lib", [f"{route}/{level}_{corner}.lib"], True,
            f"Timing view at the {corner} corner, sign-off's {tag}",
            f"make {target} (flow/route_views.tcl, write_timing_model in a session "
            "with this corner alone and without the driving cell)")
    add(f"{level}.v", [f"{route}/6_final.odb"], False,
        "Final netlist without physical cells: no fill, tap or decap, and no supplies",
        f"make handoff-{level} (flow/handoff.tcl, write_verilog -remove_cells with every master "
        "that has no signal pin)")
    add(f"{level}.pg.v", [f"{route}/6_final.odb"], False,
        "Final netlist with every cell, physical ones included, and the supply nets",
        f"make handoff-{level} (flow/handoff.tcl, write_verilog -include_pwr_gnd)")
    for corner, tag in CORNERS:
        add(f"{level}_{corner}.spef", [f"{signoff}/parasitics/{tag}.spef"], True,
            f"Parasitics of the final layout for the {corner} corner, sign-off's {tag}",
            f"sign-off's own extraction from the DEF (signoff run signoff/{level}.toml)")
    for mode in MODES:
        add(f"{level}.{mode}.sdc",
            [f"constraints/{level}.{mode}.sdc", f"{route}/6_final.odb"]
            + [f"{route}/6_final_{corner}.spef" for corner, _ in CORNERS], False,
            f"Constraints of the {mode} mode as sign-off times them, with propagated clocks and "
            "the port budgets counted from the registers' mean clock arrival",
            f"make handoff-{level} (flow/handoff.tcl: the final database at the slow, typical and "
            "fast corners with their SPEF, then the mode's SDC with ::clock_tree_built set to 1, "
            "and write_sdc)")
    add(f"{level}.activity.tcl", [f"{signoff}/activity/activity.tcl"], True,
        "Power-virus activity of the final netlist over the measuring window of the bench's workload "
        "run (its power_virus_from_ns to power_virus_to_ns), in the form sign-off reads",
        f"sign-off (signoff run signoff/{level}.toml)")
    for net in NETS:
        add(f"{level}_{net}.voltage.csv", [f"{signoff}/ir/{net}.voltage.csv"], True,
            f"Static IR voltage of {net} at every cell's supply pin",
            f"sign-off (signoff run signoff/{level}.toml)")
    for net in NETS:
        add(f"{level}_{net}.png", [f"{maps}/{level}_{net}.png"], True,
            f"Map of the static IR drop of {net}",
            f"make ir-record-{level} (scripts/ir_hot_spots.py)")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True,
                          env={**os.environ, "TZ": "UTC"}).stdout


def source_state():
    """Commit, with +changes for a tree that differs from it, and the date of the sources."""
    commit = git("rev-parse", "--short", "HEAD").strip()
    committed = git("log", "-1", "--format=%cd", "--date=format-local:%Y-%m-%d %H:%M:%S UTC").strip()
    root = git("rev-parse", "--show-toplevel").strip()
    changed = [os.path.join(root, line[3:].split(" -> ")[-1]) for line in git("status", "--porcelain").splitlines()]
    if not changed:
        return commit, f"the sources are those of commit {commit}, committed {committed}"
    newest = max((os.path.getmtime(path) for path in changed if os.path.exists(path)), default=None)
    date = f", last changed {stamp(newest)}" if newest else ""
    return (f"{commit}+changes",
            f"the sources are those of commit {commit}, committed {committed}, with "
            f"{len(changed)} files changed or added since{date}")


def report_inputs(path, build):
    """{absolute path: sha256} of the files that a sign-off report read."""
    with open(path) as stream:
        inputs = json.load(stream)["inputs"]
    found = {}
    for name, digest in inputs.items():
        if name.startswith("build/"):
            name = os.path.join(build, name[len("build/"):])
        found[os.path.abspath(name)] = digest
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="build folder of the flow")
    parser.add_argument("--signoff-build", help="folder that the sign-off configurations call build/ (default --build)")
    parser.add_argument("--final", required=True, help="folder of the level's final layout")
    parser.add_argument("--make-target", required=True, help="make target that builds the final layout")
    parser.add_argument("--dir", required=True, help="the level's hand-off folder")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--report", action="append", default=[],
                        help="sign-off report whose inputs the files must match; the level's own is always read")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks that the level holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    out = os.path.abspath(args.out)
    if os.path.exists(out):
        os.remove(out)

    # Sign-off's verdict and the files that each report read
    own = os.path.join(args.signoff, "report.json")
    verdict = None
    read_by = {}
    for report in [own] + [path for path in args.report if os.path.abspath(path) != os.path.abspath(own)]:
        try:
            for path, digest in report_inputs(report, args.signoff_build or args.build).items():
                read_by.setdefault(path, []).append((report, digest))
            if report == own:
                with open(report) as stream:
                    verdict = json.load(stream)["verdict"]
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"cannot read the sign-off report {report}: {error}")
    if verdict is not None and verdict != "PASS":
        problems.append(f"sign-off of {args.level} gave {verdict}, not PASS ({own})")

    try:
        commit, sources = source_state()
    except (OSError, subprocess.CalledProcessError) as error:
        problems.append(f"cannot tell the commit: {error}")
        commit, sources = None, None

    listed = entries(args.level, args.build, args.final, args.make_target, args.signoff, args.blocks)
    rows = []
    for entry in listed:
        path = os.path.join(args.dir, entry["name"])
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
            continue
        if os.path.getsize(path) == 0:
            problems.append(f"{path} is empty")
            continue
        missing = [source for source in entry["sources"] if not os.path.isfile(source)]
        if missing:
            problems.append(f"{path}: its source {missing[0]} is missing")
            continue
        entry["size"] = os.path.getsize(path)
        entry["sha256"] = sha256(path)
        entry["read_by"] = []
        if entry["copied"]:
            source = entry["sources"][0]
            if sha256(source) != entry["sha256"]:
                problems.append(f"{path} differs from {source}, which it should copy")
                continue
            for report, wanted in read_by.get(os.path.abspath(source), []):
                if wanted != entry["sha256"]:
                    problems.append(f"{path} is not the {source} that {report} read")
                entry["read_by"].append(report)
        rows.append(entry)

    unlisted = sorted(set(os.listdir(args.dir)) - {entry["name"] for entry in listed} - {MANIFEST}) \
        if os.path.isdir(args.dir) else []
    problems += [f"{os.path.join(args.dir, name)} is in no entry of the manifest" for name in unlisted]

    if problems:
        for problem in problems:
            print(f"handoff manifest: {problem}", file=sys.stderr)
        print(f"handoff manifest: {len(problems)} problems, no manifest written for {args.level}", file=sys.stderr)
        return 1

    spefs = {entry["sha256"] for entry in rows if entry["name"].endswith(".spef")}
    spef_note = ("the three SPEF files are the same but for their names, as the kit has one set of "
                 "extraction rules." if len(spefs) == 1 else "the three SPEF files differ.")
    notes = [
        "Corners: the flow's slow, typical and fast corners are sign-off's SS, TT and FF, and the "
        "files of each corner are named after the flow's.",
        f"Parasitics: {spef_note} They are sign-off's own extraction from the DEF, which it timed. "
        "The flow's timing views, final reports and the constraints below used the flow's extraction "
        "(6_final_CORNER.spef), about 10% higher in total capacitance in the partition.",
        "Constraints: times are in ps and loads in fF, the units of the kit's Liberty files. Sign-off "
        "times each corner in a session of its own, and so may take another reference register for "
        "the port budgets at each corner; these files were written with the three corners loaded "
        "and have one reference register a clock, whose arrival against each corner's mean is in "
        f"the log of its mode ({args.build}/handoff/logs/{args.level}_MODE.log).",
    ]

    def wrap(text, first="", rest=""):
        return textwrap.wrap(text, width=100, initial_indent=first, subsequent_indent=rest,
                             break_long_words=False, break_on_hyphens=False)

    title = f"Hand-off of {args.level}"
    lines = [title, "=" * len(title), ""]
    lines += wrap(
        f"Written {stamp(datetime.datetime.now().timestamp())} by make handoff-{args.level} "
        f"(flow/handoff.mk, scripts/handoff_manifest.py) in a checkout at {commit}: {sources}.") + [""]
    lines += wrap(f"Sign-off of {args.level}: {verdict}, by {own} of {stamp(os.path.getmtime(own))}.") + [""]
    for note in notes:
        lines += wrap(note, "- ", "  ") + [""]
    lines += ["Files", "-----", ""]
    for entry in rows:
        dated = [f"{source} ({stamp(os.path.getmtime(source))})" for source in entry["sources"]]
        if entry["copied"]:
            made = f"Copy of {dated[0]}, which {entry['step']} writes"
            if entry["read_by"]:
                made += "; it is the file that sign-off read (" + ", ".join(entry["read_by"]) + ")"
        else:
            made = f"Written by {entry['step']} from {', '.join(dated)}"
        lines.append(f"``{entry['name']}``")
        lines += wrap(f"{entry['what']}. {made}. {entry['size']:,} bytes, SHA-256 {entry['sha256']}.", "    ", "    ")
        lines.append("")
    with open(out + ".part", "w") as stream:
        stream.write("\n".join(lines))
    os.replace(out + ".part", out)
    print(f"handoff manifest: {len(rows)} files of {args.level} listed in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
