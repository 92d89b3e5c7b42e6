#!/usr/bin/env python3
# =============================================================================
# stage_key.py : content key of one flow stage's inputs
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", help="key file, rewritten only when its text changes")
    parser.add_argument("--file", nargs="*", default=[], help="input files, keyed by content")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE, keyed as text")
    parser.add_argument("--tool", action="append", default=[], help="version command, keyed by its output")
    arguments = parser.parse_args()

    lines = []
    try:
        for path in arguments.file:
            lines.append("%s  file %s" % (file_digest(path), path))
    except OSError as error:
        sys.exit("stage_key: %s: cannot read %s" % (arguments.key, error))
    for setting in arguments.setting:
        name, separator, value = setting.partition("=")
        if not separator:
            sys.exit("stage_key: setting '%s' is not NAME=VALUE" % setting)
        lines.append("%s  setting %s" % (text_digest(value), name))
    for command in arguments.tool:
        try:
            result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=60)
        except subprocess.TimeoutExpired:
            sys.exit("stage_key: '%s' did not answer within 60 s" % command)
        version = (result.stdout + result.stderr).strip()
        if result.returncode != 0 or not version:
            sys.exit("stage_key: '%s' failed (exit %d): %s" % (command, result.returncode, version))
        lines.append("%s  tool %s" % (text_digest(version), version.splitlines()[0]))
    text = "\n".join(lines) + "\n"

    try:
        with open(arguments.key) as key_file:
            old = key_file.read()
    except OSError:
        old = None
    if old == text:
        return

    # Report the change and replace the key
    if old is not None:
        changed = sorted(set(text.splitlines()) - set(old.splitlines()))
        for line in changed:
            print("stage_key: %s: %s changed" % (arguments.key, line.split("  ", 1)[1]))
    os.makedirs(os.path.dirname(arguments.key) or ".", exist_ok=True)
    with open(arguments.key + ".new", "w") as key_file:
        key_file.write(text)
    os.replace(arguments.key + ".new", arguments.key)


if __name__ == "__main__":
    main()
