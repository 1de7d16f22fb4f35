#!/usr/bin/env bash
# one net with a Via1_XX, streamed with its KLayout tech file a folder above the DEF, which loses the via (CASE_DIR/via.gds)
set -euo pipefail

mkdir -p "$CASE_DIR/def"
cat > "$CASE_DIR/def/via.def" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 1 ;
    - a + USE SIGNAL
      + ROUTED Metal2 ( 2000 2000 ) ( 2000 6000 ) Via1_XX
      NEW Metal1 ( 2000 6000 ) ( 6000 6000 ) ;
END NETS
END DESIGN
DEF

"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/sg13g2.lyt" --output "$CASE_DIR/klayout.lyt" --lef-files "$TECH_LEF" \
  --reference-dir "$CASE_DIR" --map-files "$PLATFORM_DIR/sg13g2.map"
klayout -zz -rd design_name=via -rd in_def="$CASE_DIR/def/via.def" -rd in_files= -rd seal_file= \
  -rd out_file="$CASE_DIR/via.gds" -rd tech_file="$CASE_DIR/klayout.lyt" \
  -rd layer_map="$PLATFORM_DIR/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py"
