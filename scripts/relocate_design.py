#!/usr/bin/env python3
"""Points the design description and file lists of a copied source tree at the copy's own RTL and bench."""

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/")


def moved(path, folder):
    if path.startswith(COPIED):
        return os.path.join(folder, path)
    return path


def relocate(value, folder, paths):
    if isinstance(value, dict):
        return {key: relocate(item, folder, paths) for key, item in value.items()}
    if isinstance(value, list):
        return [relocate(item, folder, paths) for item in value]
    if isinstance(value, str) and value.startswith(COPIED):
        paths.append(moved(value, folder))
        return paths[-1]
    return value


# Plain paths and +incdir+ lines; options and comments stay as they are
def relocate_list(text, folder, paths):
    lines = []
    for line in text.splitlines():
        word = line.strip()
        if word.startswith("+incdir+"):
            directories = [moved(path, folder) for path in word[len("+incdir+"):].split("+") if path]
            paths.extend(directory for directory in directories if directory.startswith(folder))
            line = "+incdir+" + "+".join(directories)
        elif word.startswith(COPIED):
            paths.append(moved(word, folder))
            line = paths[-1]
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the copy, which holds rtl/ and tb/")
    parser.add_argument("files", nargs="+", help="a design.json or a .f file list of the copy, rewritten in place")
    args = parser.parse_args()

    folder = os.path.normpath(args.folder)
    for path in args.files:
        paths = []
        try:
            with open(path) as source:
                if path.endswith(".json"):
                    text = json.dumps(relocate(json.load(source), folder, paths), indent=2) + "\n"
                else:
                    text = relocate_list(source.read(), folder, paths)
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL  cannot read {path}: {error}")

        missing = [name for name in paths if not os.path.exists(name)]
        if missing:
            sys.exit(f"FAIL  {path} names {len(missing)} paths missing from the copy, first {missing[0]}")
        with open(path + ".new", "w") as out:
            out.write(text)
        os.replace(path + ".new", path)
        print(f"{path}: {len(paths)} paths under {folder}")


if __name__ == "__main__":
    main()
