#!/usr/bin/env bash
# installs what the checks use and stops when a required tool is missing
set -euo pipefail

for command in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout make python3; do
  if ! command -v "$command" > /dev/null; then
    echo "install_tools: $command is not installed; it cannot be fetched from a package registry" >&2
    exit 1
  fi
done

# python packages of the model tests
if ! python3 -c 'import numpy' 2> /dev/null; then
  python3 -m pip install --quiet numpy
fi
if ! python3 -m pytest --version > /dev/null 2>&1; then
  python3 -m pip install --quiet pytest
fi

# debian packages
missing=()
for package in make; do
  dpkg -s "$package" > /dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
  apt-get update -qq
  apt-get install -y -qq "${missing[@]}"
fi
