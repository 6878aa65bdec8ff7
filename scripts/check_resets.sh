#!/usr/bin/env bash
# Reset structure checks on the flat RTL netlist
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
design=$project/design.json
root=$project
out=$project/build/checks/memory_resets
check=memory_resets

usage() {
    echo "usage: $0 [--check memory_resets|reset_inputs] [--design FILE] [--root DIR] [--out DIR]" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --design) design=$2; shift 2 ;;
        --root) root=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --check) check=$2; shift 2 ;;
        *) usage ;;
    esac
done

case $check in
    memory_resets|reset_inputs) ;;
    *) usage ;;
esac

fail() {
    echo "check-${check//_/-}: FAIL: $*" >&2
    exit 1
}

command -v yosys > /dev/null || fail "yosys not found"
[ -s "$design" ] || fail "missing $design"
mkdir -p "$out"

# Top, sources and macros from the design description
python3 - "$design" "$root" "$out/read.ys" <<'PY' || fail "cannot read $design"
import json, os, sys
design, root, script = sys.argv[1:4]
with open(design) as handle:
    config = json.load(handle)
pdk = os.environ["PDK_ROOT"]
kit = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lib"
libraries = [pdk + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
libraries += [f"{kit}/{macro}_typ_1p20V_25C.lib" for macro in config["macros"]]
sources = [os.path.join(root, name) for name in config["files"]]
for name in libraries + sources:
    if not os.path.isfile(name):
        sys.exit(f"missing {name}")
with open(script, "w") as handle:
    for name in libraries:
        handle.write(f"read_liberty -lib {name}\n")
    handle.write(f"read_slang --top {config['top']} " + " ".join(sources) + "\n")
    handle.write(f"hierarchy -check -top {config['top']}\n")
    handle.write("proc\nflatten\nmemory\nopt_clean\n")
    handle.write(f"write_json {script[:-3]}.json\n")
with open(script[:-3] + ".macros", "w") as handle:
    handle.write("\n".join(config["macros"]) + "\n")
PY

# Flat word-level netlist
if ! timeout 1200 yosys -q -l "$out/yosys.log" -s "$out/read.ys" > /dev/null 2>&1; then
    grep -m5 -i error "$out/yosys.log" >&2 || true
    fail "yosys, see $out/yosys.log"
fi

python3 "$project/scripts/check_$check.py" "$out/read.json" "$out/read.macros" | tee "$out/$check.txt"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "see $out/$check.txt"
echo "check-${check//_/-}: PASS"
