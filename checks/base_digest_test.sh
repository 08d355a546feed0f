#!/bin/sh
# ============================================================================
# base_digest_test.sh
# Base digest check on a DEF and on a moved copy
# ============================================================================

set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 ROUTED.def [WORK]"
  exit 1
fi
def=$1
work=${2:-build/checks/base_digest}
script=$(dirname "$0")/base_digest.py
mkdir -p "$work"

fail() {
  echo "FAIL  base_digest_test: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Digest of the given DEF
# ----------------------------------------------------------------------------

python3 "$script" write --def "$def" --out "$work/digest.txt" --label "self-test" \
  || fail "no digest of $def"

# ----------------------------------------------------------------------------
# Copy with one logic cell moved one site to the right
# ----------------------------------------------------------------------------

# The site width is the first row's step, so the move follows the DEF's units.
# Only a single-line entry is moved, and fill, tap and decap cells are skipped.
awk -v moved="$work/moved.txt" '
  /^ROW / && !step { for (i = 1; i < NF; i++) if ($i == "STEP") step = $(i + 1) }
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && !done && $1 == "-" && $NF == ";" && $3 !~ /^(FILLER|TAPCELL|DECAP)/ {
    for (i = 4; i < NF - 3; i++) {
      if ($i == "PLACED" && $(i + 1) == "(") {
        print $2, $(i + 2), $(i + 2) + step > moved
        $(i + 2) += step
        done = 1
        break
      }
    }
  }
  { print }
' "$def" > "$work/moved.def" || fail "could not copy $def"
[ -s "$work/moved.txt" ] || fail "no placed logic cell to move in $def"
read -r instance from to < "$work/moved.txt"
echo "moved $instance from x = $from to $to"

# ----------------------------------------------------------------------------
# Unchanged DEF passes, moved copy fails and names the cell
# ----------------------------------------------------------------------------

python3 "$script" check --def "$def" --digest "$work/digest.txt" > "$work/unchanged.log" 2>&1
unchanged=$?
tail -1 "$work/unchanged.log"
python3 "$script" check --def "$work/moved.def" --digest "$work/digest.txt" > "$work/moved.log" 2>&1
moved=$?
cat "$work/moved.log"

[ $unchanged -eq 0 ] && grep -q "^CHECK base_digest PASS" "$work/unchanged.log" \
  || fail "the unchanged DEF does not pass"
[ $moved -eq 1 ] && grep -q "^CHECK base_digest FAIL" "$work/moved.log" \
  || fail "the moved copy does not fail"
grep -q "^components tile(" "$work/moved.log" || fail "no component tile named for the moved copy"
grep -qF "component $instance:" "$work/moved.log" || fail "$instance is not named"

rm -f "$work/moved.def"
echo "PASS  base_digest_test: unchanged DEF passes, $instance moved by one site fails"
