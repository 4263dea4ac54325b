#!/bin/bash
# One layout script in the place-and-route tool

# usage: tools/run_layout.sh SCRIPT LOG
# Runs on one thread and exits non-zero on any Tcl error.
set -eu -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: tools/run_layout.sh SCRIPT LOG" >&2
  exit 2
fi
if ! command -v laypnr >/dev/null 2>&1; then
  echo "run_layout.sh: laypnr not found" >&2
  exit 2
fi
mkdir -p "$(dirname "$2")"
laypnr -no_init -no_splash -threads 1 -exit "$1" 2>&1 | tee "$2"
