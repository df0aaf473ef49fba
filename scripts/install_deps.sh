#!/usr/bin/env bash
set -euo pipefail

# DEBIAN PACKAGES
needed=()
command -v make >/dev/null || needed+=(make)
command -v python3 >/dev/null || needed+=(python3)
command -v sha256sum >/dev/null || needed+=(coreutils)
command -v git >/dev/null || needed+=(git)
command -v patch >/dev/null || needed+=(patch)
if [ ${#needed[@]} -gt 0 ]; then
    apt-get update
    apt-get install -y "${needed[@]}"
fi

# PYTHON MODULES
python3 -c "import numpy" 2>/dev/null || python3 -m pip install --quiet numpy

# INSTALLED TOOLS
for tool in signoff verilator yosys openroad; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done
