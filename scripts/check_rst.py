#!/usr/bin/env python3
# reStructuredText check

import argparse
import io
import os
import subprocess
import sys

try:
    from docutils.core import publish_doctree
    from docutils.readers.standalone import Reader
except ImportError:
    print(f"check_rst: docutils is missing for {sys.executable}; install the Debian package python3-docutils, "
          "or docutils for the python3 on the path")
    print("check_rst: 0 files, 1 failed")
    sys.exit(1)

# The bad input of make rst-check-bad, which must fail
BAD_CASES = ["tests/cases/rst_bad.rst"]

WARNING_LEVEL = 2


class WatchedReader(Reader):
    # Keep every message that the parser and the transforms report
    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def tracked_files(root):
    try:
        listing = subprocess.run(["git", "ls-files", "-z", "*.rst"], cwd=root, check=True,
                                 capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"check_rst: cannot list the tracked files with git: {error}")
        return None
    return [name for name in listing.split("\0") if name]


def check_file(root, name):
    path = os.path.join(root, name)
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        return [f"{name}: cannot read: {error}"]

    messages = []
    settings = {
        "report_level": WARNING_LEVEL,
        "halt_level": 5,
        "warning_stream": io.StringIO(),
        "_disable_config": True,
    }
    try:
        publish_doctree(text, source_path=name, reader=WatchedReader(messages), settings_overrides=settings)
    except Exception as error:
        return [f"{name}: docutils stopped: {type(error).__name__}: {error}"]

    found = []
    for message in messages:
        if message["level"] < WARNING_LEVEL:
            continue
        line = message.get("line", "?")
        level = message.get("type", "WARNING")
        body = message.children[0].astext() if message.children else message.astext()
        found.append(f"{name}:{line}: {level}: {' '.join(body.split())}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Parse .rst files with docutils and fail on any warning")
    parser.add_argument("files", nargs="*", help="files to check, relative to the checkout (default: every tracked .rst file)")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    # Pick the files
    if arguments.files:
        names = arguments.files
    else:
        names = tracked_files(root)
        if names is None:
            print("check_rst: 0 files, 1 failed")
            return 1
        for name in BAD_CASES:
            if name in names:
                names.remove(name)
                print(f"check_rst: skipped {name}, the bad input of make rst-check-bad")
    if not names:
        print("check_rst: no .rst file found")
        print("check_rst: 0 files, 1 failed")
        return 1

    # Parse each file
    failed = 0
    count = 0
    for name in names:
        found = check_file(root, name)
        for text in found:
            print(text)
        count += len(found)
        failed += bool(found)
        print(f"check_rst: {name}: {'FAIL' if found else 'pass'}")

    print(f"check_rst: {len(names)} files, {failed} failed, {count} messages")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
