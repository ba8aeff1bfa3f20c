#!/usr/bin/env bash
# PACKAGES
# Installs the Debian packages whose commands the build calls and which the
# machine's tool installation does not bring: make and tclsh drive the build
# and the project's own checks, gcc compiles the Murphi models, rumur is the
# Murphi model checker (make model, a step of make signoff and make ci), and
# pngquant packs the layout picture (make doc-picture). A package is
# installed only when its command is missing. The script fails when a command
# is still missing afterwards, or when it cannot install: not root and no
# sudo without a password, no apt-get, or apt-get failing.
#
#   scripts/install_packages.sh
#
# PACKAGES_EXTRA adds "command:package" pairs, and PACKAGES_APT names the
# package manager (default apt-get); the bad case of make packages-case uses
# both.
set -uo pipefail

needs=(make:make tclsh:tcl gcc:gcc rumur:rumur pngquant:pngquant)
if [ -n "${PACKAGES_EXTRA:-}" ]; then
    read -r -a extra <<< "$PACKAGES_EXTRA"
    needs+=("${extra[@]}")
fi
apt="${PACKAGES_APT:-apt-get}"

missing_packages() {
    local pair
    for pair in "${needs[@]}"; do
        command -v "${pair%%:*}" >/dev/null || echo "${pair#*:}"
    done
}

missing=($(missing_packages))
if [ ${#missing[@]} = 0 ]; then
    echo "packages: every command is present"
    exit 0
fi
echo "packages: installing ${missing[*]}"

if [ "$(id -u)" = 0 ]; then
    run=()
elif command -v sudo >/dev/null && sudo -n true 2>/dev/null; then
    run=(sudo -n)
else
    echo "packages: FAIL, not root and no sudo without a password; as root: apt-get install ${missing[*]}"
    exit 1
fi
command -v "$apt" >/dev/null || { echo "packages: FAIL, $apt not found; install ${missing[*]} by hand"; exit 1; }

export DEBIAN_FRONTEND=noninteractive
"${run[@]}" "$apt" update -qq || { echo "packages: FAIL, $apt update exited $?"; exit 1; }
"${run[@]}" "$apt" install -y -qq --no-install-recommends "${missing[@]}" \
    || { echo "packages: FAIL, $apt install ${missing[*]} exited $?"; exit 1; }

still=($(missing_packages))
if [ ${#still[@]} != 0 ]; then
    echo "packages: FAIL, still missing after the install: ${still[*]}"
    exit 1
fi
echo "packages: installed ${missing[*]}"
