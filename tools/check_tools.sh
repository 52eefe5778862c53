#!/usr/bin/env bash
set -u

missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing  $tool"
    missing=1
    continue
  fi
  version=$(timeout 60 "$tool" --version 2>&1 | head -1)
  if [ -z "$version" ]; then
    echo "missing  $tool (no version from $(command -v "$tool"))"
    missing=1
  else
    echo "found    $version"
  fi
done
exit $missing
