#!/usr/bin/env bash
# Installs the system and Python packages that the build, the checks and the hand-off import, where missing.
set -euo pipefail

# SYSTEM PACKAGES
missing=()
command -v make >/dev/null || missing+=(make)
command -v python3 >/dev/null || missing+=(python3 python3-pip)
command -v tclsh >/dev/null || missing+=(tcl)
if [ "${#missing[@]}" -gt 0 ]; then
  apt-get update -qq
  apt-get install -y -qq "${missing[@]}"
fi

# PYTHON PACKAGES
# NumPy for the checks and the reference model, Matplotlib for the drop maps.
for module in numpy matplotlib; do
  python3 -c "import $module" 2>/dev/null || python3 -m pip install --quiet "$module"
done

# The kit's DRC runner needs KLayout's module and docopt in the Python it is run with.
if [ -n "${PYTHON_EXE:-}" ]; then
  "$PYTHON_EXE" -c "import klayout.db" 2>/dev/null || "$PYTHON_EXE" -m pip install --quiet klayout
  "$PYTHON_EXE" -c "import docopt" 2>/dev/null || "$PYTHON_EXE" -m pip install --quiet docopt
fi
