#!/usr/bin/env bash
# Packages for the build and the checks
set -euo pipefail

# Install Debian packages that are missing
needed=()
command -v make >/dev/null || needed+=(make)
command -v python3 >/dev/null || needed+=(python3)
command -v git >/dev/null || needed+=(git)
command -v klayout >/dev/null || needed+=(klayout)
# The layout checks read Tcl settings through Python's tkinter
if command -v python3 >/dev/null && ! python3 -c 'import tkinter' 2>/dev/null; then
  needed+=(python3-tk)
fi
if [ "${#needed[@]}" -gt 0 ]; then
  echo "install: ${needed[*]}"
  apt-get update -qq
  apt-get install -y -qq "${needed[@]}"
fi

# Stop on a missing tool that no package provides
for tool in signoff openroad verilator; do
  command -v "$tool" >/dev/null || { echo "install: $tool is not on PATH"; exit 1; }
done
echo "install: done"
