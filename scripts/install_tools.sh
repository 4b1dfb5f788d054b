#!/usr/bin/env bash
# Install the packages the checks use
set -euo pipefail

# CI needs the first set, the full-size targets (make release) the second too
packages=(make g++ python3 python3-docutils zlib1g-dev)
if [ "${1:-}" = "--full" ]; then
  packages+=(rumur)
fi

# install the Debian packages that are missing
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
  echo "install: installing ${missing[*]}"
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${missing[@]}"
fi

# the FPGA tools come with this kind of machine; fail plainly if one is missing
tools=(verilator yosys nextpnr-ecp5 iverilog)
if [ "${1:-}" = "--full" ]; then
  tools+=(ecppack rumur)
fi
for tool in "${tools[@]}"; do
  if ! command -v "$tool" >/dev/null; then
    echo "install: $tool is not installed on this machine"
    exit 1
  fi
done
yosys -p 'help read_slang' >/dev/null || { echo "install: yosys has no read_slang"; exit 1; }
echo "install: every tool is present"
