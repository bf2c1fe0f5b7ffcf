#!/usr/bin/env python3
# Release RTL under a prefix
import argparse
import os
import re
import subprocess
import sys


def git(root, *args):
    return subprocess.run(["git", "-C", root] + list(args), check=True, capture_output=True,
                          text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", default="0b7df74")
    parser.add_argument("--prefix", default="r12_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    # Read every RTL file of the release
    paths = [path for path in git(root, "ls-tree", "--name-only", args.commit, "rtl/").split()
             if path.endswith(".sv")]
    sources = {path: git(root, "show", "%s:%s" % (args.commit, path)) for path in paths}

    # Collect the names it declares
    modules = set()
    packages = set()
    for text in sources.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        packages.update(re.findall(r"^\s*package\s+(\w+)", text, re.M))
    if not modules or not packages:
        sys.exit("release_rtl: no module or package found in %s" % args.commit)
    module_names = "|".join(sorted(modules, key=len, reverse=True))
    package_names = "|".join(sorted(packages, key=len, reverse=True))

    # Prefix declarations, instances, imports and package references
    declaration = re.compile(r"^(\s*(?:module|package)\s+)(%s|%s)\b" % (module_names, package_names), re.M)
    instance = re.compile(r"^(\s*)(%s)(\s+(?:#\s*\(|\w+\s*\())" % module_names, re.M)
    reference = re.compile(r"\b(%s)(\s*::)" % package_names)
    os.makedirs(args.out, exist_ok=True)
    listing = []
    renamed = 0
    for path in sorted(paths, key=lambda p: (not p.endswith("_pkg.sv"), p)):
        text = sources[path]
        text, count_declared = declaration.subn(lambda m: m.group(1) + args.prefix + m.group(2), text)
        text, count_instances = instance.subn(lambda m: m.group(1) + args.prefix + m.group(2) + m.group(3), text)
        text, count_references = reference.subn(lambda m: args.prefix + m.group(1) + m.group(2), text)
        renamed += count_declared + count_instances + count_references
        target = os.path.join(args.out, args.prefix + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        listing.append(target)

    # Write the file list, package first
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(listing) + "\n")
    print("release_rtl: %d files of %s, %d modules, %d packages, %d names prefixed with %s"
          % (len(listing), args.commit, len(modules), len(packages), renamed, args.prefix))


if __name__ == "__main__":
    main()
