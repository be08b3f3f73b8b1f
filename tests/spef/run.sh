#!/usr/bin/env bash
# The flat SPEF join of the flat timing check (checks/merge_spef.py) on a small top and partition:
# each net across the partition's pins must come out as one net from the driver to the loads, and
# a partition SPEF cut off inside a net must stop the join.
set -u
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/spef_test
mkdir -p "$out"
fail() { echo "FAIL spef-test: $1"; exit 1; }

python3 checks/merge_spef.py tests/cases/spef_top.spef tests/cases/spef_part.spef "$out/flat.spef" u_part > "$out/good.log" 2>&1 \
  || fail "the join failed on good input: $(tail -1 "$out/good.log")"
python3 - "$out/flat.spef" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
nets = {m.group(1): m.group(0) for m in re.finditer(r"\*D_NET (\S+) \S+\n(?:.*\n)*?\*END", text)}
def fail(message):
    print(f"FAIL spef-test: {message}")
    sys.exit(1)
out = nets.get("*1")
if out is None or "u_part/ubuf:Y O" not in out or "*4:D I" not in out or "*3:y" in out:
    fail("out_net is not one net from u_part/ubuf:Y to u_flop:D")
if not re.search(r"u_part/ubuf:Y \*1:\d+ 30", out) or not re.search(r"\*1:9000000 \*1:1 100", out):
    fail("out_net's two pieces are not joined at one node")
total = float(re.search(r"\*D_NET \*1 (\S+)", out).group(1))
if abs(total - 0.0113) > 1e-9:
    fail(f"out_net's total capacitance is {total}, not 0.0113 pF")
inn = nets.get("*2")
if inn is None or "u_part/uin:A I" not in inn or "*5:Y O" not in inn:
    fail("in_net is not one net from u_drv:Y to u_part/uin:A")
if "u_part/inner" not in nets:
    fail("the partition's own net is not named with the copy's path")
print("spef-test: the joined nets run from driver to loads")
PY
# A partition SPEF cut off inside a net.
head -n 30 tests/cases/spef_part.spef > "$out/cut.spef"
if python3 checks/merge_spef.py tests/cases/spef_top.spef "$out/cut.spef" "$out/bad.spef" u_part > "$out/bad.log" 2>&1; then
  fail "the join passed a partition SPEF cut off inside a net"
fi
grep -q "has no \*END" "$out/bad.log" || fail "the cut SPEF failed for another reason: $(tail -1 "$out/bad.log")"
echo "spef-test: a SPEF cut off inside a net stops the join"
echo "PASS spef-test"
