#!/bin/sh
# Release digest check

# Compare the rebuilt DEF and netlist of each earlier release with its
# committed digest, from the folder given (the project's root by default)
list=$(realpath signoff/release_digests.txt)
root=${1:-.}
cd "$root" || exit 1
echo "check_digests: comparing the files under $root with $list"
grep -v '^#' "$list" | sha256sum --check --strict -
status=$?
if [ $status -ne 0 ]; then
  echo "check_digests: FAIL a release's final DEF or netlist differs from its digest, or is missing"
  exit 1
fi
echo "check_digests: PASS"
