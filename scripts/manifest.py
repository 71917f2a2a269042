#!/usr/bin/env python3

import argparse
import datetime
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


# FILES AND GIT

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True).stdout


def committed_sha256(path):
    """sha256 of path as HEAD holds it, or None where HEAD does not hold it."""
    try:
        return hashlib.sha256(git("cat-file", "blob", f"HEAD:{path}")).hexdigest()
    except subprocess.CalledProcessError:
        return None


def blob_ids(commit, paths):
    listing = git("ls-tree", "-r", commit, "--", *paths).decode()
    ids = {}
    for line in listing.splitlines():
        info, path = line.split("\t", 1)
        ids[path] = info.split()[2]
    return ids


def unchanged_since(paths):
    """The oldest commit from which HEAD holds every path unchanged."""
    head = blob_ids("HEAD", paths)
    oldest = None
    for commit in git("rev-list", "HEAD").decode().split():
        if blob_ids(commit, paths) != head:
            break
        oldest = commit
    return oldest


def read_keys(level):
    """Hash lines of the flow's stage keys: (key file, sha256, path)."""
    lines = []
    for key in sorted(glob.glob(f"build/{level}/keys/*.key")):
        with open(key) as text:
            for line in text:
                words = line.split()
                if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
                    lines.append((key, words[0], words[1]))
    return lines


