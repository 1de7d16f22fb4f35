#!/usr/bin/env bash
# a small layout recorded as release "case", then one fault (FAULT=def or gds) in CASE_DIR/bad.def and CASE_DIR/bad.gds
set -euo pipefail

mkdir -p "$CASE_DIR"
layout() {
  cat <<DEF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN digest ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 1 ;
    - a + USE SIGNAL
      + ROUTED Metal2 ( 2000 2000 ) ( 2000 $1 ) ;
END NETS
END DESIGN
DEF
}
stream() {
  klayout -zz -rd design_name=digest -rd in_def="$1" -rd in_files= -rd seal_file= -rd out_file="$2" \
    -rd tech_file="$CASE_DIR/klayout.lyt" -rd layer_map="$PLATFORM_DIR/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py" \
    > "$2.log" 2>&1
}

"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/sg13g2.lyt" --output "$CASE_DIR/klayout.lyt" --lef-files "$TECH_LEF" \
  --reference-dir "$CASE_DIR" --map-files "$PLATFORM_DIR/sg13g2.map"
layout 6000 > "$CASE_DIR/release.def"
layout 7000 > "$CASE_DIR/moved.def"

# The release is streamed twice, a second apart. The streams differ in their time stamps alone,
# which the digest leaves out.
rm -f "$CASE_DIR/release_digests.txt"
stream "$CASE_DIR/release.def" "$CASE_DIR/release.gds"
sleep 1.1
stream "$CASE_DIR/release.def" "$CASE_DIR/again.gds"
if cmp -s "$CASE_DIR/release.gds" "$CASE_DIR/again.gds"; then
  echo "release_digest_faults: the two streams are byte-identical, so the time stamps are not tested"
  exit 1
fi
flow/release_digest.py record "$CASE_DIR/release_digests.txt" case "$CASE_DIR/release.def" "$CASE_DIR/release.gds"
flow/release_digest.py check "$CASE_DIR/release_digests.txt" case "$CASE_DIR/release.def" "$CASE_DIR/again.gds"

case "$FAULT" in
  def)
    cp "$CASE_DIR/moved.def" "$CASE_DIR/bad.def"
    cp "$CASE_DIR/again.gds" "$CASE_DIR/bad.gds"
    ;;
  gds)
    cp "$CASE_DIR/release.def" "$CASE_DIR/bad.def"
    stream "$CASE_DIR/moved.def" "$CASE_DIR/bad.gds"
    ;;
  *)
    echo "release_digest_faults: FAULT is def or gds"
    exit 1
    ;;
esac
