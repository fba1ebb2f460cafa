#!/usr/bin/env bash
# ============================================================
# install.sh  Packages and tools that the checks need
# ============================================================
set -eu

# Debian packages
need=""
for package_command in make:make python3:python3 git:git; do
    package="${package_command%%:*}"
    command="${package_command##*:}"
    if ! command -v "$command" >/dev/null 2>&1; then
        need="$need $package"
    fi
done
if [ -n "$need" ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $need
fi

# Tools of the machine, which no registry serves
missing=0
for command in signoff verilator yosys openroad; do
    if ! command -v "$command" >/dev/null 2>&1; then
        echo "missing tool: $command"
        missing=1
    fi
done
make -s tools-check || missing=1
exit $missing
