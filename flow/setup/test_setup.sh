#!/usr/bin/env bash
# Link test of the platform copy

set -uo pipefail

platform="${1:-build/platform/asap7}"
linker="${LINK_EXE:-openroad -no_init -exit}"
log_dir="${LINK_LOG_DIR:-build/flow_syn/check_setup}"
here="$(dirname "$0")"
cases="tests/cases/setup"
mkdir -p "$log_dir"

# link one netlist, print its last lines, return the linker's status
link_case() {
    local top=$1
    echo "check-setup: linking $cases/$top.v against $platform"
    LINK_PLATFORM="$platform" LINK_NETLIST="$cases/$top.v" LINK_TOP="$top" \
        $linker "$here/link_netlist.tcl" > "$log_dir/$top.log" 2>&1
    local status=$?
    grep -E "ERROR|link:" "$log_dir/$top.log" | sed 's/^/    /'
    return $status
}

if [ ! -f "$platform/manifest.sha256" ]; then
    echo "check-setup: FAIL, $platform is not a platform copy (run make setup)"
    exit 1
fi

# a listed shape must link, or the test proves nothing
if ! link_case listed_ram; then
    echo "check-setup: FAIL, a listed SRAM did not link"
    exit 1
fi

# the withdrawn shape must fail, and for the missing view
link_case withdrawn_ram
status=$?
if [ $status -eq 0 ]; then
    echo "check-setup: FAIL, fakeram7_2048x39 linked against $platform"
    exit 1
fi
if ! grep -q "master fakeram7_2048x39 not found" "$log_dir/withdrawn_ram.log"; then
    echo "check-setup: FAIL, the link stopped for another reason (see $log_dir/withdrawn_ram.log)"
    exit 1
fi
echo "check-setup: PASS, fakeram7_2048x39 fails to link as expected"