def liberty_conditions(path):
    text = open(path).read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        return ""
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def netlist_statements(path):
    """Statements of a netlist, each instance as its cell, name and set of pin connections, so
    that two writers who order pins or lines differently still compare equal."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.DOTALL)
    statements = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        instance = re.fullmatch(r"(\S+) (\\\S+ |\S+) ?\((.*)\)", statement)
        if instance:
            pins = re.findall(r"\.(\S+?) ?\(([^()]*)\)", instance.group(3))
            body = sorted((pin, connection.replace(" ", "")) for pin, connection in pins) or \
                sorted(part.strip() for part in instance.group(3).split(","))
            statements.append((instance.group(1), instance.group(2).strip(), repr(body)))
        else:
            statements.append((statement,))
    return sorted(statements)


# CHECKS

def check_level(level, build, view_sources, problems, tracked):
    report_path = f"build/signoff/{level}/report.json"
    if not os.path.exists(report_path):
        problems.append(f"missing: {report_path}, so no sign-off run stands behind {level}")
        return None
    report = json.load(open(report_path))
    if committed_sha256(f"signoff/{level}.toml") is None:
        problems.append(f"stale: signoff/{level}.toml, the configuration of {level}, is not in the commit")
    if not report.get("inputs"):
        problems.append(f"{report_path} lists no inputs, so its run can't be tied to the views")

    # Sign-off's own record of what it judged
    for path, digest in report.get("inputs", {}).items():
        check_input(path, digest, f"sign-off of {level}", problems, tracked)

    # Flow keys
    keys = read_keys(build)
    if not keys:
        problems.append(f"missing: build/{build}/keys/*.key, so the layout can't be tied to its scripts")
    for key, digest, path in keys:
        check_input(path, digest, f"the flow stage of {key}", problems, tracked)

    # A key rewritten after a view was written means a stage had new inputs since.
    newest_key = max((os.path.getmtime(key) for key in glob.glob(f"build/{build}/keys/*.key")), default=0)
    for source in view_sources:
        if source.startswith(f"build/{build}/") and os.path.exists(source):
            if os.path.getmtime(source) < newest_key:
                problems.append(f"stale: {source} is older than a stage key of {build}, whose inputs have changed since")
    return report


def check_input(path, digest, user, problems, tracked):
    if path.startswith("build/"):
        if not os.path.exists(path):
            problems.append(f"missing: {path}, an input of {user}")
        elif sha256(path) != digest:
            problems.append(f"stale: {path} has changed since {user} read it")
        return
    tracked.add(path)
    committed = committed_sha256(path)
    if committed is None:
        problems.append(f"stale: {path}, an input of {user}, is not in the commit")
    elif committed != digest:
        problems.append(f"stale: {user} read another {path} than the commit holds")


def check_parasitics(source, problems):
    """The corners whose SPEF is the same file as source, when no corner differs."""
    corners = sorted(glob.glob(os.path.join(os.path.dirname(source), "*.spef")))
    digests = {os.path.basename(path)[:-5]: sha256(path) for path in corners}
    if len(set(digests.values())) == 1:
        order = list(CORNERS.values())
        return sorted(digests, key=lambda name: order.index(name) if name in order else len(order))
    problems.append(f"{os.path.dirname(source)} holds different SPEF per corner ({', '.join(digests)}); "
                    "hand each corner off as its own view")
    return None


def check_layout(source, level, report, problems):
    """A layout handed off must be a file that sign-off read, by its content."""
    judged = {digest for path, digest in report.get("inputs", {}).items() if path.endswith(".gds")}
    if os.path.exists(source) and sha256(source) not in judged:
        problems.append(f"stale: {source} is no GDS that the sign-off of {level} read")


def check_netlist(source, level, problems):
    exported = f"build/signoff/{level}/layout/final.v"
    if not os.path.exists(exported):
        problems.append(f"missing: {exported}, the netlist that sign-off wrote from the judged layout")
    elif netlist_statements(source) != netlist_statements(exported):
        problems.append(f"stale: {source} is not the netlist of the layout that sign-off judged ({exported})")


# MANIFEST

def describe(name, source, spef_corners):
    if name.endswith(".gds"):
        return "layout"
    if name.endswith(".lef"):
        return "abstract"
    if name.endswith(".lib"):
        corner = next((CORNERS[word] for word in CORNERS if name.endswith(f"_{word}.lib")), "?")
        return f"timing model, {corner} ({liberty_conditions(source)})"
    if name.endswith(".v"):
        return "routed netlist"
    if name.endswith(".spef"):
        return f"parasitics, one RC set for {', '.join(spef_corners)}"
    if name.endswith(".sdc"):
        return f"constraints, {name.split('.')[-2]} mode"
    return ""


def level_lines(level, report):
    written = os.path.getmtime(f"build/signoff/{level}/report.json")
    stamp = datetime.datetime.fromtimestamp(written, datetime.timezone.utc)
    skipped = [name for name, check in report["checks"].items() if check.get("status") == "n/a"]
    bars = "release bars" if report.get("release") else "release bars not run"
    lines = [f"{level:10} sign-off {report.get('verdict', '?')}, report of {stamp:%Y-%m-%d %H:%M} UTC, "
             f"signoff {report.get('version', '?')}, {bars}; not applicable: {', '.join(skipped) or 'none'}"]

    # The report does not list its configuration, so a later commit of it is only flagged.
    for path in (f"signoff/{level}.toml", f"signoff/{level}.limits.toml", "tb/pending"):
        last = git("log", "-1", "--format=%h %ct", "--", path).decode().split()
        if last and int(last[1]) > written:
            lines.append(f"{'':10} note: {path} was committed in {last[0]}, after this report, "
                         "so the verdict may not hold for this commit")
        if git("status", "--porcelain", "--", path).strip():
            lines.append(f"{'':10} note: {path} is modified in the tree")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL, or LEVEL=CONFIG where the level's views come from another sign-off "
                             "configuration and build, such as an ECO's")
    parser.add_argument("--build", action="append", default=[],
                        help="CONFIG=FOLDER where a configuration signs off a layout in build/FOLDER, such as "
                             "a speed grade's on release 1.0's partition")
    parser.add_argument("--gds-report", required=True, help="summary of the GDS merge check")
    parser.add_argument("views", nargs="+", help="NAME=SOURCE")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    views = [tuple(view.split("=", 1)) for view in args.views]
    configs = dict(level.split("=", 1) if "=" in level else (level, level) for level in args.level)
    builds = dict(build.split("=", 1) for build in args.build if "=" in build)
    for build in args.build:
        if "=" not in build or build.split("=", 1)[0] not in configs.values():
            parser.error(f"--build {build}: give CONFIG=FOLDER for a configuration of --level")
    problems = []
    tracked = set()

    # Inputs
    for name, source in views:
        if not os.path.exists(source):
            problems.append(f"missing: {source}, the source of {name}")
        elif not source.startswith("build/") and sha256(source) != committed_sha256(source):
            problems.append(f"stale: {source} in the tree differs from the commit")
    if not os.path.exists(args.gds_report):
        problems.append(f"missing: {args.gds_report}")
    reports = {config: check_level(config, builds.get(config, config), [source for _, source in views], problems,
                                   tracked)
               for config in configs.values()}
    spef_corners = {}
    for name, source in views:
        level = next((level for level in configs if name.startswith(level)), None)
        if level is None:
            problems.append(f"{name} belongs to no level of {', '.join(configs)}")
        elif not os.path.exists(source):
            continue
        elif name.endswith(".spef"):
            spef_corners[name] = check_parasitics(source, problems)
        elif source.endswith("/results/6_final.v"):
            check_netlist(source, configs[level], problems)
        elif name.endswith(".gds") and reports[configs[level]] is not None:
            check_layout(source, configs[level], reports[configs[level]], problems)

    if problems:
        for problem in problems:
            print(problem)
        print(f"VIEWS FAIL: {len(problems)} missing or stale inputs")
        return 1

    # Views
    # The folder gets its name only once the manifest is written, so a crash leaves no views.
    partial = args.out + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    rows = []
    for name, source in views:
        target = os.path.join(partial, name)
        shutil.copy2(source, target)
        rows.append((sha256(target), os.path.getsize(target), name,
                     describe(name, source, spef_corners.get(name)), source))

    commit = git("rev-parse", "HEAD").decode().strip()
    changes = git("status", "--porcelain").decode().splitlines()
    since = unchanged_since(sorted(tracked))
    lines = [
        "Generated by scripts/manifest.py in make views. Do not edit.",
        "",
        f"commit     {commit}, " + ("tree clean" if not changes else
                                    "tree not clean: " + ", ".join(change[3:] for change in changes)),
        f"inputs     the {len(tracked)} committed files that the sign-off reports and flow keys name "
        f"are the same in every commit from {since[:7] if since else '?'} to this one",
    ]
    for level, report in reports.items():
        lines += level_lines(level, report)
        if level in builds:
            lines.append(f"{'':10} note: {level} signs off the layout of build/{builds[level]}")
    if spef_corners:
        notes = sorted({note for report in reports.values()
                        for note in report["checks"].get("corners", {}).get("notes", [])})
        lines += [f"parasitics sign-off's SPEF of {', '.join(next(iter(spef_corners.values())))} are one file "
                  f"at each level, so each level has one SPEF for every corner (sign-off: {'; '.join(notes)})"]
    lines += ["", "GDS merge (scripts/check_gds_merge.py)"]
    lines += ["  " + line.rstrip() for line in open(args.gds_report)]
    lines += ["", "sha256  bytes  file  content  source"]
    lines += [f"{digest}  {size:>9}  {name:24} {content:40} {source}" for digest, size, name, content, source in rows]
    with open(os.path.join(partial, "manifest.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(partial, args.out)
    print("\n".join(lines))
    print(f"VIEWS PASS: {len(rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
