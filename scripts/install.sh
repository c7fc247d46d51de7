#!/usr/bin/env bash
set -euo pipefail

# debian packages that the checks call
packages=()
command -v make >/dev/null || packages+=(make)
command -v python3 >/dev/null || packages+=(python3)
python3 -c 'import numpy' 2>/dev/null || packages+=(python3-numpy)
command -v sha256sum >/dev/null || packages+=(coreutils)
command -v patch >/dev/null || packages+=(patch)
if [ ${#packages[@]} -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

# tools of the machine that no package provides
missing=0
for tool in signoff openroad verilator; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool" >&2
    missing=1
  fi
done
make -s check-tools || missing=1
exit $missing
