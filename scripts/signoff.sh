#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# LAYOUT
# The flow rebuilds each stage whose inputs changed, from synthesis to the GDS.
make -f flow/Makefile final gds || { echo "signoff: the flow stopped"; exit 1; }

# HAND-OFF VIEWS
# Built ahead of the sign-off command, which compares the views committed under views/ with them.
make -f flow/Makefile handoff || { echo "signoff: the hand-off views were not built"; exit 1; }

# CHECKS
# Read only now, so that the checks may change while the flow runs.
exec bash scripts/signoff_checks.sh
