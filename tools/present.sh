#!/bin/sh
# The installed tools that tools.mk runs: each must be on the PATH. Prints
# each missing one and fails if any is.
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
