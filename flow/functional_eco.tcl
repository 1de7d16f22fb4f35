# procedures that only a functional ECO reads, kept out of the release stages' inputs

# The start must be the released layout, since make rebuilds the release's database whenever
# one of its inputs changes. Its DEF, written straight after loading, is byte for byte the
# hand-off's (release 1.0's databases of runs r023 and r024), and it is held with the
# release's GDS to the digests recorded with the release (flow/release_digest.py).
proc check_start {release gds} {
  set def $::env(BUILD_DIR)/start.def
  write_def $def
  if {[catch {exec python3 $::env(FLOW_DIR)/release_digest.py check $::env(RELEASE_DIGESTS) $release $def $gds \
        2>@1} message]} {
    error "ECO: the start is not the layout of release $release\n$message"
  }
  puts $message
  file delete $def
}

# frozen mode of the rounds
# The cells of the release keep their place: repair removes none of them, and one that it sizes
# keeps its new size only where the width is the same. They are not made dont_touch, since
# repair then refuses to buffer in front of them (RSZ-3006, run r023).
proc read_frozen {path} {
  set block [ord::get_db_block]
  set frozen [dict create]
  set stream [open $path]
  foreach name [split [string trim [read $stream]] "\n"] {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "ECO: frozen cell $name is not in the database"
    }
    dict set frozen $name [[$inst getMaster] getName]
  }
  close $stream
  puts "ECO: [dict size $frozen] cells frozen"
  return $frozen
}

# Nothing times the design again after a cell is sized back.
proc size_back_frozen {frozen} {
  set block [ord::get_db_block]
  set kept 0
  set reverted 0
  dict for {name original} $frozen {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "ECO: repair removed frozen cell $name"
    }
    set master [$inst getMaster]
    if {[$master getName] == $original} {
      continue
    }
    if {[$master getWidth] == [[[ord::get_db] findMaster $original] getWidth]} {
      incr kept
    } else {
      replace_cell $name $original
      incr reverted
    }
  }
  puts "ECO: $kept frozen cells sized in their width, $reverted sized back"
}

proc place_around_frozen {frozen} {
  set block [ord::get_db_block]
  set locked {}
  foreach name [dict keys $frozen] {
    set inst [$block findInst $name]
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}
