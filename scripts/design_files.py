#!/usr/bin/env python3
"""Rewrite the file lists of design.json and designs/sequencer_engine.json, run from the repository root."""

import glob
import json
import re
import sys

PACKAGE = re.compile(r"^\s*package\s+(\w+)", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def read_sources(pattern):
    sources = {}
    for path in sorted(glob.glob(pattern)):
        with open(path) as handle:
            sources[path] = COMMENT.sub("", handle.read())
    return sources


def dependency_order(sources, top=None):
    defined = {}
    packages = []
    for path, text in sources.items():
        for name in MODULE.findall(text):
            defined[name] = path
        if PACKAGE.search(text):
            packages.append(path)

    uses = {}
    for path, text in sources.items():
        found = set()
        for name, other in defined.items():
            if other != path and re.search(r"\b%s\s*(#|\w+\s*\()" % name, text):
                found.add(other)
        uses[path] = found

    if top is not None and top not in defined:
        sys.exit("no module %s under rtl/" % top)

    ordered = []

    def visit(path, trail):
        if path in ordered:
            return
        if path in trail:
            sys.exit("instantiation loop through %s" % path)
        for other in sorted(uses[path]):
            visit(other, trail + [path])
        ordered.append(path)

    roots = [defined[top]] if top else sorted(sources)
    for root in roots:
        visit(root, [])
    return packages + [path for path in ordered if path not in packages]


def rewrite(path, update):
    with open(path) as handle:
        design = json.load(handle)
    update(design)
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    rtl = read_sources("rtl/*.sv")
    cluster_files = dependency_order(rtl)
    engine_files = dependency_order(rtl, "sequencer_engine")
    bench_files = ["model/sequencer_reference.sv"] + sorted(glob.glob("tb/*.sv"))

    def cluster(design):
        design["files"] = cluster_files
        design["bench"]["files"] = bench_files

    def engine(design):
        design["files"] = engine_files
        design["bench"]["files"] = [f for f in cluster_files if f not in engine_files] + bench_files

    rewrite("design.json", cluster)
    rewrite("designs/sequencer_engine.json", engine)


if __name__ == "__main__":
    main()
