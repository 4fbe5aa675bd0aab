#!/bin/bash
# Placeholder until the derivative's planted faults are moved onto its copy.
set -euo pipefail
mkdir -p "$2"
