#!/bin/bash
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
scan_outputs=scan_out

rm -rf "$work"
mkdir -p "$work/in/lib"

# LIBRARIES
libs=()
for group in INVBUF SIMPLE AO OA SEQ; do
  for flavour in RVT LVT SLVT; do
    libs+=("$LIB_DIR"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib)
  done
done
cp "${libs[@]}" "$work/in/lib/"

# REFERENCE
gatesyn ref --top bf_tile $(printf -- '--lib %s ' "${libs[@]}") --remove-port $scan_outputs \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# NETLIST WITHOUT SCAN OUTPUTS
# The ports are dropped from the header and their nets kept as wires.
python3 - "$netlist" "$work/in/net.v" $scan_outputs <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
end = text.index(");")
head, body = text[:end], text[end:]
name, _, listed = head.partition("(")
kept = [port for port in (item.strip() for item in listed.split(",")) if port not in ports]
head = name + "(" + ",\n    ".join(kept)
for port in ports:
    pattern = r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s;" % re.escape(port)
    body, count = re.subn(pattern, r"\1wire\2 %s;" % port, body, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck_tile: {source} declares no output {port}")
open(target, "w").write(head + body)
EOF

# PROOF
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
cp -r "$stages" "$work/in/stages"
sed "s/^threads: .*/threads: ${THREADS:-8}/" "$(dirname "$0")/eqcheck_tile.yaml" > "$work/job.yaml"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
